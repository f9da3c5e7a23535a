module combiner
  import sqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  input  logic [31:0]  sample_time,
  input  logic         weights_valid,
  input  logic [255:0] weights,
  output logic         nulled_valid,
  output logic [11:0]  nulled_i,
  output logic [11:0]  nulled_q,
  output logic [31:0]  nulled_time,
  output logic         nulled_first,
  output logic         weights_switched,
  output logic [255:0] active_weights
);

  localparam int STEPS = ELEMENTS / 2;
  localparam int PRODUCT_WIDTH = 24;
  localparam int SUM_WIDTH = 28;
  localparam logic [255:0] UNIT_WEIGHTS = 256'h1000;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(512);

  function automatic logic [11:0] saturate(logic signed [SUM_WIDTH-1:0] sum);
    logic [11:0] result;
    if ((sum[SUM_WIDTH-1:21] == '0) || (sum[SUM_WIDTH-1:21] == '1)) begin
      result = sum[21:10];
    end else if (sum[SUM_WIDTH-1]) begin
      result = 12'h800;
    end else begin
      result = 12'h7FF;
    end
    return result;
  endfunction

  logic [STEPS:1]                  step;
  logic [STEPS-1:0]                pair_select;
  logic                            in_use;
  logic                            pending;
  logic                            switch_now;
  logic                            fresh;
  logic                            shadow_gate;
  logic                            active_gate;
  logic                            shadow_clock;
  logic                            active_clock;
  logic [255:0]                    shadow_weights;
  logic [31:0]                     held_time;
  logic                            held_first;
  logic signed [7:0]               sample_i [2];
  logic signed [7:0]               sample_q [2];
  logic signed [15:0]              weight_i [2];
  logic signed [15:0]              weight_q [2];
  logic signed [PRODUCT_WIDTH-1:0] product_ii [2];
  logic signed [PRODUCT_WIDTH-1:0] product_qq [2];
  logic signed [PRODUCT_WIDTH-1:0] product_iq [2];
  logic signed [PRODUCT_WIDTH-1:0] product_qi [2];
  logic signed [SUM_WIDTH-1:0]     base_i;
  logic signed [SUM_WIDTH-1:0]     base_q;
  logic signed [SUM_WIDTH-1:0]     sum_i;
  logic signed [SUM_WIDTH-1:0]     sum_q;
  logic signed [SUM_WIDTH-1:0]     accumulator_i;
  logic signed [SUM_WIDTH-1:0]     accumulator_q;

  // pair k (elements 2k, 2k+1) is multiplied in the k-th cycle of a sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-1:1], sample_valid};
    end
  end

  assign pair_select = {step[STEPS-1:1], sample_valid};

  // weight switch, only while no sample is part way through the products
  assign in_use = sample_valid | step[1] | step[2];
  assign switch_now = pending & ~in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      fresh <= 1'b0;
      weights_switched <= 1'b0;
    end else begin
      pending <= weights_valid | (pending & ~switch_now);
      fresh <= switch_now | (fresh & ~sample_valid);
      weights_switched <= switch_now;
    end
  end

  // the gates also open while in reset, so that these registers take their reset value in a
  // two-state simulation that starts with reset already low
  assign shadow_gate = weights_valid | ~rst_n;
  assign active_gate = switch_now | ~rst_n;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_gate),
    .test_mode (test_mode),
    .gated_clk (shadow_clock)
  );

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_gate),
    .test_mode (test_mode),
    .gated_clk (active_clock)
  );

  // the shadow set keeps its reset although it is loaded before use, because test_mode opens both gates
  // and the active set then loads it in every cycle
  always_ff @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_weights <= UNIT_WEIGHTS;
    end else begin
      shadow_weights <= weights;
    end
  end

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_weights <= UNIT_WEIGHTS;
    end else begin
      active_weights <= shadow_weights;
    end
  end

  // operand select
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sample_i[lane] = '0;
      sample_q[lane] = '0;
      weight_i[lane] = '0;
      weight_q[lane] = '0;
      for (int pair = 0; pair < STEPS; pair++) begin
        sample_i[lane] = sample_i[lane] | (sample_data[32 * pair + 16 * lane +: 8] & {8{pair_select[pair]}});
        sample_q[lane] = sample_q[lane] | (sample_data[32 * pair + 16 * lane + 8 +: 8] & {8{pair_select[pair]}});
        weight_i[lane] = weight_i[lane] | (active_weights[64 * pair + 32 * lane +: 16] & {16{pair_select[pair]}});
        weight_q[lane] = weight_q[lane] | (active_weights[64 * pair + 32 * lane + 16 +: 16] & {16{pair_select[pair]}});
      end
    end
  end

  // multiply
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      product_ii[lane] <= weight_i[lane] * sample_i[lane];
      product_qq[lane] <= weight_q[lane] * sample_q[lane];
      product_iq[lane] <= weight_i[lane] * sample_q[lane];
      product_qi[lane] <= weight_q[lane] * sample_i[lane];
    end
  end

  // accumulate, the rounding constant enters with the first pair
  assign base_i = step[1] ? ROUNDING : accumulator_i;
  assign base_q = step[1] ? ROUNDING : accumulator_q;
  assign sum_i = base_i + SUM_WIDTH'(product_ii[0]) + SUM_WIDTH'(product_qq[0]) + SUM_WIDTH'(product_ii[1]) + SUM_WIDTH'(product_qq[1]);
  assign sum_q = base_q + SUM_WIDTH'(product_iq[0]) - SUM_WIDTH'(product_qi[0]) + SUM_WIDTH'(product_iq[1]) - SUM_WIDTH'(product_qi[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (step[1] | step[2] | step[3]) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // time tag and first flag travel beside the sums
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      held_time <= sample_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first <= 1'b0;
    end else if (sample_valid) begin
      held_first <= fresh;
    end
  end

  // round, saturate and register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nulled_valid <= 1'b0;
    end else begin
      nulled_valid <= step[4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nulled_i <= '0;
      nulled_q <= '0;
      nulled_time <= '0;
      nulled_first <= 1'b0;
    end else if (step[4]) begin
      nulled_i <= saturate(sum_i);
      nulled_q <= saturate(sum_q);
      nulled_time <= held_time;
      nulled_first <= held_first;
    end
  end

endmodule
