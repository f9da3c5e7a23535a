module weight_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [3:0]   valid_count,
  input  logic [3:0]   newest_slot,
  input  logic [15:0]  lambda,
  input  logic [15:0]  diag_load,
  output logic         ring_rd_en,
  output logic [7:0]   ring_rd_addr,
  input  logic [127:0] ring_rd_data,
  output logic         weights_valid,
  output logic [255:0] weights,
  output logic         busy
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COMBINE,
    STATE_TRIANGULAR,
    STATE_SUBSTITUTE
  } state_t;

  state_t      state;
  logic        combine_start;
  logic        triangular_start;
  logic        substitute_start;

  // parameters held for the whole update
  logic [3:0]  held_count;
  logic [3:0]  held_newest;
  logic [15:0] held_lambda;
  logic [15:0] held_load;

  // multipliers
  logic [1:0][31:0] multiplicand;
  logic [1:0][17:0] multiplier;
  logic [1:0][43:0] addend;
  logic [1:0][49:0] product;
  logic [1:0][31:0] combine_multiplicand;
  logic [1:0][43:0] combine_addend;
  logic [1:0][31:0] substitute_multiplicand;
  logic [1:0][17:0] substitute_multiplier;
  logic [1:0][43:0] substitute_addend;

  // matrix ports
  logic [3:0]         read_column;
  logic [2:0]         read_row_x;
  logic [2:0]         read_row_y;
  logic signed [19:0] read_x_re;
  logic signed [19:0] read_x_im;
  logic signed [19:0] read_y_re;
  logic signed [19:0] read_y_im;
  logic               write_x_enable;
  logic [2:0]         write_x_row;
  logic [3:0]         write_x_column;
  logic               write_x_imag;
  logic signed [19:0] write_x_data;
  logic               write_y_enable;
  logic [2:0]         write_y_row;
  logic [3:0]         write_y_column;
  logic               write_y_imag;
  logic signed [19:0] write_y_data;

  // combine
  logic               combine_done;
  logic               load_x_enable;
  logic [2:0]         load_x_row;
  logic [3:0]         load_x_column;
  logic               load_x_imag;
  logic signed [19:0] load_x_data;
  logic               load_y_enable;
  logic [2:0]         load_y_row;
  logic [3:0]         load_y_column;
  logic               load_y_imag;
  logic signed [19:0] load_y_data;

  // triangularization
  logic [3:0]         rotate_read_column;
  logic [2:0]         rotate_read_row_x;
  logic [2:0]         rotate_read_row_y;
  logic               op_valid;
  logic               op_vectoring;
  logic               op_phase;
  logic               op_imag;
  logic [2:0]         op_row_x;
  logic [2:0]         op_row_y;
  logic [3:0]         op_column;
  logic               capture_valid;
  logic [2:0]         capture_index;
  logic               triangular_done;
  logic               rotate_x_enable;
  logic [2:0]         rotate_x_row;
  logic [3:0]         rotate_x_column;
  logic               rotate_x_imag;
  logic signed [19:0] rotate_x_data;
  logic               rotate_y_enable;
  logic [2:0]         rotate_y_row;
  logic [3:0]         rotate_y_column;
  logic               rotate_y_imag;
  logic signed [19:0] rotate_y_data;
  logic               divider_ready;
  logic [7:0][16:0]   mantissa;
  logic [7:0][4:0]    length;

  // back substitution
  logic [3:0]         substitute_read_column;
  logic [2:0]         substitute_read_row;
  logic               substitute_done;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      combine_start <= 1'b0;
      triangular_start <= 1'b0;
      substitute_start <= 1'b0;
      weights_valid <= 1'b0;
      held_count <= '0;
      held_newest <= '0;
      held_lambda <= '0;
      held_load <= '0;
    end else begin
      combine_start <= 1'b0;
      triangular_start <= 1'b0;
      substitute_start <= 1'b0;
      weights_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_COMBINE;
            combine_start <= 1'b1;
            held_count <= (valid_count > 4'd14) ? 4'd14 : valid_count;
            held_newest <= (newest_slot > 4'd13) ? 4'd13 : newest_slot;
            held_lambda <= lambda;
            held_load <= diag_load;
          end
        end
        STATE_COMBINE: begin
          if (!combine_start && combine_done) begin
            state <= STATE_TRIANGULAR;
            triangular_start <= 1'b1;
          end
        end
        STATE_TRIANGULAR: begin
          if (!triangular_start && triangular_done && divider_ready) begin
            state <= STATE_SUBSTITUTE;
            substitute_start <= 1'b1;
          end
        end
        default: begin
          if (substitute_done) begin
            state <= STATE_IDLE;
            weights_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (state != STATE_IDLE);

  // exponential combine and scaling
  solver_combine u_combine (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (combine_start),
    .valid_count    (held_count),
    .newest_slot    (held_newest),
    .diag_load      (held_load),
    .ring_rd_en     (ring_rd_en),
    .ring_rd_addr   (ring_rd_addr),
    .ring_rd_data   (ring_rd_data),
    .multiplicand   (combine_multiplicand),
    .addend         (combine_addend),
    .product        (product),
    .write_x_enable (load_x_enable),
    .write_x_row    (load_x_row),
    .write_x_column (load_x_column),
    .write_x_imag   (load_x_imag),
    .write_x_data   (load_x_data),
    .write_y_enable (load_y_enable),
    .write_y_row    (load_y_row),
    .write_y_column (load_y_column),
    .write_y_imag   (load_y_imag),
    .write_y_data   (load_y_data),
    .done           (combine_done)
  );

  // shared multipliers
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (state == STATE_COMBINE) begin
        multiplicand[m] = combine_multiplicand[m];
        multiplier[m] = 18'(held_lambda);
        addend[m] = combine_addend[m];
      end else if (state == STATE_SUBSTITUTE) begin
        multiplicand[m] = substitute_multiplicand[m];
        multiplier[m] = substitute_multiplier[m];
        addend[m] = substitute_addend[m];
      end else begin
        multiplicand[m] = '0;
        multiplier[m] = '0;
        addend[m] = '0;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    solver_multiplier u_multiplier (
      .clk          (clk),
      .multiplicand (multiplicand[m]),
      .multiplier   (multiplier[m]),
      .addend       (addend[m]),
      .product      (product[m])
    );
  end

  // matrix
  assign read_column = (state == STATE_SUBSTITUTE) ? substitute_read_column : rotate_read_column;
  assign read_row_x = (state == STATE_SUBSTITUTE) ? substitute_read_row : rotate_read_row_x;
  assign read_row_y = (state == STATE_SUBSTITUTE) ? substitute_read_row : rotate_read_row_y;

  always_comb begin
    if (state == STATE_COMBINE) begin
      write_x_enable = load_x_enable;
      write_x_row = load_x_row;
      write_x_column = load_x_column;
      write_x_imag = load_x_imag;
      write_x_data = load_x_data;
      write_y_enable = load_y_enable;
      write_y_row = load_y_row;
      write_y_column = load_y_column;
      write_y_imag = load_y_imag;
      write_y_data = load_y_data;
    end else begin
      write_x_enable = rotate_x_enable && (state == STATE_TRIANGULAR);
      write_x_row = rotate_x_row;
      write_x_column = rotate_x_column;
      write_x_imag = rotate_x_imag;
      write_x_data = rotate_x_data;
      write_y_enable = rotate_y_enable && (state == STATE_TRIANGULAR);
      write_y_row = rotate_y_row;
      write_y_column = rotate_y_column;
      write_y_imag = rotate_y_imag;
      write_y_data = rotate_y_data;
    end
  end

  solver_matrix u_matrix (
    .clk            (clk),
    .test_mode      (test_mode),
    .read_column    (read_column),
    .read_row_x     (read_row_x),
    .read_row_y     (read_row_y),
    .read_x_re      (read_x_re),
    .read_x_im      (read_x_im),
    .read_y_re      (read_y_re),
    .read_y_im      (read_y_im),
    .write_x_enable (write_x_enable),
    .write_x_row    (write_x_row),
    .write_x_column (write_x_column),
    .write_x_imag   (write_x_imag),
    .write_x_data   (write_x_data),
    .write_y_enable (write_y_enable),
    .write_y_row    (write_y_row),
    .write_y_column (write_y_column),
    .write_y_imag   (write_y_imag),
    .write_y_data   (write_y_data)
  );

  // triangularization
  solver_qr_control u_qr_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (triangular_start),
    .divider_ready (divider_ready),
    .read_column   (rotate_read_column),
    .read_row_x    (rotate_read_row_x),
    .read_row_y    (rotate_read_row_y),
    .op_valid      (op_valid),
    .op_vectoring  (op_vectoring),
    .op_phase      (op_phase),
    .op_imag       (op_imag),
    .op_row_x      (op_row_x),
    .op_row_y      (op_row_y),
    .op_column     (op_column),
    .capture_valid (capture_valid),
    .capture_index (capture_index),
    .done          (triangular_done)
  );

  solver_cordic u_cordic (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_vectoring   (op_vectoring),
    .op_phase       (op_phase),
    .op_imag        (op_imag),
    .op_row_x       (op_row_x),
    .op_row_y       (op_row_y),
    .op_column      (op_column),
    .operand_x_re   (read_x_re),
    .operand_x_im   (read_x_im),
    .operand_y_re   (read_y_re),
    .operand_y_im   (read_y_im),
    .write_x_enable (rotate_x_enable),
    .write_x_row    (rotate_x_row),
    .write_x_column (rotate_x_column),
    .write_x_imag   (rotate_x_imag),
    .write_x_data   (rotate_x_data),
    .write_y_enable (rotate_y_enable),
    .write_y_row    (rotate_y_row),
    .write_y_column (rotate_y_column),
    .write_y_imag   (rotate_y_imag),
    .write_y_data   (rotate_y_data)
  );

  solver_reciprocal u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .capture_valid (capture_valid),
    .capture_index (capture_index),
    .capture_value (read_x_re),
    .ready         (divider_ready),
    .mantissa      (mantissa),
    .length        (length)
  );

  // back substitution
  solver_backsub u_backsub (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (substitute_start),
    .read_column  (substitute_read_column),
    .read_row     (substitute_read_row),
    .operand_re   (read_x_re),
    .operand_im   (read_x_im),
    .mantissa     (mantissa),
    .length       (length),
    .multiplicand (substitute_multiplicand),
    .multiplier   (substitute_multiplier),
    .addend       (substitute_addend),
    .product      (product),
    .weights      (weights),
    .done         (substitute_done)
  );

endmodule
