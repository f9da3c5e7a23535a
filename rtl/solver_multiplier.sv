module solver_multiplier (
  input  logic               clk,
  input  logic signed [31:0] multiplicand,
  input  logic signed [17:0] multiplier,
  input  logic signed [43:0] addend,
  output logic signed [49:0] product
);

  localparam int WIDTH = 50;
  localparam int DIGITS = 9;
  localparam int ROWS = DIGITS + 2;

  // the partial products and the addend carry inverted sign bits, and this constant removes their bias.
  localparam logic [WIDTH-1:0] SIGN_BIAS = 50'h2_a2ab_0000_0000;

  logic signed [31:0] held_multiplicand;
  logic signed [17:0] held_multiplier;
  logic signed [43:0] held_addend;

  logic [2:0]       window [DIGITS];
  logic [DIGITS-1:0] select_one;
  logic [DIGITS-1:0] select_two;
  logic [DIGITS-1:0] negate;
  logic [32:0]      magnitude [DIGITS];
  logic [32:0]      partial [DIGITS];
  logic [WIDTH-1:0] row [ROWS];
  logic [WIDTH-1:0] negate_bits;

  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  logic [WIDTH-1:0] tree [4];

  logic [WIDTH-1:0] last_sum;
  logic [WIDTH-1:0] last_carry;
  logic [25:0]      low_sum;

  logic [24:0] low_result;
  logic        low_carry;
  logic [24:0] high_a;
  logic [24:0] high_b;

  function automatic logic [WIDTH-1:0] sum3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // stage 1, operands
  // both callers select their operands through wide multiplexers, which is why the operands are registered
  // ahead of the partial products. The four stages match the four-cycle combine loop.
  always_ff @(posedge clk) begin
    held_multiplicand <= multiplicand;
    held_multiplier <= multiplier;
    held_addend <= addend;
  end

  // radix-4 booth digits of the multiplier
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      if (k == 0) begin
        window[k] = {held_multiplier[1:0], 1'b0};
      end else begin
        window[k] = held_multiplier[2*k+1 -: 3];
      end
      select_one[k] = window[k][0] ^ window[k][1];
      select_two[k] = (window[k] == 3'b011) || (window[k] == 3'b100);
      negate[k] = window[k][2];
    end
  end

  // partial products
  always_comb begin
    negate_bits = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (select_one[k]) begin
        magnitude[k] = {held_multiplicand[31], held_multiplicand};
      end else if (select_two[k]) begin
        magnitude[k] = {held_multiplicand, 1'b0};
      end else begin
        magnitude[k] = '0;
      end
      partial[k] = magnitude[k] ^ {33{negate[k]}};
      row[k] = WIDTH'({~partial[k][32], partial[k][31:0]}) << (2 * k);
      negate_bits[2*k] = negate[k];
    end
    row[DIGITS] = WIDTH'({~held_addend[43], held_addend[42:0]});
    row[DIGITS+1] = SIGN_BIAS | negate_bits;
  end

  // carry-save tree, eleven rows to four in the second stage
  always_comb begin
    level1[0] = sum3(row[0], row[1], row[2]);
    level1[1] = carry3(row[0], row[1], row[2]);
    level1[2] = sum3(row[3], row[4], row[5]);
    level1[3] = carry3(row[3], row[4], row[5]);
    level1[4] = sum3(row[6], row[7], row[8]);
    level1[5] = carry3(row[6], row[7], row[8]);
    level1[6] = row[9];
    level1[7] = row[10];

    level2[0] = sum3(level1[0], level1[1], level1[2]);
    level2[1] = carry3(level1[0], level1[1], level1[2]);
    level2[2] = sum3(level1[3], level1[4], level1[5]);
    level2[3] = carry3(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    level3[0] = sum3(level2[0], level2[1], level2[2]);
    level3[1] = carry3(level2[0], level2[1], level2[2]);
    level3[2] = sum3(level2[3], level2[4], level2[5]);
    level3[3] = carry3(level2[3], level2[4], level2[5]);
  end

  // stage 2
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      tree[r] <= level3[r];
    end
  end

  // stage 3, four rows to two and the low half of the adder
  assign level4[0] = sum3(tree[0], tree[1], tree[2]);
  assign level4[1] = carry3(tree[0], tree[1], tree[2]);
  assign level4[2] = tree[3];
  assign last_sum = sum3(level4[0], level4[1], level4[2]);
  assign last_carry = carry3(level4[0], level4[1], level4[2]);
  assign low_sum = {1'b0, last_sum[24:0]} + {1'b0, last_carry[24:0]};

  always_ff @(posedge clk) begin
    low_result <= low_sum[24:0];
    low_carry <= low_sum[25];
    high_a <= last_sum[49:25];
    high_b <= last_carry[49:25];
  end

  // stage 4, high half
  always_ff @(posedge clk) begin
    product <= signed'({high_a + high_b + 25'(low_carry), low_result});
  end

endmodule
