`timescale 1ns/1ps
module mbist_top_tb;

  localparam real CLK_HALF = 3.333;
  localparam real HCLK_HALF = 10.0;
  localparam real TCK_HALF = 20.0;
  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;
  // each controller tests its SRAMs side by side, so three or six channels take the same cycles; 100 polls are
  // about 11,000 clk cycles
  localparam int POLL_LIMIT = 100;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         trst_n = 1'b1;
  logic [127:0] sample_tdata = '0;
  logic         sample_tvalid = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'd0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          tdo;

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
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (1'b0),
    .hsize                (3'd2),
    .hwdata               (32'd0),
    .hready               (hreadyout),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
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

  // the stuck bit of a fault run, if any
  mbist_fault fault ();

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

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic scan_ir(input logic [3:0] code);
    logic unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic scan_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    logic unused;

    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // single AHB-Lite read; the slave is the only one on its bus, so hready is its own hreadyout
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'd2;
    haddr = address;
    do @(posedge hclk); while (!hreadyout);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
    do @(posedge hclk); while (!hreadyout);
    data = hrdata;
    error = hresp;
  endtask

  initial begin
    logic [31:0] captured;
    logic [31:0] status;
    logic        error;
    int          polls;
    bit          running_seen;
    longint      start_time;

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

    // from Test-Logic-Reset to Run-Test/Idle, where every scan starts and ends
    tap_step(1'b0, 1'b0, captured[0]);
    scan_dr(32'd0, 32, captured);
    $display("IDCODE 0x%08h", captured);
    scan_ir(MBIST_STATUS);
    scan_dr(32'd0, 11, captured);
    $display("BEFORE 0x%03h", captured[10:0]);

    // start, then poll the status until done
    scan_ir(MBIST_CTRL);
    scan_dr(32'd1, 1, captured);
    start_time = $time;
    scan_ir(MBIST_STATUS);
    polls = 0;
    running_seen = 1'b0;
    do begin
      repeat (2) @(posedge tck);
      scan_dr(32'd0, 11, status);
      polls++;
      if (status[2] === 1'b1 && !running_seen) begin
        $display("RUNNING 0x%03h", status[10:0]);
        running_seen = 1'b1;
      end
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    if (status[0] !== 1'b1) begin
      $fatal(1, "memory test not done after %0d polls, status 0x%03h", polls, status[10:0]);
    end
    $display("MBIST_STATUS 0x%03h after %0d ns", status[10:0], ($time - start_time));

    // the result also stands in the top STATUS register
    repeat (20) @(posedge hclk);
    ahb_read(16'h0010, captured, error);
    $display("AHB_STATUS 0x%08h error %b", captured, error);
    $display("MBIST_END");
    $finish;
  end

endmodule
