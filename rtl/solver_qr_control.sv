module solver_qr_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       divider_ready,
  output logic [3:0] read_column,
  output logic [2:0] read_row_x,
  output logic [2:0] read_row_y,
  output logic       op_valid,
  output logic       op_vectoring,
  output logic       op_phase,
  output logic       op_imag,
  output logic [2:0] op_row_x,
  output logic [2:0] op_row_y,
  output logic [3:0] op_column,
  output logic       capture_valid,
  output logic [2:0] capture_index,
  output logic       done
);

  // cycles from issuing an operation until an operation that reads its result may issue
  localparam int LATENCY = 22;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_PROLOGUE,
    STEP_THETA,
    STEP_FILL_LAST_ROW,
    STEP_FILL_PHASE,
    STEP_FILL_CAPTURE,
    STEP_LAST_COLUMN_PHASE,
    STEP_CAPTURE_FIVE,
    STEP_FINAL,
    STEP_CAPTURE_SIX,
    STEP_CAPTURE_RHS,
    STEP_DRAIN
  } step_t;

  typedef enum logic [1:0] {
    ITEM_PHASE,
    ITEM_THETA,
    ITEM_FINAL,
    ITEM_CAPTURE
  } item_t;

  step_t       step;
  step_t       next_step;
  logic [2:0]  theta_k;
  logic [2:0]  theta_i;
  logic [2:0]  next_k;
  logic [2:0]  next_i;
  logic [4:0]  op_index;
  logic [5:0]  row_busy [8];
  logic [4:0]  pivot_timer;

  item_t       item;
  logic [2:0]  item_column;
  logic [2:0]  item_row_a;
  logic [2:0]  item_row_b;
  logic        item_rhs;
  logic [4:0]  item_length;
  logic        continuation;
  logic        item_ready;
  logic        issue;
  logic        item_last_op;
  logic [4:0]  pair_index;

  logic        early_valid;
  logic        early_vectoring;
  logic        early_phase;
  logic        early_imag;
  logic [2:0]  early_row_x;
  logic [2:0]  early_row_y;
  logic [3:0]  early_column;
  logic        early_capture;
  logic [2:0]  early_index;

  // item of the current step
  always_comb begin
    item = ITEM_PHASE;
    item_column = theta_k;
    item_row_a = theta_i;
    item_row_b = theta_i;
    item_rhs = 1'b0;
    case (step)
      STEP_PROLOGUE: begin
        item = ITEM_PHASE;
        item_column = 3'd0;
      end
      STEP_THETA: begin
        item = ITEM_THETA;
        item_row_a = theta_k;
      end
      STEP_FILL_LAST_ROW: begin
        item_row_a = 3'd7;
        item_row_b = 3'd7;
      end
      STEP_FILL_PHASE: begin
        item_column = theta_k + 3'd1;
        item_row_a = theta_i - 3'd1;
        item_row_b = theta_i - 3'd1;
      end
      STEP_FILL_CAPTURE: begin
        item = ITEM_CAPTURE;
        item_column = theta_k - 3'd1;
        item_row_a = theta_k - 3'd1;
        item_row_b = theta_k - 3'd1;
      end
      STEP_LAST_COLUMN_PHASE: begin
        item_column = 3'd6;
        item_row_a = 3'd7;
        item_row_b = 3'd7;
      end
      STEP_CAPTURE_FIVE: begin
        item = ITEM_CAPTURE;
        item_column = 3'd5;
        item_row_a = 3'd5;
        item_row_b = 3'd5;
      end
      STEP_FINAL: begin
        item = ITEM_FINAL;
        item_row_a = 3'd7;
        item_row_b = 3'd7;
      end
      STEP_CAPTURE_SIX: begin
        item = ITEM_CAPTURE;
        item_column = 3'd6;
        item_row_a = 3'd6;
        item_row_b = 3'd6;
      end
      STEP_CAPTURE_RHS: begin
        item = ITEM_CAPTURE;
        item_row_a = 3'd7;
        item_row_b = 3'd7;
        item_rhs = 1'b1;
      end
      default: begin
        item = ITEM_PHASE;
      end
    endcase
  end

  always_comb begin
    case (item)
      ITEM_PHASE: item_length = 5'd9 - 5'(item_column);
      ITEM_THETA: item_length = 5'd17 - 5'(2 * item_column);
      ITEM_FINAL: item_length = 5'd2;
      default: item_length = 5'd1;
    endcase
  end

  // an item starts when its rows hold their last writes. A rotation that follows another in the same
  // column reads the pivot row in the order it was written, so it only waits the pipeline latency.
  assign continuation = (step == STEP_THETA) && (theta_i != theta_k + 3'd1);

  always_comb begin
    item_ready = (row_busy[item_row_b] == '0);
    if (continuation) begin
      item_ready = item_ready && (pivot_timer == '0);
    end else begin
      item_ready = item_ready && (row_busy[item_row_a] == '0);
    end
    if (item == ITEM_CAPTURE) begin
      item_ready = item_ready && divider_ready && !early_capture;
    end
  end

  assign issue = (step != STEP_IDLE) && (step != STEP_DRAIN) && ((op_index != '0) || item_ready);
  assign item_last_op = issue && (op_index == item_length - 5'd1);

  // step after the current item
  always_comb begin
    next_step = step;
    next_k = theta_k;
    next_i = theta_i;
    case (step)
      STEP_PROLOGUE: begin
        if (theta_i != 3'd7) begin
          next_i = theta_i + 3'd1;
        end else begin
          next_step = STEP_THETA;
          next_k = 3'd0;
          next_i = 3'd1;
        end
      end
      STEP_THETA: begin
        if ((theta_i == theta_k + 3'd1) && (theta_k >= 3'd1) && (theta_k <= 3'd5)) begin
          next_step = STEP_FILL_LAST_ROW;
        end else if ((theta_i >= theta_k + 3'd2) && (theta_k <= 3'd5)) begin
          next_step = STEP_FILL_PHASE;
        end else begin
          next_step = STEP_FILL_CAPTURE;
        end
      end
      STEP_FILL_LAST_ROW: begin
        next_step = STEP_FILL_CAPTURE;
      end
      STEP_FILL_PHASE: begin
        next_step = STEP_FILL_CAPTURE;
      end
      STEP_LAST_COLUMN_PHASE: begin
        next_step = STEP_THETA;
        next_k = 3'd6;
        next_i = 3'd7;
      end
      STEP_CAPTURE_FIVE: begin
        next_step = STEP_FINAL;
      end
      STEP_FINAL: begin
        next_step = STEP_CAPTURE_SIX;
      end
      STEP_CAPTURE_SIX: begin
        next_step = STEP_CAPTURE_RHS;
      end
      STEP_CAPTURE_RHS: begin
        next_step = STEP_DRAIN;
      end
      default: begin
        next_step = step;
      end
    endcase

    // only the second rotation of a column has a capture filler
    if (next_step == STEP_FILL_CAPTURE) begin
      if ((step == STEP_FILL_CAPTURE) || (theta_i != theta_k + 3'd2) || (theta_k == 3'd0)) begin
        if (theta_i != 3'd7) begin
          next_step = STEP_THETA;
          next_i = theta_i + 3'd1;
        end else if (theta_k <= 3'd4) begin
          next_step = STEP_THETA;
          next_k = theta_k + 3'd1;
          next_i = theta_k + 3'd2;
        end else if (theta_k == 3'd5) begin
          next_step = STEP_LAST_COLUMN_PHASE;
        end else begin
          next_step = STEP_CAPTURE_FIVE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      theta_k <= '0;
      theta_i <= '0;
      op_index <= '0;
    end else begin
      if (start) begin
        step <= STEP_PROLOGUE;
        theta_k <= '0;
        theta_i <= '0;
        op_index <= '0;
      end else if (item_last_op) begin
        step <= next_step;
        theta_k <= next_k;
        theta_i <= next_i;
        op_index <= '0;
      end else if (issue) begin
        op_index <= op_index + 5'd1;
      end else if ((step == STEP_DRAIN) && (row_busy[7] == '0)) begin
        step <= STEP_IDLE;
      end
    end
  end

  // write-back tracking
  for (genvar r = 0; r < 8; r++) begin : g_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_busy[r] <= '0;
      end else begin
        if (issue && (op_index == '0) && (item != ITEM_CAPTURE) && ((item_row_a == 3'(r)) || (item_row_b == 3'(r)))) begin
          row_busy[r] <= 6'(item_length) + 6'(LATENCY - 2);
        end else if (row_busy[r] != '0) begin
          row_busy[r] <= row_busy[r] - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_timer <= '0;
    end else begin
      if (issue && (op_index == '0) && (item == ITEM_THETA)) begin
        pivot_timer <= 5'(LATENCY - 1);
      end else if (pivot_timer != '0) begin
        pivot_timer <= pivot_timer - 5'd1;
      end
    end
  end

  // read addresses
  assign pair_index = op_index - 5'd1;

  always_comb begin
    read_row_x = item_row_a;
    read_row_y = item_row_b;
    read_column = 4'(item_column);
    case (item)
      ITEM_PHASE: begin
        read_column = 4'(item_column) + 4'(op_index);
      end
      ITEM_THETA: begin
        if (op_index != '0) begin
          read_column = 4'(item_column) + 4'd1 + 4'(pair_index[4:1]);
        end
      end
      ITEM_FINAL: begin
        read_column = (op_index == '0) ? 4'd8 : 4'd7;
      end
      default: begin
        if (item_rhs) begin
          read_column = 4'd8;
        end
      end
    endcase
  end

  // operation fields beside the two-cycle matrix read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_vectoring <= 1'b0;
      early_phase <= 1'b0;
      early_imag <= 1'b0;
      early_row_x <= '0;
      early_row_y <= '0;
      early_column <= '0;
      early_capture <= 1'b0;
      early_index <= '0;
      op_valid <= 1'b0;
      op_vectoring <= 1'b0;
      op_phase <= 1'b0;
      op_imag <= 1'b0;
      op_row_x <= '0;
      op_row_y <= '0;
      op_column <= '0;
      capture_valid <= 1'b0;
      capture_index <= '0;
    end else begin
      early_valid <= issue && (item != ITEM_CAPTURE);
      early_vectoring <= (op_index == '0);
      early_phase <= (item == ITEM_PHASE) || (item == ITEM_FINAL);
      early_imag <= (item == ITEM_THETA) && (op_index != '0) && pair_index[0];
      early_row_x <= read_row_x;
      early_row_y <= read_row_y;
      early_column <= read_column;
      early_capture <= issue && (item == ITEM_CAPTURE);
      early_index <= item_rhs ? 3'd7 : item_row_a;
      op_valid <= early_valid;
      op_vectoring <= early_vectoring;
      op_phase <= early_phase;
      op_imag <= early_imag;
      op_row_x <= early_row_x;
      op_row_y <= early_row_y;
      op_column <= early_column;
      capture_valid <= early_capture;
      capture_index <= early_index;
    end
  end

  assign done = (step == STEP_IDLE);

endmodule
