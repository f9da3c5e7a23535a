  // core reset pulses against register transfers
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_E000;
  localparam logic [31:0] LAMBDA_WRITTEN = 32'h0000_C5BD;
  localparam int PULSE_WRITE = 0;
  localparam int PULSE_READ = 1;
  localparam int PULSE_CHAINED = 2;
  localparam int PULSE_TRIALS = 630;
  localparam int RELEASE_EDGES = 10;

  bind ahb_slave slave_reset_probe u_reset_probe (
    .down_sync (down_sync),
    .request   (request)
  );

  bind register_bridge bridge_reset_probe u_reset_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .state          (state),
    .rsp_valid      (rsp_valid),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .core_down      (core_down),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  // what the bound monitors report
  bit      slave_probed = 1'b0;
  bit      bridge_probed = 1'b0;
  logic    slave_down_sync = 1'b0;
  bit      bridge_taking = 1'b0;
  realtime bridge_edge_ns = -1.0;

  // core resets at the pin, and the latest that the slave has seen
  bit    pulse_checks = 1'b0;
  string pulse_case = "";
  int    resets_asserted = 0;
  int    resets_seen = 0;
  int    edges_since_reset = 0;

  always @(negedge rst_n) begin
    resets_asserted++;
    edges_since_reset = 0;
  end

  always @(posedge hclk) begin
    edges_since_reset++;
  end

  // requests, each stale when it rose before the slave had seen the latest core reset
  int      request_rises = 0;
  int      request_starts = 0;
  int      stale_requests = 0;
  bit      request_stale = 1'b0;
  bit      stale_open = 1'b0;
  bit      pulse_fallen = 1'b0;
  bit      pulse_done = 1'b1;
  realtime pulse_fall_ns = 0.0;
  int      writes_before_fall = 0;
  int      writes_after_fall = 0;

  // down_sync shows a reset from the second hclk edge after it, the first to sample core_down after it
  always @(negedge hclk) begin
    if (slave_down_sync && edges_since_reset >= 2) begin
      resets_seen = resets_asserted;
    end
    if (stale_open && hresp) begin
      stale_open = 1'b0;
    end else if (stale_open && hreadyout) begin
      stale_open = 1'b0;
      if (pulse_checks) begin
        fail($sformatf("%s: a request that rose before the slave saw core reset %0d ended OKAY", pulse_case,
                       resets_asserted));
      end
    end
  end

  task automatic request_rose();
    request_rises++;
    request_starts = 0;
    request_stale = resets_seen < resets_asserted;
    if (request_stale) begin
      stale_requests++;
      stale_open = 1'b1;
    end
  endtask

  task automatic request_started(input logic write, input logic [15:0] address, input logic [31:0] data);
    request_starts++;
    if (write && address == LAMBDA) begin
      if (pulse_fallen) begin
        writes_after_fall++;
      end else begin
        writes_before_fall++;
      end
    end
    if (!pulse_checks) begin
      return;
    end
    if (request_stale) begin
      fail($sformatf("%s: the bridge started a %s of 0x%04x that rose before the slave saw core reset %0d", pulse_case,
                     write ? "write" : "read", address, resets_asserted));
    end
    if (request_starts > 1) begin
      fail($sformatf("%s: the bridge started one request %0d times", pulse_case, request_starts));
    end
  endtask

  task automatic core_down_fell();
    if (pulse_checks && resets_seen < resets_asserted && !(slave_down_sync && edges_since_reset >= 2)) begin
      fail($sformatf("%s: core_down fell before the slave's down_sync showed core reset %0d", pulse_case,
                     resets_asserted));
    end
  endtask

  // the bridge response changes only with an answer of the core, or while both resets are low
  int response_changes = 0;

  task automatic response_changed(input logic bridge_rst_n, input logic error, input logic [31:0] data);
    if (!pulse_checks) begin
      return;
    end
    response_changes++;
    if (!(bridge_taking && $realtime == bridge_edge_ns) && !(!hresetn && !bridge_rst_n)) begin
      fail($sformatf("%s: the bridge response became error %0d, data 0x%08x, with no answer of the core (rst_n %0d)",
                     pulse_case, error, data, rst_n));
    end
  endtask

  task automatic pulse_core_reset(input realtime fall_ns, input realtime width);
    #(fall_ns - $realtime);
    rst_n = 1'b0;
    pulse_fallen = 1'b1;
    pulse_fall_ns = $realtime;
    #(width);
    rst_n = 1'b1;
    pulse_done = 1'b1;
  endtask

  task automatic check_id_read(input logic error, input logic [31:0] data);
    if (!error && data != ID_VALUE) begin
      fail($sformatf("%s: a read of ID ended OKAY with 0x%08x", pulse_case, data));
    end
  endtask

  // reads of ID until the core answers again
  task automatic wait_core_back();
    logic        error;
    logic        aborted;
    logic [31:0] data;
    int          reads;

    error = 1'b1;
    reads = 0;
    while (error && reads < 40) begin
      u_ahb.access(1'b0, ID, 32'h0, 3'd2, 1'b0, error, data, aborted);
      check_id_read(error, data);
      reads++;
    end
    if (error) begin
      fail($sformatf("%s: no read of ID ended OKAY in %0d tries after the pulse", pulse_case, reads));
    end
  endtask

  // a write that ended with ERROR left nothing, and one that ended OKAY was carried out once; the pulse clears
  // it when the core took it before rst_n fell
  int      written_after_reset = 0;
  int      written_before_reset = 0;
  realtime reset_lead_ns = 0.0;

  task automatic check_lambda_write(input logic error, input bit fell_while_waiting, input realtime end_ns);
    logic [31:0] value;
    logic [31:0] expected;

    read_register(LAMBDA, value);
    register_checks++;
    expected = !error && writes_after_fall > 0 ? LAMBDA_WRITTEN : LAMBDA_RESET;
    if (value != expected) begin
      fail($sformatf("%s: the write ended with %s, and LAMBDA reads 0x%08x, expected 0x%08x", pulse_case,
                     error ? "ERROR" : "OKAY", value, expected));
    end
    if (!error && writes_before_fall + writes_after_fall != 1) begin
      fail($sformatf("%s: the write ended OKAY, and the core took it %0d times", pulse_case,
                     writes_before_fall + writes_after_fall));
    end
    if (!error && writes_after_fall > 0) begin
      written_after_reset++;
    end
    if (!error && writes_before_fall > 0 && fell_while_waiting) begin
      written_before_reset++;
      if (end_ns - pulse_fall_ns > reset_lead_ns) begin
        reset_lead_ns = end_ns - pulse_fall_ns;
      end
    end
  endtask

  // transfers taken at the first to third hclk edge after rst_n rises end with ERROR
  int last_error_edge = 0;
  int first_served_edge = 0;
  int release_errors = 0;
  int release_served = 0;
  int edge_errors [1:16];
  int edge_served [1:16];

  task automatic check_release_edge(input int edge_number, input logic error);
    if (edge_number <= 16 && error) begin
      edge_errors[edge_number]++;
    end else if (edge_number <= 16) begin
      edge_served[edge_number]++;
    end
    if (error) begin
      release_errors++;
      if (edge_number > last_error_edge) begin
        last_error_edge = edge_number;
      end
    end else begin
      release_served++;
      if (first_served_edge == 0 || edge_number < first_served_edge) begin
        first_served_edge = edge_number;
      end
    end
    if (!error && edge_number <= 3) begin
      fail($sformatf("%s: the transfer taken at hclk edge %0d after rst_n rose ended OKAY", pulse_case, edge_number));
    end
  endtask

  // the edge that completes a transfer
  task automatic wait_transfer_end(input int id, output realtime end_ns);
    while (!u_ahb.done.exists(id)) begin
      @(posedge hclk);
    end
    end_ns = $realtime;
  endtask

  int pulse_errors = 0;
  int pulse_okays = 0;

  // rst_n low from offset ns after the edge that takes the transfer, or the write of a read and write pair
  task automatic pulse_trial(input int kind, input realtime offset, input realtime width, input bit report);
    realtime     accept_ns;
    realtime     rise_ns;
    realtime     end_ns;
    int          id;
    int          read_id;
    int          waited;
    logic        error;
    logic [31:0] data;
    bit          fell_while_waiting;

    pulse_case = $sformatf("%s, rst_n low from %0.2f ns after the edge that took it for %0.2f ns",
                           kind == PULSE_WRITE ? "write" : kind == PULSE_READ ? "read" : "read then write", offset,
                           width);
    writes_before_fall = 0;
    writes_after_fall = 0;
    pulse_fallen = 1'b0;
    pulse_done = 1'b0;
    @(negedge hclk);

    // the write's address phase, offered as the read's response ends
    if (kind == PULSE_CHAINED) begin
      read_id = u_ahb.submit(u_ahb.TRANSFER, 1'b0, ID, 32'h0, 3'd2, 1'b0, 1'b1);
      id = u_ahb.submit(u_ahb.TRANSFER, 1'b1, LAMBDA, LAMBDA_WRITTEN, 3'd2, 1'b1, 1'b0);
      waited = 0;
      do begin
        @(negedge hclk);
        #0.5;
        waited++;
      end while (!(hsel && htrans == u_ahb.NONSEQ && hwrite && haddr == LAMBDA && hready) && waited < 100);
      if (waited == 100) begin
        fail($sformatf("%s: the write was never offered", pulse_case));
      end
      accept_ns = $realtime - 0.5 + hclk_half;
    end else begin
      accept_ns = $realtime + 3.0 * hclk_half;
    end

    // the pulse, and a single transfer offered at the next falling edge
    rise_ns = accept_ns + offset + width;
    fork
      pulse_core_reset(accept_ns + offset, width);
    join_none
    if (kind != PULSE_CHAINED) begin
      @(negedge hclk);
      id = u_ahb.submit(u_ahb.TRANSFER, kind == PULSE_WRITE, kind == PULSE_WRITE ? LAMBDA : ID, LAMBDA_WRITTEN, 3'd2,
                        1'b0, 1'b1);
    end
    wait_transfer_end(id, end_ns);
    fell_while_waiting = pulse_fallen && pulse_fall_ns > accept_ns && pulse_fall_ns < end_ns - 2.0 * hclk_half;
    error = u_ahb.result_error[id];
    data = u_ahb.result_rdata[id];
    if (u_ahb.result_aborted[id]) begin
      fail($sformatf("%s: the transfer got no response", pulse_case));
    end
    wait (pulse_done);
    wait_core_back();

    // results
    if (error) begin
      pulse_errors++;
    end else begin
      pulse_okays++;
    end
    if (kind == PULSE_CHAINED) begin
      check_id_read(u_ahb.result_error[read_id], u_ahb.result_rdata[read_id]);
    end
    if (kind == PULSE_READ) begin
      check_id_read(error, data);
    end
    if (rise_ns < accept_ns) begin
      check_release_edge(int'($ceil((accept_ns - rise_ns) / (2.0 * hclk_half))), error);
    end
    if (kind != PULSE_READ) begin
      check_lambda_write(error, fell_while_waiting, end_ns);
    end
    if (resets_seen < resets_asserted) begin
      fail($sformatf("%s: the slave never saw core reset %0d", pulse_case, resets_asserted));
    end
    if (report) begin
      $display("%s: %s, the core took the write %0d times before rst_n fell and %0d times after", pulse_case,
               error ? "ERROR" : "OKAY", writes_before_fall, writes_after_fall);
    end
  endtask

  // rst_n rises lead ns before an hclk edge, and a write of LAMBDA is taken at edge edge_number from there
  task automatic release_trial(input realtime width, input realtime lead, input int edge_number);
    realtime first_edge_ns;
    realtime end_ns;
    int      lead_edges;
    int      id;
    logic    error;

    pulse_case = $sformatf("write taken at hclk edge %0d after rst_n rose %0.2f ns before an edge, %0.2f ns wide",
                           edge_number, lead, width);
    writes_before_fall = 0;
    writes_after_fall = 0;
    pulse_fallen = 1'b0;
    pulse_done = 1'b0;
    @(negedge hclk);
    lead_edges = int'($ceil((lead + width - hclk_half + 0.5) / (2.0 * hclk_half)));
    if (lead_edges < 0) begin
      lead_edges = 0;
    end
    first_edge_ns = $realtime + hclk_half + 2.0 * hclk_half * lead_edges;
    fork
      pulse_core_reset(first_edge_ns - lead - width, width);
    join_none
    repeat (lead_edges + edge_number - 1) begin
      @(negedge hclk);
    end
    id = u_ahb.submit(u_ahb.TRANSFER, 1'b1, LAMBDA, LAMBDA_WRITTEN, 3'd2, 1'b0, 1'b1);
    wait_transfer_end(id, end_ns);
    error = u_ahb.result_error[id];
    wait (pulse_done);
    wait_core_back();
    check_release_edge(edge_number, error);
    check_lambda_write(error, 1'b0, end_ns);
    if (resets_seen < resets_asserted) begin
      fail($sformatf("%s: the slave never saw core reset %0d", pulse_case, resets_asserted));
    end
  endtask

  task automatic run_reset_pulse();
    realtime widths [7] = '{0.3, 0.9, 2.6, 6.1, 14.3, 47.9, 211.7};
    realtime release_widths [6] = '{0.3, 1.1, 3.7, 8.9, 23.3, 120.7};
    realtime leads [5] = '{0.4, 5.9, 10.3, 15.1, 19.6};
    real     spread;
    int      kind;
    realtime offset;
    string   line;

    watchdog_cycles = 200000;
    load_case("reset");
    if (!case_loaded) begin
      return;
    end
    start_block();
    if (!slave_probed || !bridge_probed) begin
      fail("no monitor is bound into ahb_slave and register_bridge, so the reset rules can't be checked");
    end
    pulse_checks = 1'b1;

    // the case that failed before the repair
    pulse_trial(PULSE_CHAINED, 0.17, 0.9, 1'b1);

    // pulses across the transfer, spread by the golden ratio
    for (int i = 0; i < PULSE_TRIALS; i++) begin
      kind = i % 3;
      spread = i * 0.6180339887;
      spread -= $floor(spread);
      offset = kind == PULSE_CHAINED ? -9.0 + 189.0 * spread : -29.0 + 209.0 * spread;
      pulse_trial(kind, offset, widths[(i / 3) % 7], 1'b0);
    end

    // transfers at each hclk edge after the release
    foreach (release_widths[w]) begin
      foreach (leads[l]) begin
        for (int edge_number = 1; edge_number <= RELEASE_EDGES; edge_number++) begin
          release_trial(release_widths[w], leads[l], edge_number);
        end
      end
    end
    pulse_checks = 1'b0;

    $display("%0d pulses against transfers: %0d ended with ERROR, %0d OKAY", PULSE_TRIALS + 1, pulse_errors,
             pulse_okays);
    $display("%0d requests rose, %0d before the slave saw the latest core reset", request_rises, stale_requests);
    $display("OKAY writes: %0d carried out after the reset, %0d before a reset that fell while they waited",
             written_after_reset, written_before_reset);
    $display("the earliest such fall came %0.2f ns before the edge that ended the transfer", reset_lead_ns);
    $display("%0d changes of the bridge response checked", response_changes);
    line = "";
    for (int edge_number = 1; edge_number <= RELEASE_EDGES; edge_number++) begin
      line = {line, $sformatf(" %0d:%0d/%0d", edge_number, edge_errors[edge_number], edge_served[edge_number])};
    end
    $display("transfers taken at hclk edge n after rst_n rose, n:ERROR/served%s", line);
    $display("%0d transfers after a release: %0d ERROR, %0d served; last ERROR at edge %0d, first served at edge %0d",
             release_errors + release_served, release_errors, release_served, last_error_edge, first_served_edge);
    $display("FIGURE release_last_error_edge %0d", last_error_edge);
    $display("FIGURE release_first_served_edge %0d", first_served_edge);
    if (stale_requests == 0) begin
      fail("no request rose before the slave saw a core reset, so that rule was not exercised");
    end
    if (response_changes == 0) begin
      fail("the bridge response never changed, so that rule was not exercised");
    end
    if (release_errors == 0 || release_served == 0) begin
      fail("the transfers after a release did not give both responses");
    end
  endtask
