module ca_code_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       advance,
  input  logic [4:0] prn_index,
  output logic       chip,
  output logic       last_chip
);

  // bit k holds register stage k + 1
  logic [9:0] g1;
  logic [9:0] g2;
  logic [9:0] phase_select;

  function automatic logic [9:0] stages(input int first, input int second);
    stages = (10'd1 << (first - 1)) | (10'd1 << (second - 1));
  endfunction

  // g2 phase selection by prn
  always_comb begin
    case (prn_index)
      5'd0: phase_select = stages(2, 6);
      5'd1: phase_select = stages(3, 7);
      5'd2: phase_select = stages(4, 8);
      5'd3: phase_select = stages(5, 9);
      5'd4: phase_select = stages(1, 9);
      5'd5: phase_select = stages(2, 10);
      5'd6: phase_select = stages(1, 8);
      5'd7: phase_select = stages(2, 9);
      5'd8: phase_select = stages(3, 10);
      5'd9: phase_select = stages(2, 3);
      5'd10: phase_select = stages(3, 4);
      5'd11: phase_select = stages(5, 6);
      5'd12: phase_select = stages(6, 7);
      5'd13: phase_select = stages(7, 8);
      5'd14: phase_select = stages(8, 9);
      5'd15: phase_select = stages(9, 10);
      5'd16: phase_select = stages(1, 4);
      5'd17: phase_select = stages(2, 5);
      5'd18: phase_select = stages(3, 6);
      5'd19: phase_select = stages(4, 7);
      5'd20: phase_select = stages(5, 8);
      5'd21: phase_select = stages(6, 9);
      5'd22: phase_select = stages(1, 3);
      5'd23: phase_select = stages(4, 6);
      5'd24: phase_select = stages(5, 7);
      5'd25: phase_select = stages(6, 8);
      5'd26: phase_select = stages(7, 9);
      5'd27: phase_select = stages(8, 10);
      5'd28: phase_select = stages(1, 6);
      5'd29: phase_select = stages(2, 7);
      5'd30: phase_select = stages(3, 8);
      default: phase_select = stages(4, 9);
    endcase
  end

  // chip and the last chip of the period
  assign chip = g1[9] ^ (^(g2 & phase_select));
  assign last_chip = g1 == 10'b01_1111_1111;

  // g1 = 1 + x^3 + x^10, g2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both all ones at chip 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= '1;
      g2 <= '1;
    end else if (clear) begin
      g1 <= '1;
      g2 <= '1;
    end else if (advance) begin
      g1 <= {g1[8:0], g1[2] ^ g1[9]};
      g2 <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    end
  end

endmodule
