module solver_matrix (
  input  logic               clk,
  input  logic               test_mode,
  input  logic [3:0]         read_column,
  input  logic [2:0]         read_row_x,
  input  logic [2:0]         read_row_y,
  output logic signed [19:0] read_x_re,
  output logic signed [19:0] read_x_im,
  output logic signed [19:0] read_y_re,
  output logic signed [19:0] read_y_im,
  input  logic               write_x_enable,
  input  logic [2:0]         write_x_row,
  input  logic [3:0]         write_x_column,
  input  logic               write_x_imag,
  input  logic signed [19:0] write_x_data,
  input  logic               write_y_enable,
  input  logic [2:0]         write_y_row,
  input  logic [3:0]         write_y_column,
  input  logic               write_y_imag,
  input  logic signed [19:0] write_y_data
);

  localparam int ROWS = 8;
  localparam int COLUMNS = 9;

  logic signed [19:0] entry [ROWS][COLUMNS][2];
  logic signed [19:0] row_bus [ROWS][2];
  logic signed [19:0] column_re [ROWS];
  logic signed [19:0] column_im [ROWS];
  logic [3:0]         column;
  logic [2:0]         row_x;
  logic [2:0]         row_y;

  // write data by row and part
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int p = 0; p < 2; p++) begin
        if (write_x_enable && (write_x_row == 3'(r)) && (write_x_imag == 1'(p))) begin
          row_bus[r][p] = write_x_data;
        end else begin
          row_bus[r][p] = write_y_data;
        end
      end
    end
  end

  // one clock gate per word
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      for (genvar p = 0; p < 2; p++) begin : g_part
        logic write_by_x;
        logic write_by_y;
        logic gated_clk;

        assign write_by_x = write_x_enable && (write_x_row == 3'(r)) && (write_x_column == 4'(c)) && (write_x_imag == 1'(p));
        assign write_by_y = write_y_enable && (write_y_row == 3'(r)) && (write_y_column == 4'(c)) && (write_y_imag == 1'(p));

        clock_gate u_gate (
          .clk       (clk),
          .enable    (write_by_x || write_by_y),
          .test_mode (test_mode),
          .gated_clk (gated_clk)
        );

        logic signed [19:0] word;

        always_ff @(posedge gated_clk) begin
          word <= row_bus[r][p];
        end

        assign entry[r][c][p] = word;
      end
    end
  end

  // the read address is registered first, since the column selection fans out to every row
  always_ff @(posedge clk) begin
    column <= read_column;
    row_x <= read_row_x;
    row_y <= read_row_y;
  end

  // both read ports share the column selection
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      column_re[r] = '0;
      column_im[r] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (column == 4'(c)) begin
          column_re[r] = entry[r][c][0];
          column_im[r] = entry[r][c][1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_x_re <= column_re[row_x];
    read_x_im <= column_im[row_x];
    read_y_re <= column_re[row_y];
    read_y_im <= column_im[row_y];
  end

endmodule
