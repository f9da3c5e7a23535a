module code_delay_line (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       clear,
  input  logic       capture,
  input  logic       shift,
  input  logic       chip_in,
  input  logic [3:0] spacing,
  input  logic [1:0] phase,
  output logic [3:0] lane_chips
);

  // the latest tap reaches back 15 * 8 samples
  localparam int LENGTH = 121;

  logic              shift_clock;
  logic              held_chip;
  logic [LENGTH-1:0] line;
  logic [15:0]       tap_chips;
  logic [3:0]        next_lane_chips;

  // chip of the sample in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_chip <= 1'b0;
    end else if (capture) begin
      held_chip <= chip_in;
    end
  end

  // one position a sample, newest at bit 0
  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (clear | shift),
    .test_mode (test_mode),
    .gated_clk (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (clear) begin
      line <= '0;
    end else begin
      line <= {line[LENGTH-2:0], held_chip};
    end
  end

  // tap k takes the chip k * spacing samples back
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      case (spacing)
        4'd1: tap_chips[k] = line[k];
        4'd2: tap_chips[k] = line[2 * k];
        4'd3: tap_chips[k] = line[3 * k];
        4'd4: tap_chips[k] = line[4 * k];
        4'd5: tap_chips[k] = line[5 * k];
        4'd6: tap_chips[k] = line[6 * k];
        4'd7: tap_chips[k] = line[7 * k];
        default: tap_chips[k] = line[8 * k];
      endcase
    end
  end

  // lane g works on tap 4g + phase in the next cycle
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      next_lane_chips[lane] = tap_chips[4 * lane + int'(phase)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_chips <= '0;
    end else begin
      lane_chips <= next_lane_chips;
    end
  end

endmodule
