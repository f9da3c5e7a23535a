module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // scan controls the core reset straight from the pin. A kit mux is used so that the select
  // can't glitch the reset when test_mode and rst_n change together
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (core_rst_n)
  );

endmodule
