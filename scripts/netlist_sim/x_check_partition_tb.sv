`timescale 1ns/1ps
module x_check_partition_tb;

  localparam real CLK_HALF = 3.333;
  localparam int CYCLES = 6000;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        nulled_valid = 1'b0;
  logic [11:0] nulled_i = '0;
  logic [11:0] nulled_q = '0;
  logic [31:0] nulled_time = '0;
  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [15:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic [63:0] upstream_tdata = '0;
  logic        upstream_tvalid = 1'b0;
  logic        upstream_tlast = 1'b0;
  logic        downstream_tready = 1'b1;
  logic        bist_start = 1'b0;
  wire         nulled_out_valid;
  wire         cfg_req_out_valid;
  wire         cfg_rsp_out_valid;
  wire         cfg_rsp_out_error;
  wire  [31:0] cfg_rsp_out_rdata;
  wire         dump_in_tready;
  wire         dump_out_tvalid;
  wire         dump_out_tlast;
  wire         bist_done;
  wire         bist_fail;

  logic        checking = 1'b0;
  string       skipped;
  int          records = 0;

`ifdef SQM24
  sqm24_partition dut (
`else
  sqm_partition dut (
`endif
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_id      (2'd0),
    .nulled_in_valid   (nulled_valid),
    .nulled_in_i       (nulled_i),
    .nulled_in_q       (nulled_q),
    .nulled_in_time    (nulled_time),
    .nulled_out_valid  (nulled_out_valid),
    .nulled_out_i      (),
    .nulled_out_q      (),
    .nulled_out_time   (),
    .cfg_req_in_valid  (request_valid),
    .cfg_req_in_write  (request_write),
    .cfg_req_in_addr   (request_addr),
    .cfg_req_in_wdata  (request_wdata),
    .cfg_req_out_valid (cfg_req_out_valid),
    .cfg_req_out_write (),
    .cfg_req_out_addr  (),
    .cfg_req_out_wdata (),
    .cfg_rsp_out_valid (cfg_rsp_out_valid),
    .cfg_rsp_out_error (cfg_rsp_out_error),
    .cfg_rsp_out_rdata (cfg_rsp_out_rdata),
    .cfg_rsp_in_valid  (1'b0),
    .cfg_rsp_in_error  (1'b0),
    .cfg_rsp_in_rdata  (32'd0),
    .dump_in_tdata     (upstream_tdata),
    .dump_in_tvalid    (upstream_tvalid),
    .dump_in_tlast     (upstream_tlast),
    .dump_in_tready    (dump_in_tready),
    .dump_out_tdata    (),
    .dump_out_tvalid   (dump_out_tvalid),
    .dump_out_tlast    (dump_out_tlast),
    .dump_out_tready   (downstream_tready),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  always #(CLK_HALF) clk = ~clk;

  // unknown control outputs, counted by name
  int checks [string];
  int unknowns [string];

  function automatic void check(input string name, input logic value);
    checks[name]++;
    if (!unknowns.exists(name)) begin
      unknowns[name] = 0;
    end
    if ($isunknown(value)) begin
      unknowns[name]++;
      if (unknowns[name] <= REPORT_LIMIT) begin
        $display("UNKNOWN %s at %0.3f ns", name, $realtime);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check("nulled_out_valid", nulled_out_valid);
      check("cfg_req_out_valid", cfg_req_out_valid);
      check("cfg_rsp_out_valid", cfg_rsp_out_valid);
      check("dump_in_tready", dump_in_tready);
      check("dump_out_tvalid", dump_out_tvalid);
      check("dump_out_tlast", dump_out_tlast);
      check("bist_done", bist_done);
      check("bist_fail", bist_fail);
    end
  end

  always @(posedge clk) begin
    if (checking && dump_out_tvalid === 1'b1 && downstream_tready && dump_out_tlast === 1'b1) begin
      records++;
    end
  end

  // a random sample every fourth cycle, and a receiver that is ready three cycles in four
  initial begin
    forever begin
      repeat (3) @(posedge clk);
      #0.5;
      nulled_valid = checking;
      nulled_i = $urandom;
      nulled_q = $urandom;
      downstream_tready = ($urandom % 4) != 0;
      @(posedge clk);
      #0.5;
      nulled_valid = 1'b0;
      nulled_time += checking;
    end
  end

  task automatic request(input logic write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] response);
    @(posedge clk);
    #0.5;
    request_valid = 1'b1;
    request_write = write;
    request_addr = address;
    request_wdata = data;
    @(posedge clk);
    #0.5;
    request_valid = 1'b0;
    do @(posedge clk); while (cfg_rsp_out_valid !== 1'b1);
    response = cfg_rsp_out_rdata;
    $display("REQUEST %s 0x%04h 0x%08h error %b", write ? "write" : "read", address, write ? data : cfg_rsp_out_rdata,
      cfg_rsp_out_error);
  endtask

  // an upstream record of nine beats
  task automatic upstream_record();
    for (int beat = 0; beat < 9; beat++) begin
      @(posedge clk);
      #0.5;
      upstream_tvalid = 1'b1;
      upstream_tlast = beat == 8;
      upstream_tdata = {$urandom, $urandom};
      do @(posedge clk); while (dump_in_tready !== 1'b1);
      #0.5;
      upstream_tvalid = 1'b0;
      upstream_tlast = 1'b0;
    end
  endtask

  initial begin
    // the reset falls after time 0 and rises between clock edges; +skip_reset=rst_n leaves it out
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end
    #5;
    rst_n = skipped == "rst_n";
    #101;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;
  end

  initial begin
    logic [31:0] info;
    logic [31:0] response;

    wait (checking);

    // every channel that INFO counts dumps every 64 samples
    request(1'b0, 16'h1F00, 32'd0, info);
    for (int channel = 0; channel < info[15:8] && channel < 15; channel++) begin
      request(1'b1, 16'h100C | (channel << 8), 32'd64, response);
    end
    request(1'b0, 16'h1018, 32'd0, response);
    upstream_record();
    upstream_record();

    // the memory test, in mid-traffic
    repeat (1500) @(posedge clk);
    bist_start = 1'b1;
    do @(posedge clk); while (bist_done !== 1'b1);
    $display("BIST done fail %b", bist_fail);
    repeat (10) @(posedge clk);
    bist_start = 1'b0;
  end

  initial begin
    wait (checking);
    repeat (CYCLES) @(posedge clk);
    $display("ACTIVITY records %0d", records);
    foreach (checks[name]) begin
      $display("XCHECK %s checks %0d unknown %0d", name, checks[name], unknowns[name]);
    end
    $display("XCHECK_END");
    $finish;
  end

endmodule
