module correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clear,
  input  logic               accumulate,
  input  logic [1:0]         phase,
  input  logic signed [12:0] baseband_i,
  input  logic signed [12:0] baseband_q,
  input  logic [3:0]         lane_chips,
  input  logic               close,
  input  logic [1:0]         close_lane,
  input  logic               close_emit,
  input  logic [3:0]         tap_shift,
  output logic               tap_forming_last,
  output logic               tap_valid,
  output logic [3:0]         tap_index,
  output logic [31:0]        tap_data,
  output logic               tap_saturated
);

  localparam logic signed [27:0] ACCUMULATOR_MAXIMUM = 28'sh7ff_ffff;
  localparam logic signed [27:0] ACCUMULATOR_MINIMUM = 28'sh800_0000;
  localparam logic [15:0]        WORD_HIGHEST = 16'h7fff;
  localparam logic [15:0]        WORD_LOWEST = 16'h8000;

  logic [3:0]         bank_clock;
  logic signed [27:0] stored_i [16];
  logic signed [27:0] stored_q [16];
  logic [3:0]         restart_lanes;
  logic signed [27:0] current_i [4];
  logic signed [27:0] current_q [4];
  logic [12:0]        coded_i [4];
  logic [12:0]        coded_q [4];
  logic signed [27:0] addend_i [4];
  logic signed [27:0] addend_q [4];
  logic signed [27:0] raw_i [4];
  logic signed [27:0] raw_q [4];
  logic [3:0]         overflow_i;
  logic [3:0]         overflow_q;
  logic signed [27:0] sum_i [4];
  logic signed [27:0] sum_q [4];
  logic signed [27:0] next_i [4];
  logic signed [27:0] next_q [4];
  logic [3:0]         saturation_event;
  logic [3:0]         window_end;
  logic [3:0]         lane_saturated;
  logic [3:0]         window_saturated;
  logic               emit_now;
  logic               capture_clock;
  logic signed [27:0] capture_i;
  logic signed [27:0] capture_q;
  logic [1:0]         capture_overflow;
  logic [1:0]         capture_sign;
  logic signed [27:0] closed_i;
  logic signed [27:0] closed_q;
  logic [3:0]         capture_index;
  logic               capture_valid;
  logic               group_saturated;
  logic signed [27:0] shifted_i;
  logic signed [27:0] shifted_q;
  logic               clamp_i;
  logic               clamp_q;
  logic [15:0]        limited_i;
  logic [15:0]        limited_q;

  assign restart_lanes = close ? 4'd1 << close_lane : 4'd0;

  // lanes, one tap each a cycle
  // a chip of 1 subtracts, through the inverted addend and a carry in
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      current_i[lane] = stored_i[4 * lane + int'(phase)];
      current_q[lane] = stored_q[4 * lane + int'(phase)];
      coded_i[lane] = baseband_i ^ {13{lane_chips[lane]}};
      coded_q[lane] = baseband_q ^ {13{lane_chips[lane]}};
      addend_i[lane] = {{15{coded_i[lane][12]}}, coded_i[lane]};
      addend_q[lane] = {{15{coded_q[lane][12]}}, coded_q[lane]};
      raw_i[lane] = current_i[lane] + addend_i[lane] + 28'(lane_chips[lane]);
      raw_q[lane] = current_q[lane] + addend_q[lane] + 28'(lane_chips[lane]);
      overflow_i[lane] = (current_i[lane][27] == addend_i[lane][27]) && (raw_i[lane][27] != current_i[lane][27]);
      overflow_q[lane] = (current_q[lane][27] == addend_q[lane][27]) && (raw_q[lane][27] != current_q[lane][27]);
      sum_i[lane] = overflow_i[lane] ? (current_i[lane][27] ? ACCUMULATOR_MINIMUM : ACCUMULATOR_MAXIMUM) : raw_i[lane];
      sum_q[lane] = overflow_q[lane] ? (current_q[lane][27] ? ACCUMULATOR_MINIMUM : ACCUMULATOR_MAXIMUM) : raw_q[lane];
      next_i[lane] = (clear | restart_lanes[lane]) ? '0 : sum_i[lane];
      next_q[lane] = (clear | restart_lanes[lane]) ? '0 : sum_q[lane];
      saturation_event[lane] = overflow_i[lane] | overflow_q[lane];
    end
  end

  // accumulators, bank b holds taps b, 4 + b, 8 + b and 12 + b and loads in phase b
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (clear | (accumulate & (phase == 2'(bank)))),
      .test_mode (test_mode),
      .gated_clk (bank_clock[bank])
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic signed [27:0] value_i;
      logic signed [27:0] value_q;

      always_ff @(posedge bank_clock[bank] or negedge rst_n) begin
        if (!rst_n) begin
          value_i <= '0;
          value_q <= '0;
        end else begin
          value_i <= next_i[lane];
          value_q <= next_q[lane];
        end
      end

      assign stored_i[4 * lane + bank] = value_i;
      assign stored_q[4 * lane + bank] = value_q;
    end
  end

  // saturation seen in each lane's window, and the flag of each lane's last closed window
  // no lane is selected behind the adders' overflow, so the flag path is no longer than the accumulators' own
  assign window_end = restart_lanes & {4{phase == 2'd3}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_saturated <= '0;
      window_saturated <= '0;
    end else if (clear) begin
      lane_saturated <= '0;
      window_saturated <= '0;
    end else if (accumulate) begin
      lane_saturated <= (lane_saturated | saturation_event) & ~window_end;
      window_saturated <= (window_saturated & ~window_end) | ((lane_saturated | saturation_event) & window_end);
    end
  end

  // closing sum of the lane that dumps, limited in the next cycle
  assign emit_now = accumulate & close & close_emit;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (emit_now),
    .test_mode (test_mode),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_i <= '0;
      capture_q <= '0;
      capture_overflow <= '0;
      capture_sign <= '0;
      capture_index <= '0;
    end else begin
      capture_i <= raw_i[close_lane];
      capture_q <= raw_q[close_lane];
      capture_overflow <= {overflow_q[close_lane], overflow_i[close_lane]};
      capture_sign <= {current_q[close_lane][27], current_i[close_lane][27]};
      capture_index <= {close_lane, phase};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= emit_now & ~clear;
    end
  end

  // the dump's last tap word is formed in this cycle, with the tap_shift in force now
  assign tap_forming_last = capture_valid & ~clear & (capture_index == 4'd15);

  // tap word, scaled and limited to 16 bits
  // the group's flag, registered as its window closed, goes with its last word
  assign group_saturated = (capture_index[1:0] == 2'd3) & window_saturated[capture_index[3:2]];
  assign closed_i = capture_overflow[0] ? (capture_sign[0] ? ACCUMULATOR_MINIMUM : ACCUMULATOR_MAXIMUM) : capture_i;
  assign closed_q = capture_overflow[1] ? (capture_sign[1] ? ACCUMULATOR_MINIMUM : ACCUMULATOR_MAXIMUM) : capture_q;
  assign shifted_i = closed_i >>> tap_shift;
  assign shifted_q = closed_q >>> tap_shift;
  assign clamp_i = ~((&shifted_i[27:15]) | ~(|shifted_i[27:15]));
  assign clamp_q = ~((&shifted_q[27:15]) | ~(|shifted_q[27:15]));
  assign limited_i = clamp_i ? (shifted_i[27] ? WORD_LOWEST : WORD_HIGHEST) : shifted_i[15:0];
  assign limited_q = clamp_q ? (shifted_q[27] ? WORD_LOWEST : WORD_HIGHEST) : shifted_q[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_index <= '0;
      tap_data <= '0;
      tap_saturated <= 1'b0;
    end else begin
      tap_valid <= capture_valid & ~clear;
      tap_index <= capture_index;
      tap_data <= {limited_q, limited_i};
      tap_saturated <= group_saturated | clamp_i | clamp_q;
    end
  end

endmodule
