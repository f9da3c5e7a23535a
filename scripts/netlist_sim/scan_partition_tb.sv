`timescale 1ns/1ps
module scan_partition_tb;

  localparam real HALF_PERIOD = 20.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  int         cycles;

`ifdef SQM24
  sqm24_partition dut (
`else
  sqm_partition dut (
`endif
    .clk               (clk),
    .rst_n             (1'b1),
    .partition_id      (2'd0),
    .nulled_in_valid   (1'b0),
    .nulled_in_i       (12'd0),
    .nulled_in_q       (12'd0),
    .nulled_in_time    (32'd0),
    .nulled_out_valid  (),
    .nulled_out_i      (),
    .nulled_out_q      (),
    .nulled_out_time   (),
    .cfg_req_in_valid  (1'b0),
    .cfg_req_in_write  (1'b0),
    .cfg_req_in_addr   (16'd0),
    .cfg_req_in_wdata  (32'd0),
    .cfg_req_out_valid (),
    .cfg_req_out_write (),
    .cfg_req_out_addr  (),
    .cfg_req_out_wdata (),
    .cfg_rsp_out_valid (),
    .cfg_rsp_out_error (),
    .cfg_rsp_out_rdata (),
    .cfg_rsp_in_valid  (1'b0),
    .cfg_rsp_in_error  (1'b0),
    .cfg_rsp_in_rdata  (32'd0),
    .dump_in_tdata     (64'd0),
    .dump_in_tvalid    (1'b0),
    .dump_in_tlast     (1'b0),
    .dump_in_tready    (),
    .dump_out_tdata    (),
    .dump_out_tvalid   (),
    .dump_out_tlast    (),
    .dump_out_tready   (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .bist_start        (1'b0),
    .bist_done         (),
    .bist_fail         ()
  );

  always #(HALF_PERIOD) clk = ~clk;

  // shift from an unknown state; each line holds the values that the next rising edge takes
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    $display("SCAN_FORMAT cycle scan_in[7:0] scan_out[7:0]");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = $urandom;
      #1;
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN_END %0d", cycles);
    $finish;
  end

endmodule
