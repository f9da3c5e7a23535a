module solver_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               op_valid,
  input  logic               op_vectoring,
  input  logic               op_phase,
  input  logic               op_imag,
  input  logic [2:0]         op_row_x,
  input  logic [2:0]         op_row_y,
  input  logic [3:0]         op_column,
  input  logic signed [19:0] operand_x_re,
  input  logic signed [19:0] operand_x_im,
  input  logic signed [19:0] operand_y_re,
  input  logic signed [19:0] operand_y_im,
  output logic               write_x_enable,
  output logic [2:0]         write_x_row,
  output logic [3:0]         write_x_column,
  output logic               write_x_imag,
  output logic signed [19:0] write_x_data,
  output logic               write_y_enable,
  output logic [2:0]         write_y_row,
  output logic [3:0]         write_y_column,
  output logic               write_y_imag,
  output logic signed [19:0] write_y_data
);

  localparam int STAGES = 16;
  localparam int GUARD = 4;
  localparam int WIDTH = 20 + GUARD;
  localparam int TAG_BITS = 13;
  localparam logic signed [19:0] LIMIT = 20'sd524287;

  logic signed [19:0] x_in;
  logic signed [19:0] y_in;
  logic               y_imag;
  logic               skip_now;
  logic               group_skip;
  logic               quadrant;
  logic               quadrant_now;
  logic               write_enable;
  logic signed [WIDTH-1:0] x_wide;
  logic signed [WIDTH-1:0] y_wide;
  logic signed [WIDTH-1:0] x_negated;
  logic signed [WIDTH-1:0] y_negated;
  logic signed [WIDTH-1:0] x_turned;
  logic signed [WIDTH-1:0] y_turned;

  logic                    stage_vectoring [STAGES+1];
  logic signed [WIDTH-1:0] stage_x [STAGES+1];
  logic signed [WIDTH-1:0] stage_y [STAGES+1];
  logic [TAG_BITS-1:0]     stage_tag [STAGES+1];

  logic signed [WIDTH-1:0] major_x;
  logic signed [WIDTH-1:0] minor_x;
  logic signed [WIDTH-1:0] major_y;
  logic signed [WIDTH-1:0] minor_y;
  logic                    correct_vectoring;
  logic [TAG_BITS-1:0]     correct_tag;
  logic signed [WIDTH-1:0] corrected_x;
  logic signed [WIDTH-1:0] corrected_y;
  logic signed [19:0]      rounded_x;
  logic signed [19:0]      rounded_y;

  // operand selection and group skip
  assign y_imag = op_phase | op_imag;
  assign x_in = op_imag ? operand_x_im : operand_x_re;
  assign y_in = y_imag ? operand_y_im : operand_y_re;
  assign skip_now = (y_in == '0) && (!op_phase || !x_in[19]);
  assign write_enable = op_valid && !(op_vectoring ? skip_now : group_skip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_skip <= 1'b0;
      quadrant <= 1'b0;
    end else begin
      if (op_valid && op_vectoring) begin
        group_skip <= skip_now;
        quadrant <= y_in[19];
      end
    end
  end

  // phase operations first turn by -90 degrees (quadrant 0) or +90 degrees (quadrant 1)
  assign quadrant_now = op_vectoring ? y_in[19] : quadrant;
  assign x_wide = WIDTH'(x_in) <<< GUARD;
  assign y_wide = WIDTH'(y_in) <<< GUARD;
  assign x_negated = WIDTH'(-x_in) <<< GUARD;
  assign y_negated = WIDTH'(-y_in) <<< GUARD;

  always_comb begin
    if (!op_phase) begin
      x_turned = x_wide;
      y_turned = y_wide;
    end else if (!quadrant_now) begin
      x_turned = y_wide;
      y_turned = x_negated;
    end else begin
      x_turned = y_negated;
      y_turned = x_wide;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_vectoring[0] <= 1'b0;
      stage_tag[0] <= '0;
    end else begin
      stage_vectoring[0] <= op_valid && op_vectoring;
      stage_tag[0] <= {write_enable, op_row_x, op_row_y, op_column, op_imag, y_imag};
    end
  end

  always_ff @(posedge clk) begin
    stage_x[0] <= x_turned;
    stage_y[0] <= y_turned;
  end

  // micro-rotations
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    solver_cordic_stage #(
      .SHIFT    (s),
      .WIDTH    (WIDTH),
      .TAG_BITS (TAG_BITS)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_vectoring  (stage_vectoring[s]),
      .in_x          (stage_x[s]),
      .in_y          (stage_y[s]),
      .in_tag        (stage_tag[s]),
      .out_vectoring (stage_vectoring[s+1]),
      .out_x         (stage_x[s+1]),
      .out_y         (stage_y[s+1]),
      .out_tag       (stage_tag[s+1])
    );
  end

  // gain correction by 2^-1 + 2^-3 - 2^-6 - 2^-9, rounding folded in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_vectoring <= 1'b0;
      correct_tag <= '0;
    end else begin
      correct_vectoring <= stage_vectoring[STAGES];
      correct_tag <= stage_tag[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    major_x <= (stage_x[STAGES] >>> 1) + (stage_x[STAGES] >>> 3);
    minor_x <= (stage_x[STAGES] >>> 6) + (stage_x[STAGES] >>> 9) - WIDTH'(1 << (GUARD - 1));
    major_y <= (stage_y[STAGES] >>> 1) + (stage_y[STAGES] >>> 3);
    minor_y <= (stage_y[STAGES] >>> 6) + (stage_y[STAGES] >>> 9) - WIDTH'(1 << (GUARD - 1));
  end

  assign corrected_x = major_x - minor_x;
  assign corrected_y = major_y - minor_y;
  assign rounded_x = 20'(corrected_x >>> GUARD);
  assign rounded_y = 20'(corrected_y >>> GUARD);

  // write-back, vectoring clears its y entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_x_enable <= 1'b0;
      write_y_enable <= 1'b0;
    end else begin
      write_x_enable <= correct_tag[12];
      write_y_enable <= correct_tag[12];
    end
  end

  always_ff @(posedge clk) begin
    write_x_row <= correct_tag[11:9];
    write_x_column <= correct_tag[5:2];
    write_x_imag <= correct_tag[1];
    write_x_data <= (rounded_x < -LIMIT) ? -LIMIT : rounded_x;
    write_y_row <= correct_tag[8:6];
    write_y_column <= correct_tag[5:2];
    write_y_imag <= correct_tag[0];
    if (correct_vectoring) begin
      write_y_data <= '0;
    end else begin
      write_y_data <= (rounded_y < -LIMIT) ? -LIMIT : rounded_y;
    end
  end

endmodule
