module dump_packer #(
  parameter int CHANNELS = sqm_pkg::CHANNELS_PER_PARTITION
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     stop,
  output logic                     busy,
  input  logic [CHANNELS-1:0]      record_pending,
  input  logic [CHANNELS-1:0][63:0] record_header,
  output logic [CHANNELS-1:0]      record_start,
  input  logic [CHANNELS-1:0]      record_word_valid,
  input  logic [CHANNELS-1:0][31:0] record_word,
  input  logic [CHANNELS-1:0]      record_drop,
  output logic [63:0]              out_tdata,
  output logic                     out_tvalid,
  output logic                     out_tlast,
  input  logic                     out_tready
);

  localparam int CHANNEL_BITS = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SEND
  } state_t;

  state_t                  state;
  logic [CHANNEL_BITS-1:0] channel;
  logic [CHANNEL_BITS-1:0] read_channel;
  logic [CHANNEL_BITS-1:0] last_channel;
  logic [CHANNEL_BITS-1:0] grant_channel;
  logic                    grant_found;
  logic                    grant;
  logic                    start_pulse;
  logic [3:0]              word_count;
  logic [3:0]              beat;
  logic                    word_valid;
  logic                    word_drop;
  logic [31:0]             word_data;
  logic                    send_done;
  logic [63:0]             header;
  logic [31:0]             words [16];

  // round robin from the channel after the last one served
  always_comb begin
    int wrapped;
    logic [CHANNEL_BITS-1:0] candidate;
    grant_found = 1'b0;
    grant_channel = '0;
    for (int offset = 1; offset <= CHANNELS; offset++) begin
      wrapped = int'(last_channel) + offset;
      if (wrapped >= CHANNELS) begin
        wrapped = wrapped - CHANNELS;
      end
      candidate = CHANNEL_BITS'(wrapped);
      // codes past the last channel read channel 0, so that no read passes the end of the channel lines
      candidate = (32'(candidate) < CHANNELS) ? candidate : '0;
      if (!grant_found && record_pending[candidate]) begin
        grant_found = 1'b1;
        grant_channel = candidate;
      end
    end
  end

  // the next read-out is granted in the cycle the last beat leaves
  assign send_done = (state == SEND) & out_tready & (beat == 4'd8);
  assign grant = ((state == IDLE) | send_done) & grant_found & ~stop;

  // read-out of the granted channel, guarded as above
  assign read_channel = (32'(channel) < CHANNELS) ? channel : '0;
  assign word_valid = record_word_valid[read_channel];
  assign word_drop = record_drop[read_channel];
  assign word_data = record_word[read_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= '0;
      last_channel <= CHANNEL_BITS'(CHANNELS - 1);
      start_pulse <= 1'b0;
      word_count <= '0;
      beat <= '0;
    end else begin
      start_pulse <= grant;
      if (grant) begin
        state <= READ;
        channel <= grant_channel;
        word_count <= '0;
      end else begin
        case (state)
          READ: begin
            if (word_drop) begin
              state <= IDLE;
              last_channel <= channel;
            end else if (word_valid) begin
              word_count <= word_count + 4'd1;
              if (word_count == 4'd15) begin
                state <= SEND;
                beat <= '0;
              end
            end
          end
          SEND: begin
            if (out_tready) begin
              beat <= beat + 4'd1;
              if (beat == 4'd8) begin
                state <= IDLE;
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
      if (send_done) begin
        last_channel <= channel;
      end
    end
  end

  for (genvar index = 0; index < CHANNELS; index++) begin : g_start
    assign record_start[index] = start_pulse & (channel == CHANNEL_BITS'(index));
  end

  assign busy = (state == READ);

  // record buffer, each word clocked only when it loads
  // the header is taken in the cycle the queue dequeues it
  logic header_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (start_pulse),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else begin
      header <= record_header[read_channel];
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_word
    logic        word_load;
    logic        word_clk;
    logic [31:0] word_value;

    assign word_load = (state == READ) & word_valid & (word_count == 4'(index));

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_load),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_value <= '0;
      end else begin
        word_value <= word_data;
      end
    end

    assign words[index] = word_value;
  end

  // beats: header, then taps 2k and 2k+1
  always_comb begin
    out_tdata = header;
    for (int pair = 0; pair < 8; pair++) begin
      if (beat == 4'(pair + 1)) begin
        out_tdata = {words[2 * pair + 1], words[2 * pair]};
      end
    end
  end

  assign out_tvalid = (state == SEND);
  assign out_tlast = (beat == 4'd8);

endmodule
