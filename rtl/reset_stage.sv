module reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic local_rst_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // scan controls the reset straight from rst_n, through a kit mux as in reset_sync
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (local_rst_n)
  );

endmodule
