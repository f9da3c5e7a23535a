module register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        core_acknowledge,
  output logic        core_idle,
  output logic        core_down,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_low_sync;
  logic   request_seen;
  logic   stale;
  logic   stale_next;
  logic   start;
  logic   answer_stale;

  // request level into clk
  // a request that was up across a core reset is answered with ERROR and never executed,
  // because the synchronizer resets to request present
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~request),
    .q     (request_low_sync)
  );

  assign request_seen = ~request_low_sync;

  // a request is stale until the level has been seen low once after reset
  assign stale_next = stale & request_seen;
  assign start = (state == IDLE) & request_seen & ~stale;
  assign answer_stale = (state == IDLE) & request_seen & stale;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (answer_stale | start) begin
          state_next = answer_stale ? ACKNOWLEDGE : ACTIVE;
        end
      end
      ACTIVE: begin
        if (rsp_valid) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stale <= 1'b1;
      core_acknowledge <= 1'b0;
      core_idle <= 1'b0;
      core_down <= 1'b1;
    end else begin
      state <= state_next;
      stale <= stale_next;
      core_acknowledge <= (state_next == ACKNOWLEDGE);
      core_idle <= (state_next == IDLE) & ~stale_next;
      core_down <= 1'b0;
    end
  end

  // payload copy, held stable by the slave while the request is up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (start) begin
      req_write <= request_write;
      req_addr <= request_addr;
      req_wdata <= request_wdata;
    end
  end

  // response, held while the acknowledge is up
  // the error flag resets to 1, so a core reset that lands before the slave samples it gives ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_error <= 1'b1;
      response_rdata <= '0;
    end else if (answer_stale) begin
      response_error <= 1'b1;
      response_rdata <= '0;
    end else if ((state == ACTIVE) & rsp_valid) begin
      response_error <= rsp_error;
      response_rdata <= rsp_rdata;
    end
  end

endmodule
