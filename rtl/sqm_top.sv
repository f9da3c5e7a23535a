// the SQM-24 build names its levels apart, so that both sizes harden side by side
`ifdef SQM24
`define SQM_PARTITION sqm24_partition
module sqm24_top (
`else
`define SQM_PARTITION sqm_partition
module sqm_top (
`endif
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_sample_tdata,
  input  logic         s_axis_sample_tvalid,
  output logic [23:0]  m_axis_nulled_tdata,
  output logic         m_axis_nulled_tvalid,
  output logic         m_axis_nulled_tuser,
  output logic [63:0]  m_axis_dump_tdata,
  output logic         m_axis_dump_tvalid,
  output logic         m_axis_dump_tlast,
  input  logic         m_axis_dump_tready,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo
);

  // resets
  logic         system_rst_n;
  logic         core_reset_request_n;
  logic         core_rst_n;
  logic         register_rst_n;
  logic         covariance_rst_n;
  logic         ring_rst_n;
  logic         solver_rst_n;
  logic         combiner_rst_n;
  logic         east_rst_n;
  logic         nw_rst_n;
  logic         ne_rst_n;
  logic         sw_rst_n;
  logic         se_rst_n;

  // register path
  logic         request;
  logic         request_write;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         core_acknowledge;
  logic         core_idle;
  logic         core_down;
  logic         core_epoch;
  logic         reset_acknowledge;
  logic         request_tag;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic         req_valid;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;
  logic         config_idle;
  logic         adapt_enable;
  logic [15:0]  lambda;
  logic [15:0]  diag_load;
  logic         overrun_clear;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [15:0]  cfg_req_addr;
  logic [31:0]  cfg_req_wdata;

  // samples, covariance and weights
  logic         sample_valid;
  logic [127:0] sample_data;
  logic [31:0]  sample_time;
  logic         overrun;
  logic         snapshot_valid;
  logic [3:0]   snapshot_index;
  logic [127:0] snapshot_data;
  logic         snapshot_written;
  logic [3:0]   newest_slot;
  logic [3:0]   valid_count;
  logic         ring_busy;
  logic         ring_rd_en;
  logic [7:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;
  logic         solver_start;
  logic         solver_busy;
  logic         weights_valid;
  logic [255:0] weights;
  logic         nulled_valid;
  logic [11:0]  nulled_i;
  logic [11:0]  nulled_q;
  logic [31:0]  nulled_time;
  logic         nulled_first;
  logic         weights_switched;
  logic [255:0] active_weights;

  // partition rows
  logic         nw_nulled_valid;
  logic [11:0]  nw_nulled_i;
  logic [11:0]  nw_nulled_q;
  logic [31:0]  nw_nulled_time;
  logic         sw_nulled_valid;
  logic [11:0]  sw_nulled_i;
  logic [11:0]  sw_nulled_q;
  logic [31:0]  sw_nulled_time;
  logic         nw_cfg_req_valid;
  logic         nw_cfg_req_write;
  logic [15:0]  nw_cfg_req_addr;
  logic [31:0]  nw_cfg_req_wdata;
  logic         sw_cfg_req_valid;
  logic         sw_cfg_req_write;
  logic [15:0]  sw_cfg_req_addr;
  logic [31:0]  sw_cfg_req_wdata;
  logic         nw_rsp_valid;
  logic         nw_rsp_error;
  logic [31:0]  nw_rsp_rdata;
  logic         ne_rsp_valid;
  logic         ne_rsp_error;
  logic [31:0]  ne_rsp_rdata;
  logic         sw_rsp_valid;
  logic         sw_rsp_error;
  logic [31:0]  sw_rsp_rdata;
  logic         se_rsp_valid;
  logic         se_rsp_error;
  logic [31:0]  se_rsp_rdata;
  logic         north_rsp_valid;
  logic         north_rsp_error;
  logic [31:0]  north_rsp_rdata;
  logic         south_rsp_valid;
  logic         south_rsp_error;
  logic [31:0]  south_rsp_rdata;
  logic [63:0]  nw_dump_tdata;
  logic         nw_dump_tvalid;
  logic         nw_dump_tlast;
  logic         nw_dump_tready;
  logic [63:0]  ne_dump_tdata;
  logic         ne_dump_tvalid;
  logic         ne_dump_tlast;
  logic         ne_dump_tready;
  logic [63:0]  sw_dump_tdata;
  logic         sw_dump_tvalid;
  logic         sw_dump_tlast;
  logic         sw_dump_tready;
  logic [63:0]  se_dump_tdata;
  logic         se_dump_tvalid;
  logic         se_dump_tlast;
  logic         se_dump_tready;
  logic         stream_idle;
  logic [7:0]   nw_scan_out;
  logic [7:0]   sw_scan_out;

  // memory test
  logic         mbist_start;
  logic [10:0]  mbist_status;
  logic         quiesce;
  logic         bist_core_reset;
  logic         test_start;
  logic         ring_done;
  logic [3:0]   ring_fail_map;
  logic [3:0]   partition_done;
  logic [3:0]   partition_fail;
  logic [3:0]   held_partition_done;
  logic [3:0]   held_partition_fail;
  logic         ring_bist_enable;
  logic         ring_bist_men;
  logic         ring_bist_wen;
  logic         ring_bist_ren;
  logic [7:0]   ring_bist_addr;
  logic [31:0]  ring_bist_wdata;
  logic [127:0] ring_bist_rdata;

  // core reset
  // the sequencer takes the pin reset alone, because its results must outlive the core reset that ends a test
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (system_rst_n)
  );

  assign core_reset_request_n = rst_n & (~bist_core_reset | test_mode);

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_reset_request_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  // unit resets
  // every unit but the sample ingress takes the core reset through a register of its own, so that its tree
  // starts beside its logic. The ingress stays on the synchronizer, which keeps the first accepted vector
  // at the third clk edge after the release.
  reset_stage u_register_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (register_rst_n)
  );

  reset_stage u_covariance_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (covariance_rst_n)
  );

  reset_stage u_ring_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (ring_rst_n)
  );

  reset_stage u_solver_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (solver_rst_n)
  );

  reset_stage u_combiner_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (combiner_rst_n)
  );

  reset_stage u_east_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (east_rst_n)
  );

  // partition resets
  // each partition's reset tree starts at its own register by the partition's west edge, so that the wire
  // from the core synchronizer has a cycle to itself
  reset_stage u_partition_nw_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (nw_rst_n)
  );

  reset_stage u_partition_ne_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (ne_rst_n)
  );

  reset_stage u_partition_sw_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (sw_rst_n)
  );

  reset_stage u_partition_se_reset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (se_rst_n)
  );

  // register access
  ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_rst_n        (core_rst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .request           (request),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .core_acknowledge  (core_acknowledge),
    .core_idle         (core_idle),
    .core_down         (core_down),
    .core_epoch        (core_epoch),
    .reset_acknowledge (reset_acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata)
  );

  register_bridge u_register_bridge (
    .clk               (clk),
    .rst_n             (register_rst_n),
    .hresetn           (hresetn),
    .request           (request),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .reset_acknowledge (reset_acknowledge),
    .core_acknowledge  (core_acknowledge),
    .core_idle         (core_idle),
    .core_down         (core_down),
    .core_epoch        (core_epoch),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .rsp_valid         (rsp_valid),
    .rsp_error         (rsp_error),
    .rsp_rdata         (rsp_rdata)
  );

  config_master u_config_master (
    .clk              (clk),
    .rst_n            (register_rst_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_error        (rsp_error),
    .rsp_rdata        (rsp_rdata),
    .quiesce          (quiesce),
    .idle             (config_idle),
    .adapt_enable     (adapt_enable),
    .lambda           (lambda),
    .diag_load        (diag_load),
    .valid_count      (valid_count),
    .overrun          (overrun),
    .overrun_clear    (overrun_clear),
    .bist_done        (mbist_status[0]),
    .bist_fail        (mbist_status[1]),
    .sample_valid     (sample_valid),
    .sample_time      (sample_time),
    .weights_switched (weights_switched),
    .nulled_valid     (nulled_valid),
    .nulled_first     (nulled_first),
    .active_weights   (active_weights),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .north_rsp_valid  (north_rsp_valid),
    .north_rsp_error  (north_rsp_error),
    .north_rsp_rdata  (north_rsp_rdata),
    .south_rsp_valid  (south_rsp_valid),
    .south_rsp_error  (south_rsp_error),
    .south_rsp_rdata  (south_rsp_rdata)
  );

  // partition responses
  // registered once on the long way from the partitions to the config master
  always_ff @(posedge clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      north_rsp_valid <= 1'b0;
      north_rsp_error <= 1'b0;
      south_rsp_valid <= 1'b0;
      south_rsp_error <= 1'b0;
    end else begin
      north_rsp_valid <= nw_rsp_valid;
      north_rsp_error <= nw_rsp_error;
      south_rsp_valid <= sw_rsp_valid;
      south_rsp_error <= sw_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (nw_rsp_valid) begin
      north_rsp_rdata <= nw_rsp_rdata;
    end
    if (sw_rsp_valid) begin
      south_rsp_rdata <= sw_rsp_rdata;
    end
  end

  // sample path
  sample_ingress u_sample_ingress (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .hold                 (quiesce),
    .overrun_clear        (overrun_clear),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .sample_time          (sample_time),
    .overrun              (overrun)
  );

  covariance_accumulator u_covariance_accumulator (
    .clk            (clk),
    .rst_n          (covariance_rst_n),
    .test_mode      (test_mode),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .block_offset   (sample_time[9:0]),
    .snapshot_index (snapshot_index),
    .snapshot_valid (snapshot_valid),
    .snapshot_data  (snapshot_data)
  );

  // clear is not driven here because the core reset that ends a memory test clears the ring
  snapshot_ring u_snapshot_ring (
    .clk              (clk),
    .rst_n            (ring_rst_n),
    .clear            (1'b0),
    .snapshot_valid   (snapshot_valid),
    .snapshot_index   (snapshot_index),
    .snapshot_data    (snapshot_data),
    .snapshot_written (snapshot_written),
    .newest_slot      (newest_slot),
    .valid_count      (valid_count),
    .busy             (ring_busy),
    .ring_rd_en       (ring_rd_en),
    .ring_rd_addr     (ring_rd_addr),
    .ring_rd_data     (ring_rd_data),
    .bist_enable      (ring_bist_enable),
    .bist_men         (ring_bist_men),
    .bist_wen         (ring_bist_wen),
    .bist_ren         (ring_bist_ren),
    .bist_addr        (ring_bist_addr),
    .bist_wdata       (ring_bist_wdata),
    .bist_rdata       (ring_bist_rdata)
  );

  assign solver_start = snapshot_written & adapt_enable & ~quiesce;

  weight_solver u_weight_solver (
    .clk           (clk),
    .rst_n         (solver_rst_n),
    .test_mode     (test_mode),
    .start         (solver_start),
    .valid_count   (valid_count),
    .newest_slot   (newest_slot),
    .lambda        (lambda),
    .diag_load     (diag_load),
    .ring_rd_en    (ring_rd_en),
    .ring_rd_addr  (ring_rd_addr),
    .ring_rd_data  (ring_rd_data),
    .weights_valid (weights_valid),
    .weights       (weights),
    .busy          (solver_busy)
  );

  combiner u_combiner (
    .clk              (clk),
    .rst_n            (combiner_rst_n),
    .test_mode        (test_mode),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_time      (sample_time),
    .weights_valid    (weights_valid),
    .weights          (weights),
    .nulled_valid     (nulled_valid),
    .nulled_i         (nulled_i),
    .nulled_q         (nulled_q),
    .nulled_time      (nulled_time),
    .nulled_first     (nulled_first),
    .weights_switched (weights_switched),
    .active_weights   (active_weights)
  );

  // east output register
  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      m_axis_nulled_tvalid <= 1'b0;
      m_axis_nulled_tuser <= 1'b0;
    end else begin
      m_axis_nulled_tvalid <= nulled_valid;
      m_axis_nulled_tuser <= nulled_valid & nulled_first;
    end
  end

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      m_axis_nulled_tdata <= '0;
    end else if (nulled_valid) begin
      m_axis_nulled_tdata <= {nulled_q, nulled_i};
    end
  end

  // north row
  `SQM_PARTITION u_partition_nw (
    .clk               (clk),
    .rst_n             (nw_rst_n),
    .partition_id      (2'd0),
    .nulled_in_valid   (nulled_valid),
    .nulled_in_i       (nulled_i),
    .nulled_in_q       (nulled_q),
    .nulled_in_time    (nulled_time),
    .nulled_out_valid  (nw_nulled_valid),
    .nulled_out_i      (nw_nulled_i),
    .nulled_out_q      (nw_nulled_q),
    .nulled_out_time   (nw_nulled_time),
    .cfg_req_in_valid  (cfg_req_valid),
    .cfg_req_in_write  (cfg_req_write),
    .cfg_req_in_addr   (cfg_req_addr),
    .cfg_req_in_wdata  (cfg_req_wdata),
    .cfg_req_out_valid (nw_cfg_req_valid),
    .cfg_req_out_write (nw_cfg_req_write),
    .cfg_req_out_addr  (nw_cfg_req_addr),
    .cfg_req_out_wdata (nw_cfg_req_wdata),
    .cfg_rsp_out_valid (nw_rsp_valid),
    .cfg_rsp_out_error (nw_rsp_error),
    .cfg_rsp_out_rdata (nw_rsp_rdata),
    .cfg_rsp_in_valid  (ne_rsp_valid),
    .cfg_rsp_in_error  (ne_rsp_error),
    .cfg_rsp_in_rdata  (ne_rsp_rdata),
    .dump_in_tdata     (64'd0),
    .dump_in_tvalid    (1'b0),
    .dump_in_tlast     (1'b0),
    .dump_in_tready    (),
    .dump_out_tdata    (nw_dump_tdata),
    .dump_out_tvalid   (nw_dump_tvalid),
    .dump_out_tlast    (nw_dump_tlast),
    .dump_out_tready   (nw_dump_tready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (nw_scan_out),
    .bist_start        (test_start),
    .bist_done         (partition_done[0]),
    .bist_fail         (partition_fail[0])
  );

  `SQM_PARTITION u_partition_ne (
    .clk               (clk),
    .rst_n             (ne_rst_n),
    .partition_id      (2'd1),
    .nulled_in_valid   (nw_nulled_valid),
    .nulled_in_i       (nw_nulled_i),
    .nulled_in_q       (nw_nulled_q),
    .nulled_in_time    (nw_nulled_time),
    .nulled_out_valid  (),
    .nulled_out_i      (),
    .nulled_out_q      (),
    .nulled_out_time   (),
    .cfg_req_in_valid  (nw_cfg_req_valid),
    .cfg_req_in_write  (nw_cfg_req_write),
    .cfg_req_in_addr   (nw_cfg_req_addr),
    .cfg_req_in_wdata  (nw_cfg_req_wdata),
    .cfg_req_out_valid (),
    .cfg_req_out_write (),
    .cfg_req_out_addr  (),
    .cfg_req_out_wdata (),
    .cfg_rsp_out_valid (ne_rsp_valid),
    .cfg_rsp_out_error (ne_rsp_error),
    .cfg_rsp_out_rdata (ne_rsp_rdata),
    .cfg_rsp_in_valid  (1'b0),
    .cfg_rsp_in_error  (1'b0),
    .cfg_rsp_in_rdata  (32'd0),
    .dump_in_tdata     (nw_dump_tdata),
    .dump_in_tvalid    (nw_dump_tvalid),
    .dump_in_tlast     (nw_dump_tlast),
    .dump_in_tready    (nw_dump_tready),
    .dump_out_tdata    (ne_dump_tdata),
    .dump_out_tvalid   (ne_dump_tvalid),
    .dump_out_tlast    (ne_dump_tlast),
    .dump_out_tready   (ne_dump_tready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (nw_scan_out),
    .scan_out          (scan_out[7:0]),
    .bist_start        (test_start),
    .bist_done         (partition_done[1]),
    .bist_fail         (partition_fail[1])
  );

  // south row
  `SQM_PARTITION u_partition_sw (
    .clk               (clk),
    .rst_n             (sw_rst_n),
    .partition_id      (2'd2),
    .nulled_in_valid   (nulled_valid),
    .nulled_in_i       (nulled_i),
    .nulled_in_q       (nulled_q),
    .nulled_in_time    (nulled_time),
    .nulled_out_valid  (sw_nulled_valid),
    .nulled_out_i      (sw_nulled_i),
    .nulled_out_q      (sw_nulled_q),
    .nulled_out_time   (sw_nulled_time),
    .cfg_req_in_valid  (cfg_req_valid),
    .cfg_req_in_write  (cfg_req_write),
    .cfg_req_in_addr   (cfg_req_addr),
    .cfg_req_in_wdata  (cfg_req_wdata),
    .cfg_req_out_valid (sw_cfg_req_valid),
    .cfg_req_out_write (sw_cfg_req_write),
    .cfg_req_out_addr  (sw_cfg_req_addr),
    .cfg_req_out_wdata (sw_cfg_req_wdata),
    .cfg_rsp_out_valid (sw_rsp_valid),
    .cfg_rsp_out_error (sw_rsp_error),
    .cfg_rsp_out_rdata (sw_rsp_rdata),
    .cfg_rsp_in_valid  (se_rsp_valid),
    .cfg_rsp_in_error  (se_rsp_error),
    .cfg_rsp_in_rdata  (se_rsp_rdata),
    .dump_in_tdata     (64'd0),
    .dump_in_tvalid    (1'b0),
    .dump_in_tlast     (1'b0),
    .dump_in_tready    (),
    .dump_out_tdata    (sw_dump_tdata),
    .dump_out_tvalid   (sw_dump_tvalid),
    .dump_out_tlast    (sw_dump_tlast),
    .dump_out_tready   (sw_dump_tready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (sw_scan_out),
    .bist_start        (test_start),
    .bist_done         (partition_done[2]),
    .bist_fail         (partition_fail[2])
  );

  `SQM_PARTITION u_partition_se (
    .clk               (clk),
    .rst_n             (se_rst_n),
    .partition_id      (2'd3),
    .nulled_in_valid   (sw_nulled_valid),
    .nulled_in_i       (sw_nulled_i),
    .nulled_in_q       (sw_nulled_q),
    .nulled_in_time    (sw_nulled_time),
    .nulled_out_valid  (),
    .nulled_out_i      (),
    .nulled_out_q      (),
    .nulled_out_time   (),
    .cfg_req_in_valid  (sw_cfg_req_valid),
    .cfg_req_in_write  (sw_cfg_req_write),
    .cfg_req_in_addr   (sw_cfg_req_addr),
    .cfg_req_in_wdata  (sw_cfg_req_wdata),
    .cfg_req_out_valid (),
    .cfg_req_out_write (),
    .cfg_req_out_addr  (),
    .cfg_req_out_wdata (),
    .cfg_rsp_out_valid (se_rsp_valid),
    .cfg_rsp_out_error (se_rsp_error),
    .cfg_rsp_out_rdata (se_rsp_rdata),
    .cfg_rsp_in_valid  (1'b0),
    .cfg_rsp_in_error  (1'b0),
    .cfg_rsp_in_rdata  (32'd0),
    .dump_in_tdata     (sw_dump_tdata),
    .dump_in_tvalid    (sw_dump_tvalid),
    .dump_in_tlast     (sw_dump_tlast),
    .dump_in_tready    (sw_dump_tready),
    .dump_out_tdata    (se_dump_tdata),
    .dump_out_tvalid   (se_dump_tvalid),
    .dump_out_tlast    (se_dump_tlast),
    .dump_out_tready   (se_dump_tready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (sw_scan_out),
    .scan_out          (scan_out[15:8]),
    .bist_start        (test_start),
    .bist_done         (partition_done[3]),
    .bist_fail         (partition_fail[3])
  );

  // scan chain 16 holds the hclk flops, stitched by the flow
  assign scan_out[16] = 1'b0;

  // east strip
  dump_merge u_dump_merge (
    .clk                (clk),
    .rst_n              (east_rst_n),
    .north_tdata        (ne_dump_tdata),
    .north_tvalid       (ne_dump_tvalid),
    .north_tlast        (ne_dump_tlast),
    .north_tready       (ne_dump_tready),
    .south_tdata        (se_dump_tdata),
    .south_tvalid       (se_dump_tvalid),
    .south_tlast        (se_dump_tlast),
    .south_tready       (se_dump_tready),
    .m_axis_dump_tdata  (m_axis_dump_tdata),
    .m_axis_dump_tvalid (m_axis_dump_tvalid),
    .m_axis_dump_tlast  (m_axis_dump_tlast),
    .m_axis_dump_tready (m_axis_dump_tready),
    .idle               (stream_idle)
  );

  // memory test
  mbist_controller #(
    .N (4)
  ) u_ring_mbist (
    .clk         (clk),
    .rst_n       (ring_rst_n),
    .start       (test_start),
    .done        (ring_done),
    .fail        (),
    .fail_map    (ring_fail_map),
    .bist_enable (ring_bist_enable),
    .bist_men    (ring_bist_men),
    .bist_wen    (ring_bist_wen),
    .bist_ren    (ring_bist_ren),
    .bist_addr   (ring_bist_addr),
    .bist_wdata  (ring_bist_wdata),
    .bist_rdata  (ring_bist_rdata)
  );

  // partition test results
  // registered once on the long way from the east partitions to the sequencer
  always_ff @(posedge clk or negedge system_rst_n) begin
    if (!system_rst_n) begin
      held_partition_done <= '0;
      held_partition_fail <= '0;
    end else begin
      held_partition_done <= partition_done;
      held_partition_fail <= partition_fail;
    end
  end

  mbist_sequencer u_mbist_sequencer (
    .clk             (clk),
    .rst_n           (system_rst_n),
    .start_request   (mbist_start),
    .config_idle     (config_idle),
    .solver_busy     (solver_busy),
    .ring_busy       (ring_busy),
    .stream_idle     (stream_idle),
    .quiesce         (quiesce),
    .test_start      (test_start),
    .ring_done       (ring_done),
    .ring_fail_map   (ring_fail_map),
    .partition_done  (held_partition_done),
    .partition_fail  (held_partition_fail),
    .core_reset      (bist_core_reset),
    .status          (mbist_status)
  );

  jtag_tap u_jtag_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_start  (mbist_start),
    .mbist_status (mbist_status)
  );

endmodule

`undef SQM_PARTITION
