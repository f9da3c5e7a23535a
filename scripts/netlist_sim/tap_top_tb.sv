`timescale 1ns/1ps
module tap_top_tb;

  localparam real CLK_HALF = 3.333;
  localparam real HCLK_HALF = 10.0;
  localparam real TCK_HALF = 20.0;
  localparam int PATTERN = 64;
  // the memory test takes the same cycles at either channel count, so one budget serves both variants
  localparam int POLL_LIMIT = 40;
  localparam int RUN_CYCLES = 4000;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         trst_n = 1'b1;
  logic [127:0] sample_tdata = '0;
  logic         sample_tvalid = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          hreadyout;
  wire          tdo;

  logic [3:0]   idcode_code;
  logic [3:0]   control_code;
  logic [3:0]   status_code;
  string        bypass_codes;
  tap_state_t   state = TEST_LOGIC_RESET;
  int           idle_checks = 0;
  int           idle_nonzero = 0;

`ifdef SQM24
  sqm24_top dut (
`else
  sqm_top dut (
`endif
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tdata  (sample_tdata),
    .s_axis_sample_tvalid (sample_tvalid),
    .m_axis_nulled_tdata  (),
    .m_axis_nulled_tvalid (),
    .m_axis_nulled_tuser  (),
    .m_axis_dump_tdata    (),
    .m_axis_dump_tvalid   (),
    .m_axis_dump_tlast    (),
    .m_axis_dump_tready   (1'b1),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (1'b0),
    .haddr                (16'd0),
    .htrans               (2'd0),
    .hwrite               (1'b0),
    .hsize                (3'd2),
    .hwdata               (32'd0),
    .hready               (hreadyout),
    .hreadyout            (hreadyout),
    .hresp                (),
    .hrdata               (),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (17'd0),
    .scan_out             (),
    .tck                  (tck),
    .tms                  (tms),
    .tdi                  (tdi),
    .trst_n               (trst_n),
    .tdo                  (tdo)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;
  always #(TCK_HALF) tck = ~tck;

  // a random vector every fourth cycle, as in normal use
  initial begin
    forever begin
      repeat (4) @(posedge clk);
      #0.5;
      sample_tvalid = rst_n;
      sample_tdata = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      #0.5;
      sample_tvalid = 1'b0;
    end
  end

  // the standard's controller, followed edge by edge, so that tdo can be judged outside the shift states
  function automatic tap_state_t next_state(input tap_state_t current, input logic high);
    case (current)
      TEST_LOGIC_RESET: return high ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return high ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return high ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR, SHIFT_DR: return high ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return high ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return high ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return high ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR, UPDATE_IR: return high ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return high ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR, SHIFT_IR: return high ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return high ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return high ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return high ? UPDATE_IR : SHIFT_IR;
      default: return TEST_LOGIC_RESET;
    endcase
  endfunction

  // tdo changed at the falling edge in the state that this rising edge leaves
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (state != SHIFT_DR && state != SHIFT_IR) begin
        idle_checks++;
        if (tdo !== 1'b0) begin
          idle_nonzero++;
          if (idle_nonzero <= 10) begin
            $display("TDO_NOT_ZERO %b in state %s at %0.3f ns", tdo, state.name(), $realtime);
          end
        end
      end
      state <= next_state(state, tms);
    end
  end

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  function automatic string bits(input logic [PATTERN-1:0] value, input int length);
    string text = "";
    for (int i = 0; i < length; i++) begin
      text = {text, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : "x"};
    end
    return text;
  endfunction

  // one scan from Run-Test/Idle, back to Run-Test/Idle through Update, or left in Pause-IR or Pause-DR
  task automatic scan(input logic instruction, input logic [PATTERN-1:0] data, input int length, input logic pause,
                      output logic [PATTERN-1:0] captured);
    logic unused;

    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], captured[i]);
    end
    tap_step(!pause, 1'b0, unused);
    if (!pause) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // eight random bits ahead of the code show the register's length
  task automatic load(input string reset, input string label, input logic [3:0] code);
    logic [PATTERN-1:0] data;
    logic [PATTERN-1:0] captured;

    data = {code, 8'($urandom)};
    scan(1'b1, data, 12, 1'b0, captured);
    $display("IR %s %s %h %s %s", reset, label, code, bits(data, 12), bits(captured, 12));
  endtask

  // random bits, the last of them given, which Update-DR of MBIST_CTRL takes as the start level
  task automatic data_scan(input string reset, input string label, input logic [3:0] code, input logic last,
                           output logic [PATTERN-1:0] captured);
    logic [PATTERN-1:0] data;

    data = {$urandom, $urandom};
    data[PATTERN-1] = last;
    scan(1'b0, data, PATTERN, 1'b0, captured);
    $display("DR %s %s %h %s %s", reset, label, code, bits(data, PATTERN), bits(captured, PATTERN));
  endtask

  task automatic check_instructions(input string reset);
    logic [PATTERN-1:0] captured;
    logic [3:0]         code;
    int                 polls;

    // no instruction loaded since the reset
    data_scan(reset, "after_reset", 4'hx, 1'b0, captured);
    load(reset, "control", control_code);
    data_scan(reset, "control_after_reset", control_code, 1'b0, captured);
    load(reset, "status", status_code);
    data_scan(reset, "status_after_reset", status_code, 1'b0, captured);
    load(reset, "idcode", idcode_code);
    data_scan(reset, "idcode", idcode_code, 1'b0, captured);
    for (int i = 0; i < bypass_codes.len(); i++) begin
      code = bypass_codes.substr(i, i).atohex();
      load(reset, "bypass", code);
      data_scan(reset, "bypass", code, 1'b0, captured);
    end

    // a memory test started and polled to its end
    load(reset, "control", control_code);
    data_scan(reset, "control_start", control_code, 1'b1, captured);
    data_scan(reset, "control_held", control_code, 1'b1, captured);
    load(reset, "status", status_code);
    polls = 0;
    do begin
      repeat (20) @(posedge tck);
      data_scan(reset, "status_poll", status_code, 1'b0, captured);
      polls++;
    end while (captured[0] !== 1'b1 && polls < POLL_LIMIT);
  endtask

  initial begin
    logic [PATTERN-1:0] captured;

    if (!$value$plusargs("idcode=%h", idcode_code) || !$value$plusargs("control=%h", control_code) ||
        !$value$plusargs("status=%h", status_code) || !$value$plusargs("bypass=%s", bypass_codes)) begin
      $fatal(1, "give +idcode, +control, +status and +bypass");
    end

    // every reset falls after time 0 and rises between clock edges
    #5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #101;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_step(1'b0, 1'b0, captured[0]);

    // the TAP away from reset first: a start level of 1, which starts a memory test that ends before the
    // reset, and MBIST_CTRL selected, parked in Pause-DR
    load("trst_n", "park", control_code);
    data_scan("trst_n", "park", control_code, 1'b1, captured);
    scan(1'b0, captured, PATTERN, 1'b1, captured);
    repeat (RUN_CYCLES) @(posedge clk);
    #1;
    $display("RESET trst_n from %s", state.name());
    @(negedge tck);
    tms = 1'b1;
    #5;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    @(negedge tck);
    #5;
    trst_n = 1'b1;
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);
    check_instructions("trst_n");

    // the start level is still 1, and an instruction of all ones is shifted and parked in Pause-IR, so the
    // five tms ones pass Update-IR on their way to Test-Logic-Reset
    scan(1'b1, {PATTERN{1'b1}}, 4, 1'b1, captured);
    #1;
    $display("RESET tms from %s", state.name());
    repeat (5) begin
      tap_step(1'b1, 1'b0, captured[0]);
    end
    tap_step(1'b0, 1'b0, captured[0]);
    check_instructions("tms");

    $display("TDO_IDLE checks %0d nonzero %0d", idle_checks, idle_nonzero);
    $display("TAP_END");
    $finish;
  end

endmodule
