module sqm_top_tb;

  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_UPDATES = 64;
  localparam int MAX_RECORD_LINES = 65536;
  localparam int MAX_CHANNELS = 24;
  localparam int BLOCK = 1024;
  localparam int LATENCY = 7;
  localparam int RECORD_BEATS = 9;
  localparam int FORMAT = 1;

  // vector kinds: must give a nulled sample, may give one (quiesce), must not give one
  localparam int MUST = 0;
  localparam int MAYBE = 1;
  localparam int NEVER = 2;

  // tready modes
  localparam int READY = 0;
  localparam int RANDOM = 1;
  localparam int STALL = 2;

  // top registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] LAMBDA = 16'h0008;
  localparam logic [15:0] DIAG_LOAD = 16'h000C;
  localparam logic [15:0] STATUS = 16'h0010;
  localparam logic [15:0] UPDATE_COUNT = 16'h0014;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0018;
  localparam logic [15:0] UPDATE_CYCLES = 16'h001C;
  localparam logic [15:0] WEIGHT_0 = 16'h0020;
  localparam logic [15:0] CHANNELS = 16'h0040;

  // channel registers
  localparam int CARRIER_WORD = 0;
  localparam int CODE_WORD = 1;
  localparam int CHANNEL_CONTROL = 2;
  localparam int DUMP_INTERVAL = 3;
  localparam int DELTA_THRESHOLD = 4;
  localparam int RATIO_THRESHOLD = 5;
  localparam int CHANNEL_STATUS = 6;
  localparam int HISTORY_INDEX = 7;
  localparam int HISTORY_DATA = 8;

  // reset values, with CODE_WORD at 1.023 Mchip/s for 37.5 MS/s as in the model
  localparam logic [31:0] ID_VALUE = 32'h5351_4D01;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5D_0001;
  localparam logic [31:0] CODE_WORD_RESET = 32'h06FB_D274;
  localparam logic [31:0] CHANNEL_CONTROL_RESET = 32'h0505_0001;
  localparam logic [31:0] DUMP_INTERVAL_RESET = 32'd37500;

  // instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // clocks
  localparam real SHIFT_PERIOD = 40.0;
  localparam real TCK_PERIOD = 40.0;

  real  clk_period = 6.666;
  real  clk_half = 3.333;
  real  clk_quarter = 1.6665;
  real  hclk_half = 10.0;
  real  last_clk_rise = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  // resets and static inputs
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  // streams
  logic [127:0] s_axis_sample_tdata = '0;
  logic         s_axis_sample_tvalid = 1'b0;
  wire  [23:0]  m_axis_nulled_tdata;
  wire          m_axis_nulled_tvalid;
  wire          m_axis_nulled_tuser;
  wire  [63:0]  m_axis_dump_tdata;
  wire          m_axis_dump_tvalid;
  wire          m_axis_dump_tlast;
  logic         m_axis_dump_tready = 1'b1;

  // bus and test access port
  wire        hsel;
  wire [15:0] haddr;
  wire [1:0]  htrans;
  wire        hwrite;
  wire [2:0]  hsize;
  wire [31:0] hwdata;
  wire        hready;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        tms;
  wire        tdi;
  wire        tdo;

  // SQM24 builds the derivative of six channels a partition, which reads its own cases
