module solver_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               capture_valid,
  input  logic [2:0]         capture_index,
  input  logic signed [19:0] capture_value,
  output logic               ready,
  output logic [7:0][16:0]   mantissa,
  output logic [7:0][4:0]    length
);

  logic [19:0] value;
  logic [4:0]  value_length;
  logic [19:0] normalized;

  logic        active;
  logic [4:0]  steps_left;
  logic [2:0]  index;
  logic [4:0]  divisor_length;
  logic [19:0] divisor;
  logic [19:0] remainder;
  logic [15:0] quotient;
  logic [20:0] trial;
  logic [20:0] difference;

  // zero and negative values divide as one
  assign value = (capture_value > 20'sd0) ? 20'(capture_value) : 20'd1;

  always_comb begin
    value_length = '0;
    for (int b = 0; b < 20; b++) begin
      if (value[b]) begin
        value_length = 5'(b + 1);
      end
    end
  end

  assign normalized = value << (5'd20 - value_length);

  // restoring division of 2^36 - 1, one quotient bit a cycle
  assign trial = {remainder, 1'b1};
  assign difference = trial - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      steps_left <= '0;
    end else begin
      if (capture_valid && !active) begin
        active <= 1'b1;
        steps_left <= 5'd17;
      end else if (active) begin
        steps_left <= steps_left - 5'd1;
        if (steps_left == 5'd1) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && !active) begin
      index <= capture_index;
      divisor_length <= value_length;
      divisor <= normalized;
      remainder <= 20'h7ffff;
      quotient <= '0;
    end else if (active) begin
      if (!difference[20]) begin
        remainder <= difference[19:0];
      end else begin
        remainder <= trial[19:0];
      end
      quotient <= {quotient[14:0], !difference[20]};
    end
  end

  assign ready = !active && !capture_valid;

  // results, diagonals 0 to 6 and the last right-hand side entry
  for (genvar e = 0; e < 8; e++) begin : g_result
    always_ff @(posedge clk) begin
      if (active && (steps_left == 5'd1) && (index == 3'(e))) begin
        mantissa[e] <= {quotient[15:0], !difference[20]};
        length[e] <= divisor_length;
      end
    end
  end

endmodule
