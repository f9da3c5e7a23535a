module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        advance,
  input  logic [31:0] word,
  output logic        chip_step
);

  logic        update_clock;
  logic [31:0] accumulator;
  logic [32:0] sum;

  // a carry out of the accumulator steps the code one chip
  assign sum = {1'b0, accumulator} + {1'b0, word};
  assign chip_step = sum[32];

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (clear | advance),
    .test_mode (test_mode),
    .gated_clk (update_clock)
  );

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= sum[31:0];
    end
  end

endmodule
