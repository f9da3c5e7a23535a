module deformation_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [3:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        take_thresholds,
  input  logic        threshold_write,
  input  logic [15:0] delta_threshold,
  input  logic [15:0] ratio_threshold,
  output logic        result_valid,
  output logic        delta_fail,
  output logic        ratio_fail
);

  logic [15:0] absolute_i;
  logic [15:0] absolute_q;
  logic [16:0] magnitude;
  logic [3:0]  magnitude_index;
  logic        magnitude_valid;
  logic [16:0] early [8];
  logic [16:0] mirror;
  logic [17:0] forward;
  logic [16:0] backward;
  logic        prompt_clock;
  logic [16:0] prompt;
  logic [18:0] triple;
  logic [16:0] peak;
  logic [16:0] difference;
  logic        difference_valid;
  logic        difference_first;
  logic        difference_last;
  logic [16:0] spread;
  logic        spread_final;
  logic        multiply_busy;
  logic [2:0]  multiply_count;
  logic [2:0]  next_count;
  logic        multiply_start;
  logic        threshold_written;
  logic [13:0] delta_rest;
  logic [13:0] ratio_rest;
  logic [1:0]  delta_digit;
  logic [1:0]  ratio_digit;
  logic        product_ready;
  logic [16:0] delta_high;
  logic        delta_bit;
  logic [16:0] ratio_high;
  logic        ratio_bit;
  logic [18:0] delta_sum;
  logic [18:0] ratio_sum;
  logic        fire;

  function automatic logic [18:0] multiple(input logic [1:0] digit, input logic [16:0] single, input logic [18:0] three);
    case (digit)
      2'd0: multiple = '0;
      2'd1: multiple = {2'b0, single};
      2'd2: multiple = {1'b0, single, 1'b0};
      default: multiple = three;
    endcase
  endfunction

  // magnitude |i| + |q|
  assign absolute_i = word_data[15] ? 16'd0 - word_data[15:0] : word_data[15:0];
  assign absolute_q = word_data[31] ? 16'd0 - word_data[31:16] : word_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      magnitude_index <= '0;
      magnitude_valid <= 1'b0;
    end else begin
      magnitude <= {1'b0, absolute_i} + {1'b0, absolute_q};
      magnitude_index <= word_index;
      magnitude_valid <= word_valid & ~clear;
    end
  end

  // early taps 1 to 7, kept for their late partners
  assign early[0] = '0;

  for (genvar tap = 1; tap < 8; tap++) begin : g_early
    logic early_clock;
    logic [16:0] value;

    clock_gate u_early_gate (
      .clk       (clk),
      .enable    (magnitude_valid & (magnitude_index == 4'(tap))),
      .test_mode (test_mode),
      .gated_clk (early_clock)
    );

    always_ff @(posedge early_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= magnitude;
      end
    end

    assign early[tap] = value;
  end

  // prompt and its triple
  clock_gate u_prompt_gate (
    .clk       (clk),
    .enable    (magnitude_valid & (magnitude_index == 4'd8)),
    .test_mode (test_mode),
    .gated_clk (prompt_clock)
  );

  always_ff @(posedge prompt_clock or negedge rst_n) begin
    if (!rst_n) begin
      prompt <= '0;
      triple <= '0;
    end else begin
      prompt <= magnitude;
      triple <= {2'b0, magnitude} + {1'b0, magnitude, 1'b0};
    end
  end

  // largest tap other than the prompt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
    end else if (magnitude_valid && magnitude_index != 4'd8) begin
      if (magnitude_index == 4'd0 || magnitude > peak) begin
        peak <= magnitude;
      end
    end
  end

  // late tap 8 + k against early tap 8 - k
  assign mirror = early[3'd0 - magnitude_index[2:0]];
  assign forward = {1'b0, mirror} - {1'b0, magnitude};
  assign backward = magnitude - mirror;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      difference_valid <= 1'b0;
      difference_first <= 1'b0;
      difference_last <= 1'b0;
    end else begin
      difference <= forward[17] ? backward : forward[16:0];
      difference_valid <= magnitude_valid & magnitude_index[3] & (magnitude_index[2:0] != 3'd0) & ~clear;
      difference_first <= magnitude_index == 4'd9;
      difference_last <= magnitude_index == 4'd15;
    end
  end

  // largest early-late difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread <= '0;
    end else if (difference_valid) begin
      if (difference_first || difference > spread) begin
        spread <= difference;
      end
    end
  end

  // threshold times prompt, two bits a cycle from the low end, with each digit taken a cycle ahead
  // only the product over 2^15 is kept, since x * 2^15 > t * p holds exactly when x > floor(t * p / 2^15)
  // both thresholds are copied as the prompt word arrives; a write of either before the dump's last tap word is
  // formed starts the products again from the values in force then, and delays the result by five cycles
  assign next_count = multiply_count + 3'd1;
  assign multiply_start = (magnitude_valid && magnitude_index == 4'd8) || (take_thresholds && threshold_written);
  assign delta_sum = {2'b0, delta_high} + multiple(delta_digit, prompt, triple);
  assign ratio_sum = {2'b0, ratio_high} + multiple(ratio_digit, prompt, triple);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_written <= 1'b0;
    end else if (multiply_start) begin
      threshold_written <= threshold_write;
    end else begin
      threshold_written <= threshold_written | threshold_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
      multiply_count <= '0;
      delta_rest <= '0;
      ratio_rest <= '0;
      delta_digit <= '0;
      ratio_digit <= '0;
      product_ready <= 1'b0;
      delta_high <= '0;
      delta_bit <= 1'b0;
      ratio_high <= '0;
      ratio_bit <= 1'b0;
    end else if (clear) begin
      multiply_busy <= 1'b0;
      product_ready <= 1'b0;
    end else if (multiply_start) begin
      multiply_busy <= 1'b1;
      multiply_count <= '0;
      delta_rest <= delta_threshold[15:2];
      ratio_rest <= ratio_threshold[15:2];
      delta_digit <= delta_threshold[1:0];
      ratio_digit <= ratio_threshold[1:0];
      product_ready <= 1'b0;
      delta_high <= '0;
      ratio_high <= '0;
    end else if (multiply_busy) begin
      multiply_count <= next_count;
      delta_digit <= (multiply_count == 3'd7) ? 2'd0 : delta_rest[2 * multiply_count +: 2];
      ratio_digit <= (multiply_count == 3'd7) ? 2'd0 : ratio_rest[2 * multiply_count +: 2];
      delta_high <= 17'(delta_sum >> 2);
      delta_bit <= delta_sum[1];
      ratio_high <= 17'(ratio_sum >> 2);
      ratio_bit <= ratio_sum[1];
      if (multiply_count == 3'd7) begin
        multiply_busy <= 1'b0;
        product_ready <= 1'b1;
      end
    end
  end

  // result once the spread and both products are complete
  assign fire = spread_final & product_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_final <= 1'b0;
      result_valid <= 1'b0;
      delta_fail <= 1'b0;
      ratio_fail <= 1'b0;
    end else if (clear) begin
      spread_final <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= fire;
      if (difference_valid && difference_last) begin
        spread_final <= 1'b1;
      end else if (fire) begin
        spread_final <= 1'b0;
      end
      if (fire) begin
        delta_fail <= {1'b0, spread} > {delta_high, delta_bit};
        ratio_fail <= {1'b0, peak} > {ratio_high, ratio_bit};
      end
    end
  end

endmodule
