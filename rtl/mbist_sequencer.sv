module mbist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic        config_idle,
  input  logic        solver_busy,
  input  logic        ring_busy,
  input  logic        stream_idle,
  output logic        quiesce,
  output logic        test_start,
  input  logic        ring_done,
  input  logic [3:0]  ring_fail_map,
  input  logic [3:0]  partition_done,
  input  logic [3:0]  partition_fail,
  output logic        core_reset,
  output logic [10:0] status
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    QUIET,
    TEST,
    RESULT,
    RELEASE
  } state_t;

  // a snapshot can still be on its way into the ring when the samples stop
  localparam logic [6:0] DRAIN_CYCLES = 7'd64;
  localparam logic [6:0] RESET_CYCLES = 7'd8;

  state_t     state;
  logic       start_low_sync;
  logic       armed;
  logic       start;
  logic [6:0] count;
  logic       count_done;
  logic       quiet;
  logic       begin_test;
  logic       testing;
  logic       tested;
  logic       begin_reset;
  logic       finished;
  logic       done;
  logic       fail;
  logic [3:0] ring_fails;
  logic [3:0] partition_fails;

  // start level from the test access port
  // a run needs a low to high after reset, because the synchronizer resets to start high
  sync_2ff #(
    .WIDTH (1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~start_request),
    .q     (start_low_sync)
  );

  assign start = (state == IDLE) & armed & ~start_low_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (start_low_sync) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  // sequence
  assign count_done = (count == '0);
  assign quiet = config_idle & ~solver_busy & ~ring_busy;
  assign begin_test = (state == QUIET) & quiet;
  assign testing = (state == TEST) | (state == RESULT);
  assign tested = (state == TEST) & ring_done & (&partition_done);
  assign begin_reset = (state == RESULT) & stream_idle;
  assign finished = (state == RELEASE) & count_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          if (count_done) begin
            state <= QUIET;
          end else begin
            count <= count - 7'd1;
          end
        end
        QUIET: begin
          if (begin_test) begin
            state <= TEST;
          end
        end
        TEST: begin
          if (tested) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (begin_reset) begin
            state <= RELEASE;
            count <= RESET_CYCLES;
          end
        end
        RELEASE: begin
          if (count_done) begin
            state <= IDLE;
          end else begin
            count <= count - 7'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiesce <= 1'b0;
      test_start <= 1'b0;
      core_reset <= 1'b0;
    end else begin
      quiesce <= (state == IDLE) ? start : ~finished;
      test_start <= begin_test | testing;
      core_reset <= begin_reset | ((state == RELEASE) & ~count_done);
    end
  end

  // results, held until the next run and through the core reset that ends this one
  // the fail bits change only while done is low, and a synchronized capture that sees done sees them settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      ring_fails <= '0;
      partition_fails <= '0;
    end else if (begin_test) begin
      fail <= 1'b0;
      ring_fails <= '0;
      partition_fails <= '0;
    end else if (tested) begin
      fail <= (|ring_fail_map) | (|partition_fail);
      ring_fails <= ring_fail_map;
      partition_fails <= partition_fail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (done & ~start) | finished;
    end
  end

  // quiesce is up for exactly the run and doubles as the running bit
  assign status = {partition_fails, ring_fails, quiesce, fail, done};

endmodule
