module register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        request,
  input  logic        request_tag,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        reset_acknowledge,
  output logic        core_acknowledge,
  output logic        core_idle,
  output logic        core_down,
  output logic        core_epoch,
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
  logic   keep_rst_n;
  logic   request_low_sync;
  logic   request_seen;
  logic   acknowledge_sync;
  logic   acknowledged;
  logic   released;
  logic   settled;
  logic   down_next;
  logic   start;

  // the reset epoch, the slave's acknowledge of it and the response outlive a core reset, and reset only
  // while hresetn is low too
  assign keep_rst_n = hresetn | rst_n;

  // request level into clk
  // it resets to request present, so that a core reset is cleared only once the level has been seen low
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~request),
    .q     (request_low_sync)
  );

  assign request_seen = ~request_low_sync;

  // the slave's acknowledge of a core reset: a copy of the epoch, taken while it sees core_down with no
  // request up
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (reset_acknowledge),
    .q     (acknowledge_sync)
  );

  assign acknowledged = acknowledge_sync == core_epoch;

  // each core reset ends with a new epoch, at the second edge after its release; a reset while the slave
  // has not acknowledged the last epoch keeps that epoch, so the slave acknowledges both at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      settled <= 1'b0;
    end else begin
      released <= 1'b1;
      settled <= released;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      core_epoch <= 1'b0;
    end else if (released & ~settled & acknowledged) begin
      core_epoch <= ~core_epoch;
    end
  end

  // core_down rises with the core reset and falls only once the slave has acknowledged the new epoch and
  // its request is seen low, so the slave sees every core reset
  assign down_next = core_down & ~(settled & acknowledged & ~request_seen);

  // a request is carried out only when it carries the epoch in force, so that no request raised before the
  // slave saw a core reset is carried out after it; such a request is never answered, and the slave ends it
  // with ERROR once it sees core_down
  assign start = (state == IDLE) & request_seen & ~core_down & (request_tag == core_epoch);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ACTIVE;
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
      core_acknowledge <= 1'b0;
      core_idle <= 1'b0;
      core_down <= 1'b1;
    end else begin
      state <= state_next;
      core_acknowledge <= (state_next == ACKNOWLEDGE);
      core_idle <= (state_next == IDLE) & ~down_next & ~request_seen;
      core_down <= down_next;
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

  // response, loaded only with the core's answer to a request that the slave still holds up, and held
  // while the acknowledge is up and across a core reset
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      response_error <= 1'b1;
      response_rdata <= '0;
    end else if ((state == ACTIVE) & rsp_valid) begin
      response_error <= rsp_error;
      response_rdata <= rsp_rdata;
    end
  end

endmodule
