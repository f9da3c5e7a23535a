module config_master
  import sqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         rsp_valid,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,
  input  logic         quiesce,
  output logic         idle,
  output logic         adapt_enable,
  output logic [15:0]  lambda,
  output logic [15:0]  diag_load,
  input  logic [3:0]   valid_count,
  input  logic         overrun,
  output logic         overrun_clear,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         sample_valid,
  input  logic [31:0]  sample_time,
  input  logic         weights_switched,
  input  logic         nulled_valid,
  input  logic         nulled_first,
  input  logic [255:0] active_weights,
  output logic         cfg_req_valid,
  output logic         cfg_req_write,
  output logic [15:0]  cfg_req_addr,
  output logic [31:0]  cfg_req_wdata,
  input  logic         north_rsp_valid,
  input  logic         north_rsp_error,
  input  logic [31:0]  north_rsp_rdata,
  input  logic         south_rsp_valid,
  input  logic         south_rsp_error,
  input  logic [31:0]  south_rsp_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    TOP_READ,
    PARTITION
  } state_t;

  localparam int TOP_REGISTERS = 17;
  localparam logic [4:0] CONTROL_INDEX = 5'd1;
  localparam logic [4:0] LAMBDA_INDEX = 5'd2;
  localparam logic [4:0] DIAG_LOAD_INDEX = 5'd3;
  localparam logic [4:0] STATUS_INDEX = 5'd4;
  localparam logic [31:0] CHANNEL_COUNTS = {16'd0, 8'(CHANNELS), 8'(CHANNELS_PER_PARTITION)};
  localparam logic [15:0] TIMER_LIMIT = 16'hFFFF;

  state_t      state;
  logic        top_page;
  logic        partition_page;
  logic        top_mapped;
  logic [4:0]  top_index;
  logic [4:0]  read_index;
  logic        top_read;
  logic        top_write;
  logic        partition_request;
  logic        immediate;
  logic        partition_rsp_valid;
  logic        block_closed;
  logic [15:0] update_timer;
  logic [31:0] update_count;
  logic [31:0] update_cycles;
  logic [31:0] read_word;

  // decode
  assign top_page = (req_addr[15:12] == 4'd0);
  assign partition_page = (req_addr[15:12] >= 4'd1) & (req_addr[15:12] <= 4'd4);
  assign top_mapped = (req_addr[11:2] < 10'(TOP_REGISTERS));
  assign top_index = req_addr[6:2];
  assign top_read = req_valid & ~quiesce & top_page & top_mapped & ~req_write;
  assign top_write = req_valid & ~quiesce & top_page & top_mapped & req_write;
  assign partition_request = req_valid & ~quiesce & partition_page;

  // answered in the next cycle: top writes, and errors for quiesce and unmapped addresses
  assign immediate = req_valid & ~top_read & ~partition_request;
  assign partition_rsp_valid = north_rsp_valid | south_rsp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (top_read) begin
            state <= TOP_READ;
          end else if (partition_request) begin
            state <= PARTITION;
          end
        end
        TOP_READ: begin
          state <= IDLE;
        end
        PARTITION: begin
          if (partition_rsp_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign idle = (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (req_valid) begin
      read_index <= top_index;
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else if (immediate) begin
      rsp_valid <= 1'b1;
      rsp_error <= ~top_write;
      rsp_rdata <= '0;
    end else if (state == TOP_READ) begin
      rsp_valid <= 1'b1;
      rsp_error <= 1'b0;
      rsp_rdata <= read_word;
    end else if ((state == PARTITION) & north_rsp_valid) begin
      rsp_valid <= 1'b1;
      rsp_error <= north_rsp_error;
      rsp_rdata <= north_rsp_rdata;
    end else if ((state == PARTITION) & south_rsp_valid) begin
      rsp_valid <= 1'b1;
      rsp_error <= south_rsp_error;
      rsp_rdata <= south_rsp_rdata;
    end else begin
      rsp_valid <= 1'b0;
    end
  end

  // partition request into both rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
    end else begin
      cfg_req_valid <= partition_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_write <= 1'b0;
      cfg_req_addr <= '0;
      cfg_req_wdata <= '0;
    end else if (partition_request) begin
      cfg_req_write <= req_write;
      cfg_req_addr <= req_addr;
      cfg_req_wdata <= req_wdata;
    end
  end

  // writable top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_enable <= 1'b1;
    end else if (top_write & (top_index == CONTROL_INDEX)) begin
      adapt_enable <= req_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= 16'hE000;
    end else if (top_write & (top_index == LAMBDA_INDEX)) begin
      lambda <= req_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_load <= 16'h0010;
    end else if (top_write & (top_index == DIAG_LOAD_INDEX)) begin
      diag_load <= req_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_clear <= 1'b0;
    end else begin
      overrun_clear <= top_write & (top_index == STATUS_INDEX) & req_wdata[8];
    end
  end

  // weight sets applied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (weights_switched) begin
      update_count <= update_count + 32'd1;
    end
  end

  // update time runs from the block's closing sample in the input register to the first nulled sample
  // with the new weights at the combiner's output, and the two pin registers add two cycles
  assign block_closed = sample_valid & (sample_time[9:0] == 10'h3FF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_timer <= '0;
    end else if (block_closed) begin
      update_timer <= 16'd1;
    end else if (update_timer != TIMER_LIMIT) begin
      update_timer <= update_timer + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cycles <= '0;
    end else if (nulled_valid & nulled_first) begin
      update_cycles <= 32'(update_timer) + 32'd2;
    end
  end

  // read mux
  always_comb begin
    case (read_index)
      5'd0: read_word = SQM_ID;
      5'd1: read_word = {31'd0, adapt_enable};
      5'd2: read_word = {16'd0, lambda};
      5'd3: read_word = {16'd0, diag_load};
      5'd4: read_word = {14'd0, bist_fail, bist_done, 7'd0, overrun, 4'd0, valid_count};
      5'd5: read_word = update_count;
      5'd6: read_word = sample_time;
      5'd7: read_word = update_cycles;
      5'd8: read_word = active_weights[31:0];
      5'd9: read_word = active_weights[63:32];
      5'd10: read_word = active_weights[95:64];
      5'd11: read_word = active_weights[127:96];
      5'd12: read_word = active_weights[159:128];
      5'd13: read_word = active_weights[191:160];
      5'd14: read_word = active_weights[223:192];
      5'd15: read_word = active_weights[255:224];
      5'd16: read_word = CHANNEL_COUNTS;
      default: read_word = '0;
    endcase
  end

endmodule
