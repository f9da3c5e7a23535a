module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        request,
  output logic        request_tag,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_acknowledge,
  input  logic        core_idle,
  input  logic        core_down,
  input  logic        core_epoch,
  output logic        reset_acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [2:0] {
    READY,
    WAIT_CORE,
    PENDING,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  state_t      state;
  state_t      state_next;
  logic        payload_rst_n;
  logic        acknowledge_sync;
  logic        idle_sync;
  logic        down_sync;
  logic        epoch_sync;
  logic        accept;
  logic        word_access;
  logic        issue;
  logic        complete;
  logic        abort;
  logic        phase_write;
  logic [15:0] phase_addr;

  // core status into hclk
  // each bit resets to the side that holds a transfer back: no acknowledge and core busy; the epoch is
  // taken only while core_down is seen
  sync_2ff #(
    .WIDTH (4)
  ) u_core_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({core_acknowledge, core_idle, core_down, core_epoch}),
    .q     ({acknowledge_sync, idle_sync, down_sync, epoch_sync})
  );

  // the payload and the reset acknowledge are reset only while both domains are in reset, so that no reset
  // can change the payload while the slave loads it or the bridge copies it, and hresetn alone does not
  // take back an acknowledge
  assign payload_rst_n = hresetn | core_rst_n;

  // a core reset is acknowledged with the epoch that the bridge shows while the slave sees core_down and holds
  // no request up; every request carries the epoch last acknowledged, and the bridge carries out only those
  // that carry its own
  always_ff @(posedge hclk or negedge payload_rst_n) begin
    if (!payload_rst_n) begin
      reset_acknowledge <= 1'b0;
    end else if (down_sync & ~request) begin
      reset_acknowledge <= epoch_sync;
    end
  end

  // address phase
  assign accept = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ)) & hreadyout;
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

  // data phase
  assign issue = (state == WAIT_CORE) & idle_sync & ~down_sync;
  assign complete = (state == PENDING) & acknowledge_sync & ~down_sync;
  assign abort = ((state == WAIT_CORE) | (state == PENDING)) & down_sync;

  always_comb begin
    state_next = state;
    case (state)
      READY, ERROR_SECOND: begin
        if (accept & (~word_access | down_sync)) begin
          state_next = ERROR_FIRST;
        end else if (accept) begin
          state_next = WAIT_CORE;
        end else begin
          state_next = READY;
        end
      end
      WAIT_CORE: begin
        if (abort) begin
          state_next = ERROR_FIRST;
        end else if (issue) begin
          state_next = PENDING;
        end
      end
      PENDING: begin
        if (abort) begin
          state_next = ERROR_FIRST;
        end else if (complete & response_error) begin
          state_next = ERROR_FIRST;
        end else if (complete) begin
          state_next = READY;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = READY;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == READY) | (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_write <= 1'b0;
      phase_addr <= '0;
    end else if (accept) begin
      phase_write <= hwrite;
      phase_addr <= haddr;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (complete & ~response_error) begin
      hrdata <= response_rdata;
    end
  end

  // request level, down once the acknowledge or the core reset is seen
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (complete | abort) begin
      request <= 1'b0;
    end
  end

  // the bridge may still be copying the payload of a transfer that hresetn cut short,
  // so it is loaded only while the core side is idle
  always_ff @(posedge hclk or negedge payload_rst_n) begin
    if (!payload_rst_n) begin
      request_tag <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (issue) begin
      request_tag <= reset_acknowledge;
      request_write <= phase_write;
      request_addr <= phase_addr;
      request_wdata <= hwdata;
    end
  end

endmodule
