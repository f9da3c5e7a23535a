  // history reads in the background of a run
  bit history_running = 1'b0;
  bit history_stopped = 1'b1;

  task automatic background_history(input int spacing);
    int i;

    history_running = 1'b1;
    history_stopped = 1'b0;
    i = 0;
    while (history_running) begin
      repeat (spacing) begin
        @(negedge hclk);
      end
      if (history_running) begin
        read_history((i * 7 + 3) % case_channels, int'($urandom % 256), 2);
        i++;
      end
    end
    history_stopped = 1'b1;
  endtask

  task automatic stop_history();
    history_running = 1'b0;
    wait (history_stopped);
  endtask

  // records of every channel per dump instant, over 40 whole intervals of 64 samples
  task automatic throughput_figure();
    int     count;
    int     first;
    int     time_from;
    int     time_to;
    longint edge_from;
    longint edge_to;
    int     counted;
    real    figure;
    real    ratio;
    real    share;

    count = int'(record_index[0][63:32]);
    first = int'(record_index[0][31:0]);
    if (count < 57) begin
      fail("the virus case has too few dumps for the throughput window");
      return;
    end
    time_from = int'(records[(first + 16) * (RECORD_BEATS + 1) + 1][31:0]);
    time_to = int'(records[(first + 56) * (RECORD_BEATS + 1) + 1][31:0]);
    if (time_to - time_from != 40 * 64) begin
      fail("the virus case does not dump every 64 samples");
      return;
    end
    if (!time_complete.exists(time_from) || !time_complete.exists(time_to)) begin
      fail($sformatf("the records of the dumps at samples %0d and %0d did not all arrive", time_from, time_to));
      return;
    end
    edge_from = time_complete[time_from];
    edge_to = time_complete[time_to];
    counted = 0;
    foreach (record_edges[i]) begin
      if (record_edges[i] > edge_from && record_edges[i] <= edge_to) begin
        counted++;
      end
    end
    figure = counted * 1000.0 / real'(edge_to - edge_from);
    ratio = figure * 256.0 / (1000.0 * case_channels);
    share = real'(counted * RECORD_BEATS) / real'(edge_to - edge_from);
    $display("throughput window: dumps at samples %0d to %0d, %0d records in %0d cycles (40 intervals of 256)",
             time_from, time_to, counted, edge_to - edge_from);
    $display("east stream: %0d beats in %0d cycles, %0.1f%% (%0.1f of every 256 cycles), %0.4f of the offered records",
             counted * RECORD_BEATS, edge_to - edge_from, 100.0 * share, 256.0 * share, ratio);
    $display("FIGURE dumps_per_kcycle %0.3f", figure);
    $display("FIGURE power_from_ns %0.1f", time_complete_ns[time_from]);
    $display("FIGURE power_to_ns %0.1f", time_complete_ns[time_to]);
  endtask

  task automatic run_virus();
    watchdog_cycles = 90000;
    load_case("virus");
    if (!case_loaded) begin
      return;
    end
    start_block();
    fork
      background_history(24);
    join_none
    play(0, case_samples);
    stop_history();
    finish_case(1'b1);
    throughput_figure();
    if (records_total == 0 || weight_sets_checked != case_updates) begin
      fail($sformatf("%0d records and %0d weight sets seen", records_total, weight_sets_checked));
    end
  endtask

  // null depth of the weights in use toward the interferer
  task automatic null_depth();
    logic [31:0] data;
    real         sum_i;
    real         sum_q;
    real         weight_i;
    real         weight_q;
    real         angle;
    real         depth;

    sum_i = 0.0;
    sum_q = 0.0;
    for (int e = 0; e < 8; e++) begin
      read_register(WEIGHT_0 + 16'(4 * e), data);
      weight_i = real'($signed(data[15:0])) / 4096.0;
      weight_q = real'($signed(data[31:16])) / 4096.0;
      angle = 2.0 * 3.141592653589793 * real'(steering[e]) / 4294967296.0;

      // conj(w) times the steering phase
      sum_i += weight_i * $cos(angle) + weight_q * $sin(angle);
      sum_q += weight_i * $sin(angle) - weight_q * $cos(angle);
    end
    depth = 10.0 * $log10(sum_i * sum_i + sum_q * sum_q + 1.0e-30);
    $display("null depth toward the interferer %0.1f dB (weights read from WEIGHT_0 to WEIGHT_7)", depth);
    if (depth > -30.0) begin
      fail($sformatf("null depth %0.1f dB, above -30 dB", depth));
    end
  endtask

  // output power of the first block against the last half block
  real power_first = 0.0;
  real power_last = 0.0;
  int  power_first_count = 0;
  int  power_last_count = 0;

  always @(negedge clk) begin
    if (test_name == "jammer" && m_axis_nulled_tvalid) begin
      if (power_first_count < BLOCK) begin
        power_first += real'($signed(m_axis_nulled_tdata[11:0])) ** 2 + real'($signed(m_axis_nulled_tdata[23:12])) ** 2;
        power_first_count++;
      end else if (accepted_since_reset > case_samples - BLOCK / 2) begin
        power_last += real'($signed(m_axis_nulled_tdata[11:0])) ** 2 + real'($signed(m_axis_nulled_tdata[23:12])) ** 2;
        power_last_count++;
      end
    end
  end

  task automatic run_jammer();
    real suppression;

    watchdog_cycles = 120000;
    load_case("jammer");
    if (!case_loaded) begin
      return;
    end
    start_block();
    tready_mode = RANDOM;
    play_case();
    null_depth();
    if (power_first_count == 0 || power_last_count == 0 || power_last == 0.0) begin
      fail("no nulled samples for the power comparison");
      return;
    end
    suppression = 10.0 * $log10((power_first / power_first_count) / (power_last / power_last_count));
    $display("nulled output power %0.1f dB below the reference element's (first block against the last %0d samples)",
             suppression, power_last_count);
    if (suppression < 20.0) begin
      fail($sformatf("output power only %0.1f dB below the unnulled output", suppression));
    end
  endtask

  // the first record of a channel in epoch mode, at its code epoch, delivered
  task automatic expect_epoch_record(input int channel, input string what);
    logic [63:0] header;

    if (record_index[channel][63:32] == 0) begin
      fail($sformatf("the case has no dump on channel %0d", channel));
      return;
    end
    header = records[int'(record_index[channel][31:0]) * (RECORD_BEATS + 1) + 1];
    if (!header[51]) begin
      fail($sformatf("the model's first dump of channel %0d is not an epoch dump", channel));
    end
    if (delivered[channel] == 0) begin
      fail($sformatf("the code epoch record of channel %0d was not delivered", channel));
    end
    $display("%s code epoch record of channel %0d at sample %0d checked, flags 0x%02x", what, channel, header[31:0],
             header[55:48]);
  endtask

  task automatic run_epoch();
    watchdog_cycles = 40000;
    load_case("epoch");
    if (!case_loaded) begin
      return;
    end
    start_block();
    play_case();
    expect_epoch_record(case_channels - 1, "highest code rate:");
  endtask

  task automatic run_all_zero();
    watchdog_cycles = 60000;
    load_case("all_zero");
    if (!case_loaded) begin
      return;
    end
    if (weights[0] != 256'h1000 || blocks[0][8] != 1'b1) begin
      fail("the all_zero case no longer starts with an update from one all-zero snapshot");
    end
    start_block();
    play_case();
  endtask

  // a CONTROL write of enable 0 followed at the same sample by one of enable 1 restarts a stopped channel
  function automatic bit restart_at(input int position);
    logic [95:0] stop;
    logic [95:0] start;

    if (position + 1 >= case_writes) begin
      return 1'b0;
    end
    stop = writes[position];
    start = writes[position + 1];
    return stop[95:64] == start[95:64] && stop[47:32] == start[47:32] && stop[47:44] >= 4'd1 && stop[47:44] <= 4'd4
           && int'(stop[43:40]) < case_per_partition && stop[39:34] == 6'(CHANNEL_CONTROL) && !stop[0] && start[0];
  endfunction

  // the slot of the channel's next dump keeps the words of its dump sixteen sequences back
  task automatic check_slot_after_restart(input int channel, input int sample);
    int count;
    int first;
    int written;
    int checked;

    count = int'(record_index[channel][63:32]);
    first = int'(record_index[channel][31:0]);
    written = 0;
    for (int r = 0; r < count; r++) begin
      if (int'(records[(first + r) * (RECORD_BEATS + 1) + 1][31:0]) < sample) begin
        written++;
      end
    end
    checked = history_checked;
    read_history(channel, 16 * (written % 16) + 15, 1);
    if (written < 16 || history_checked != checked + 1) begin
      fail($sformatf("channel %0d: history word %0d not checked after the restart at sample %0d", channel,
                     16 * (written % 16) + 15, sample));
    end
  endtask

  task automatic run_nco_arm();
    int first;
    int sample;
    int restarts;

    watchdog_cycles = 60000;
    load_case("nco_arm");
    if (!case_loaded) begin
      return;
    end
    start_block();
    tready_mode = RANDOM;

    // after each sample with restarts, the history word that a restart must not write
    first = 0;
    restarts = 0;
    for (int i = 0; i < case_writes; i++) begin
      if (restart_at(i)) begin
        sample = int'(writes[i][95:64]);
        if (sample >= first) begin
          play(first, sample + 1);
          first = sample + 1;
        end
        check_slot_after_restart((int'(writes[i][47:44]) - 1) * case_per_partition + int'(writes[i][43:40]), sample);
        restarts++;
      end
    end
    if (restarts == 0) begin
      fail("the nco_arm case has no restart of a stopped channel");
    end
    play(first, case_samples);
    finish_case(1'b1);
  endtask

  // correlator sums driven into saturation by a full-scale nulled stream
  task automatic run_saturation();
    int saturated;
    int first;

    watchdog_cycles = 260000;
    load_case("saturation");
    if (!case_loaded) begin
      return;
    end
    start_block();
    tready_mode = RANDOM;
    play_case();
    saturated = 0;
    for (int c = 0; c < case_channels; c++) begin
      first = int'(record_index[c][31:0]);
      for (int r = 0; r < int'(record_index[c][63:32]); r++) begin
        if (records[(first + r) * (RECORD_BEATS + 1) + 1][50]) begin
          saturated++;
        end
      end
    end
    $display("%0d records with the saturated flag", saturated);
    if (saturated < 2) begin
      fail("the saturation case has fewer than two saturated windows");
    end
    expect_epoch_record(0, "nominal code rate:");
  endtask

  // registers right after a core reset
  task automatic expect_reset_registers(input logic [1:0] bist_bits);
    outstanding++;
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0000_0001, "CONTROL after reset");
    expect_register(LAMBDA, 32'hFFFF_FFFF, 32'h0000_E000, "LAMBDA after reset");
    expect_register(DIAG_LOAD, 32'hFFFF_FFFF, 32'h0000_0010, "DIAG_LOAD after reset");
    expect_register(STATUS, 32'hFFFF_FFFF, {14'b0, bist_bits, 16'b0}, "STATUS after reset");
    expect_register(UPDATE_COUNT, 32'hFFFF_FFFF, 32'h0, "UPDATE_COUNT after reset");
    expect_register(UPDATE_CYCLES, 32'hFFFF_FFFF, 32'h0, "UPDATE_CYCLES after reset");
    for (int e = 0; e < 8; e++) begin
      expect_register(WEIGHT_0 + 16'(4 * e), 32'hFFFF_FFFF, e == 0 ? 32'h0000_1000 : 32'h0,
                      $sformatf("WEIGHT_%0d after reset", e));
    end
    for (int p = 0; p < 4; p++) begin
      int number;

      number = p * case_per_partition + p % case_per_partition;
      expect_register(channel_address(number, CARRIER_WORD), 32'hFFFF_FFFF, 32'h0, "CARRIER_WORD after reset");
      expect_register(channel_address(number, CODE_WORD), 32'hFFFF_FFFF, CODE_WORD_RESET, "CODE_WORD after reset");
      expect_register(channel_address(number, CHANNEL_CONTROL), 32'hFFFF_FFFF, CHANNEL_CONTROL_RESET,
                      "channel CONTROL after reset");
      expect_register(channel_address(number, DUMP_INTERVAL), 32'hFFFF_FFFF, DUMP_INTERVAL_RESET,
                      "DUMP_INTERVAL after reset");
      expect_register(channel_address(number, DELTA_THRESHOLD), 32'hFFFF_FFFF, 32'h2000,
                      "DELTA_THRESHOLD after reset");
      expect_register(channel_address(number, RATIO_THRESHOLD), 32'hFFFF_FFFF, 32'h8000,
                      "RATIO_THRESHOLD after reset");
      expect_register(channel_address(number, HISTORY_INDEX), 32'hFFFF_FFFF, 32'h0, "HISTORY_INDEX after reset");
    end
    for (int c = 0; c < case_channels; c++) begin
      expect_register(channel_address(c, CHANNEL_STATUS), 32'hFFFF_FFFF, 32'h0, "channel STATUS after reset");
    end
    outstanding--;
  endtask

  // an instant a little after a falling hclk edge and in the middle half of a clk cycle
  task automatic hclk_fall_mid_clk();
    real phase;

    forever begin
      @(negedge hclk);
      phase = $realtime + 2.0 - last_clk_rise;
      while (phase >= clk_period) begin
        phase -= clk_period;
      end
      if (phase > 0.3 * clk_period && phase < 0.7 * clk_period) begin
        break;
      end
    end
  endtask

  task automatic run_core_reset();
    logic        error;
    logic        aborted;
    logic [31:0] data;
    logic [3:0]  ir;
    int          id;
    logic [63:0] captured;
    longint      release_cycle;
    int          sets_before;

    watchdog_cycles = 80000;
    load_case("virus");
    if (!case_loaded) begin
      return;
    end
    start_block();
    tready_mode = RANDOM;
    play(0, 2100);

    // a slow register read waits when rst_n falls
    id = u_ahb.submit(u_ahb.TRANSFER, 1'b0, channel_address(3, HISTORY_DATA), 32'h0, 3'd2, 1'b0, 1'b0);
    u_ahb.wait_taken(id);
    @(negedge hclk);
    #3.0;
    assert_core_reset();
    flood_until = 64'h7FFF_FFFF_FFFF_FFFF;
    $display("core reset asserted at cycle %0d with records, a weight update and a register read in flight", cycle);
    u_ahb.wait_done(id);
    register_checks++;
    if (!u_ahb.result_error[id] || u_ahb.result_aborted[id]) begin
      fail("a transfer waiting when the core reset asserted did not end with ERROR");
    end

    // the slave and the TAP run on
    u_ahb.access(1'b0, ID, 32'h0, 3'd2, 1'b0, error, data, aborted);
    register_checks++;
    if (!error) begin
      fail("a transfer while the core is in reset ended OKAY");
    end
    u_jtag.reset_by_tms();
    u_jtag.scan_ir(IR_IDCODE, ir);
    u_jtag.scan_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE_VALUE || ir[1:0] != 2'b01) begin
      fail($sformatf("the TAP gave IDCODE 0x%08x while the core was in reset", captured[31:0]));
    end
    load_case("reset");
    if (!case_loaded) begin
      return;
    end

    // release: a transfer at the first hclk edge after it, and vectors at the first three clk edges
    hclk_fall_mid_clk();
    fork
      begin
        logic        first_error;
        logic        first_aborted;
        logic [31:0] first_data;

        u_ahb.access(1'b1, LAMBDA, 32'h0000_1234, 3'd2, 1'b1, first_error, first_data, first_aborted);
        register_checks++;
        if (!first_error || first_aborted) begin
          fail("the transfer at the first hclk edge after the core reset did not end with ERROR");
        end
      end
    join_none
    #2.0;
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    release_cycle = cycle;
    flood_until = release_cycle + 2;
    scheduled_data = samples[0];
    scheduled_index = 0;
    scheduled_kind = MUST;
    scheduled_edge = release_cycle + 3;
    next_send_edge = release_cycle + 3 + 4;
    $display("core reset released at cycle %0d: vectors at edges %0d and %0d must be ignored, %0d is sample 0",
             release_cycle, release_cycle + 1, release_cycle + 2, release_cycle + 3);
    while (cycle < release_cycle + 3) begin
      clk_step();
    end

    // registers back at reset, weights e0, while the reset case streams
    fork
      begin
        repeat (12) begin
          @(negedge hclk);
        end
        expect_reset_registers(2'b00);
      end
    join_none
    sets_before = weight_sets_checked;
    play(1, case_samples);
    finish_case(1'b1);
    if (weight_sets_checked - sets_before != case_updates) begin
      fail("no weight set checked after the core reset");
    end

    // a transfer taken just after rst_n falls, before the reset has crossed into hclk
    @(negedge hclk);
    id = u_ahb.submit(u_ahb.TRANSFER, 1'b0, ID, 32'h0, 3'd2, 1'b0, 1'b1);
    #1.0;
    assert_core_reset();
    u_ahb.wait_done(id);
    register_checks++;
    if (!u_ahb.result_error[id] || u_ahb.result_aborted[id]) begin
      fail("a transfer taken as the core reset asserted did not end with ERROR");
    end
    clk_wait(20);
    release_core_reset();

    // in test_mode rst_n resets the core directly, without the synchronizer
    clk_wait(20);
    test_mode = 1'b1;
    clk_wait(4);
    assert_core_reset();
    clk_wait(20);
    u_ahb.access(1'b0, ID, 32'h0, 3'd2, 1'b0, error, data, aborted);
    register_checks++;
    if (!error) begin
      fail("a transfer in test_mode with rst_n low ended OKAY");
    end
    release_core_reset();
    e0_expected = 1'b1;
    clk_wait(4);
    for (int k = 0; k < 8; k++) begin
      send_vector({$urandom, $urandom, $urandom, $urandom}, -1, MUST, 4);
    end
    repeat (12) begin
      @(negedge hclk);
    end
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID in test_mode after rst_n");
    clk_wait(16);
    test_mode = 1'b0;
  endtask

  // hresetn alone in mid-traffic
  int ahb_reset_scenarios = 0;
  int old_completed = 0;
  int old_cut = 0;

  task automatic ahb_reset_sequence();
    logic        error;
    logic        aborted;
    logic [31:0] data;
    logic [31:0] value;
    bit          quiet;
    int          channel;
    int          id;
    int          first_id;
    logic [15:0] info_address;
    bit          new_done;

    wait (vectors_sent - segment_offset >= 600);
    for (int i = 0; i < 8; i++) begin
      channel = (i * 5 + 2) % case_channels;
      value = 32'h0000_4100 + 32'(i);
      info_address = 16'hF00 | 16'((channel / case_per_partition + 1) << 12);

      // the old request: a history read, slow while the SRAM is busy
      write_register(channel_address(channel, HISTORY_INDEX), 32'(16 * i));
      id = u_ahb.submit(u_ahb.TRANSFER, 1'b0, channel_address(channel, HISTORY_DATA), 32'h0, 3'd2, 1'b0, 1'b0);
      u_ahb.wait_taken(id);
      repeat (i % 3) begin
        @(negedge hclk);
      end
      #3.0;
      hresetn = 1'b0;
      u_ahb.wait_done(id);
      if (u_ahb.result_aborted[id]) begin
        old_cut++;
      end

      // nothing is taken in reset
      u_ahb.check(u_ahb.IN_RESET, LAMBDA, 32'h0000_DEAD, quiet);
      register_checks++;
      if (!quiet) begin
        fail("the slave answered a transfer while hresetn was low");
      end

      // release on an hclk edge with the next transfer already on the bus
      @(negedge hclk);
      new_done = 1'b0;
      fork
        begin
          first_id = u_ahb.submit(u_ahb.TRANSFER, i % 2 == 0, i % 2 == 0 ? LAMBDA : info_address, value, 3'd2, 1'b0,
                                  1'b1);
          u_ahb.wait_done(first_id);
          error = u_ahb.result_error[first_id];
          data = u_ahb.result_rdata[first_id];
          aborted = u_ahb.result_aborted[first_id];
          if (!aborted && u_ahb.result_waits[first_id] < 2) begin
            fail($sformatf("scenario %0d: the first transfer after hresetn had %0d wait states, at least 2 expected", i,
                           u_ahb.result_waits[first_id]));
          end
          register_checks++;
          if (error || aborted) begin
            fail($sformatf("scenario %0d: the transfer in the first cycle after hresetn ended with %s", i,
                           aborted ? "no response" : "ERROR"));
          end else if (i % 2 == 1
                       && data != {16'b0, 8'(case_per_partition), 6'b0, 2'(channel / case_per_partition)}) begin
            fail($sformatf("scenario %0d: INFO read in the first cycle after hresetn gave 0x%08x", i, data));
          end
          new_done = 1'b1;
        end
      join_none
      @(posedge hclk);
      #1.0;
      hresetn = 1'b1;
      wait (new_done);
      if (i % 2 == 0) begin
        expect_register(LAMBDA, 32'hFFFF_FFFF, value, "LAMBDA written in the first cycle after hresetn");
      end
      read_register(channel_address(channel, HISTORY_INDEX), data);
      register_checks++;
      if (data != 32'(16 * i) && data != 32'(16 * i + 1)) begin
        fail($sformatf("scenario %0d: HISTORY_INDEX 0x%08x after a cut history read from %0d", i, data, 16 * i));
      end
      if (data == 32'(16 * i + 1)) begin
        old_completed++;
      end
      ahb_reset_scenarios++;
    end

    // a write cut by hresetn takes effect whole or not at all
    write_register(DIAG_LOAD, 32'h0000_0123);
    id = u_ahb.submit(u_ahb.TRANSFER, 1'b1, DIAG_LOAD, 32'h0000_4567, 3'd2, 1'b0, 1'b0);
    u_ahb.wait_taken(id);
    @(negedge hclk);
    #3.0;
    hresetn = 1'b0;
    u_ahb.wait_done(id);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    read_register(DIAG_LOAD, data);
    register_checks++;
    if (data != 32'h0000_0123 && data != 32'h0000_4567) begin
      fail($sformatf("DIAG_LOAD 0x%08x after a write cut by hresetn", data));
    end
    $display("%0d hresetn scenarios: %0d history reads cut at the bus, %0d of them completed in the core",
             ahb_reset_scenarios, old_cut, old_completed);
    if (old_cut == 0 || old_completed == 0) begin
      fail("no hresetn scenario had a cut request still in the core at the release");
    end
  endtask

  task automatic run_ahb_reset();
    int id;

    watchdog_cycles = 80000;
    load_case("stream");
    if (!case_loaded) begin
      return;
    end
    start_block();
    fork
      ahb_reset_sequence();
    join_none
    play(0, case_samples);
    wait (ahb_reset_scenarios == 8);
    finish_case(1'b1);

    // the first transfer after hresetn waits for the core, and the core reset asserts meanwhile
    write_register(channel_address(1, HISTORY_INDEX), 32'h0);
    id = u_ahb.submit(u_ahb.TRANSFER, 1'b0, channel_address(1, HISTORY_DATA), 32'h0, 3'd2, 1'b0, 1'b0);
    u_ahb.wait_taken(id);
    #3.0;
    hresetn = 1'b0;
    u_ahb.wait_done(id);
    @(negedge hclk);
    id = u_ahb.submit(u_ahb.TRANSFER, 1'b1, LAMBDA, 32'h0000_0777, 3'd2, 1'b0, 1'b1);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    u_ahb.wait_taken(id);
    #1.0;
    assert_core_reset();
    u_ahb.wait_done(id);
    register_checks++;
    if (!u_ahb.result_error[id] || u_ahb.result_aborted[id]) begin
      fail("a transfer waiting for the core after hresetn did not end with ERROR when the core reset asserted");
    end
    clk_wait(20);
    release_core_reset();
    repeat (12) begin
      @(negedge hclk);
    end
    expect_register(LAMBDA, 32'hFFFF_FFFF, 32'h0000_E000, "LAMBDA after a write cut by the core reset");
  endtask

  // the test access port, with trst_n alone in mid-traffic
  int tap_checks = 0;
  bit tap_done = 1'b0;

  task automatic expect_bypass(input string what);
    logic [63:0] captured;

    u_jtag.scan_dr(64'h0000_0000_0000_00B3, 9, captured);
    tap_checks++;
    if (captured[8:0] != 9'h166) begin
      fail($sformatf("%s: bypass gave 0x%03x, expected 0x166", what, captured[8:0]));
    end
  endtask

  task automatic expect_idcode(input string what);
    logic [63:0] captured;

    u_jtag.scan_dr(64'h0000_0000_5555_AAAA, 32, captured);
    tap_checks++;
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE 0x%08x", what, captured[31:0]));
    end
  endtask

  task automatic tap_sequence();
    logic [3:0]  ir;
    logic [63:0] captured;
    logic [3:0]  codes [5];

    wait (vectors_sent - segment_offset >= 800);
    u_jtag.reset_by_tms();
    expect_idcode("IDCODE selected by Test-Logic-Reset");
    u_jtag.scan_ir(IR_BYPASS, ir);
    tap_checks++;
    if (ir[1:0] != 2'b01) begin
      fail($sformatf("Capture-IR loaded 0x%01x", ir));
    end
    expect_bypass("BYPASS");
    codes = '{4'h0, 4'h2, 4'h7, 4'hA, 4'hE};
    foreach (codes[i]) begin
      u_jtag.scan_ir(codes[i], ir);
      expect_bypass($sformatf("instruction 0x%01x", codes[i]));
    end
    u_jtag.scan_ir(IR_MBIST_STATUS, ir);
    u_jtag.scan_dr(64'h7FF, 11, captured);
    tap_checks++;
    if (captured[10:0] != 11'h0) begin
      fail($sformatf("MBIST_STATUS 0x%03x before any BIST run", captured[10:0]));
    end
    u_jtag.scan_ir(IR_IDCODE, ir);
    expect_idcode("IDCODE instruction");

    // five TMS ones select IDCODE
    u_jtag.scan_ir(IR_BYPASS, ir);
    u_jtag.reset_by_tms();
    expect_idcode("IDCODE after a TMS reset");

    // trst_n in the middle of a shift
    u_jtag.scan_ir(IR_BYPASS, ir);
    fork
      begin
        logic [63:0] ignored;

        u_jtag.scan_dr(64'hFFFF_0000_FFFF_0000, 48, ignored);
      end
    join_none
    repeat (20) begin
      @(posedge tck);
    end
    #7.0;
    trst_n = 1'b0;
    wait (!u_jtag.busy);
    repeat (3) begin
      @(posedge tck);
    end

    // release between edges, tms low, and shift IDCODE from the first edge on
    @(negedge tck);
    u_jtag.tms = 1'b0;
    #5.0;
    trst_n = 1'b1;
    expect_idcode("IDCODE shifted from the first TCK edges after trst_n");
    u_jtag.scan_ir(IR_BYPASS, ir);
    expect_bypass("BYPASS after trst_n");
    tap_done = 1'b1;
  endtask

  task automatic run_tap();
    watchdog_cycles = 80000;
    load_case("stream");
    if (!case_loaded) begin
      return;
    end
    start_block();
    fork
      tap_sequence();
    join_none
    play(0, case_samples);
    wait (tap_done);
    finish_case(1'b1);
    $display("%0d TAP checks", tap_checks);
    if (tap_checks < 12) begin
      fail("too few TAP checks");
    end
  endtask

  // long backpressure
  bit delivered_sequence [int];

  always @(negedge clk) begin
    if (m_axis_dump_tvalid && m_axis_dump_tready && beat_count == 0
        && (test_name == "backpressure" || test_name == "long_stall")) begin
      delivered_sequence[int'(m_axis_dump_tdata[63:56]) * 65536 + int'(m_axis_dump_tdata[47:32])] = 1'b1;
    end
  end

  // tready low from inside a record, two beats after its header, until sample stall_to
  int stall_from = 0;

  task automatic stall_until(input int stall_to);
    tready_mode = READY;
    while (beat_count != 2) begin
      @(negedge clk);
    end
    tready_mode = STALL;
    stall_from = last_index_sent + 1;
    $display("tready low from sample %0d to %0d (%0d cycles)", stall_from, stall_to, 4 * (stall_to - stall_from));
    play(stall_from, stall_to);
  endtask

  // the newest four dumps of every channel, complete when the stream pauses, must leave after the stall
  task automatic expect_newest_four(input int stall_to);
    int count;
    int first;
    int kept;
    int found;
    int newest_four [0:MAX_CHANNELS-1][0:3];

    for (int c = 0; c < case_channels; c++) begin
      count = int'(record_index[c][63:32]);
      first = int'(record_index[c][31:0]);
      kept = 0;
      for (int r = count - 1; r >= 0 && kept < 4; r--) begin
        if (int'(records[(first + r) * (RECORD_BEATS + 1) + 1][31:0]) + 3 <= stall_to - 1) begin
          newest_four[c][kept] = r;
          kept++;
        end
      end
      for (int k = kept; k < 4; k++) begin
        newest_four[c][k] = -1;
      end
    end
    tready_mode = READY;
    clk_wait(16);
    while (cycle < last_dump_valid + 600) begin
      clk_wait(int'(last_dump_valid + 600 - cycle));
    end
    found = 0;
    for (int c = 0; c < case_channels; c++) begin
      for (int k = 0; k < 4; k++) begin
        if (newest_four[c][k] < 0) begin
          continue;
        end
        if (delivered_sequence.exists(c * 65536 + newest_four[c][k])) begin
          found++;
        end else begin
          fail($sformatf("channel %0d: record %0d, one of the four newest when tready rose, was not delivered", c,
                         newest_four[c][k]));
        end
      end
    end
    $display("%0d of the newest four records of each channel delivered after the stall", found);
  endtask

  task automatic run_backpressure();
    int stall_to;

    watchdog_cycles = 80000;
    load_case("stream");
    if (!case_loaded) begin
      return;
    end
    start_block();
    loss_allowed = 1'b1;
    stall_to = 2300;
    tready_mode = RANDOM;
    play(0, 700);
    stall_until(stall_to);
    expect_newest_four(stall_to);
    play(stall_to, case_samples);
    finish_case(1'b1);
    for (int c = 0; c < case_channels; c++) begin
      if (gaps[c] == 0) begin
        fail($sformatf("channel %0d lost no record in a stall of more than 16 intervals", c));
      end
    end
  endtask

  // tready low for 5 ms with dumps every 1 ms, from inside a record of the first dump; too long for the sign-off
  task automatic run_long_stall();
    int stall_to;
    int lost;

    watchdog_cycles = 1000000;
    load_case("long_stall");
    if (!case_loaded) begin
      return;
    end
    start_block();
    loss_allowed = 1'b1;
    play(0, 37520);
    stall_to = 37520 + 187500;
    stall_until(stall_to);
    expect_newest_four(stall_to);
    play(stall_to, case_samples);
    finish_case(1'b1);
    lost = 0;
    for (int c = 0; c < case_channels; c++) begin
      lost += gaps[c];
    end
    $display("%0d records lost over the stall, %0d delivered", lost, records_total);
    if (lost == 0) begin
      fail("no record lost in a stall of five dump intervals with a header queue of four");
    end
  endtask

  // registers: reset values, every page, field masks, errors and bus cases
  task automatic run_registers();
    bit          okay;
    bit          quiet;
    logic        error;
    logic [31:0] data;
    int          number;
    int          ids [6];

    watchdog_cycles = 80000;
    load_case("stream");
    if (!case_loaded) begin
      return;
    end
    start_block();

    // reset values
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(CHANNELS, 32'hFFFF_FFFF, {16'b0, 8'(case_channels), 8'(case_per_partition)}, "CHANNELS");
    expect_register(SAMPLE_COUNT, 32'hFFFF_FFFF, 32'h0, "SAMPLE_COUNT after reset");
    expect_reset_registers(2'b00);
    for (int p = 0; p < 4; p++) begin
      expect_register(16'((p + 1) << 12) | 16'hF00, 32'hFFFF_FFFF, {16'b0, 8'(case_per_partition), 6'b0, 2'(p)},
                      $sformatf("INFO of partition %0d", p));
    end
    number = case_channels - 1;
    expect_register(channel_address(number, CHANNEL_CONTROL), 32'hFFFF_FFFF, CHANNEL_CONTROL_RESET,
                    "CONTROL of the last channel");

    // a register in every partition and in the top, each write seen only where it is addressed
    for (int p = 0; p < 4; p++) begin
      number = p * case_per_partition + (p + 1) % case_per_partition;
      write_register(channel_address(number, DELTA_THRESHOLD), 32'h0000_1100 + 32'(p));
    end
    for (int p = 0; p < 4; p++) begin
      number = p * case_per_partition + (p + 1) % case_per_partition;
      expect_register(channel_address(number, DELTA_THRESHOLD), 32'hFFFF_FFFF, 32'h0000_1100 + 32'(p),
                      $sformatf("DELTA_THRESHOLD written in partition %0d", p));
      expect_register(channel_address(number + (number % case_per_partition == 0 ? 1 : -1), DELTA_THRESHOLD),
                      32'hFFFF_FFFF, 32'h2000, "DELTA_THRESHOLD of a neighbour");
      write_register(channel_address(number, DELTA_THRESHOLD), 32'h2000);
    end
    write_register(LAMBDA, 32'hFFFF_1234);
    expect_register(LAMBDA, 32'hFFFF_FFFF, 32'h0000_1234, "LAMBDA, 16 bits");
    write_register(LAMBDA, 32'h0000_E000);
    write_register(DIAG_LOAD, 32'hABCD_0077);
    expect_register(DIAG_LOAD, 32'hFFFF_FFFF, 32'h0000_0077, "DIAG_LOAD, 16 bits");
    write_register(DIAG_LOAD, 32'h0000_0010);
    write_register(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL, one bit");
    write_register(CONTROL, 32'h0000_0001);

    // channel fields
    number = case_per_partition + 1;
    write_register(channel_address(number, RATIO_THRESHOLD), 32'hFFFF_FFFF);
    expect_register(channel_address(number, RATIO_THRESHOLD), 32'hFFFF_FFFF, 32'h0000_FFFF, "RATIO_THRESHOLD mask");
    write_register(channel_address(number, RATIO_THRESHOLD), 32'h8000);
    write_register(channel_address(number, DUMP_INTERVAL), 32'd10);
    expect_register(channel_address(number, DUMP_INTERVAL), 32'hFFFF_FFFF, 32'd64, "DUMP_INTERVAL below 64");
    write_register(channel_address(number, DUMP_INTERVAL), 32'h0001_2345);
    expect_register(channel_address(number, DUMP_INTERVAL), 32'hFFFF_FFFF, 32'h0000_2345, "DUMP_INTERVAL mask");
    write_register(channel_address(number, DUMP_INTERVAL), DUMP_INTERVAL_RESET);
    write_register(channel_address(number, CHANNEL_CONTROL), 32'hFFF7_FFFD);
    expect_register(channel_address(number, CHANNEL_CONTROL), 32'hFFFF_FFFF, 32'h0F07_1F05, "channel CONTROL fields");
    write_register(channel_address(number, CHANNEL_CONTROL), 32'h0500_0301);
    expect_register(channel_address(number, CHANNEL_CONTROL), 32'hFFFF_FFFF, 32'h0501_0301, "spacing 0 reads 1");
    write_register(channel_address(number, CHANNEL_CONTROL), CHANNEL_CONTROL_RESET | 32'h2);
    expect_register(channel_address(number, CHANNEL_CONTROL), 32'h2, 32'h2, "arm set");
    write_register(channel_address(number, CARRIER_WORD), 32'h1234_5678);
    expect_register(channel_address(number, CHANNEL_CONTROL), 32'h2, 32'h0, "arm cleared by CARRIER_WORD");
    expect_register(channel_address(number, CARRIER_WORD), 32'hFFFF_FFFF, 32'h1234_5678, "CARRIER_WORD");
    write_register(channel_address(number, CHANNEL_CONTROL), CHANNEL_CONTROL_RESET | 32'h2);
    write_register(channel_address(number, CODE_WORD), 32'h0765_4321);
    expect_register(channel_address(number, CHANNEL_CONTROL), 32'hFFFF_FFFF, CHANNEL_CONTROL_RESET,
                    "arm cleared by CODE_WORD");
    expect_register(channel_address(number, CODE_WORD), 32'hFFFF_FFFF, 32'h0765_4321, "CODE_WORD");
    write_register(channel_address(number, CARRIER_WORD), 32'h0);
    write_register(channel_address(number, CODE_WORD), CODE_WORD_RESET);

    // a stopped channel keeps arm through writes that neither restart it nor touch its words
    write_register(channel_address(0, CHANNEL_CONTROL), CHANNEL_CONTROL_RESET & ~32'h1);
    write_register(channel_address(0, CHANNEL_CONTROL), (CHANNEL_CONTROL_RESET & ~32'h1) | 32'h2);
    write_register(channel_address(0, DUMP_INTERVAL), 32'd65);
    write_register(channel_address(1, DELTA_THRESHOLD), 32'h0000_2001);
    expect_register(channel_address(0, CHANNEL_CONTROL), 32'hFFFF_FFFF, (CHANNEL_CONTROL_RESET & ~32'h1) | 32'h2,
                    "CONTROL of a stopped and armed channel after writes with bit 0 set");
    write_register(channel_address(0, DUMP_INTERVAL), DUMP_INTERVAL_RESET);
    write_register(channel_address(1, DELTA_THRESHOLD), 32'h0000_2000);
    write_register(channel_address(0, CHANNEL_CONTROL), CHANNEL_CONTROL_RESET);
    expect_register(channel_address(0, CHANNEL_CONTROL), 32'hFFFF_FFFF, CHANNEL_CONTROL_RESET,
                    "CONTROL after the restart, which clears arm");

    // read-only registers ignore writes
    write_register(ID, 32'h0);
    write_register(UPDATE_COUNT, 32'hFFFF_FFFF);
    write_register(UPDATE_CYCLES, 32'hFFFF_FFFF);
    write_register(SAMPLE_COUNT, 32'hFFFF_FFFF);
    write_register(WEIGHT_0 + 16'd12, 32'h1234_5678);
    write_register(CHANNELS, 32'h0);
    write_register(16'h3F00, 32'hFFFF_FFFF);
    write_register(channel_address(number, CHANNEL_STATUS), 32'hFFFF_FFFF);
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(UPDATE_COUNT, 32'hFFFF_FFFF, 32'h0, "UPDATE_COUNT after a write");
    expect_register(UPDATE_CYCLES, 32'hFFFF_FFFF, 32'h0, "UPDATE_CYCLES after a write");
    expect_register(SAMPLE_COUNT, 32'hFFFF_FFFF, 32'h0, "SAMPLE_COUNT after a write");
    expect_register(WEIGHT_0 + 16'd12, 32'hFFFF_FFFF, 32'h0, "WEIGHT_3 after a write");
    expect_register(CHANNELS, 32'hFFFF_FFFF, {16'b0, 8'(case_channels), 8'(case_per_partition)},
                    "CHANNELS after a write");
    expect_register(16'h3F00, 32'hFFFF_FFFF, {16'b0, 8'(case_per_partition), 6'b0, 2'd2}, "INFO after a write");
    expect_register(channel_address(number, CHANNEL_STATUS), 32'hFFFF_FFFF, 32'h0, "channel STATUS after a write");
    write_register(STATUS, 32'h0);
    expect_register(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write of 0");

    // unmapped addresses and other sizes end with ERROR and no effect
    expect_error(1'b0, 16'h0044, 3'd2, "top offset 0x044");
    expect_error(1'b1, 16'h0044, 3'd2, "top offset 0x044");
    expect_error(1'b0, 16'h0FFC, 3'd2, "top offset 0xFFC");
    expect_error(1'b0, 16'h5000, 3'd2, "page 5");
    expect_error(1'b1, 16'h9010, 3'd2, "page 9");
    expect_error(1'b0, 16'hF000, 3'd2, "page 15");
    expect_error(1'b0, 16'h1000 | 16'(case_per_partition << 8), 3'd2, "channel CHANNELS_PER_PARTITION");
    expect_error(1'b0, 16'h4E00, 3'd2, "channel 14");
    expect_error(1'b0, 16'h2024, 3'd2, "channel index 9");
    expect_error(1'b1, 16'h20FC, 3'd2, "channel index 63");
    expect_error(1'b0, 16'h1F04, 3'd2, "partition page offset 0xF04");
    expect_error(1'b0, 16'h4FFC, 3'd2, "partition page offset 0xFFC");
    expect_error(1'b1, LAMBDA, 3'd0, "byte write");
    expect_error(1'b0, LAMBDA, 3'd1, "halfword read");
    expect_error(1'b1, LAMBDA, 3'd3, "doubleword write");
    expect_error(1'b1, LAMBDA + 16'd2, 3'd2, "misaligned write");
    expect_error(1'b0, ID + 16'd1, 3'd2, "misaligned read");
    expect_error(1'b1, channel_address(1, DELTA_THRESHOLD) + 16'd2, 3'd1, "halfword write in a partition");
    expect_register(LAMBDA, 32'hFFFF_FFFF, 32'h0000_E000, "LAMBDA after ERROR writes");
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0000_0001, "CONTROL after an ERROR write to 0x044");
    expect_register(channel_address(1, DELTA_THRESHOLD), 32'hFFFF_FFFF, 32'h2000, "DELTA_THRESHOLD after ERROR");

    // IDLE and BUSY, an address phase without hready, back-to-back transfers
    u_ahb.check(u_ahb.IDLE_CHECK, 16'h0004, 32'h0, okay);
    register_checks++;
    if (!okay) begin
      fail("an IDLE transfer did not get a zero-wait OKAY");
    end
    u_ahb.check(u_ahb.BUSY_CHECK, 16'h0004, 32'h0, okay);
    register_checks++;
    if (!okay) begin
      fail("a BUSY transfer did not get a zero-wait OKAY");
    end
    u_ahb.check(u_ahb.NO_READY, LAMBDA, 32'h0000_0BAD, quiet);
    register_checks++;
    if (!quiet) begin
      fail("the slave took an address phase while hready was low");
    end
    expect_register(LAMBDA, 32'hFFFF_FFFF, 32'h0000_E000, "LAMBDA after an address phase without hready");
    ids[0] = u_ahb.submit(u_ahb.TRANSFER, 1'b1, LAMBDA, 32'h0000_1111, 3'd2, 1'b0, 1'b0);
    ids[1] = u_ahb.submit(u_ahb.TRANSFER, 1'b0, LAMBDA, 32'h0, 3'd2, 1'b1, 1'b0);
    ids[2] = u_ahb.submit(u_ahb.TRANSFER, 1'b1, DIAG_LOAD, 32'h0000_0022, 3'd2, 1'b1, 1'b0);
    ids[3] = u_ahb.submit(u_ahb.TRANSFER, 1'b0, 16'h5000, 32'h0, 3'd2, 1'b1, 1'b0);
    ids[4] = u_ahb.submit(u_ahb.TRANSFER, 1'b0, DIAG_LOAD, 32'h0, 3'd2, 1'b1, 1'b0);
    ids[5] = u_ahb.submit(u_ahb.TRANSFER, 1'b0, 16'h4F00, 32'h0, 3'd2, 1'b1, 1'b0);
    u_ahb.wait_done(ids[5]);
    register_checks++;
    if (u_ahb.result_error[ids[0]] || u_ahb.result_error[ids[1]] || u_ahb.result_rdata[ids[1]] != 32'h0000_1111
        || u_ahb.result_error[ids[2]] || !u_ahb.result_error[ids[3]] || u_ahb.result_error[ids[4]]
        || u_ahb.result_rdata[ids[4]] != 32'h0000_0022 || u_ahb.result_error[ids[5]]
        || u_ahb.result_rdata[ids[5]] != {16'b0, 8'(case_per_partition), 6'b0, 2'd3}) begin
      fail("back-to-back transfers gave wrong responses");
    end
    write_register(LAMBDA, 32'h0000_E000);
    write_register(DIAG_LOAD, 32'h0000_0010);

    // the case, with history reads while it streams
    fork
      background_history(150);
    join_none
    play(0, case_samples);
    stop_history();
    finish_case(1'b1);

    // the newest slot of a channel in every partition, and HISTORY_INDEX wrapping
    for (int p = 0; p < 4; p++) begin
      number = p * case_per_partition + (2 * p + 1) % case_per_partition;
      read_history(number, 16 * ((int'(record_index[number][63:32]) - 1) % 16), 16);
    end
    read_history(5, 254, 4);

    // an overrun is sticky until written with 1
    e0_expected = 1'b1;
    send_vector({4{$urandom}}, -1, MUST, 2);
    send_vector({4{$urandom}}, -1, NEVER, 2);
    send_vector({4{$urandom}}, -1, MUST, 4);
    clk_wait(20);
    expect_register(STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS overrun after a vector two cycles early");
    expect_register(SAMPLE_COUNT, 32'hFFFF_FFFF, 32'(case_samples + 1), "SAMPLE_COUNT after the overrun vectors");
    write_register(STATUS, 32'h0000_0000);
    expect_register(STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS overrun after a write of 0");
    write_register(STATUS, 32'h0000_0100);
    expect_register(STATUS, 32'h0000_0100, 32'h0000_0000, "STATUS overrun after a write of 1");
    if (history_checked < 64) begin
      fail($sformatf("only %0d history words checked", history_checked));
    end
  endtask

  // memory BIST started through the TAP during virus traffic
  int  bist_bus_phase = 0;
  int  bist_errors_seen = 0;
  bit  bist_polling = 1'b0;

  task automatic poll_bus_during_bist();
    logic        error;
    logic        aborted;
    logic [31:0] data;

    bist_polling = 1'b1;
    while (bist_polling) begin
      u_ahb.access(1'b0, ID, 32'h0, 3'd2, 1'b0, error, data, aborted);
      register_checks++;
      if (error) begin
        bist_errors_seen++;
        if (bist_bus_phase == 2) begin
          fail("ERROR response after the core came back from BIST");
        end
        bist_bus_phase = 1;
      end else begin
        if (data != ID_VALUE) begin
          fail($sformatf("ID read 0x%08x around BIST", data));
        end
        if (bist_bus_phase == 1) begin
          bist_bus_phase = 2;
        end
      end
      repeat (6) begin
        @(negedge hclk);
      end
    end
  endtask

  task automatic run_mbist();
    logic [3:0]  ir;
    logic [63:0] captured;
    logic [10:0] status;
    bit          running_seen;
    int          polls;
    int          index;
    longint      quiet_from;
    int          sets_before;
    longint      stall_from;
    longint      release_cycle;
    longint      scan_start;

    watchdog_cycles = 90000;
    load_case("virus");
    if (!case_loaded) begin
      return;
    end
    start_block();
    tready_mode = RANDOM;
    play(0, BLOCK * 2 + 40);

    // a record stops two beats after its header and waits for tready from before the start until long after
    // the memory test could have ended, had it not waited for that record
    tready_mode = READY;
    while (beat_count != 2) begin
      @(negedge clk);
    end
    tready_mode = STALL;
    stall_from = cycle;

    // start through the TAP while the solver works on block 1
    stream_kind = MAYBE;
    stream_cut = 1'b1;
    probes_on = 1'b0;
    fork
      poll_bus_during_bist();
    join_none
    u_jtag.reset_by_tms();
    u_jtag.scan_ir(IR_MBIST_CTRL, ir);
    u_jtag.scan_dr(64'h1, 1, captured);
    $display("BIST start set through the TAP at cycle %0d, sample %0d", cycle, last_index_sent);

    // vectors go on until the core has been quiesced for a while
    index = BLOCK * 2 + 40;
    quiet_from = -1;
    while (index < case_samples && (quiet_from < 0 || cycle < quiet_from + 200)) begin
      send_vector(samples[index], index, MAYBE, 4);
      index++;
      if (quiet_from < 0 && bist_bus_phase == 1) begin
        quiet_from = cycle;
      end
    end
    if (!maybe_dropped) begin
      fail("no vector was ignored while BIST ran");
    end

    // status through the TAP, first while the record waits
    u_jtag.scan_ir(IR_MBIST_STATUS, ir);
    running_seen = 1'b0;
    polls = 0;
    status = '0;
    while (cycle < stall_from + 4800) begin
      u_jtag.scan_dr(64'h0, 11, captured);
      status = captured[10:0];
      running_seen = running_seen | status[2];
      if (status[0]) begin
        fail("BIST reported done while a record waited for tready");
      end
    end
    tready_mode = RANDOM;
    release_cycle = cycle;
    $display("tready low from cycle %0d to %0d with a record in flight", stall_from, release_cycle);

    // then until done, which needs the 2,560 operations of March C- after the record has left
    // a scan captures the status three tck cycles after it starts, 18 clk cycles, so 20 bounds the capture
    scan_start = cycle;
    while (!status[0] && polls < 400) begin
      scan_start = cycle;
      u_jtag.scan_dr(64'h0, 11, captured);
      status = captured[10:0];
      running_seen = running_seen | status[2];
      polls++;
    end
    $display("MBIST_STATUS 0x%03x after %0d polls, done seen in a scan from cycle %0d", status, polls, scan_start);
    if (status[0] && scan_start + 20 < release_cycle + 2560) begin
      fail($sformatf("BIST done within %0d cycles of tready rising, before a test of the memories could end",
                     scan_start + 20 - release_cycle));
    end
    if (!status[0]) begin
      fail("BIST never reported done");
    end
    if (status[1] || status[10:3] != 0) begin
      fail($sformatf("BIST failed: MBIST_STATUS 0x%03x", status));
    end
    if (!running_seen) begin
      fail("MBIST_STATUS never showed running");
    end
    u_jtag.scan_ir(IR_MBIST_CTRL, ir);
    u_jtag.scan_dr(64'h0, 1, captured);

    // back from the release reset
    wait (bist_bus_phase == 2);
    bist_polling = 1'b0;
    if (bist_errors_seen == 0) begin
      fail("no transfer ended with ERROR while BIST ran");
    end
    $display("%0d transfers ended with ERROR while BIST ran", bist_errors_seen);
    begin_segment();
    stream_kind = MUST;
    probes_on = 1'b1;
    expected_bist_bits = 2'b01;
    load_case("reset");
    if (!case_loaded) begin
      return;
    end
    expect_register(SAMPLE_COUNT, 32'hFFFF_FFFF, 32'h0, "SAMPLE_COUNT after BIST");
    expect_reset_registers(2'b01);

    // normal operation from sample 0
    sets_before = weight_sets_checked;
    play(0, case_samples);
    finish_case(1'b1);
    if (weight_sets_checked - sets_before != case_updates) begin
      fail("weight sets after BIST not all checked");
    end

    // only rst_n clears the BIST result
    clk_step();
    assert_core_reset();
    clk_wait(20);
    release_core_reset();
    repeat (12) begin
      @(negedge hclk);
    end
    expect_register(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n");

    // a second run with the core idle, in which every controller marches at once
    bist_window();
  endtask

  // March C- on every SRAM at once, the ring's four and one a channel, bounded from the ports
  // every controller starts after the start level has crossed into clk (at least two cycles) and after the
  // drain and quiet steps (65 and at least 1), and ends its 2,560 operations at least the result and release
  // steps (10 cycles) before done rises. A capture of MBIST_STATUS shows done as it was two tck rising edges
  // earlier, at the synchronizer's first stage.
  localparam int MARCH_CYCLES = 2560;
  localparam int BIST_LEAD_CYCLES = 2 + 65 + 1;
  localparam int BIST_TAIL_CYCLES = 1 + 9;

  task automatic bist_window();
    logic [3:0]  ir;
    logic [63:0] captured;
    logic [10:0] status;
    realtime     start_ns;
    realtime     low_ns;
    realtime     high_ns;
    realtime     from_ns;
    realtime     to_ns;
    real         spacing;
    int          polls;

    $display("March C- on %0d SRAMs at once: 4 in the ring and %0d in each of the 4 partitions",
             4 + 4 * case_per_partition, case_per_partition);
    u_jtag.scan_ir(IR_MBIST_CTRL, ir);
    u_jtag.scan_dr(64'h1, 1, captured);

    // the scan returns at the edge that leaves Update-DR, before the port follower has noted it
    @(negedge tck);
    start_ns = update_dr_ns;
    u_jtag.scan_ir(IR_MBIST_STATUS, ir);
    while ($realtime < start_ns + real'(MARCH_CYCLES) * clk_period) begin
      clk_step();
    end
    u_jtag.scan_dr(64'h0, 11, captured);
    status = captured[10:0];
    if (status[2:0] != 3'b100) begin
      fail($sformatf("MBIST_STATUS 0x%03x %0d cycles into the second run, expected running", status,
                     MARCH_CYCLES));
    end

    // done through scans of its bit alone, a capture every six tck cycles
    low_ns = capture_dr_ns - 2.0 * TCK_PERIOD;
    high_ns = -1.0;
    polls = 0;
    while (high_ns < 0.0 && polls < 100) begin
      u_jtag.scan_dr(64'h0, 1, captured);
      polls++;
      if (captured[0]) begin
        high_ns = capture_dr_ns - 2.0 * TCK_PERIOD;
      end else begin
        low_ns = capture_dr_ns - 2.0 * TCK_PERIOD;
      end
    end
    if (high_ns < 0.0) begin
      fail("the second BIST run never reported done");
      return;
    end
    from_ns = high_ns - real'(MARCH_CYCLES + BIST_TAIL_CYCLES) * clk_period;
    to_ns = start_ns + real'(BIST_LEAD_CYCLES + MARCH_CYCLES) * clk_period;
    spacing = (high_ns - low_ns) / clk_period;
    $display("BIST window: start level at %0.1f ns, done low at %0.1f ns and high at %0.1f ns, %0d polls",
             start_ns, low_ns, high_ns, polls);
    $display("BIST window from %0.1f ns to %0.1f ns, %0.1f cycles", from_ns, to_ns, (to_ns - from_ns) / clk_period);
    // the window's start is only as close as the two captures around done
    if (spacing > 48.0) begin
      fail($sformatf("done was bracketed by captures %0.1f cycles apart", spacing));
    end
    if (low_ns < to_ns) begin
      fail($sformatf("no capture saw done low at or after the window's end (last at %0.1f ns)", low_ns));
    end
    if (to_ns - from_ns < 2400.0 * clk_period) begin
      fail($sformatf("the March window holds only %0.1f cycles", (to_ns - from_ns) / clk_period));
    end
    $display("FIGURE mbist_from_ns %0.1f", from_ns);
    $display("FIGURE mbist_to_ns %0.1f", to_ns);

    // result, then the registers back after the release
    u_jtag.scan_dr(64'h0, 11, captured);
    if (captured[10:0] != 11'h001) begin
      fail($sformatf("MBIST_STATUS 0x%03x after the second run", captured[10:0]));
    end
    u_jtag.scan_ir(IR_MBIST_CTRL, ir);
    u_jtag.scan_dr(64'h0, 1, captured);
    expect_register(STATUS, 32'hFFFF_FFFF, 32'h0001_0000, "STATUS after the second BIST run");
    expect_register(SAMPLE_COUNT, 32'hFFFF_FFFF, 32'h0, "SAMPLE_COUNT after the second BIST run");
  endtask

  // memory tests with stuck bits: +sram_stuck lists for each test, separated by /, the SRAMs that the SRAM model
  // then gives a stuck bit, by part of their instance names: g_bank[s] for the ring's SRAM s, g_channel[c] for
  // channel c's history SRAM in every partition. One test a list, each started through the TAP from an idle core,
  // and each must end with done and fail and exactly those SRAMs' fail bits, in MBIST_STATUS and STATUS[17:16]
  task automatic run_mbist_fault();
    logic [3:0]  ir;
    logic [63:0] captured;
    logic [10:0] status;
    logic [10:0] expected [$];
    logic [10:0] current;
    string       sessions;
    string       part;
    int          first;
    int          index;
    int          polls;

    watchdog_cycles = 120000;
    load_case("reset");
    if (!case_loaded) begin
      return;
    end
    if (!$value$plusargs("sram_stuck=%s", sessions)) begin
      fail("the memory test's fault run needs +sram_stuck= to name the SRAMs with a stuck bit");
      return;
    end
    current = 11'b000_0000_0011;
    first = 0;
    for (int i = 0; i <= sessions.len(); i++) begin
      if (i < sessions.len() && sessions[i] != "," && sessions[i] != "/") begin
        continue;
      end
      part = sessions.substr(first, i - 1);
      first = i + 1;
      if (part.len() == 9 && part.substr(0, 6) == "g_bank[" && part[8] == "]" && part[7] >= "0" && part[7] <= "3") begin
        index = int'(part[7]) - int'("0");
        current[3 + index] = 1'b1;
      end else if (part.len() == 12 && part.substr(0, 9) == "g_channel[" && part[11] == "]" && part[10] >= "0"
                   && int'(part[10]) - int'("0") < case_per_partition) begin
        current[10:7] = 4'hF;
      end else begin
        fail({"+sram_stuck names ", part, ", which is no ring bank and no channel of this design"});
        return;
      end
      if (i == sessions.len() || sessions[i] == "/") begin
        expected.push_back(current);
        current = 11'b000_0000_0011;
      end
    end

    start_block();
    u_jtag.reset_by_tms();
    foreach (expected[test]) begin
      u_jtag.scan_ir(IR_MBIST_CTRL, ir);
      u_jtag.scan_dr(64'h1, 1, captured);
      u_jtag.scan_ir(IR_MBIST_STATUS, ir);
      status = '0;
      polls = 0;
      while (!status[0] && polls < 400) begin
        u_jtag.scan_dr(64'h0, 11, captured);
        status = captured[10:0];
        polls++;
      end
      $display("memory test %0d with stuck bits: MBIST_STATUS 0x%03x after %0d polls, 0x%03x expected", test + 1,
               status, polls, expected[test]);
      if (!status[0]) begin
        fail($sformatf("memory test %0d with stuck bits never reported done", test + 1));
        return;
      end else if (status != expected[test]) begin
        fail($sformatf("MBIST_STATUS 0x%03x after memory test %0d with stuck bits, expected 0x%03x", status, test + 1,
                       expected[test]));
      end
      u_jtag.scan_ir(IR_MBIST_CTRL, ir);
      u_jtag.scan_dr(64'h0, 1, captured);
      expect_register(STATUS, 32'hFFFF_FFFF, 32'h0003_0000,
                      $sformatf("STATUS after memory test %0d with stuck bits", test + 1));
    end
  endtask

  // scan shift at the shift mode's clocks, with the TAP held in reset
  // the window opens once every chain at the top pins has shifted through at least once, so the fill must cover
  // the longest chain of the layout's chain report, which +longest_chain= can give
`ifdef SQM24
  localparam int SHIFT_FILL = 5000;
  int longest_chain = 4695;
`else
  localparam int SHIFT_FILL = 3200;
  int longest_chain = 3005;
`endif
  localparam int SHIFT_WINDOW = 6100;

  int tdo_checks = 0;

  task automatic shift_cycles(input int count, output realtime last_edge);
    repeat (count) begin
      @(posedge clk);
      last_edge = $realtime;
      @(negedge clk);
      scan_in = 17'($urandom);
      tdo_checks++;
      if (tdo != 1'b0) begin
        fail("tdo is high while trst_n holds the TAP in Test-Logic-Reset");
      end
    end
  endtask

  task automatic run_shift();
    realtime     from_ns;
    realtime     to_ns;
    logic [3:0]  ir;
    logic [63:0] captured;

    watchdog_cycles = 40000;
    load_case("virus");
    if (!case_loaded) begin
      return;
    end

    void'($value$plusargs("longest_chain=%d", longest_chain));
    $display("shift fill %0d cycles for a longest chain of %0d flip-flops", SHIFT_FILL, longest_chain);
    if (SHIFT_FILL < longest_chain) begin
      fail($sformatf("a fill of %0d shift cycles leaves the longest chain of %0d only partly shifted", SHIFT_FILL,
                     longest_chain));
    end

    // rst_n and hresetn stay high, so that the scan flip-flops shift
    outputs_unknown = 1'b1;
    trst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 17'($urandom);
    shift_cycles(SHIFT_FILL, from_ns);
    $display("FIGURE shift_from_ns %0.1f", from_ns);
    shift_cycles(SHIFT_WINDOW, to_ns);
    $display("FIGURE shift_to_ns %0.1f", to_ns);
    $display("shift window from %0.1f ns to %0.1f ns, %0d cycles of %0.3f ns after %0d to fill the chains", from_ns,
             to_ns, SHIFT_WINDOW, clk_period, SHIFT_FILL);
    $display("%0d tdo checks while shifting", tdo_checks);

    // functional mode, then every domain through its reset
    scan_en = 1'b0;
    clk_wait(2);
    test_mode = 1'b0;
    clk_wait(2);
    assert_core_reset();
    hresetn = 1'b0;
    clk_wait(4);
    outputs_unknown = 1'b0;
    start_block();

    // the TAP, the registers and the datapath as after any reset
    u_jtag.reset_by_tms();
    expect_idcode("IDCODE after the scan shift");
    u_jtag.scan_ir(IR_MBIST_STATUS, ir);
    u_jtag.scan_dr(64'h7FF, 11, captured);
    if (captured[10:0] != 11'h0) begin
      fail($sformatf("MBIST_STATUS 0x%03x after the scan shift and the resets", captured[10:0]));
    end
    expect_register(SAMPLE_COUNT, 32'hFFFF_FFFF, 32'h0, "SAMPLE_COUNT after the scan shift");
    expect_reset_registers(2'b00);
    for (int p = 0; p < 4; p++) begin
      expect_register(16'((p + 1) << 12) | 16'hF00, 32'hFFFF_FFFF, {16'b0, 8'(case_per_partition), 6'b0, 2'(p)},
                      $sformatf("INFO of partition %0d after the scan shift", p));
    end
    play(0, 2 * BLOCK + 600);
    finish_case(1'b0);
    $display("after the scan shift: %0d weight sets and %0d records checked", weight_sets_checked, records_total);
    if (weight_sets_checked != 2 || records_total == 0) begin
      fail("the virus blocks after the scan shift did not give two weight sets and records");
    end
  endtask

  // a name with commas runs its parts one after the other, each from the full reset of its own start
  task automatic run_test(input string name);
    string part;
    int    first;

    first = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i < name.len() && name[i] != ",") begin
        continue;
      end
      part = name.substr(first, i - 1);
      first = i + 1;
      watchdog_base = cycle;
      case (part)
        "virus": run_virus();
        "jammer": run_jammer();
        "epoch": run_epoch();
        "all_zero": run_all_zero();
        "nco_arm": run_nco_arm();
        "saturation": run_saturation();
        "core_reset": run_core_reset();
        "ahb_reset": run_ahb_reset();
        "tap": run_tap();
        "backpressure": run_backpressure();
        "long_stall": run_long_stall();
        "registers": run_registers();
        "mbist": run_mbist();
        "mbist_fault": run_mbist_fault();
        "shift": run_shift();
`ifdef REGISTER_PROBES
        "threshold_write": run_threshold_write();
        "reset_pulse": run_reset_pulse();
`endif
        default: fail({"unknown test ", part});
      endcase
    end
    print_stream_figures();
  endtask
