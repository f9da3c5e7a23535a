module carrier_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clear,
  input  logic               advance,
  input  logic [31:0]        word,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic [4:0]         mix_step,
  output logic signed [12:0] baseband_i,
  output logic signed [12:0] baseband_q
);

  logic               capture_clock;
  logic               delay_clock;
  logic [31:0]        phase;
  logic [5:0]         table_index;
  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic [5:0]         lookup_source;
  logic [5:0]         lookup_index;
  logic [4:0]         folded_index;
  logic [7:0]         magnitude;
  logic signed [7:0]  next_factor;
  logic signed [7:0]  factor;
  logic signed [11:0] operand;
  logic signed [19:0] product;
  logic signed [19:0] delayed;
  logic [20:0]        widened_delayed;
  logic [20:0]        widened_product;
  logic [20:0]        combined;
  logic signed [12:0] rounded;
  logic signed [12:0] inphase;

  // quarter wave of round(127 cos(2 pi k / 64))
  function automatic logic [7:0] quarter_wave(input logic [4:0] index);
    case (index)
      5'd0: quarter_wave = 8'd127;
      5'd1: quarter_wave = 8'd126;
      5'd2: quarter_wave = 8'd125;
      5'd3: quarter_wave = 8'd122;
      5'd4: quarter_wave = 8'd117;
      5'd5: quarter_wave = 8'd112;
      5'd6: quarter_wave = 8'd106;
      5'd7: quarter_wave = 8'd98;
      5'd8: quarter_wave = 8'd90;
      5'd9: quarter_wave = 8'd81;
      5'd10: quarter_wave = 8'd71;
      5'd11: quarter_wave = 8'd60;
      5'd12: quarter_wave = 8'd49;
      5'd13: quarter_wave = 8'd37;
      5'd14: quarter_wave = 8'd25;
      5'd15: quarter_wave = 8'd12;
      default: quarter_wave = 8'd0;
    endcase
  endfunction

  // phase and sample capture
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (clear | advance),
    .test_mode (test_mode),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      table_index <= '0;
      held_i <= '0;
      held_q <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + word;
      table_index <= phase[31:26];
      held_i <= sample_i;
      held_q <= sample_q;
    end
  end

  // table factor, one cycle ahead of its product
  // order of products: i cos, q sin, q cos, i sin, and sin(k) = cos(k - 16)
  assign lookup_source = advance ? phase[31:26] : table_index;
  assign lookup_index = (mix_step[0] | mix_step[2]) ? lookup_source - 6'd16 : lookup_source;
  assign folded_index = lookup_index[4] ? 5'd16 - {1'b0, lookup_index[3:0]} : {1'b0, lookup_index[3:0]};
  assign magnitude = quarter_wave(folded_index);
  assign next_factor = (lookup_index[5] ^ lookup_index[4]) ? -$signed(magnitude) : $signed(magnitude);

  // products
  assign operand = (mix_step[1] | mix_step[2]) ? held_q : held_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor <= '0;
      product <= '0;
    end else begin
      factor <= next_factor;
      product <= operand * factor;
    end
  end

  // first product of each pair
  clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (mix_step[1] | mix_step[3]),
    .test_mode (test_mode),
    .gated_clk (delay_clock)
  );

  always_ff @(posedge delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed <= product;
    end
  end

  // sums, rounded to 13 bits
  assign widened_delayed = {delayed[19], delayed};
  assign widened_product = {product[19], product};
  assign combined = mix_step[4] ? widened_delayed - widened_product + 21'd64 : widened_delayed + widened_product + 21'd64;
  assign rounded = $signed(13'(combined >> 7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase <= '0;
      baseband_i <= '0;
      baseband_q <= '0;
    end else begin
      if (mix_step[2]) begin
        inphase <= rounded;
      end
      if (mix_step[4]) begin
        baseband_i <= inphase;
        baseband_q <= rounded;
      end
    end
  end

endmodule
