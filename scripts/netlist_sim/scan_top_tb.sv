`timescale 1ns/1ps
module scan_top_tb;

  localparam real HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;
  int          cycles;

`ifdef SQM24
  sqm24_top dut (
`else
  sqm_top dut (
`endif
    .clk                  (clk),
    .rst_n                (1'b1),
    .s_axis_sample_tdata  (128'd0),
    .s_axis_sample_tvalid (1'b0),
    .m_axis_nulled_tdata  (),
    .m_axis_nulled_tvalid (),
    .m_axis_nulled_tuser  (),
    .m_axis_dump_tdata    (),
    .m_axis_dump_tvalid   (),
    .m_axis_dump_tlast    (),
    .m_axis_dump_tready   (1'b1),
    .hclk                 (clk),
    .hresetn              (1'b1),
    .hsel                 (1'b0),
    .haddr                (16'd0),
    .htrans               (2'd0),
    .hwrite               (1'b0),
    .hsize                (3'd2),
    .hwdata               (32'd0),
    .hready               (1'b1),
    .hreadyout            (),
    .hresp                (),
    .hrdata               (),
    .scan_en              (1'b1),
    .test_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .tck                  (1'b0),
    .tms                  (1'b1),
    .tdi                  (1'b0),
    .trst_n               (1'b0),
    .tdo                  ()
  );

  always #(HALF_PERIOD) clk = ~clk;

  // shift from an unknown state, clk and hclk from one source; each line holds the values that the next
  // rising edge takes, at the pins and at the partitions' scan pins
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    $display("SCAN_FORMAT cycle scan_in[16:0] nw.scan_in nw.scan_out ne.scan_out sw.scan_in sw.scan_out se.scan_out scan_out[16:0]");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = {$urandom, $urandom};
      #1;
      $display("SCAN %0d %b %b %b %b %b %b %b %b", cycle, scan_in,
        dut.u_partition_nw.scan_in, dut.u_partition_nw.scan_out, dut.u_partition_ne.scan_out,
        dut.u_partition_sw.scan_in, dut.u_partition_sw.scan_out, dut.u_partition_se.scan_out, scan_out);
    end
    $display("SCAN_END %0d", cycles);
    $finish;
  end

endmodule