`ifdef SQM24
  sqm24_top dut (
`else
  sqm_top dut (
`endif
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .m_axis_nulled_tdata  (m_axis_nulled_tdata),
    .m_axis_nulled_tvalid (m_axis_nulled_tvalid),
    .m_axis_nulled_tuser  (m_axis_nulled_tuser),
    .m_axis_dump_tdata    (m_axis_dump_tdata),
    .m_axis_dump_tvalid   (m_axis_dump_tvalid),
    .m_axis_dump_tlast    (m_axis_dump_tlast),
    .m_axis_dump_tready   (m_axis_dump_tready),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .tck                  (tck),
    .tms                  (tms),
    .tdi                  (tdi),
    .trst_n               (trst_n),
    .tdo                  (tdo)
  );

  // outputs hold scan data from a shift until the resets after it, and the bus master then sees an idle slave
  bit outputs_unknown = 1'b0;

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout | outputs_unknown),
    .hresp     (hresp & ~outputs_unknown),
    .hrdata    (hrdata)
  );

  jtag_master u_jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // the three clocks, asynchronous to each other
  initial begin
    string name;

    void'($value$plusargs("period_ns=%f", clk_period));

    // the scan shift runs clk and hclk at the shift mode's period, whatever +period_ns says
    if ($value$plusargs("test=%s", name) && name == "shift") begin
      clk_period = SHIFT_PERIOD;
      hclk_half = SHIFT_PERIOD / 2.0;
    end
    clk_half = clk_period / 2.0;
    clk_quarter = clk_period / 4.0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(hclk_half);
      hclk = ~hclk;
    end
  end

  initial begin
    #4.1;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  // Capture-DR and Update-DR instants, followed from tms at the port
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] tap_state = TEST_LOGIC_RESET;
  realtime    capture_dr_ns = -1.0;
  realtime    update_dr_ns = -1.0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tap_state == CAPTURE_DR) begin
        capture_dr_ns = $realtime;
      end
      if (tap_state == UPDATE_DR) begin
        update_dr_ns = $realtime;
      end
      case (tap_state)
        TEST_LOGIC_RESET: tap_state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE: tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR: tap_state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: tap_state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: tap_state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: tap_state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: tap_state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: tap_state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR: tap_state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: tap_state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: tap_state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: tap_state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: tap_state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: tap_state <= tms ? UPDATE_IR : SHIFT_IR;
        default: tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      endcase
    end
  end

  // rising clk edges so far, so a falling edge lies before edge cycle + 1
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise <= $realtime;
  end

  // errors and counts
  string test_name = "";
  int    errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ns, cycle %0d: %s", $time, cycle, text);
    end
  endtask

  // case files
`ifdef SQM24
  string        case_root = "tests/cases/sqm24/";
`else
  string        case_root = "tests/cases/";
`endif
  string        case_name = "";
  logic [31:0]  info [0:15];
  logic [127:0] samples [0:MAX_SAMPLES-1];
  logic [95:0]  writes [0:MAX_WRITES-1];
  logic [63:0]  nulled [0:MAX_SAMPLES-1];
  logic [31:0]  blocks [0:MAX_BLOCKS-1];
  logic [63:0]  updates [0:MAX_UPDATES-1];
  logic [255:0] weights [0:MAX_UPDATES-1];
  logic [63:0]  records [0:MAX_RECORD_LINES-1];
  logic [63:0]  record_index [0:MAX_CHANNELS-1];
  logic [31:0]  steering [0:7];
  int case_samples = 0;
  int case_blocks = 0;
  int case_updates = 0;
  int case_writes = 0;
  int case_per_partition = 0;
  int case_channels = 0;
  int case_records = 0;
  int switch_first = 0;
  int switch_last = 0;
  bit case_loaded = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string names [10];
    bit    missing;

    case_loaded = 1'b0;
    case_name = name;
    folder = {case_root, name, "/"};
    names = '{"info.hex", "samples.hex", "writes.hex", "nulled.hex", "blocks.hex", "updates.hex", "weights.hex",
              "records.hex", "record_index.hex", "snapshots.hex"};
    missing = 1'b0;
    foreach (names[i]) begin
      if (!file_exists({folder, names[i]})) begin
        fail($sformatf("missing case file %s%s", folder, names[i]));
        missing = 1'b1;
      end
    end
    if (missing) begin
      return;
    end

    // figures first, then each file with a marker in its last expected line
    for (int i = 0; i < 16; i++) begin
      info[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "info.hex"}, info);
    if (info[0] != FORMAT || info[10] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: info.hex has format %0d or too few lines", name, info[0]));
      return;
    end
    case_samples = info[1];
    case_blocks = info[2];
    case_updates = info[3];
    case_writes = info[4];
    case_per_partition = info[5];
    case_channels = info[6];
    case_records = info[7];
    switch_first = info[8];
    switch_last = info[9];
    if (case_samples > MAX_SAMPLES || case_blocks > MAX_BLOCKS || case_updates > MAX_UPDATES
        || case_writes > MAX_WRITES || case_channels > MAX_CHANNELS
        || case_records * (RECORD_BEATS + 1) > MAX_RECORD_LINES || case_channels != 4 * case_per_partition) begin
      fail($sformatf("case %s does not fit the bench", name));
      return;
    end

    samples[case_samples - 1] = {4{32'hA5C3_5A3C}};
    $readmemh({folder, "samples.hex"}, samples);
    if (samples[case_samples - 1] == {4{32'hA5C3_5A3C}}) begin
      fail($sformatf("case %s: samples.hex is short", name));
    end
    nulled[case_samples - 1] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({folder, "nulled.hex"}, nulled);
    if (nulled[case_samples - 1][63:62] != 2'b00) begin
      fail($sformatf("case %s: nulled.hex is short", name));
    end
    if (case_writes > 0) begin
      writes[case_writes - 1] = {96{1'b1}};
      $readmemh({folder, "writes.hex"}, writes);
      if (writes[case_writes - 1] == {96{1'b1}}) begin
        fail($sformatf("case %s: writes.hex is short", name));
      end
    end
    if (case_blocks > 0) begin
      blocks[case_blocks - 1] = 32'hFFFF_FFFF;
      $readmemh({folder, "blocks.hex"}, blocks);
      if (blocks[case_blocks - 1] == 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: blocks.hex is short", name));
      end
    end
    if (case_updates > 0) begin
      updates[case_updates - 1] = 64'hFFFF_FFFF_FFFF_FFFF;
      $readmemh({folder, "updates.hex"}, updates);
      $readmemh({folder, "weights.hex"}, weights);
      if (updates[case_updates - 1] == 64'hFFFF_FFFF_FFFF_FFFF) begin
        fail($sformatf("case %s: updates.hex is short", name));
      end
    end
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      record_index[c] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh({folder, "record_index.hex"}, record_index);
    if (record_index[case_channels - 1] == 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("case %s: record_index.hex is short", name));
    end
    if (case_records > 0) begin
      $readmemh({folder, "records.hex"}, records);
    end

    // every record descriptor where the index says
    for (int c = 0; c < case_channels; c++) begin
      for (int r = 0; r < int'(record_index[c][63:32]); r++) begin
        logic [63:0] descriptor;

        descriptor = records[(int'(record_index[c][31:0]) + r) * (RECORD_BEATS + 1)];
        if (descriptor[63:56] != c[7:0] || descriptor[47:32] != r[15:0] || descriptor[55:48] != 0
            || descriptor[31:1] != 0) begin
          fail($sformatf("case %s: records.hex descriptor of channel %0d record %0d is 0x%016x", name, c, r,
                         descriptor));
          return;
        end
      end
    end
    if (file_exists({folder, "steering.hex"})) begin
      $readmemh({folder, "steering.hex"}, steering);
    end
    case_loaded = 1'b1;
    $display("case %s: %0d samples, %0d blocks, %0d updates, %0d writes, %0d records, %0d channels", name,
             case_samples, case_blocks, case_updates, case_writes, case_records, case_channels);
  endtask

  // register addresses of global channel number
  function automatic logic [15:0] channel_address(input int number, input int index);
    int partition;
    int channel;

    partition = number / case_per_partition;
    channel = number % case_per_partition;
    return 16'(((partition + 1) << 12) | (channel << 8) | (index << 2));
  endfunction

  // register access helpers
  int register_checks = 0;

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic        error;
    logic        aborted;
    logic [31:0] unused;

    u_ahb.access(1'b1, addr, data, 3'd2, 1'b0, error, unused, aborted);
    if (error || aborted) begin
      fail($sformatf("write of 0x%08x to 0x%04x ended with %s", data, addr, aborted ? "no response" : "ERROR"));
    end
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    logic aborted;

    u_ahb.access(1'b0, addr, 32'h0, 3'd2, 1'b0, error, data, aborted);
    if (error || aborted) begin
      fail($sformatf("read of 0x%04x ended with %s", addr, aborted ? "no response" : "ERROR"));
    end
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;

    read_register(addr, data);
    register_checks++;
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, addr, data, value, mask));
    end
  endtask

  task automatic expect_error(input logic write_access, input logic [15:0] addr, input logic [2:0] size,
                              input string what);
    logic        error;
    logic        aborted;
    logic [31:0] data;

    u_ahb.access(write_access, addr, 32'hFFFF_FFFF, size, 1'b0, error, data, aborted);
    register_checks++;
    if (!error) begin
      fail($sformatf("%s: %s of 0x%04x with hsize %0d ended OKAY, expected ERROR", what,
                     write_access ? "write" : "read", addr, size));
    end
  endtask

  // sample port: a vector is scheduled for one edge and driven on the falling edge before it
  typedef struct {
    longint       at_edge;
    int           kind;
    int           index;
    logic [127:0] data;
  } vector_entry;

  vector_entry  sent_vectors [$];
  logic [127:0] scheduled_data = '0;
  int           scheduled_index = -1;
  int           scheduled_kind = MUST;
  longint       scheduled_edge = -1;
  longint       next_send_edge = 0;
  longint       flood_until = -1;
  longint       last_vector_edge = 0;
  int           vectors_sent = 0;
  int           last_index_sent = -1;
  longint       close_edge [0:MAX_BLOCKS-1];
  longint       sample_edge [int];
  int           pause_index = -1;
  int           stream_kind = MUST;
  int           segment_offset = 0;

  always @(negedge clk) begin
    if (scheduled_edge == cycle + 1) begin
      s_axis_sample_tdata = scheduled_data;
      s_axis_sample_tvalid = 1'b1;
      sent_vectors.push_back('{cycle + 1, scheduled_kind, scheduled_index, scheduled_data});
      last_vector_edge = cycle + 1;
      if (scheduled_index >= 0) begin
        vectors_sent++;
        last_index_sent = scheduled_index;
        sample_edge[scheduled_index] = cycle + 1;
        if (scheduled_index % BLOCK == BLOCK - 1) begin
          close_edge[scheduled_index / BLOCK] = cycle + 1;
        end
      end
    end else if (cycle + 1 <= flood_until) begin
      s_axis_sample_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_sample_tvalid = 1'b1;
      sent_vectors.push_back('{cycle + 1, NEVER, -1, s_axis_sample_tdata});
    end else begin
      // a tester holds the sample port still while it shifts
      if (!scan_en) begin
        s_axis_sample_tdata = {$urandom, $urandom, $urandom, $urandom};
      end
      s_axis_sample_tvalid = 1'b0;
    end
  end

  // the main sequence steps a quarter period after each rising clk edge
  realtime last_step = -1.0;

  task automatic clk_step();
    @(posedge clk);
    #(clk_quarter);
    last_step = $realtime;
  endtask

  task automatic clk_wait(input int count);
    if (count > 0) begin
      repeat (count) begin
        @(posedge clk);
      end
      #(clk_quarter);
      last_step = $realtime;
    end
  endtask

  task automatic send_vector(input logic [127:0] data, input int index, input int kind, input int spacing);
    longint target;

    if ($realtime != last_step) begin
      clk_step();
    end
    target = next_send_edge;
    if (target < cycle + 1) begin
      target = cycle + 1;
    end
    scheduled_data = data;
    scheduled_index = index;
    scheduled_kind = kind;
    scheduled_edge = target;
    clk_wait(int'(target - cycle));
    next_send_edge = target + spacing;
  endtask

  // nulled stream
  bit          core_reset_active = 1'b1;
  bit          maybe_dropped = 1'b0;
  bit          e0_expected = 1'b0;
  bit          stream_cut = 1'b0;
  int          nulled_checked = 0;
  int          nulled_unchecked = 0;
  int          vectors_ignored = 0;
  int          max_latency = 0;
  int          latency_count = 0;
  int          current_block = -1;
  bit          block_pending = 1'b0;
  bit          block_switched = 1'b0;
  bit          block_late = 1'b0;
  int          switches = 0;
  int          switches_since_reset = 0;
  int          max_update_cycles = 0;
  int          weight_sets_checked = 0;
  int          update_cycles_checked = 0;
  int          outstanding = 0;
  longint      accepted_since_reset = 0;
  int          value_errors = 0;

  function automatic logic [23:0] unit_output(input logic [127:0] data);
    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic signed [11:0] out_i;
    logic signed [11:0] out_q;

    sample_i = data[7:0];
    sample_q = data[15:8];
    out_i = 12'(sample_i) <<< 2;
    out_q = 12'(sample_q) <<< 2;
    return {out_q, out_i};
  endfunction

  function automatic int update_of_block(input int block);
    for (int u = 0; u < case_updates; u++) begin
      if (int'(updates[u][27:0]) == block) begin
        return u;
      end
    end
    return -1;
  endfunction

  task automatic check_weight_set(input int update, input int cycles, input bit uninterrupted, input int block,
                                  input int count);
    logic [31:0] data;
    int          index_before;

    outstanding++;
    for (int e = 0; e < 8; e++) begin
      expect_register(WEIGHT_0 + 16'(4 * e), 32'hFFFF_FFFF, weights[update][32 * e +: 32],
                      $sformatf("update %0d (block %0d) WEIGHT_%0d", update, block - 1, e));
    end
    expect_register(UPDATE_COUNT, 32'hFFFF_FFFF, 32'(count), $sformatf("UPDATE_COUNT after update %0d", update));
    read_register(UPDATE_CYCLES, data);
    if (uninterrupted) begin
      register_checks++;
      update_cycles_checked++;
      if (data != 32'(cycles)) begin
        fail($sformatf("UPDATE_CYCLES reads %0d after update %0d, measured at the pins %0d", data, update,
                       cycles));
      end
    end
    index_before = last_index_sent;
    read_register(STATUS, data);
    if (last_index_sent < BLOCK * block + BLOCK - 1 || index_before >= BLOCK * block + BLOCK - 1) begin
      register_checks++;
      if (data[3:0] != blocks[block - 1][7:4]) begin
        fail($sformatf("STATUS valid snapshots %0d after block %0d, model %0d", data[3:0], block - 1,
                       blocks[block - 1][7:4]));
      end
    end
    weight_sets_checked++;
    outstanding--;
  endtask

  task automatic check_nulled_sample(input longint edge_now);
    vector_entry entry;
    logic [63:0] word;
    logic [23:0] expected;
    int          block;
    int          offset;
    int          update;
    int          cycles;
    bit          uninterrupted;

    while (sent_vectors.size() > 0 && sent_vectors[0].kind != MUST && sent_vectors[0].at_edge < edge_now - LATENCY) begin
      if (sent_vectors[0].kind == MAYBE) begin
        maybe_dropped = 1'b1;
      end
      vectors_ignored++;
      void'(sent_vectors.pop_front());
    end
    if (sent_vectors.size() == 0) begin
      fail("nulled sample with no vector sent before it");
      return;
    end
    entry = sent_vectors.pop_front();
    if (entry.kind == NEVER) begin
      fail($sformatf("the vector sent at edge %0d must be ignored and gave a nulled sample at edge %0d", entry.at_edge,
                     edge_now));
      return;
    end
    if (entry.kind == MAYBE) begin
      if (entry.at_edge != edge_now - LATENCY) begin
        fail($sformatf("nulled sample at edge %0d, %0d edges after its vector", edge_now, edge_now - entry.at_edge));
      end
      if (maybe_dropped) begin
        fail("a vector was accepted after an earlier one had been ignored");
      end
    end else begin
      if (int'(edge_now - entry.at_edge) > max_latency) begin
        max_latency = int'(edge_now - entry.at_edge);
      end
      latency_count++;
      if (edge_now - entry.at_edge != LATENCY) begin
        fail($sformatf("sample latency %0d cycles (vector at edge %0d), specified %0d", edge_now - entry.at_edge,
                       entry.at_edge, LATENCY));
      end
    end
    accepted_since_reset++;

    // value against the model, or the reference element alone
    if (entry.index < 0) begin
      if (e0_expected) begin
        nulled_checked++;
        if (m_axis_nulled_tdata != unit_output(entry.data) || m_axis_nulled_tuser) begin
          fail($sformatf("nulled sample 0x%06x (tuser %0d), expected 0x%06x with the reference element alone",
                         m_axis_nulled_tdata, m_axis_nulled_tuser, unit_output(entry.data)));
        end
      end else begin
        nulled_unchecked++;
      end
      return;
    end
    word = nulled[entry.index];
    block = entry.index / BLOCK;
    offset = entry.index % BLOCK;
    if (block != current_block) begin
      if (current_block >= 0 && block_pending && !block_switched && !block_late && !stream_cut) begin
        fail($sformatf("block %0d ended with no weight switch", current_block));
      end
      current_block = block;
      block_pending = word[61];
      block_switched = 1'b0;
      block_late = 1'b0;
    end
    if (m_axis_nulled_tuser) begin
      if (!word[61]) begin
        fail($sformatf("tuser at sample %0d, in block %0d, which has no weight switch", entry.index, block));
      end else if (block_switched) begin
        fail($sformatf("second tuser in block %0d at sample %0d", block, entry.index));
      end else begin
        if (!word[60]) begin
          fail($sformatf("tuser at offset %0d of block %0d, outside the window %0d to %0d", offset, block,
                         switch_first, switch_last));
        end
        block_switched = 1'b1;
        switches++;
        switches_since_reset++;
        cycles = int'(edge_now - close_edge[block - 1]);
        if (cycles > max_update_cycles) begin
          max_update_cycles = cycles;
        end
        uninterrupted = pause_index <= BLOCK * block - 1 || pause_index > entry.index;
        update = update_of_block(block - 1);
        if (update < 0) begin
          fail($sformatf("the model has no update for block %0d", block - 1));
        end else begin
          fork
            check_weight_set(update, cycles, uninterrupted, block, switches_since_reset);
          join_none
        end
      end
    end
    if (word[61] && !block_switched && !word[60] && offset > switch_last && !block_late) begin
      block_late = 1'b1;
      fail($sformatf("no weight switch in block %0d by offset %0d", block, switch_last));
    end
    expected = (word[61] && block_switched) ? word[55:32] : word[23:0];
    nulled_checked++;
    if (m_axis_nulled_tdata != expected) begin
      value_errors++;
      if (value_errors <= 10) begin
        fail($sformatf("nulled sample %0d is 0x%06x, model 0x%06x (old 0x%06x, new 0x%06x)", entry.index,
                       m_axis_nulled_tdata, expected, word[23:0], word[55:32]));
      end else begin
        errors++;
      end
    end
  endtask

  task automatic expire_vectors(input longint edge_now);
    while (sent_vectors.size() > 0) begin
      if (sent_vectors[0].kind == MUST && edge_now - sent_vectors[0].at_edge > LATENCY + 8) begin
        fail($sformatf("the vector sent at edge %0d (sample %0d) gave no nulled sample", sent_vectors[0].at_edge,
                       sent_vectors[0].index));
        void'(sent_vectors.pop_front());
      end else if (sent_vectors[0].kind != MUST && edge_now - sent_vectors[0].at_edge > LATENCY) begin
        if (sent_vectors[0].kind == MAYBE) begin
          maybe_dropped = 1'b1;
        end
        vectors_ignored++;
        void'(sent_vectors.pop_front());
      end else begin
        break;
      end
    end
  endtask

  always @(negedge clk) begin
    if (!outputs_unknown) begin
      if (core_reset_active && (m_axis_nulled_tvalid || m_axis_dump_tvalid)) begin
        fail("a stream is active while the core is in reset");
      end
      if (m_axis_nulled_tvalid) begin
        check_nulled_sample(cycle + 1);
      end else if (m_axis_nulled_tuser) begin
        fail("tuser without tvalid");
      end
      expire_vectors(cycle + 1);
    end
  end

  // dump stream
  int           tready_mode = READY;
  int           tready_left = 0;
  logic         tready_state = 1'b1;
  bit           holding = 1'b0;
  logic [63:0]  held_data = '0;
  logic         held_last = 1'b0;
  logic [63:0]  beats [0:RECORD_BEATS-1];
  int           beat_count = 0;
  int           next_sequence [0:MAX_CHANNELS-1];
  int           gaps [0:MAX_CHANNELS-1];
  int           delivered [0:MAX_CHANNELS-1];
  int           newest_delivered [0:MAX_CHANNELS-1];
  int           records_exact = 0;
  int           records_header = 0;
  int           records_total = 0;
  int           record_errors = 0;
  longint       last_dump_valid = 0;
  longint       record_edges [$];
  int           time_count [int];
  longint       time_complete [int];
  realtime      time_complete_ns [int];
  bit           loss_allowed = 1'b0;
  bit           tready_dropped = 1'b0;
  int           alone_checked = 0;
  int           alone_latency = 0;
  bit           threshold_watch = 1'b0;

  task automatic clear_record_state();
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      next_sequence[c] = 0;
      gaps[c] = 0;
      delivered[c] = 0;
      newest_delivered[c] = -1;
    end
    beat_count = 0;
    holding = 1'b0;
    time_count.delete();
    time_complete.delete();
    time_complete_ns.delete();
    record_edges.delete();
    tready_dropped = 1'b0;
  endtask

  task automatic record_error(input string text);
    record_errors++;
    if (record_errors <= 10) begin
      fail(text);
    end else begin
      errors++;
    end
  endtask

  // a record with no other dump of its partition within ALONE_SAMPLES waits for nothing but its own read-out and
  // the records of other partitions ahead of it, so with tready high throughout it leaves within ALONE_CYCLES of
  // its last tap group
  localparam int ALONE_SAMPLES = 64;
  localparam int ALONE_CYCLES = 200;

  task automatic check_alone(input int channel, input int dump_sample, input longint edge_now);
    int first;
    int sample;
    int latency;

    if (tready_dropped || !sample_edge.exists(dump_sample + 3)) begin
      return;
    end
    first = channel - channel % case_per_partition;
    for (int c = first; c < first + case_per_partition; c++) begin
      for (int r = 0; r < int'(record_index[c][63:32]); r++) begin
        sample = int'(records[(int'(record_index[c][31:0]) + r) * (RECORD_BEATS + 1) + 1][31:0]);
        if ((c != channel || sample != dump_sample) && sample >= dump_sample - ALONE_SAMPLES
            && sample <= dump_sample + ALONE_SAMPLES) begin
          return;
        end
      end
    end
    latency = int'(edge_now - sample_edge[dump_sample + 3]);
    alone_checked++;
    if (latency > alone_latency) begin
      alone_latency = latency;
    end
    if (latency > ALONE_CYCLES) begin
      record_error($sformatf("channel %0d: the dump at sample %0d, alone in its partition, left %0d cycles after %s",
                             channel, dump_sample, latency, "its last tap group"));
    end
  endtask

  task automatic check_record(input longint edge_now);
    logic [63:0] header;
    int          channel;
    int          sequence_number;
    int          count;
    int          base;
    logic [63:0] descriptor;

    header = beats[0];
    channel = int'(header[63:56]);
    sequence_number = int'(header[47:32]);
    records_total++;
    record_edges.push_back(edge_now);
`ifdef REGISTER_PROBES
    if (threshold_watch) begin
      keep_threshold_record();
    end
`endif
    if (!case_loaded || channel >= case_channels) begin
      record_error($sformatf("record header 0x%016x names channel %0d of %0d", header, channel, case_channels));
      return;
    end
    count = int'(record_index[channel][63:32]);
    if (sequence_number < next_sequence[channel]) begin
      record_error($sformatf("channel %0d: record %0d after record %0d", channel, sequence_number,
                             next_sequence[channel] - 1));
      return;
    end
    if (sequence_number >= count) begin
      record_error($sformatf("channel %0d: record %0d, the model has %0d dumps (header 0x%016x)", channel,
                             sequence_number, count, header));
      return;
    end
    base = (int'(record_index[channel][31:0]) + sequence_number) * (RECORD_BEATS + 1);
    descriptor = records[base];
    if (descriptor[0]) begin
      records_exact++;
      for (int b = 0; b < RECORD_BEATS; b++) begin
        if (beats[b] != records[base + 1 + b]) begin
          record_error($sformatf("channel %0d record %0d beat %0d is 0x%016x, model 0x%016x", channel, sequence_number, b,
                                 beats[b], records[base + 1 + b]));
          break;
        end
      end
    end else begin
      records_header++;
      if (header[63:56] != records[base + 1][63:56] || header[47:0] != records[base + 1][47:0]) begin
        record_error($sformatf("channel %0d record %0d header is 0x%016x, model 0x%016x", channel, sequence_number, header,
                               records[base + 1]));
      end
    end
    gaps[channel] += sequence_number - next_sequence[channel];
    next_sequence[channel] = sequence_number + 1;
    delivered[channel]++;
    newest_delivered[channel] = sequence_number;
    check_alone(channel, int'(header[31:0]), edge_now);

    // completion of every channel's record of one dump instant
    if (time_count.exists(int'(header[31:0]))) begin
      time_count[int'(header[31:0])]++;
    end else begin
      time_count[int'(header[31:0])] = 1;
    end
    if (time_count[int'(header[31:0])] == case_channels) begin
      time_complete[int'(header[31:0])] = edge_now;
      time_complete_ns[int'(header[31:0])] = $realtime + clk_half;
    end
  endtask

  always @(negedge clk) begin
    logic ready;

    // tready for the coming edge
    case (tready_mode)
      RANDOM: begin
        if (tready_left == 0) begin
          tready_state = ($urandom % 100) < 70;
          tready_left = 1 + $urandom % (tready_state ? 24 : 10);
        end
        tready_left--;
        ready = tready_state;
      end
      STALL: begin
        ready = 1'b0;
      end
      default: begin
        ready = 1'b1;
      end
    endcase
    m_axis_dump_tready = ready;
    if (!ready) begin
      tready_dropped = 1'b1;
    end

    if (!core_reset_active && !outputs_unknown) begin
      if (m_axis_dump_tvalid) begin
        last_dump_valid = cycle + 1;
        if (holding && (m_axis_dump_tdata != held_data || m_axis_dump_tlast != held_last)) begin
          record_error("dump beat changed while it waited for tready");
        end
        if (ready) begin
          holding = 1'b0;
          beats[beat_count] = m_axis_dump_tdata;
          beat_count++;
          if (m_axis_dump_tlast) begin
            if (beat_count != RECORD_BEATS) begin
              record_error($sformatf("record of %0d beats", beat_count));
            end else begin
              check_record(cycle + 1);
            end
            beat_count = 0;
          end else if (beat_count == RECORD_BEATS) begin
            record_error("no tlast on the ninth beat");
            beat_count = 0;
          end
        end else begin
          holding = 1'b1;
          held_data = m_axis_dump_tdata;
          held_last = m_axis_dump_tlast;
        end
      end else if (holding) begin
        record_error("tvalid fell before tready rose");
        holding = 1'b0;
      end
    end else begin
      beat_count = 0;
      holding = 1'b0;
    end
  end

  // history words: the tap word of one of the newest dumps of that slot
  int history_checked = 0;
  int history_unchecked = 0;

  task automatic check_history_word(input int channel, input int index, input logic [31:0] value,
                                    input int sent_before, input int sent_after);
    int  count;
    int  first;
    int  slot;
    int  tap;
    int  newest;
    bit  match;
    bit  exact;
    int  base;
    int  written;
    logic [63:0] beat;
    logic [31:0] word;

    count = int'(record_index[channel][63:32]);
    first = int'(record_index[channel][31:0]);
    slot = index / 16;
    tap = index % 16;

    // dumps of this slot whose tap group closed early enough to be written before the read
    newest = -1;
    for (int r = slot; r < count; r += 16) begin
      base = (first + r) * (RECORD_BEATS + 1);
      written = int'(records[base + 1][31:0]) + tap / 4;
      if (written < sent_before - 8) begin
        newest = r;
      end
    end
    if (newest < 0) begin
      history_unchecked++;
      return;
    end
    match = 1'b0;
    exact = 1'b1;
    for (int r = newest; r < count; r += 16) begin
      base = (first + r) * (RECORD_BEATS + 1);
      written = int'(records[base + 1][31:0]) + tap / 4;
      if (r > newest && written > sent_after) begin
        break;
      end
      beat = records[base + 2 + tap / 2];
      word = tap % 2 ? beat[63:32] : beat[31:0];
      exact = exact && records[base][0];
      if (records[base][0] && word == value) begin
        match = 1'b1;
      end
    end
    if (match) begin
      history_checked++;
    end else if (!exact) begin
      history_unchecked++;
    end else begin
      history_checked++;
      fail($sformatf("channel %0d history word %0d reads 0x%08x, not the tap word of any dump of slot %0d", channel,
                     index, value, slot));
    end
  endtask

  task automatic read_history(input int channel, input int index, input int length);
    logic [31:0] value;
    int          sent_before;
    int          sent_after;

    write_register(channel_address(channel, HISTORY_INDEX), 32'(index));
    for (int i = 0; i < length; i++) begin
      sent_before = vectors_sent;
      read_register(channel_address(channel, HISTORY_DATA), value);
      sent_after = vectors_sent;
      check_history_word(channel, (index + i) % 256, value, sent_before, sent_after);
    end
    expect_register(channel_address(channel, HISTORY_INDEX), 32'hFFFF_FFFF, 32'((index + length) % 256),
                    "HISTORY_INDEX after reads");
  endtask

  // block status between switches
  int status_probes = 0;

  task automatic probe_status(input int block, input logic [1:0] bist_bits);
    logic [31:0] data;
    logic [31:0] count;
    int          sent_before;
    int          sent_after;

    outstanding++;
    read_register(STATUS, data);
    register_checks++;
    if (data[3:0] != blocks[block][7:4] || data[8] || data[17:16] != bist_bits) begin
      fail($sformatf("STATUS 0x%08x after block %0d, expected %0d valid snapshots, no overrun, bist bits %0d", data,
                     block, blocks[block][7:4], bist_bits));
    end
    expect_register(UPDATE_COUNT, 32'hFFFF_FFFF, 32'(switches_since_reset), "UPDATE_COUNT between blocks");
    sent_before = vectors_sent - segment_offset;
    read_register(SAMPLE_COUNT, count);
    sent_after = vectors_sent - segment_offset;
    register_checks++;
    if (int'(count) < sent_before - 1 || int'(count) > sent_after - 1) begin
      fail($sformatf("SAMPLE_COUNT reads %0d while %0d to %0d vectors had been accepted", count, sent_before,
                     sent_after));
    end
    status_probes++;
    outstanding--;
  endtask

  // play case vectors first to last - 1 with their register writes
  int write_position = 0;
  bit probes_on = 1'b1;
  logic [1:0] expected_bist_bits = 2'b00;

  task automatic play(input int first, input int last);
    logic [95:0] entry;

    while (write_position < case_writes && int'(writes[write_position][95:64]) < first) begin
      write_position++;
    end
    for (int k = first; k < last; k++) begin
      if (write_position < case_writes && int'(writes[write_position][95:64]) == k) begin
        if (vectors_sent > segment_offset) begin
          clk_wait(int'(last_vector_edge + 64 - cycle));
          pause_index = k;
        end
        while (write_position < case_writes && int'(writes[write_position][95:64]) == k) begin
          entry = writes[write_position];
          write_register(entry[47:32], entry[31:0]);
          write_position++;
        end
      end
      send_vector(samples[k], k, stream_kind, 4);
      if (probes_on && k % BLOCK == 600 && k >= BLOCK && k / BLOCK - 1 < case_blocks) begin
        fork
          probe_status(k / BLOCK - 1, expected_bist_bits);
        join_none
      end
    end
  endtask

  // core reset, and the state of the checkers that follows it
  task automatic begin_segment();
    sent_vectors.delete();
    sample_edge.delete();
    current_block = -1;
    block_pending = 1'b0;
    block_switched = 1'b0;
    block_late = 1'b0;
    maybe_dropped = 1'b0;
    switches_since_reset = 0;
    accepted_since_reset = 0;
    segment_offset = vectors_sent;
    write_position = 0;
    pause_index = -1;
    stream_cut = 1'b0;
    clear_record_state();
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    begin_segment();
  endtask

  // release between two rising edges, away from both
  task automatic release_core_reset();
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    core_reset_active = 1'b0;
  endtask

  // every clock running, every reset released, the bus and the core ready
  task automatic start_block();
    logic [31:0] data;

    // every reset falls once after the start, and the core reset twice, so that each asynchronous reset sees an edge
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    core_reset_active = 1'b1;
    begin_segment();
    #50.0;
    release_core_reset();
    clk_wait(8);
    assert_core_reset();
    #20.0;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(negedge tck);
    #5.0;
    trst_n = 1'b1;
    #40.0;
    // the slave serves again once the bridge has seen its acknowledge of the reset, which takes cycles of both
    // clocks, and the shift run slows clk
    release_core_reset();
    clk_wait(8);
    repeat (8) begin
      @(negedge hclk);
    end
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_register(CHANNELS, data);
    $display("FIGURE channels %0d", data[15:8]);
    if (data[7:0] != 8'(case_per_partition) || data[15:8] != 8'(case_channels)) begin
      fail($sformatf("CHANNELS reads 0x%08x, the case was made for %0d channels per partition (make the cases again)",
                     data, case_per_partition));
    end
    clk_step();
  endtask

  // after the last vector: drain, then compare counts with the model
  task automatic finish_case(input bit check_counts);
    logic [31:0] data;
    int          count;
    int          lost;

    while (write_position < case_writes) begin
      write_register(writes[write_position][47:32], writes[write_position][31:0]);
      write_position++;
    end
    clk_wait(64);
    tready_mode = READY;
    while (outstanding > 0 || cycle < last_dump_valid + 600) begin
      clk_wait(outstanding > 0 ? 8 : int'(last_dump_valid + 600 - cycle));
    end
    if (current_block >= 0 && block_pending && !block_switched && !block_late && !stream_cut) begin
      fail($sformatf("block %0d ended with no weight switch", current_block));
    end
    if (!check_counts) begin
      return;
    end
    if (!stream_cut && switches_since_reset != case_updates) begin
      fail($sformatf("%0d weight switches, the model has %0d updates", switches_since_reset, case_updates));
    end
    for (int c = 0; c < case_channels; c++) begin
      count = int'(record_index[c][63:32]);
      read_register(channel_address(c, CHANNEL_STATUS), data);
      lost = int'(data[31:16]);
      register_checks++;
      if (lost != gaps[c]) begin
        fail($sformatf("channel %0d: lost count %0d, sequence_number gaps %0d", c, lost, gaps[c]));
      end
      if (delivered[c] + lost != count) begin
        fail($sformatf("channel %0d: %0d records delivered and %0d lost, the model has %0d dumps", c, delivered[c],
                       lost, count));
      end
      if (count > 0 && int'(data[15:0]) != count - 1) begin
        fail($sformatf("channel %0d: STATUS newest sequence_number %0d, the model's last dump %0d", c, data[15:0],
                       count - 1));
      end
      if (!loss_allowed && lost != 0) begin
        fail($sformatf("channel %0d lost %0d records with tready high", c, lost));
      end
    end
    if (case_blocks > 0) begin
      expect_register(STATUS, 32'h0000_010F, {23'b0, 1'b0, 4'b0, blocks[case_blocks - 1][7:4]},
                      "STATUS at the end of the case");
    end
    expect_register(UPDATE_COUNT, 32'hFFFF_FFFF, 32'(switches_since_reset), "UPDATE_COUNT at the end of the case");
  endtask

  task automatic play_case();
    play(0, case_samples);
    finish_case(1'b1);
  endtask

  // weight update and latency figures of every run that streams
  task automatic print_stream_figures();
    if (latency_count > 0) begin
      $display("FIGURE sample_latency_cycles %0d", max_latency);
    end
    if (switches > 0) begin
      $display("FIGURE weight_update_cycles %0d", max_update_cycles);
    end
  endtask

  // runs
`ifdef REGISTER_PROBES
  `include "threshold_write.svh"
`endif
  `include "sqm_top_runs.svh"
`ifdef REGISTER_PROBES
  `include "reset_pulse.svh"
`endif

  // watchdog and result, counted from the start of each part of a run
  longint watchdog_cycles = 400000;
  longint watchdog_base = 0;

  task automatic finish_run();
    errors += u_ahb.protocol_errors;
    $display("checked: %0d nulled samples (%0d unchecked, %0d vectors ignored as specified)", nulled_checked,
             nulled_unchecked, vectors_ignored);
    $display("checked: %0d weight switches, %0d weight sets, %0d UPDATE_CYCLES against the pins, %0d status probes",
             switches, weight_sets_checked, update_cycles_checked, status_probes);
    $display("checked: %0d records (%0d whole, %0d by header), %0d history words (%0d undecidable)", records_total,
             records_exact, records_header, history_checked, history_unchecked);
    $display("checked: %0d records alone in their partition, the latest %0d cycles after its last tap group",
             alone_checked, alone_latency);
    $display("checked: %0d register responses, %0d AHB transfers (%0d ERROR, %0d cut by hresetn)", register_checks,
             u_ahb.transfers, u_ahb.error_responses, u_ahb.aborted_transfers);
    $display("run %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (cycle > watchdog_base + watchdog_cycles);
    fail($sformatf("watchdog: the run took more than %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    if ($value$plusargs("cases=%s", case_root)) begin
      case_root = {case_root, "/"};
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end else begin
      run_test(test_name);
    end
    finish_run();
  end

endmodule
