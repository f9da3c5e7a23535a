`timescale 1ns/1ps
module x_check_top_tb;

  localparam real CLK_HALF = 3.333;
  localparam real HCLK_HALF = 10.0;
  localparam real TCK_HALF = 20.0;
  localparam int CYCLES = 6000;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         trst_n = 1'b1;
  logic [127:0] sample_tdata = '0;
  logic         sample_tvalid = 1'b0;
  logic         dump_tready = 1'b1;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'd0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire  [23:0]  nulled_tdata;
  wire          nulled_tvalid;
  wire          nulled_tuser;
  wire  [63:0]  dump_tdata;
  wire          dump_tvalid;
  wire          dump_tlast;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          tdo;

  logic         checking = 1'b0;
  logic         shifting = 1'b0;
  string        skipped;
  int           records = 0;
  int           samples = 0;
  int           tuser_count = 0;

`ifdef SQM24
  sqm24_top dut (
`else
  sqm_top dut (
`endif
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tdata  (sample_tdata),
    .s_axis_sample_tvalid (sample_tvalid),
    .m_axis_nulled_tdata  (nulled_tdata),
    .m_axis_nulled_tvalid (nulled_tvalid),
    .m_axis_nulled_tuser  (nulled_tuser),
    .m_axis_dump_tdata    (dump_tdata),
    .m_axis_dump_tvalid   (dump_tvalid),
    .m_axis_dump_tlast    (dump_tlast),
    .m_axis_dump_tready   (dump_tready),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (3'd2),
    .hwdata               (hwdata),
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

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;
  always #(TCK_HALF) tck = ~tck;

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
      check("m_axis_nulled_tvalid", nulled_tvalid);
      check("m_axis_nulled_tuser", nulled_tuser);
      check("m_axis_dump_tvalid", dump_tvalid);
      check("m_axis_dump_tlast", dump_tlast);
      samples += nulled_tvalid === 1'b1;
      tuser_count += nulled_tuser === 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && dump_tvalid === 1'b1 && dump_tready && dump_tlast === 1'b1) begin
      records++;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check("hreadyout", hreadyout);
      check("hresp", hresp);
    end
  end

  // tdo is judged while the TAP shifts, where it carries data
  always @(posedge tck) begin
    if (checking && shifting) begin
      check("tdo", tdo);
    end
  end

  // a random vector every fourth cycle, and a receiver that is ready three cycles in four
  initial begin
    forever begin
      repeat (3) @(posedge clk);
      #0.5;
      sample_tvalid = 1'b1;
      sample_tdata = {$urandom, $urandom, $urandom, $urandom};
      dump_tready = ($urandom % 4) != 0;
      @(posedge clk);
      #0.5;
      sample_tvalid = 1'b0;
    end
  end

  task automatic tap_step(input logic tms_value, input logic tdi_value, input logic shift);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    shifting = shift;
  endtask

  task automatic scan(input logic instruction, input logic [31:0] data, input int length);
    tap_step(1'b1, 1'b0, 1'b0);
    if (instruction) begin
      tap_step(1'b1, 1'b0, 1'b0);
    end
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b1);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], i < length - 1);
    end
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
  endtask

  // single AHB-Lite transfer; the slave is the only one on its bus, so hready is its own hreadyout
  task automatic ahb(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'd2;
    hwrite = write;
    haddr = address;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
    hwdata = data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    $display("AHB %s 0x%04h 0x%08h resp %b", write ? "write" : "read", address, write ? data : hrdata, hresp);
  endtask

  initial begin
    // every reset falls after time 0 and rises between clock edges; +skip_reset=NAME leaves one out
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end
    #5;
    rst_n = skipped == "rst_n";
    hresetn = skipped == "hresetn";
    trst_n = skipped == "trst_n";
    #101;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
  end

  initial begin
    wait (checking);

    // one channel in each partition dumps every 64 samples, once the end of the core reset has reached the
    // slave, before which a transfer ends with ERROR
    repeat (8) @(posedge hclk);
    ahb(1'b1, 16'h100C, 32'd64);
    ahb(1'b1, 16'h210C, 32'd64);
    ahb(1'b1, 16'h320C, 32'd64);
    ahb(1'b1, 16'h400C, 32'd64);
    ahb(1'b0, 16'h0000, 32'd0);
    ahb(1'b0, 16'h4F00, 32'd0);
    ahb(1'b0, 16'h0010, 32'd0);
  end

  initial begin
    wait (checking);

    // IDCODE, then the memory test status, from Run-Test/Idle
    tap_step(1'b0, 1'b0, 1'b0);
    scan(1'b0, 32'd0, 32);
    scan(1'b1, 32'h9, 4);
    scan(1'b0, 32'd0, 11);
    scan(1'b1, 32'hF, 4);
    scan(1'b0, 32'h5, 8);
  end

  initial begin
    wait (checking);
    repeat (CYCLES) @(posedge clk);
    $display("ACTIVITY samples %0d tuser %0d records %0d", samples, tuser_count, records);
    foreach (checks[name]) begin
      $display("XCHECK %s checks %0d unknown %0d", name, checks[name], unknowns[name]);
    end
    $display("XCHECK_END");
    $finish;
  end

endmodule
