module solver_cordic_stage #(
  parameter int SHIFT = 0,
  parameter int WIDTH = 24,
  parameter int TAG_BITS = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_vectoring,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  input  logic [TAG_BITS-1:0]     in_tag,
  output logic                    out_vectoring,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y,
  output logic [TAG_BITS-1:0]     out_tag
);

  logic direction;
  logic turn_up;
  logic turn_down;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;

  // rotations reuse the direction of the vectoring pass ahead of them
  assign turn_up = in_vectoring ? in_y[WIDTH-1] : direction;
  assign turn_down = !turn_up;
  assign x_shifted = in_x >>> SHIFT;
  assign y_shifted = in_y >>> SHIFT;
  assign x_next = in_x + (y_shifted ^ {WIDTH{turn_up}}) + WIDTH'(turn_up);
  assign y_next = in_y + (x_shifted ^ {WIDTH{turn_down}}) + WIDTH'(turn_down);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction <= 1'b0;
      out_vectoring <= 1'b0;
      out_tag <= '0;
    end else begin
      if (in_vectoring) begin
        direction <= in_y[WIDTH-1];
      end
      out_vectoring <= in_vectoring;
      out_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    out_x <= x_next;
    out_y <= y_next;
  end

endmodule
