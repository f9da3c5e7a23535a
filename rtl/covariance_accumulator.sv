module covariance_accumulator
  import sqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  input  logic [9:0]   block_offset,
  input  logic [3:0]   snapshot_index,
  output logic         snapshot_valid,
  output logic [127:0] snapshot_data
);

  localparam int LANES = 16;
  localparam int GROUPS = 4;
  localparam int TERM_WIDTH = 17;
  localparam int SUM_WIDTH = 27;

  // word order: the diagonal, then re and im of each pair (row < column)
  function automatic int pair_row(int pair);
    int index;
    int row;
    index = 0;
    row = 0;
    for (int first = 0; first < ELEMENTS; first++) begin
      for (int second = first + 1; second < ELEMENTS; second++) begin
        if (index == pair) begin
          row = first;
        end
        index = index + 1;
      end
    end
    return row;
  endfunction

  function automatic int pair_column(int pair);
    int index;
    int column;
    index = 0;
    column = 0;
    for (int first = 0; first < ELEMENTS; first++) begin
      for (int second = first + 1; second < ELEMENTS; second++) begin
        if (index == pair) begin
          column = second;
        end
        index = index + 1;
      end
    end
    return column;
  endfunction

  function automatic int word_row(int word);
    return (word < ELEMENTS) ? word : pair_row((word - ELEMENTS) / 2);
  endfunction

  function automatic int word_column(int word);
    return (word < ELEMENTS) ? word : pair_column((word - ELEMENTS) / 2);
  endfunction

  function automatic bit word_imaginary(int word);
    return (word >= ELEMENTS) && (word % 2 == 1);
  endfunction

  logic [GROUPS-1:0]           multiply_phase;
  logic [GROUPS-1:0]           accumulate_phase;
  logic                        block_first;
  logic                        block_last;
  logic [GROUPS-1:0]           keep;
  logic [GROUPS-1:0]           accumulate_gate;
  logic [GROUPS-1:0]           accumulate_clock;
  logic [GROUPS-1:0]           snapshot_enable;
  logic [GROUPS-1:0]           snapshot_clock;
  logic signed [SUM_WIDTH-1:0] lane_total [LANES];

  // group k of the 64 words is formed in the k-th cycle of a sample and summed in the next
  assign multiply_phase = {accumulate_phase[GROUPS-2:0], sample_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_phase <= '0;
      block_first <= 1'b0;
      block_last <= 1'b0;
    end else begin
      accumulate_phase <= multiply_phase;
      block_first <= (block_offset == 10'd0);
      block_last <= (block_offset == 10'd1023);
    end
  end

  // the first sample of a block starts every sum afresh
  assign keep = accumulate_phase & {GROUPS{~block_first}};

  // each group of accumulators loads in one cycle of four, so it has its own clock gate. Every
  // gate also opens in reset, so that the registers behind it take their reset value in a
  // two-state simulation that starts with reset already low
  assign accumulate_gate = accumulate_phase | {GROUPS{~rst_n}};

  for (genvar group = 0; group < GROUPS; group++) begin : g_accumulate_gate
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (accumulate_gate[group]),
      .test_mode (test_mode),
      .gated_clk (accumulate_clock[group])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0]                   choice_first_row [GROUPS];
    logic [7:0]                   choice_first_column [GROUPS];
    logic [7:0]                   choice_second_row [GROUPS];
    logic [7:0]                   choice_second_column [GROUPS];
    logic [GROUPS-1:0]            choice_subtract;
    logic signed [SUM_WIDTH-1:0]  choice_running [GROUPS];
    logic signed [7:0]            first_row;
    logic signed [7:0]            first_column;
    logic signed [7:0]            second_row;
    logic signed [7:0]            second_column;
    logic                         subtract;
    logic signed [15:0]           first_product;
    logic signed [15:0]           second_product;
    logic signed [TERM_WIDTH-1:0] second_term;
    logic signed [TERM_WIDTH-1:0] term_next;
    logic signed [TERM_WIDTH-1:0] term;
    logic signed [SUM_WIDTH-1:0]  running;

    // operands of word 16k + lane: re = ir ic + qr qc, im = qr ic - ir qc
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int WORD = 16 * group + lane;
      localparam int ROW = word_row(WORD);
      localparam int COLUMN = word_column(WORD);
      localparam bit IMAGINARY = word_imaginary(WORD);
      localparam int FIRST_ROW_BIT = 16 * ROW + (IMAGINARY ? 8 : 0);
      localparam int SECOND_ROW_BIT = 16 * ROW + (IMAGINARY ? 0 : 8);

      logic signed [SUM_WIDTH-1:0] accumulator;

      assign choice_first_row[group] = sample_data[FIRST_ROW_BIT +: 8] & {8{multiply_phase[group]}};
      assign choice_first_column[group] = sample_data[16 * COLUMN +: 8] & {8{multiply_phase[group]}};
      assign choice_second_row[group] = sample_data[SECOND_ROW_BIT +: 8] & {8{multiply_phase[group]}};
      assign choice_second_column[group] = sample_data[16 * COLUMN + 8 +: 8] & {8{multiply_phase[group]}};
      assign choice_subtract[group] = IMAGINARY & multiply_phase[group];
      assign choice_running[group] = accumulator & {SUM_WIDTH{keep[group]}};

      // block sum of word 16k + lane
      always_ff @(posedge accumulate_clock[group] or negedge rst_n) begin
        if (!rst_n) begin
          accumulator <= '0;
        end else begin
          accumulator <= lane_total[lane];
        end
      end
    end

    // multiply
    assign first_row = choice_first_row[0] | choice_first_row[1] | choice_first_row[2] | choice_first_row[3];
    assign first_column = choice_first_column[0] | choice_first_column[1] | choice_first_column[2] | choice_first_column[3];
    assign second_row = choice_second_row[0] | choice_second_row[1] | choice_second_row[2] | choice_second_row[3];
    assign second_column = choice_second_column[0] | choice_second_column[1] | choice_second_column[2] | choice_second_column[3];
    assign subtract = |choice_subtract;
    assign first_product = first_row * first_column;
    assign second_product = second_row * second_column;
    assign second_term = subtract ? -TERM_WIDTH'(second_product) : TERM_WIDTH'(second_product);
    assign term_next = TERM_WIDTH'(first_product) + second_term;

    always_ff @(posedge clk) begin
      term <= term_next;
    end

    // accumulate
    assign running = choice_running[0] | choice_running[1] | choice_running[2] | choice_running[3];
    assign lane_total[lane] = running + SUM_WIDTH'(term);
  end

  // snapshot register, each group loads in its cycle of the block's last sample
  assign snapshot_enable = accumulate_phase & {GROUPS{block_last}};

  for (genvar group = 0; group < GROUPS; group++) begin : g_snapshot
    logic signed [SUM_WIDTH-1:0] words [LANES];

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (snapshot_enable[group]),
      .test_mode (test_mode),
      .gated_clk (snapshot_clock[group])
    );

    always_ff @(posedge snapshot_clock[group]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] <= lane_total[lane];
      end
    end

    // read port, sign extended to the ring's 32-bit words
    assign snapshot_data[32 * group +: 32] = 32'(words[snapshot_index]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_valid <= snapshot_enable[GROUPS-1];
    end
  end

endmodule
