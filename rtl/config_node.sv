module config_node #(
  parameter int CHANNELS = sqm_pkg::CHANNELS_PER_PARTITION
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                partition_id,
  input  logic                      cfg_req_in_valid,
  input  logic                      cfg_req_in_write,
  input  logic [15:0]               cfg_req_in_addr,
  input  logic [31:0]               cfg_req_in_wdata,
  output logic                      cfg_req_out_valid,
  output logic                      cfg_req_out_write,
  output logic [15:0]               cfg_req_out_addr,
  output logic [31:0]               cfg_req_out_wdata,
  output logic                      cfg_rsp_out_valid,
  output logic                      cfg_rsp_out_error,
  output logic [31:0]               cfg_rsp_out_rdata,
  input  logic                      cfg_rsp_in_valid,
  input  logic                      cfg_rsp_in_error,
  input  logic [31:0]               cfg_rsp_in_rdata,
  output logic [CHANNELS-1:0]       channel_reg_write,
  output logic [3:0]                reg_index,
  output logic [31:0]               reg_wdata,
  input  logic [CHANNELS-1:0][31:0] channel_reg_rdata,
  output logic [CHANNELS-1:0]       queue_reg_read,
  output logic [CHANNELS-1:0]       queue_reg_write,
  input  logic [CHANNELS-1:0]       queue_reg_ack,
  input  logic [CHANNELS-1:0][31:0] queue_reg_rdata,
  output logic                      idle
);

  localparam int CHANNEL_BITS = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;
  localparam logic [3:0] INFO_PAGE = 4'hF;

  typedef enum logic [1:0] {
    IDLE,
    CHANNEL_READ,
    QUEUE_WAIT
  } state_t;

  logic                    request_valid;
  logic                    request_write;
  logic [15:0]             request_addr;
  logic [31:0]             request_wdata;
  logic                    forward_valid;
  logic                    forward_error;
  logic [31:0]             forward_rdata;

  logic [3:0]              page;
  logic [5:0]              word_index;
  logic                    request_here;
  logic                    page_is_channel;
  logic                    channel_register;
  logic                    queue_register;
  logic                    info_register;
  logic [CHANNEL_BITS-1:0] request_channel;
  logic [31:0]             info;

  state_t                  state;
  logic [CHANNEL_BITS-1:0] channel;
  logic [CHANNEL_BITS-1:0] read_channel;
  logic                    response_valid;
  logic                    response_error;
  logic [31:0]             response_rdata;

  // west edge: requests in, and the payload is held until the next request
  // only one request is outstanding, so the held payload also drives the channel register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= cfg_req_in_valid;
      if (cfg_req_in_valid) begin
        request_write <= cfg_req_in_write;
        request_addr <= cfg_req_in_addr;
        request_wdata <= cfg_req_in_wdata;
      end
    end
  end

  // east edge: every request goes on to the next partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_out_valid <= 1'b0;
      cfg_req_out_write <= 1'b0;
      cfg_req_out_addr <= '0;
      cfg_req_out_wdata <= '0;
    end else begin
      cfg_req_out_valid <= request_valid;
      if (request_valid) begin
        cfg_req_out_write <= request_write;
        cfg_req_out_addr <= request_addr;
        cfg_req_out_wdata <= request_wdata;
      end
    end
  end

  // east edge: responses from the next partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_error <= 1'b0;
      forward_rdata <= '0;
    end else begin
      forward_valid <= cfg_rsp_in_valid;
      if (cfg_rsp_in_valid) begin
        forward_error <= cfg_rsp_in_error;
        forward_rdata <= cfg_rsp_in_rdata;
      end
    end
  end

  // decode
  assign page = request_addr[11:8];
  assign word_index = request_addr[7:2];
  assign request_here = request_valid & (request_addr[15:12] == ({2'b00, partition_id} + 4'd1));
  assign page_is_channel = (32'(page) < CHANNELS);
  assign channel_register = page_is_channel & (word_index <= 6'd5);
  assign queue_register = page_is_channel & (word_index >= 6'd6) & (word_index <= 6'd8);
  assign info_register = (page == INFO_PAGE) & (request_addr[7:0] == 8'h00);
  assign request_channel = CHANNEL_BITS'(page);
  assign info = {16'd0, 8'(CHANNELS), 6'd0, partition_id};

  assign reg_index = request_addr[5:2];
  assign reg_wdata = request_wdata;

  // codes past the last channel read channel 0, so that no read passes the end of the channel lines
  assign read_channel = (32'(channel) < CHANNELS) ? channel : '0;

  // channel registers are read two cycles after the index is driven, so reg_rdata may be combinational or registered once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= '0;
      channel_reg_write <= '0;
      queue_reg_read <= '0;
      queue_reg_write <= '0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      channel_reg_write <= '0;
      queue_reg_read <= '0;
      queue_reg_write <= '0;
      response_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_here) begin
            channel <= request_channel;
            if (channel_register & request_write) begin
              channel_reg_write[request_channel] <= 1'b1;
              response_valid <= 1'b1;
              response_error <= 1'b0;
              response_rdata <= '0;
            end else if (channel_register) begin
              state <= CHANNEL_READ;
            end else if (queue_register) begin
              queue_reg_read[request_channel] <= ~request_write;
              queue_reg_write[request_channel] <= request_write;
              state <= QUEUE_WAIT;
            end else if (info_register) begin
              response_valid <= 1'b1;
              response_error <= 1'b0;
              response_rdata <= request_write ? 32'd0 : info;
            end else begin
              response_valid <= 1'b1;
              response_error <= 1'b1;
              response_rdata <= '0;
            end
          end
        end
        CHANNEL_READ: begin
          state <= IDLE;
          response_valid <= 1'b1;
          response_error <= 1'b0;
          response_rdata <= channel_reg_rdata[read_channel];
        end
        QUEUE_WAIT: begin
          if (queue_reg_ack[read_channel]) begin
            state <= IDLE;
            response_valid <= 1'b1;
            response_error <= 1'b0;
            response_rdata <= request_write ? 32'd0 : queue_reg_rdata[read_channel];
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // west edge: own response, or the next partition's one register later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rsp_out_valid <= 1'b0;
      cfg_rsp_out_error <= 1'b0;
      cfg_rsp_out_rdata <= '0;
    end else begin
      cfg_rsp_out_valid <= response_valid | forward_valid;
      if (response_valid) begin
        cfg_rsp_out_error <= response_error;
        cfg_rsp_out_rdata <= response_rdata;
      end else if (forward_valid) begin
        cfg_rsp_out_error <= forward_error;
        cfg_rsp_out_rdata <= forward_rdata;
      end
    end
  end

  assign idle = (state == IDLE) & ~request_here & ~response_valid;

endmodule
