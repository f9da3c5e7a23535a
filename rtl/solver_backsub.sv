module solver_backsub (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  output logic [3:0]         read_column,
  output logic [2:0]         read_row,
  input  logic signed [19:0] operand_re,
  input  logic signed [19:0] operand_im,
  input  logic [7:0][16:0]   mantissa,
  input  logic [7:0][4:0]    length,
  output logic [1:0][31:0]   multiplicand,
  output logic [1:0][17:0]   multiplier,
  output logic [1:0][43:0]   addend,
  input  logic [1:0][49:0]   product,
  output logic [255:0]       weights,
  output logic               done
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_CORNER,
    OP_RHS,
    OP_TERM,
    OP_DIVIDE
  } op_t;

  // the stream issues the corner product first, then for each row from 6 down to 0 the products of
  // column 8 (right-hand side) down to column row + 1, each as a real and an imaginary pair.
  logic       streaming;
  logic       corner_pending;
  logic [2:0] stream_row;
  logic [3:0] stream_column;
  logic       stream_imag;
  logic       stream_ready;
  logic       divide_ahead;
  logic       divide_request;

  op_t        early_kind;
  logic [2:0] early_row;
  logic [3:0] early_column;
  logic       early_imag;

  op_t        op_kind;
  logic [2:0] op_row;
  logic [3:0] op_column;
  logic       op_imag;

  op_t        tag_kind [4];
  logic [2:0] tag_row [4];
  logic       tag_imag [4];
  logic       tag_last [4];

  // weights by solver row
  logic signed [15:0] weight_re [8];
  logic signed [15:0] quotient_re [7];
  logic signed [15:0] quotient_im [7];
  logic signed [15:0] weight_im [8];
  logic [7:0]         weight_valid;

  // mu and the right-hand side shift
  logic signed [36:0] corner_re;
  logic signed [36:0] corner_im;
  logic [5:0]         corner_length;
  logic               corner_valid;
  logic [4:0]         mu_shift;
  logic               mu_shift_valid;
  logic signed [17:0] mu_re;
  logic signed [17:0] mu_im;
  logic [4:0]         rhs_shift;
  logic               mu_ready;
  logic               mu_shift_known;
  logic [36:0]        corner_magnitude;
  logic [5:0]         length_limit;
  logic [5:0]         length_excess;
  logic signed [36:0] corner_shifted_re;
  logic signed [36:0] corner_shifted_im;

  // right-hand side terms
  logic signed [39:0] product_a;
  logic signed [39:0] product_b;
  logic               rhs_stage_valid [2];
  logic               rhs_stage_imag [2];
  logic [20:0]        rhs_low;
  logic [19:0]        rhs_high_a;
  logic [19:0]        rhs_high_b;
  logic signed [39:0] rhs_sum;
  logic signed [39:0] rhs_re;
  logic signed [39:0] rhs_im;

  // row sums
  logic [39:0] sum_re;
  logic [39:0] carry_re;
  logic [39:0] sum_im;
  logic [39:0] carry_im;
  logic [39:0] term_a;
  logic [39:0] term_b;
  logic [39:0] base_sum;
  logic [39:0] base_carry;
  logic [39:0] first_sum;
  logic [39:0] first_carry;
  logic [39:0] next_sum;
  logic [39:0] next_carry;

  // row resolution
  logic        resolve_valid [4];
  logic [2:0]  resolve_row [4];
  logic [39:0] resolve_sum_re;
  logic [39:0] resolve_carry_re;
  logic [39:0] resolve_sum_im;
  logic [39:0] resolve_carry_im;
  logic [20:0] resolve_low_re;
  logic [20:0] resolve_low_im;
  logic [19:0] resolve_high_re;
  logic [19:0] resolve_high_im;
  logic [19:0] resolve_high_carry_re;
  logic [19:0] resolve_high_carry_im;
  logic signed [39:0] numerator_re;
  logic signed [39:0] numerator_im;
  logic [4:0]  row_length;
  logic [4:0]  align_shift;
  logic signed [46:0] aligned_re;
  logic signed [46:0] aligned_im;
  logic signed [31:0] divide_re;
  logic signed [31:0] divide_im;

  function automatic logic [5:0] bit_length37(logic [36:0] value);
    logic [5:0] found;
    found = '0;
    for (int b = 0; b < 37; b++) begin
      if (value[b]) begin
        found = 6'(b + 1);
      end
    end
    return found;
  endfunction

  function automatic logic signed [31:0] saturate32(logic signed [46:0] value);
    if ((value[46:31] != '0) && (value[46:31] != '1)) begin
      return value[46] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [15:0] saturate16(logic signed [25:0] value);
    if ((value[25:15] != '0) && (value[25:15] != '1)) begin
      return value[25] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [39:0] sum3(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [39:0] carry3(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // stream control
  assign stream_ready = corner_pending
                     || (streaming && (stream_column == 4'd8) && mu_ready)
                     || (streaming && (stream_column != 4'd8) && weight_valid[stream_column[2:0]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      corner_pending <= 1'b0;
      stream_row <= '0;
      stream_column <= '0;
      stream_imag <= 1'b0;
    end else begin
      if (start) begin
        corner_pending <= 1'b1;
        streaming <= 1'b0;
        stream_row <= 3'd6;
        stream_column <= 4'd8;
        stream_imag <= 1'b0;
      end else if (!divide_ahead && stream_ready) begin
        if (corner_pending) begin
          corner_pending <= 1'b0;
          streaming <= 1'b1;
        end else if (!stream_imag) begin
          stream_imag <= 1'b1;
        end else begin
          stream_imag <= 1'b0;
          if (stream_column != 4'(stream_row) + 4'd1) begin
            stream_column <= stream_column - 4'd1;
          end else if (stream_row != '0) begin
            stream_row <= stream_row - 3'd1;
            stream_column <= 4'd8;
          end else begin
            streaming <= 1'b0;
          end
        end
      end
    end
  end

  assign read_row = corner_pending ? 3'd7 : stream_row;
  assign read_column = corner_pending ? 4'd7 : stream_column;

  // a finished row takes the multipliers ahead of the stream, which pauses a cycle earlier because its
  // operations wait one more cycle for the matrix read
  assign divide_ahead = resolve_valid[2];
  assign divide_request = resolve_valid[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_kind <= OP_NONE;
      early_row <= '0;
      early_column <= '0;
      early_imag <= 1'b0;
      op_kind <= OP_NONE;
      op_row <= '0;
      op_column <= '0;
      op_imag <= 1'b0;
    end else begin
      early_row <= stream_row;
      early_column <= stream_column;
      early_imag <= stream_imag;
      if (divide_ahead || !stream_ready) begin
        early_kind <= OP_NONE;
      end else if (corner_pending) begin
        early_kind <= OP_CORNER;
      end else if (stream_column == 4'd8) begin
        early_kind <= OP_RHS;
      end else begin
        early_kind <= OP_TERM;
      end
      op_row <= early_row;
      op_column <= early_column;
      op_imag <= early_imag;
      if (divide_request) begin
        op_kind <= OP_DIVIDE;
        op_row <= resolve_row[3];
      end else begin
        op_kind <= early_kind;
      end
    end
  end

  // multiplier operands
  always_comb begin
    multiplicand[0] = 32'(operand_re);
    multiplicand[1] = 32'(operand_im);
    multiplier[0] = '0;
    multiplier[1] = '0;
    addend[0] = '0;
    addend[1] = '0;
    case (op_kind)
      OP_CORNER: begin
        multiplier[0] = 18'(mantissa[7]);
        multiplier[1] = 18'(mantissa[7]);
      end
      OP_RHS: begin
        multiplier[0] = op_imag ? mu_im : mu_re;
        multiplier[1] = op_imag ? mu_re : mu_im;
      end
      OP_TERM: begin
        multiplier[0] = 18'(op_imag ? weight_im[op_column[2:0]] : weight_re[op_column[2:0]]);
        multiplier[1] = 18'(op_imag ? weight_re[op_column[2:0]] : weight_im[op_column[2:0]]);
      end
      OP_DIVIDE: begin
        multiplicand[0] = divide_re;
        multiplicand[1] = divide_im;
        multiplier[0] = 18'(mantissa[op_row]);
        multiplier[1] = 18'(mantissa[op_row]);
        addend[0] = 44'h80_0000;
        addend[1] = 44'h80_0000;
      end
      default: begin
        multiplicand[0] = '0;
        multiplicand[1] = '0;
      end
    endcase
  end

  // products return four cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        tag_kind[d] <= OP_NONE;
        tag_row[d] <= '0;
        tag_imag[d] <= 1'b0;
        tag_last[d] <= 1'b0;
      end
    end else begin
      tag_kind[0] <= op_kind;
      tag_row[0] <= op_row;
      tag_imag[0] <= op_imag;
      tag_last[0] <= (op_column == 4'(op_row) + 4'd1) && op_imag;
      for (int d = 1; d < 4; d++) begin
        tag_kind[d] <= tag_kind[d-1];
        tag_row[d] <= tag_row[d-1];
        tag_imag[d] <= tag_imag[d-1];
        tag_last[d] <= tag_last[d-1];
      end
    end
  end

  assign product_a = product[0][39:0];
  assign product_b = product[1][39:0];

  // the shift keeps mu to 18 bits but never lets the right-hand side shift go negative. The length is
  // that of the larger one's complement magnitude of the two parts.
  assign corner_magnitude = (corner_re[36] ? ~corner_re : corner_re) | (corner_im[36] ? ~corner_im : corner_im);
  assign length_limit = 6'(length[7]) + 6'd4;
  assign length_excess = (corner_length > 6'd17) ? corner_length - 6'd17 : '0;
  assign corner_shifted_re = corner_re >>> mu_shift;
  assign corner_shifted_im = corner_im >>> mu_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
      mu_shift_valid <= 1'b0;
      mu_shift_known <= 1'b0;
      mu_ready <= 1'b0;
    end else begin
      corner_valid <= (tag_kind[3] == OP_CORNER);
      mu_shift_valid <= corner_valid;
      mu_shift_known <= mu_shift_valid;
      if (start) begin
        mu_ready <= 1'b0;
      end else if (mu_shift_known) begin
        mu_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_kind[3] == OP_CORNER) begin
      corner_re <= product[0][36:0];
      corner_im <= product[1][36:0];
    end

    if (corner_valid) begin
      corner_length <= bit_length37(corner_magnitude);
    end

    if (mu_shift_valid) begin
      mu_shift <= (length_excess > length_limit) ? 5'(length_limit) : 5'(length_excess);
    end

    if (!start && mu_shift_known) begin
      if ((corner_shifted_re[36:17] != '0) && (corner_shifted_re[36:17] != '1)) begin
        mu_re <= corner_shifted_re[36] ? 18'sh20000 : 18'sh1ffff;
      end else begin
        mu_re <= corner_shifted_re[17:0];
      end
      if ((corner_shifted_im[36:17] != '0) && (corner_shifted_im[36:17] != '1)) begin
        mu_im <= corner_shifted_im[36] ? 18'sh20000 : 18'sh1ffff;
      end else begin
        mu_im <= corner_shifted_im[17:0];
      end
      rhs_shift <= 5'(length_limit) - mu_shift;
    end
  end

  // right-hand side sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rhs_stage_valid[0] <= 1'b0;
      rhs_stage_valid[1] <= 1'b0;
      rhs_stage_imag[0] <= 1'b0;
      rhs_stage_imag[1] <= 1'b0;
    end else begin
      rhs_stage_valid[0] <= (tag_kind[3] == OP_RHS);
      rhs_stage_imag[0] <= tag_imag[3];
      rhs_stage_valid[1] <= rhs_stage_valid[0];
      rhs_stage_imag[1] <= rhs_stage_imag[0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_imag[3]) begin
      rhs_low <= {1'b0, product_a[19:0]} + {1'b0, product_b[19:0]};
      rhs_high_b <= product_b[39:20];
    end else begin
      rhs_low <= {1'b0, product_a[19:0]} + {1'b0, ~product_b[19:0]} + 21'd1;
      rhs_high_b <= ~product_b[39:20];
    end
    rhs_high_a <= product_a[39:20];
    rhs_sum <= {rhs_high_a + rhs_high_b + 20'(rhs_low[20]), rhs_low[19:0]};
    if (rhs_stage_valid[1] && !rhs_stage_imag[1]) begin
      rhs_re <= rhs_sum >>> rhs_shift;
    end
    if (rhs_stage_valid[1] && rhs_stage_imag[1]) begin
      rhs_im <= rhs_sum >>> rhs_shift;
    end
  end

  // row sums in carry-save form
  assign term_a = ~product_a;
  assign term_b = tag_imag[3] ? ~product_b : product_b;
  assign base_sum = tag_imag[3] ? sum_im : sum_re;
  assign base_carry = tag_imag[3] ? carry_im : carry_re;
  assign first_sum = sum3(base_sum, base_carry, term_a);
  assign first_carry = carry3(base_sum, base_carry, term_a) | 40'd1;
  assign next_sum = sum3(first_sum, first_carry, term_b);
  assign next_carry = carry3(first_sum, first_carry, term_b) | 40'(tag_imag[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      carry_re <= '0;
      sum_im <= '0;
      carry_im <= '0;
    end else begin
      if (resolve_valid[0]) begin
        sum_re <= '0;
        carry_re <= '0;
        sum_im <= '0;
        carry_im <= '0;
      end
      if (tag_kind[3] == OP_TERM) begin
        if (tag_imag[3]) begin
          sum_im <= next_sum;
          carry_im <= next_carry;
        end else begin
          sum_re <= next_sum;
          carry_re <= next_carry;
        end
      end
    end
  end

  // the resolved sum is scaled by 2^(8 - length), so that every quotient is its product shifted down by 24.
  assign row_length = length[resolve_row[2]];
  assign aligned_re = $signed({numerator_re, 7'd0}) >>> align_shift;
  assign aligned_im = $signed({numerator_im, 7'd0}) >>> align_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        resolve_valid[d] <= 1'b0;
        resolve_row[d] <= '0;
      end
    end else begin
      resolve_valid[0] <= (tag_kind[3] == OP_TERM) && tag_last[3];
      resolve_row[0] <= tag_row[3];
      for (int d = 1; d < 4; d++) begin
        resolve_valid[d] <= resolve_valid[d-1];
        resolve_row[d] <= resolve_row[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    resolve_sum_re <= sum3(sum_re, carry_re, rhs_re);
    resolve_carry_re <= carry3(sum_re, carry_re, rhs_re);
    resolve_sum_im <= sum3(sum_im, carry_im, rhs_im);
    resolve_carry_im <= carry3(sum_im, carry_im, rhs_im);

    resolve_low_re <= {1'b0, resolve_sum_re[19:0]} + {1'b0, resolve_carry_re[19:0]};
    resolve_low_im <= {1'b0, resolve_sum_im[19:0]} + {1'b0, resolve_carry_im[19:0]};
    resolve_high_re <= resolve_sum_re[39:20];
    resolve_high_im <= resolve_sum_im[39:20];
    resolve_high_carry_re <= resolve_carry_re[39:20];
    resolve_high_carry_im <= resolve_carry_im[39:20];

    numerator_re <= {resolve_high_re + resolve_high_carry_re + 20'(resolve_low_re[20]), resolve_low_re[19:0]};
    numerator_im <= {resolve_high_im + resolve_high_carry_im + 20'(resolve_low_im[20]), resolve_low_im[19:0]};

    align_shift <= row_length - 5'd1;
    if (resolve_valid[3]) begin
      divide_re <= saturate32(aligned_re);
      divide_im <= saturate32(aligned_im);
    end
  end

  // quotients
  // these keep their reset, because in test_mode the combiner's clock gates are open and load them as the
  // weights in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 7; r++) begin
        quotient_re[r] <= '0;
        quotient_im[r] <= '0;
      end
      weight_valid <= 8'h80;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        weight_valid <= 8'h80;
      end
      if ((tag_kind[3] == OP_DIVIDE) && (tag_row[3] != 3'd7)) begin
        quotient_re[tag_row[3]] <= saturate16(product[0][49:24]);
        quotient_im[tag_row[3]] <= saturate16(product[1][49:24]);
        weight_valid[tag_row[3]] <= 1'b1;
        if (tag_row[3] == '0) begin
          done <= 1'b1;
        end
      end
    end
  end

  // the reference row's weight is one by construction
  for (genvar r = 0; r < 7; r++) begin : g_quotient
    assign weight_re[r] = quotient_re[r];
    assign weight_im[r] = quotient_im[r];
  end
  assign weight_re[7] = 16'sh1000;
  assign weight_im[7] = '0;

  // element order
  for (genvar e = 0; e < 8; e++) begin : g_weight
    assign weights[32*e +: 32] = {weight_im[7-e], weight_re[7-e]};
  end

endmodule
