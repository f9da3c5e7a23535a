module mbist_controller #(
  parameter int N = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  output logic               done,
  output logic               fail,
  output logic [N-1:0]       fail_map,
  output logic               bist_enable,
  output logic               bist_men,
  output logic               bist_wen,
  output logic               bist_ren,
  output logic [7:0]         bist_addr,
  output logic [31:0]        bist_wdata,
  input  logic [N-1:0][31:0] bist_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    FINISHED
  } state_t;

  state_t     state;
  logic [1:0] step;
  logic [2:0] element;
  logic [7:0] position;
  logic       second_op;
  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       op_value;
  logic       last_op;
  logic       element_end;
  logic       expect_value;
  logic [1:0] compare_stage;
  logic [1:0] expect_stage;

  // march C- elements 0 to 5: (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), (r0)
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_read = (element == 3'd5) | (two_ops & ~second_op);
  assign op_value = op_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign element_end = (position == 8'hFF) & (~two_ops | second_op);
  assign last_op = (element == 3'd5) & (position == 8'hFF);

  // no test access in the cycle before or after an A_BIST_EN change, as the macro's datasheet requires
  // the functional port must stay idle from the cycle before start until done, or after an abort until bist_enable has been low a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      element <= '0;
      position <= '0;
      second_op <= 1'b0;
      done <= 1'b0;
      bist_enable <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= '0;
      expect_value <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          done <= 1'b0;
          if (start) begin
            state <= ENTER;
            step <= '0;
            element <= '0;
            position <= '0;
            second_op <= 1'b0;
            bist_enable <= 1'b1;
          end
        end
        ENTER: begin
          if (!start) begin
            state <= LEAVE;
            step <= '0;
          end else begin
            state <= MARCH;
          end
        end
        MARCH: begin
          bist_men <= 1'b1;
          bist_wen <= ~op_read;
          bist_ren <= op_read;
          bist_addr <= descending ? ~position : position;
          bist_wdata <= {32{op_value}};
          expect_value <= op_value;
          if (last_op | !start) begin
            state <= LEAVE;
            step <= '0;
          end else if (element_end) begin
            element <= element + 3'd1;
            position <= '0;
            second_op <= 1'b0;
          end else if (two_ops & ~second_op) begin
            second_op <= 1'b1;
          end else begin
            position <= position + 8'd1;
            second_op <= 1'b0;
          end
        end
        LEAVE: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          step <= step + 2'd1;
          if (step == 2'd1) begin
            bist_enable <= 1'b0;
          end
          if (step == 2'd3) begin
            state <= start ? FINISHED : IDLE;
          end
        end
        FINISHED: begin
          done <= start;
          if (!start) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data reaches bist_rdata two cycles after the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= '0;
      expect_stage <= '0;
    end else begin
      compare_stage <= {compare_stage[0], bist_men & bist_ren};
      expect_stage <= {expect_stage[0], expect_value};
    end
  end

  for (genvar memory = 0; memory < N; memory++) begin : g_compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_map[memory] <= 1'b0;
      end else if ((state == IDLE) & start) begin
        fail_map[memory] <= 1'b0;
      end else if (compare_stage[1] & (bist_rdata[memory] != {32{expect_stage[1]}})) begin
        fail_map[memory] <= 1'b1;
      end
    end
  end

  assign fail = |fail_map;

endmodule
