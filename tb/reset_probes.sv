// bound into the slave and the register bridge by the reset_pulse run; each passes what it sees to the bench
module slave_reset_probe (
  input logic down_sync,
  input logic request
);

  initial begin
    sqm_top_tb.slave_probed = 1'b1;
  end

  always @(down_sync) begin
    sqm_top_tb.slave_down_sync = down_sync;
  end

  always @(posedge request) begin
    sqm_top_tb.request_rose();
  end

endmodule

module bridge_reset_probe (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  state,
  input logic        rsp_valid,
  input logic        req_valid,
  input logic        req_write,
  input logic [15:0] req_addr,
  input logic [31:0] req_wdata,
  input logic        core_down,
  input logic        response_error,
  input logic [31:0] response_rdata
);

  // the bridge's state code for a request in the core
  localparam logic [1:0] ACTIVE = 2'd1;

  initial begin
    sqm_top_tb.bridge_probed = 1'b1;
  end

  // values before each edge
  always @(posedge clk) begin
    sqm_top_tb.bridge_taking = state == ACTIVE && rsp_valid;
    sqm_top_tb.bridge_edge_ns = $realtime;
    if (req_valid) begin
      sqm_top_tb.request_started(req_write, req_addr, req_wdata);
    end
  end

  always @(negedge core_down) begin
    sqm_top_tb.core_down_fell();
  end

  always @(response_error or response_rdata) begin
    sqm_top_tb.response_changed(rst_n, response_error, response_rdata);
  end

endmodule
