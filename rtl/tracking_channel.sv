module tracking_channel #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [31:0] sample_time,
  input  logic        reg_write,
  input  logic [3:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        halt,
  output logic        tap_valid,
  output logic [3:0]  tap_index,
  output logic [31:0] tap_data,
  output logic        dump_done,
  output logic [31:0] dump_time,
  output logic [7:0]  dump_flags
);

  // register indices and reset values
  localparam logic [3:0]  CARRIER_WORD = 4'd0;
  localparam logic [3:0]  CODE_WORD = 4'd1;
  localparam logic [3:0]  CONTROL = 4'd2;
  localparam logic [3:0]  DUMP_INTERVAL = 4'd3;
  localparam logic [3:0]  DELTA_THRESHOLD = 4'd4;
  localparam logic [3:0]  RATIO_THRESHOLD = 4'd5;
  localparam logic [31:0] CARRIER_WORD_RESET = 32'h0000_0000;
  localparam logic [31:0] CODE_WORD_RESET = 32'h06FB_D274;
  localparam logic        ENABLE_RESET = 1'b1;
  localparam logic [4:0]  PRN_INDEX_RESET = 5'd0;
  localparam logic [3:0]  SPACING_RESET = 4'd5;
  localparam logic [3:0]  TAP_SHIFT_RESET = 4'd5;
  localparam logic [15:0] DUMP_INTERVAL_RESET = 16'd37500;
  localparam logic [15:0] DELTA_THRESHOLD_RESET = 16'h2000;
  localparam logic [15:0] RATIO_THRESHOLD_RESET = 16'h8000;
  localparam logic [15:0] MINIMUM_INTERVAL = 16'd64;

  logic        carrier_clock;
  logic        code_clock;
  logic        interval_clock;
  logic        delta_clock;
  logic        ratio_clock;
  logic        active_clock;
  logic        time_clock;
  logic [31:0] carrier_shadow;
  logic [31:0] code_shadow;
  logic [31:0] carrier_active;
  logic [31:0] code_active;
  logic        enable;
  logic        arm;
  logic        epoch_mode;
  logic [4:0]  prn_index;
  logic [3:0]  spacing;
  logic [3:0]  tap_shift;
  logic [15:0] dump_interval;
  logic [15:0] delta_threshold;
  logic [15:0] ratio_threshold;
  logic        write_carrier;
  logic        write_code;
  logic        write_control;
  logic [3:0]  written_spacing;
  logic [15:0] written_interval;
  logic        enable_next;
  logic        running;
  logic        stop_request;
  logic        start_now;
  logic        stop_now;
  logic        accept;
  logic [9:1]  stage;
  logic        chip_step;
  logic        chip;
  logic        last_chip;
  logic [15:0] since_dump;
  logic        interval_reached;
  logic        epoch_reached;
  logic        dump_here;
  logic        dump_busy;
  logic [2:0]  dump_history;
  logic [2:0]  start_history;
  logic        sample_close;
  logic        tap_forming_last;
  logic [1:0]  sample_lane;
  logic        sample_emit;
  logic [2:0]  close_valid;
  logic [1:0]  close_lane [3];
  logic [2:0]  close_emit;
  logic        accumulate;
  logic [1:0]  accumulate_phase;
  logic [1:0]  select_phase;
  logic [3:0]  lane_chips;
  logic signed [12:0] baseband_i;
  logic signed [12:0] baseband_q;
  logic        tap_saturated;
  logic        dump_epoch;
  logic        dump_saturated;
  logic        delta_fail;
  logic        ratio_fail;

  // register writes
  assign write_carrier = reg_write & (reg_index == CARRIER_WORD);
  assign write_code = reg_write & (reg_index == CODE_WORD);
  assign write_control = reg_write & (reg_index == CONTROL);

  // spacing 0 is taken as 1 and anything above 8 as 8, short intervals as 64
  assign written_spacing = (reg_wdata[19:16] == 4'd0) ? 4'd1 : (reg_wdata[19:16] > 4'd8) ? 4'd8 : reg_wdata[19:16];
  assign written_interval = (reg_wdata[15:0] < MINIMUM_INTERVAL) ? MINIMUM_INTERVAL : reg_wdata[15:0];

  clock_gate u_carrier_gate (
    .clk       (clk),
    .enable    (write_carrier),
    .test_mode (test_mode),
    .gated_clk (carrier_clock)
  );

  always_ff @(posedge carrier_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier_shadow <= CARRIER_WORD_RESET;
    end else begin
      carrier_shadow <= reg_wdata;
    end
  end

  clock_gate u_code_gate (
    .clk       (clk),
    .enable    (write_code),
    .test_mode (test_mode),
    .gated_clk (code_clock)
  );

  always_ff @(posedge code_clock or negedge rst_n) begin
    if (!rst_n) begin
      code_shadow <= CODE_WORD_RESET;
    end else begin
      code_shadow <= reg_wdata;
    end
  end

  clock_gate u_interval_gate (
    .clk       (clk),
    .enable    (reg_write & (reg_index == DUMP_INTERVAL)),
    .test_mode (test_mode),
    .gated_clk (interval_clock)
  );

  always_ff @(posedge interval_clock or negedge rst_n) begin
    if (!rst_n) begin
      dump_interval <= DUMP_INTERVAL_RESET;
    end else begin
      dump_interval <= written_interval;
    end
  end

  clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (reg_write & (reg_index == DELTA_THRESHOLD)),
    .test_mode (test_mode),
    .gated_clk (delta_clock)
  );

  always_ff @(posedge delta_clock or negedge rst_n) begin
    if (!rst_n) begin
      delta_threshold <= DELTA_THRESHOLD_RESET;
    end else begin
      delta_threshold <= reg_wdata[15:0];
    end
  end

  clock_gate u_ratio_gate (
    .clk       (clk),
    .enable    (reg_write & (reg_index == RATIO_THRESHOLD)),
    .test_mode (test_mode),
    .gated_clk (ratio_clock)
  );

  always_ff @(posedge ratio_clock or negedge rst_n) begin
    if (!rst_n) begin
      ratio_threshold <= RATIO_THRESHOLD_RESET;
    end else begin
      ratio_threshold <= reg_wdata[15:0];
    end
  end

  // control fields
  // a write of either word disarms, and so does the dump that loads the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= ENABLE_RESET;
      arm <= 1'b0;
      epoch_mode <= 1'b0;
      prn_index <= PRN_INDEX_RESET;
      spacing <= SPACING_RESET;
      tap_shift <= TAP_SHIFT_RESET;
    end else begin
      if (write_control) begin
        enable <= reg_wdata[0];
        epoch_mode <= reg_wdata[2];
        prn_index <= reg_wdata[12:8];
        spacing <= written_spacing;
        tap_shift <= reg_wdata[27:24];
      end
      if (write_control && reg_wdata[1]) begin
        arm <= 1'b1;
      end else if (start_now || write_carrier || write_code || (dump_here && arm)) begin
        arm <= 1'b0;
      end
    end
  end

  // register reads
  always_comb begin
    case (reg_index)
      CARRIER_WORD: reg_rdata = carrier_shadow;
      CODE_WORD: reg_rdata = code_shadow;
      CONTROL: reg_rdata = {4'd0, tap_shift, 4'd0, spacing, 3'd0, prn_index, 5'd0, epoch_mode, arm, enable};
      DUMP_INTERVAL: reg_rdata = {16'd0, dump_interval};
      DELTA_THRESHOLD: reg_rdata = {16'd0, delta_threshold};
      RATIO_THRESHOLD: reg_rdata = {16'd0, ratio_threshold};
      default: reg_rdata = '0;
    endcase
  end

  // start and stop
  // a channel starts in the cycle its enable is written to 1, and a dump in progress finishes before it stops
  assign enable_next = write_control ? reg_wdata[0] : enable;
  assign start_now = ~running & enable_next;
  assign stop_now = running & (~enable | stop_request) & ~dump_busy;
  assign accept = sample_valid & running & ~stop_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= ENABLE_RESET;
      stop_request <= 1'b0;
    end else begin
      running <= start_now | (running & ~stop_now);
      stop_request <= running & ~stop_now & (~enable | stop_request);
    end
  end

  // sample stages, stage k is k cycles after the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (start_now) begin
      stage <= '0;
    end else begin
      stage <= {stage[8:1], accept};
    end
  end

  // active nco words, loaded at the start and at a dump with arm set
  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (start_now | (dump_here & arm)),
    .test_mode (test_mode),
    .gated_clk (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier_active <= CARRIER_WORD_RESET;
      code_active <= CODE_WORD_RESET;
    end else begin
      carrier_active <= carrier_shadow;
      code_active <= code_shadow;
    end
  end

  // carrier wipe-off
  carrier_nco u_carrier_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clear      (start_now),
    .advance    (accept),
    .word       (carrier_active),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .mix_step   (stage[5:1]),
    .baseband_i (baseband_i),
    .baseband_q (baseband_q)
  );

  // code
  code_nco u_code_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (start_now),
    .advance   (accept),
    .word      (code_active),
    .chip_step (chip_step)
  );

  ca_code_generator u_ca_code_generator (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start_now),
    .advance   (accept & chip_step),
    .prn_index (prn_index),
    .chip      (chip),
    .last_chip (last_chip)
  );

  // lane chips are picked in stages 5 to 8 for the accumulation in stages 6 to 9
  assign select_phase = {stage[7] | stage[8], stage[6] | stage[8]};

  code_delay_line u_code_delay_line (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clear      (start_now),
    .capture    (accept),
    .shift      (stage[4]),
    .chip_in    (chip),
    .spacing    (spacing),
    .phase      (select_phase),
    .lane_chips (lane_chips)
  );

  // dump decision at each accepted sample
  // in epoch mode the dump sample is the last one of a code period, and no dump comes within 64 samples of the last
  assign interval_reached = since_dump >= dump_interval - 16'd1;
  assign epoch_reached = last_chip & chip_step & (since_dump >= MINIMUM_INTERVAL - 16'd1);
  assign dump_here = accept & ~halt & (epoch_mode ? epoch_reached : interval_reached);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_dump <= '0;
      dump_busy <= 1'b0;
      dump_history <= '0;
      start_history <= 3'b001;
    end else if (start_now) begin
      since_dump <= '0;
      dump_busy <= 1'b0;
      dump_history <= '0;
      start_history <= 3'b001;
    end else begin
      if (accept) begin
        since_dump <= dump_here ? 16'd0 : (since_dump == 16'hffff) ? since_dump : since_dump + 16'd1;
        dump_history <= {dump_history[1:0], dump_here};
        start_history <= {start_history[1:0], 1'b0};
      end
      if (dump_here) begin
        dump_busy <= 1'b1;
      end else if (dump_done) begin
        dump_busy <= 1'b0;
      end
    end
  end

  // group g closes g samples after the dump sample
  // after a start the groups restart staggered the same way, so every window has the same length
  always_comb begin
    sample_close = 1'b1;
    sample_lane = 2'd0;
    sample_emit = 1'b1;
    if (dump_here) begin
      sample_lane = 2'd0;
    end else if (dump_history[0] | start_history[0]) begin
      sample_lane = 2'd1;
      sample_emit = dump_history[0];
    end else if (dump_history[1] | start_history[1]) begin
      sample_lane = 2'd2;
      sample_emit = dump_history[1];
    end else if (dump_history[2] | start_history[2]) begin
      sample_lane = 2'd3;
      sample_emit = dump_history[2];
    end else begin
      sample_close = 1'b0;
      sample_emit = 1'b0;
    end
  end

  // closing lane follows its sample to the accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= '0;
      close_lane[0] <= '0;
      close_lane[1] <= '0;
      close_lane[2] <= '0;
      close_emit <= '0;
    end else begin
      if (accept) begin
        close_valid[0] <= sample_close;
        close_lane[0] <= sample_lane;
        close_emit[0] <= sample_emit;
      end
      if (stage[2]) begin
        close_valid[1] <= close_valid[0];
        close_lane[1] <= close_lane[0];
        close_emit[1] <= close_emit[0];
      end
      if (stage[5]) begin
        close_valid[2] <= close_valid[1];
        close_lane[2] <= close_lane[1];
        close_emit[2] <= close_emit[1];
      end
    end
  end

  // correlation
  assign accumulate = stage[6] | stage[7] | stage[8] | stage[9];
  assign accumulate_phase = {stage[8] | stage[9], stage[7] | stage[9]};

  correlator u_correlator (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clear            (start_now),
    .accumulate       (accumulate),
    .phase            (accumulate_phase),
    .baseband_i       (baseband_i),
    .baseband_q       (baseband_q),
    .lane_chips       (lane_chips),
    .close            (close_valid[2]),
    .close_lane       (close_lane[2]),
    .close_emit       (close_emit[2]),
    .tap_shift        (tap_shift),
    .tap_forming_last (tap_forming_last),
    .tap_valid        (tap_valid),
    .tap_index        (tap_index),
    .tap_data         (tap_data),
    .tap_saturated    (tap_saturated)
  );

  // deformation test
  deformation_test u_deformation_test (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .clear           (start_now),
    .word_valid      (tap_valid),
    .word_index      (tap_index),
    .word_data       (tap_data),
    .take_thresholds (tap_forming_last),
    .threshold_write (reg_write & ((reg_index == DELTA_THRESHOLD) | (reg_index == RATIO_THRESHOLD))),
    .delta_threshold (delta_threshold),
    .ratio_threshold (ratio_threshold),
    .result_valid    (dump_done),
    .delta_fail      (delta_fail),
    .ratio_fail      (ratio_fail)
  );

  // dump time and flags
  clock_gate u_time_gate (
    .clk       (clk),
    .enable    (dump_here),
    .test_mode (test_mode),
    .gated_clk (time_clock)
  );

  always_ff @(posedge time_clock or negedge rst_n) begin
    if (!rst_n) begin
      dump_time <= '0;
      dump_epoch <= 1'b0;
    end else begin
      dump_time <= sample_time;
      dump_epoch <= epoch_mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_saturated <= 1'b0;
    end else if (tap_valid) begin
      dump_saturated <= tap_saturated | (dump_saturated & (tap_index != 4'd0));
    end
  end

  assign dump_flags = {4'd0, dump_epoch, dump_saturated, ratio_fail, delta_fail};

endmodule
