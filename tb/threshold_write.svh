  // threshold writes against each test
  // channel A is place 1 of partition se and channel B place 0 of partition sw at both sizes, and the placed
  // writes must stay those of model/make_cases.py
  localparam int CODED = 0;
  localparam int STEADY = 1;
  localparam int PLACED_WRITES = 16;
  localparam int PLACED_DUMP [PLACED_WRITES] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19};
  localparam int PLACED_OFFSET [PLACED_WRITES] = '{-8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 1, 0, -1, 2};
  localparam int PLACED_LEAD = 5;
  localparam int NOT_PLACED = 1000;

  typedef struct {
    int          slot;
    int          index;
    logic [15:0] value;
    int          sample;
    longint      requested;
    int          dump;
    int          offset;
  } threshold_request;

  typedef struct {
    int          slot;
    int          index;
    logic [15:0] value;
    longint      held;
  } threshold_landing;

  int               threshold_busy = 0;
  threshold_request threshold_requests [$];
  threshold_landing threshold_landings [$];
  longint           test_formed [int];
  int               tests_formed [2] = '{0, 0};
  logic [63:0]      threshold_records [int];
  bit               placed_positions [int];

  function automatic int threshold_channel(input int slot);
    return slot == CODED ? 3 * case_per_partition + 1 : 2 * case_per_partition;
  endfunction

  function automatic int threshold_slot(input logic [15:0] addr);
    for (int slot = CODED; slot <= STEADY; slot++) begin
      if (addr == channel_address(threshold_channel(slot), DELTA_THRESHOLD)
          || addr == channel_address(threshold_channel(slot), RATIO_THRESHOLD)) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // dump sample n from the model
  function automatic int dump_sample(input int slot, input int dump);
    int channel;

    channel = threshold_channel(slot);
    if (dump >= int'(record_index[channel][63:32])) begin
      return -1;
    end
    return int'(records[(int'(record_index[channel][31:0]) + dump) * (RECORD_BEATS + 1) + 1][31:0]);
  endfunction

  // tests formed and writes landed
  // a tap word leaves the correlator's register one cycle after it is formed, and a register holds a write from
  // the cycle after the write's pulse
  task automatic observe_channel(input int slot, input logic tap_valid, input logic [3:0] tap_index,
                                 input logic reg_write, input logic [3:0] reg_index, input logic [31:0] reg_wdata);
    if (tap_valid && tap_index == 4'd15) begin
      test_formed[slot * 65536 + tests_formed[slot]] = cycle - 1;
      tests_formed[slot]++;
    end
    if (reg_write && (reg_index == 4'(DELTA_THRESHOLD) || reg_index == 4'(RATIO_THRESHOLD))) begin
      threshold_landings.push_back('{slot, int'(reg_index), reg_wdata[15:0], cycle + 1});
    end
  endtask

  always @(negedge clk) begin
    if (threshold_watch && !core_reset_active) begin
      observe_channel(CODED, dut.u_partition_se.g_channel[1].u_tracking_channel.tap_valid,
                      dut.u_partition_se.g_channel[1].u_tracking_channel.tap_index,
                      dut.u_partition_se.g_channel[1].u_tracking_channel.reg_write,
                      dut.u_partition_se.g_channel[1].u_tracking_channel.reg_index,
                      dut.u_partition_se.g_channel[1].u_tracking_channel.reg_wdata);
      observe_channel(STEADY, dut.u_partition_sw.g_channel[0].u_tracking_channel.tap_valid,
                      dut.u_partition_sw.g_channel[0].u_tracking_channel.tap_index,
                      dut.u_partition_sw.g_channel[0].u_tracking_channel.reg_write,
                      dut.u_partition_sw.g_channel[0].u_tracking_channel.reg_index,
                      dut.u_partition_sw.g_channel[0].u_tracking_channel.reg_wdata);
    end
  end

  // records kept for the rule
  task automatic keep_threshold_record();
    int channel;
    int slot;

    channel = int'(beats[0][63:56]);
    for (slot = CODED; slot <= STEADY; slot++) begin
      if (case_loaded && channel == threshold_channel(slot)) begin
        for (int b = 0; b < RECORD_BEATS; b++) begin
          threshold_records[(slot * 65536 + int'(beats[0][47:32])) * 16 + b] = beats[b];
        end
      end
    end
  endtask

  function automatic string offset_text(input longint offset);
    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  function automatic longint magnitude_of(input logic [31:0] word);
    longint value_i;
    longint value_q;

    value_i = longint'($signed(word[15:0]));
    value_q = longint'($signed(word[31:16]));
    return (value_i < 0 ? -value_i : value_i) + (value_q < 0 ? -value_q : value_q);
  endfunction

  // requests in bus order
  function automatic threshold_request request_of(input int position, input int dump, input int offset);
    threshold_request request;

    request.slot = threshold_slot(writes[position][47:32]);
    request.index = int'(writes[position][39:34]);
    request.value = writes[position][15:0];
    request.sample = int'(writes[position][95:64]);
    request.requested = cycle;
    request.dump = dump;
    request.offset = offset;
    return request;
  endfunction

  // latency of the newest landed write
  function automatic int newest_latency(input int slot);
    int landed;
    int seen;

    landed = 0;
    foreach (threshold_landings[i]) begin
      if (threshold_landings[i].slot == slot) begin
        landed++;
      end
    end
    seen = 0;
    foreach (threshold_requests[i]) begin
      if (threshold_requests[i].slot == slot) begin
        seen++;
        if (seen == landed) begin
          for (int j = threshold_landings.size() - 1; j >= 0; j--) begin
            if (threshold_landings[j].slot == slot) begin
              return int'(threshold_landings[j].held - threshold_requests[i].requested);
            end
          end
        end
      end
    end
    return -1;
  endfunction

  // write beside the vectors
  task automatic background_write(input int position);
    wait (threshold_busy == 0);
    threshold_busy++;
    fork
      begin
        @(posedge hclk);
        if (threshold_slot(writes[position][47:32]) >= 0) begin
          threshold_requests.push_back(request_of(position, -1, NOT_PLACED));
        end
        write_register(writes[position][47:32], writes[position][31:0]);
        threshold_busy--;
      end
    join_none
  endtask

  // write placed at its test
  // a bus request starts only at a rising hclk edge, so the vectors from sample n - 5 on move by up to two
  // cycles to meet it, and the latency to the landing is taken from the write before
  task automatic place_write(input int placed);
    int     dump;
    int     offset;
    int     sample;
    int     listed;
    int     position;
    int     latency;
    int     lead;
    int     newest;
    longint start;
    longint first;
    longint edges;

    dump = PLACED_DUMP[placed];
    offset = PLACED_OFFSET[placed];
    sample = dump_sample(STEADY, dump);
    listed = sample + (offset <= 0 ? 3 : 4);
    position = -1;
    for (int i = 0; i < case_writes; i++) begin
      if (int'(writes[i][95:64]) == listed && writes[i][47:32] == channel_address(threshold_channel(STEADY),
          DELTA_THRESHOLD) && writes[i][15:0] == 16'd5) begin
        position = i;
      end
    end
    if (position < 0) begin
      fail($sformatf("the case has no write of 5 before sample %0d to place at its test %s", listed,
                     offset_text(offset)));
      return;
    end
    placed_positions[position] = 1'b1;

    wait (threshold_busy == 0);
    latency = newest_latency(STEADY);
    newest = tests_formed[STEADY] - 1;
    if (latency < 0 || newest < 0 || !sample_edge.exists(dump_sample(STEADY, newest) + 3)) begin
      fail($sformatf("no write or test of channel %0d to time the placed write at dump %0d from",
                     threshold_channel(STEADY), dump));
      return;
    end
    lead = int'(test_formed[STEADY * 65536 + newest] - sample_edge[dump_sample(STEADY, newest) + 3]);

    // first vector and request edge
    @(posedge hclk);
    start = cycle;
    first = next_send_edge > start + 2 ? next_send_edge : start + 2;
    edges = first + 4 * (PLACED_LEAD + 3) + lead + offset - latency - start;
    while (edges % 3 != 0 || edges < 3) begin
      first++;
      edges++;
    end
    next_send_edge = first;

    threshold_busy++;
    fork
      begin
        repeat (int'(edges / 3)) begin
          @(posedge hclk);
        end
        threshold_requests.push_back(request_of(position, dump, offset));
        write_register(channel_address(threshold_channel(STEADY), DELTA_THRESHOLD), 32'd5);
        threshold_busy--;
      end
    join_none
  endtask

  // vectors and writes
  // writes before the first vector go at once, those of channel A in a pause, the placed ones at their cycles
  // and the rest beside the vectors
  task automatic play_thresholds();
    int placed;
    bit paused;

    placed = 0;
    write_position = 0;
    for (int k = 0; k < case_samples; k++) begin
      if (placed < PLACED_WRITES && k == dump_sample(STEADY, PLACED_DUMP[placed]) - PLACED_LEAD) begin
        place_write(placed);
        placed++;
      end
      paused = 1'b0;
      while (write_position < case_writes && int'(writes[write_position][95:64]) == k) begin
        if (placed_positions.exists(write_position)) begin
          write_position++;
          continue;
        end
        if (k == 0 || threshold_slot(writes[write_position][47:32]) == CODED) begin
          wait (threshold_busy == 0);
          if (k > 0 && !paused) begin
            clk_wait(int'(last_vector_edge + 64 - cycle));
            paused = 1'b1;
          end
          if (threshold_slot(writes[write_position][47:32]) >= 0) begin
            threshold_requests.push_back(request_of(write_position, -1, NOT_PLACED));
          end
          write_register(writes[write_position][47:32], writes[write_position][31:0]);
        end else begin
          background_write(write_position);
        end
        write_position++;
      end
      send_vector(samples[k], k, MUST, 4);
    end
    if (placed != PLACED_WRITES) begin
      fail($sformatf("%0d of %0d threshold writes placed", placed, PLACED_WRITES));
    end
    wait (threshold_busy == 0);
  endtask

  // writes against tests, flags by the rule
  task automatic check_thresholds();
    int               channel;
    int               count;
    int               requested;
    int               landed;
    int               seen;
    int               placed_checked;
    int               records_checked;
    int               sample;
    longint           test;
    string            side;
    threshold_request request;
    threshold_landing landing;
    logic [15:0]      delta;
    logic [15:0]      ratio;
    logic [63:0]      header;
    logic [31:0]      word;
    longint           magnitude [16];
    logic [1:0]       expected;

    placed_checked = 0;
    records_checked = 0;
    for (int slot = CODED; slot <= STEADY; slot++) begin
      channel = threshold_channel(slot);
      count = int'(record_index[channel][63:32]);
      if (tests_formed[slot] != count) begin
        fail($sformatf("channel %0d: %0d tests formed, the model has %0d dumps", channel, tests_formed[slot],
                       count));
        continue;
      end

      // requests and landings in order
      requested = 0;
      landed = 0;
      foreach (threshold_landings[j]) begin
        if (threshold_landings[j].slot == slot) begin
          landed++;
        end
      end
      foreach (threshold_requests[i]) begin
        if (threshold_requests[i].slot != slot) begin
          continue;
        end
        request = threshold_requests[i];
        requested++;
        seen = 0;
        foreach (threshold_landings[j]) begin
          if (threshold_landings[j].slot == slot) begin
            seen++;
            if (seen == requested) begin
              landing = threshold_landings[j];
            end
          end
        end
        if (seen < requested) begin
          fail($sformatf("channel %0d: the write of 0x%04x to register %0d before sample %0d never landed", channel,
                         request.value, request.index, request.sample));
          break;
        end
        if (landing.index != request.index || landing.value != request.value) begin
          fail($sformatf("channel %0d: register %0d took 0x%04x where the bench wrote 0x%04x to register %0d",
                         channel, landing.index, landing.value, request.value, request.index));
          continue;
        end
        for (int q = 0; q < count; q++) begin
          sample = dump_sample(slot, q);
          test = test_formed[slot * 65536 + q];
          if ((sample + 3 >= request.sample) != (landing.held <= test)) begin
            side = landing.held <= test ? "is in force at" : "misses";
            fail($sformatf("channel %0d: the write of 0x%04x before sample %0d, held from cycle %0d, %s the test of %s",
                           channel, request.value, request.sample, landing.held, side,
                           $sformatf("the dump at sample %0d (cycle %0d)", sample, test)));
          end
        end
        if (request.offset != NOT_PLACED) begin
          test = test_formed[slot * 65536 + request.dump];
          sample = dump_sample(slot, request.dump);
          if (landing.held - test != request.offset) begin
            fail($sformatf("channel %0d: the write of 5 for the dump at sample %0d is held from its test %s, not %s",
                           channel, sample, offset_text(landing.held - test), offset_text(request.offset)));
          end else begin
            placed_checked++;
            $display("placed: dump at sample %0d, 5 held from its test %s, %0d cycles after sample %0d on the pins",
                     sample, offset_text(request.offset), landing.held - sample_edge[sample + 2], sample + 2);
          end
        end
      end
      if (landed != requested) begin
        fail($sformatf("channel %0d: %0d threshold writes landed, the bench made %0d", channel, landed, requested));
      end

      // flags by the rule
      for (int q = 0; q < count; q++) begin
        if (!threshold_records.exists((slot * 65536 + q) * 16)) begin
          fail($sformatf("channel %0d: no record of the dump at sample %0d", channel, dump_sample(slot, q)));
          continue;
        end
        test = test_formed[slot * 65536 + q];
        delta = 16'h2000;
        ratio = 16'h8000;
        foreach (threshold_landings[j]) begin
          if (threshold_landings[j].slot == slot && threshold_landings[j].held <= test) begin
            if (threshold_landings[j].index == DELTA_THRESHOLD) begin
              delta = threshold_landings[j].value;
            end else begin
              ratio = threshold_landings[j].value;
            end
          end
        end
        for (int tap = 0; tap < 16; tap++) begin
          word = tap % 2 ? threshold_records[(slot * 65536 + q) * 16 + 1 + tap / 2][63:32]
                         : threshold_records[(slot * 65536 + q) * 16 + 1 + tap / 2][31:0];
          magnitude[tap] = magnitude_of(word);
        end
        expected = 2'b00;
        for (int k = 1; k < 8; k++) begin
          if ((magnitude[8 - k] > magnitude[8 + k] ? magnitude[8 - k] - magnitude[8 + k]
                                                   : magnitude[8 + k] - magnitude[8 - k]) * 32768
              > longint'(delta) * magnitude[8]) begin
            expected[0] = 1'b1;
          end
        end
        for (int tap = 0; tap < 16; tap++) begin
          if (tap != 8 && magnitude[tap] * 32768 > longint'(ratio) * magnitude[8]) begin
            expected[1] = 1'b1;
          end
        end
        header = threshold_records[(slot * 65536 + q) * 16];
        records_checked++;
        if (header[49:48] != expected) begin
          fail($sformatf("channel %0d record %0d: header 0x%016x, flags %0d by the thresholds in force at its test, %s",
                         channel, q, header, expected, $sformatf("delta 0x%04x and ratio 0x%04x in cycle %0d", delta,
                         ratio, test)));
        end
        if (slot == CODED && q == 2) begin
          $display("channel %0d record 2: header 0x%016x, thresholds in force delta 0x%04x, ratio 0x%04x", channel,
                   header, delta, ratio);
        end
      end
    end
    $display("checked: %0d threshold writes placed at their cycle, %0d records against the thresholds in force",
             placed_checked, records_checked);
    if (placed_checked != PLACED_WRITES) begin
      fail($sformatf("%0d of %0d threshold writes landed at their cycle", placed_checked, PLACED_WRITES));
    end
  endtask

  task automatic run_threshold_write();
    watchdog_cycles = 30000;
    load_case("threshold_write");
    if (!case_loaded) begin
      return;
    end
    start_block();
    threshold_watch = 1'b1;
    play_thresholds();
    finish_case(1'b1);
    threshold_watch = 1'b0;
    check_thresholds();
  endtask
