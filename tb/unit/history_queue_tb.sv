`timescale 1ns/1ps

module history_queue_tb #(
  parameter int WATCHDOG_CYCLES = 1_000_000
);

  localparam int CHANNEL = 3;
  localparam logic [1:0] PARTITION_ID = 2'd2;
  localparam int QUEUE_ENTRIES = 4;
  localparam int SLOTS = 16;
  localparam int LOST_LIMIT = 65535;
  localparam logic [3:0] INDEX_STATUS = 4'd6;
  localparam int ACK_CYCLES = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tap_valid = 1'b0;
  logic [3:0]  tap_index = '0;
  logic [31:0] tap_data = '0;
  logic        dump_done = 1'b0;
  logic [31:0] dump_time = '0;
  logic [7:0]  dump_flags = '0;
  logic        reg_read = 1'b0;
  logic [3:0]  reg_index = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        record_pending;
  logic [63:0] record_header;
  logic        record_start = 1'b0;
  logic        record_word_valid;
  logic [31:0] record_word;
  logic        record_drop;
  logic [31:0] sram_rdata;

  int cycles = 0;
  int dumps = 0;
  int lost_expected = 0;
  int drops_seen = 0;
  int reads = 0;
  int queued[$];

  always #3.333 clk = ~clk;

  history_queue #(
    .CHANNEL (CHANNEL)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .partition_id      (PARTITION_ID),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_data          (tap_data),
    .dump_done         (dump_done),
    .dump_time         (dump_time),
    .dump_flags        (dump_flags),
    .reg_read          (reg_read),
    .reg_write         (1'b0),
    .reg_index         (reg_index),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .record_pending    (record_pending),
    .record_header     (record_header),
    .record_start      (record_start),
    .record_word_valid (record_word_valid),
    .record_word       (record_word),
    .record_drop       (record_drop),
    .bist_enable       (1'b0),
    .bist_men          (1'b0),
    .bist_wen          (1'b0),
    .bist_ren          (1'b0),
    .bist_addr         (8'd0),
    .bist_wdata        (32'd0),
    .sram_rdata        (sram_rdata)
  );

  task automatic fail(input string message);
    $display("UNIT FAIL %s", message);
    $fatal(1);
  endtask

  // watchdog
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no end after %0d cycles", WATCHDOG_CYCLES));
    end
  end

  always @(negedge clk) begin
    if (rst_n && record_drop === 1'b1) begin
      drops_seen++;
    end
  end

  function automatic logic [31:0] time_of(input int dump);
    return 32'h0100_0000 + 32'(dump) * 32'd64;
  endfunction

  function automatic logic [7:0] flags_of(input int dump);
    return 8'(dump % 16);
  endfunction

  function automatic logic [63:0] header_of(input int dump);
    logic [7:0] channel;
    channel = 8'(int'(PARTITION_ID) * sqm_pkg::CHANNELS_PER_PARTITION + CHANNEL);
    return {channel, flags_of(dump), 16'(dump), time_of(dump)};
  endfunction

  // one cycle, and the queue's expected outcome: a header that starts to leave makes room for a dump in the
  // same cycle, otherwise a dump at a full queue drops the oldest header
  task automatic step(input bit dump, input bit start);
    dump_done = dump;
    dump_time = time_of(dumps);
    dump_flags = flags_of(dumps);
    record_start = start;
    @(negedge clk);
    dump_done = 1'b0;
    record_start = 1'b0;

    if (start && queued.size() != 0) begin
      void'(queued.pop_front());
    end
    if (dump) begin
      if (queued.size() == QUEUE_ENTRIES) begin
        void'(queued.pop_front());
        lost_expected++;
      end
      queued.push_back(dumps);
      dumps++;
    end
  endtask

  // the count takes a few cycles to land, so the read follows two idle cycles
  task automatic check();
    string where;
    logic [31:0] status;
    int waited;
    int lost;
    int sequence_expected;

    where = $sformatf("after %0d dumps", dumps);
    repeat (2) @(negedge clk);
    reg_read = 1'b1;
    reg_index = INDEX_STATUS;
    @(negedge clk);
    reg_read = 1'b0;
    reg_index = '0;
    waited = 1;
    while (reg_ack !== 1'b1) begin
      if (waited == ACK_CYCLES) begin
        fail($sformatf("%s: no acknowledge of the STATUS read in %0d cycles", where, ACK_CYCLES));
      end
      @(negedge clk);
      waited++;
    end
    status = reg_rdata;
    reads++;

    lost = (lost_expected > LOST_LIMIT) ? LOST_LIMIT : lost_expected;
    sequence_expected = (dumps == 0) ? 0 : (dumps - 1) % 65536;
    if (status[31:16] !== 16'(lost)) begin
      fail($sformatf("%s: lost count %0d, expected %0d (STATUS 0x%08x)", where, status[31:16], lost, status));
    end
    if (status[15:0] !== 16'(sequence_expected)) begin
      fail($sformatf("%s: newest sequence %0d, expected %0d (STATUS 0x%08x)", where, status[15:0],
                     sequence_expected, status));
    end

    if (record_pending !== (queued.size() != 0)) begin
      fail($sformatf("%s: record pending %b with %0d headers queued", where, record_pending, queued.size()));
    end
    if (queued.size() != 0 && record_header !== header_of(queued[0])) begin
      fail($sformatf("%s: head header 0x%016x, expected 0x%016x", where, record_header, header_of(queued[0])));
    end
  endtask

  initial begin
    int reading;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check();

    // queue fills, then one loss a dump
    repeat (7) begin
      step(1'b1, 1'b0);
      check();
    end

    // a header leaving in the cycle of a dump at a full queue
    step(1'b1, 1'b1);
    check();
    step(1'b0, 1'b1);
    step(1'b1, 1'b0);
    check();
    step(1'b1, 1'b0);
    check();

    // dump into the slot under read-out: tap writes hold the read-out off until the taps of the dump sixteen
    // sequences on reach its slot
    reading = queued[0];
    tap_valid = 1'b1;
    step(1'b0, 1'b1);
    while (dumps % SLOTS != reading % SLOTS) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
    tap_valid = 1'b0;
    lost_expected++;
    repeat (4) step(1'b0, 1'b0);
    check();
    if (drops_seen != 1) begin
      fail($sformatf("after %0d dumps: %0d records dropped in read-out, expected 1", dumps, drops_seen));
    end

    // back-to-back dumps
    repeat (100) step(1'b1, 1'b0);
    check();

    // every count up to saturation, then back-to-back dumps past it
    while (lost_expected < LOST_LIMIT - 20) begin
      step(1'b1, 1'b0);
      check();
    end
    repeat (60) step(1'b1, 1'b0);
    check();
    repeat (100) begin
      step(1'b1, 1'b0);
      check();
    end

    if (drops_seen != 1) begin
      fail($sformatf("after %0d dumps: %0d records dropped in read-out, expected 1", dumps, drops_seen));
    end
    $display("UNIT PASS history_queue: %0d dumps, %0d records lost, count held at %0d, %0d STATUS reads in %0d cycles",
             dumps, lost_expected, LOST_LIMIT, reads, cycles);
    $finish;
  end

endmodule
