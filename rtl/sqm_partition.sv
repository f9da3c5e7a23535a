`ifdef SQM24
module sqm24_partition (
`else
module sqm_partition (
`endif
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  partition_id,
  input  logic        nulled_in_valid,
  input  logic [11:0] nulled_in_i,
  input  logic [11:0] nulled_in_q,
  input  logic [31:0] nulled_in_time,
  output logic        nulled_out_valid,
  output logic [11:0] nulled_out_i,
  output logic [11:0] nulled_out_q,
  output logic [31:0] nulled_out_time,
  input  logic        cfg_req_in_valid,
  input  logic        cfg_req_in_write,
  input  logic [15:0] cfg_req_in_addr,
  input  logic [31:0] cfg_req_in_wdata,
  output logic        cfg_req_out_valid,
  output logic        cfg_req_out_write,
  output logic [15:0] cfg_req_out_addr,
  output logic [31:0] cfg_req_out_wdata,
  output logic        cfg_rsp_out_valid,
  output logic        cfg_rsp_out_error,
  output logic [31:0] cfg_rsp_out_rdata,
  input  logic        cfg_rsp_in_valid,
  input  logic        cfg_rsp_in_error,
  input  logic [31:0] cfg_rsp_in_rdata,
  input  logic [63:0] dump_in_tdata,
  input  logic        dump_in_tvalid,
  input  logic        dump_in_tlast,
  output logic        dump_in_tready,
  output logic [63:0] dump_out_tdata,
  output logic        dump_out_tvalid,
  output logic        dump_out_tlast,
  input  logic        dump_out_tready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int CHANNELS = sqm_pkg::CHANNELS_PER_PARTITION;
  localparam logic [5:0] QUIET_CYCLES = 6'd32;

  typedef enum logic [1:0] {
    RUN,
    QUIESCE,
    TEST
  } bist_state_t;

  logic [1:0]                partition_id_edge;
  logic                      sample_valid;
  logic [11:0]               sample_i;
  logic [11:0]               sample_q;
  logic [31:0]               sample_time;
  logic                      bist_start_edge;

  logic [CHANNELS-1:0]       channel_reg_write;
  logic [3:0]                reg_index;
  logic [31:0]               reg_wdata;
  logic [CHANNELS-1:0][31:0] channel_reg_rdata;
  logic [CHANNELS-1:0]       queue_reg_read;
  logic [CHANNELS-1:0]       queue_reg_write;
  logic [CHANNELS-1:0]       queue_reg_ack;
  logic [CHANNELS-1:0][31:0] queue_reg_rdata;
  logic                      config_idle;

  logic [CHANNELS-1:0]       tap_valid;
  logic [CHANNELS-1:0][3:0]  tap_index;
  logic [CHANNELS-1:0][31:0] tap_data;
  logic [CHANNELS-1:0]       dump_done;
  logic [CHANNELS-1:0][31:0] dump_time;
  logic [CHANNELS-1:0][7:0]  dump_flags;

  logic [CHANNELS-1:0]       record_pending;
  logic [CHANNELS-1:0][63:0] record_header;
  logic [CHANNELS-1:0]       record_start;
  logic [CHANNELS-1:0]       record_word_valid;
  logic [CHANNELS-1:0][31:0] record_word;
  logic [CHANNELS-1:0]       record_drop;
  logic [CHANNELS-1:0][31:0] sram_rdata;

  logic [63:0]               packer_tdata;
  logic                      packer_tvalid;
  logic                      packer_tlast;
  logic                      packer_tready;
  logic                      packer_busy;
  logic                      chain_idle;

  bist_state_t               bist_state;
  logic [5:0]                quiet_count;
  logic                      quiet;
  logic                      halt;
  logic                      close_input;
  logic                      controller_start;
  logic                      controller_done;
  logic                      controller_fail;
  logic                      bist_enable;
  logic                      bist_enable_last;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [7:0]                bist_addr;
  logic [31:0]               bist_wdata;

  // west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_id_edge <= '0;
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      sample_time <= '0;
      bist_start_edge <= 1'b0;
    end else begin
      partition_id_edge <= partition_id;
      sample_valid <= nulled_in_valid;
      sample_i <= nulled_in_i;
      sample_q <= nulled_in_q;
      sample_time <= nulled_in_time;
      bist_start_edge <= bist_start;
    end
  end

  // east edge: samples on to the next partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nulled_out_valid <= 1'b0;
      nulled_out_i <= '0;
      nulled_out_q <= '0;
      nulled_out_time <= '0;
    end else begin
      nulled_out_valid <= sample_valid;
      nulled_out_i <= sample_i;
      nulled_out_q <= sample_q;
      nulled_out_time <= sample_time;
    end
  end

  // register requests and responses
  config_node #(
    .CHANNELS (CHANNELS)
  ) u_config_node (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_id      (partition_id_edge),
    .cfg_req_in_valid  (cfg_req_in_valid),
    .cfg_req_in_write  (cfg_req_in_write),
    .cfg_req_in_addr   (cfg_req_in_addr),
    .cfg_req_in_wdata  (cfg_req_in_wdata),
    .cfg_req_out_valid (cfg_req_out_valid),
    .cfg_req_out_write (cfg_req_out_write),
    .cfg_req_out_addr  (cfg_req_out_addr),
    .cfg_req_out_wdata (cfg_req_out_wdata),
    .cfg_rsp_out_valid (cfg_rsp_out_valid),
    .cfg_rsp_out_error (cfg_rsp_out_error),
    .cfg_rsp_out_rdata (cfg_rsp_out_rdata),
    .cfg_rsp_in_valid  (cfg_rsp_in_valid),
    .cfg_rsp_in_error  (cfg_rsp_in_error),
    .cfg_rsp_in_rdata  (cfg_rsp_in_rdata),
    .channel_reg_write (channel_reg_write),
    .reg_index         (reg_index),
    .reg_wdata         (reg_wdata),
    .channel_reg_rdata (channel_reg_rdata),
    .queue_reg_read    (queue_reg_read),
    .queue_reg_write   (queue_reg_write),
    .queue_reg_ack     (queue_reg_ack),
    .queue_reg_rdata   (queue_reg_rdata),
    .idle              (config_idle)
  );

  // channels and their history memories
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    tracking_channel #(
      .CHANNEL (channel)
    ) u_tracking_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .sample_valid (sample_valid),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .sample_time  (sample_time),
      .reg_write    (channel_reg_write[channel]),
      .reg_index    (reg_index),
      .reg_wdata    (reg_wdata),
      .reg_rdata    (channel_reg_rdata[channel]),
      .halt         (halt),
      .tap_valid    (tap_valid[channel]),
      .tap_index    (tap_index[channel]),
      .tap_data     (tap_data[channel]),
      .dump_done    (dump_done[channel]),
      .dump_time    (dump_time[channel]),
      .dump_flags   (dump_flags[channel])
    );

    history_queue #(
      .CHANNEL (channel)
    ) u_history_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .partition_id      (partition_id_edge),
      .tap_valid         (tap_valid[channel]),
      .tap_index         (tap_index[channel]),
      .tap_data          (tap_data[channel]),
      .dump_done         (dump_done[channel]),
      .dump_time         (dump_time[channel]),
      .dump_flags        (dump_flags[channel]),
      .reg_read          (queue_reg_read[channel]),
      .reg_write         (queue_reg_write[channel]),
      .reg_index         (reg_index),
      .reg_wdata         (reg_wdata),
      .reg_ack           (queue_reg_ack[channel]),
      .reg_rdata         (queue_reg_rdata[channel]),
      .record_pending    (record_pending[channel]),
      .record_header     (record_header[channel]),
      .record_start      (record_start[channel]),
      .record_word_valid (record_word_valid[channel]),
      .record_word       (record_word[channel]),
      .record_drop       (record_drop[channel]),
      .bist_enable       (bist_enable),
      .bist_men          (bist_men),
      .bist_wen          (bist_wen),
      .bist_ren          (bist_ren),
      .bist_addr         (bist_addr),
      .bist_wdata        (bist_wdata),
      .sram_rdata        (sram_rdata[channel])
    );
  end

  // records
  dump_packer #(
    .CHANNELS (CHANNELS)
  ) u_dump_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .stop              (halt),
    .busy              (packer_busy),
    .record_pending    (record_pending),
    .record_header     (record_header),
    .record_start      (record_start),
    .record_word_valid (record_word_valid),
    .record_word       (record_word),
    .record_drop       (record_drop),
    .out_tdata         (packer_tdata),
    .out_tvalid        (packer_tvalid),
    .out_tlast         (packer_tlast),
    .out_tready        (packer_tready)
  );

  dump_chain u_dump_chain (
    .clk             (clk),
    .rst_n           (rst_n),
    .dump_in_tdata   (dump_in_tdata),
    .dump_in_tvalid  (dump_in_tvalid),
    .dump_in_tlast   (dump_in_tlast),
    .dump_in_tready  (dump_in_tready),
    .local_tdata     (packer_tdata),
    .local_tvalid    (packer_tvalid),
    .local_tlast     (packer_tlast),
    .local_tready    (packer_tready),
    .dump_out_tdata  (dump_out_tdata),
    .dump_out_tvalid (dump_out_tvalid),
    .dump_out_tlast  (dump_out_tlast),
    .dump_out_tready (dump_out_tready),
    .hold_local      (halt),
    .close_input     (close_input),
    .idle            (chain_idle)
  );

  // memory test
  // the channels are halted first, and the test starts once no tap word has come for QUIET_CYCLES cycles,
  // no read-out or register access is in progress and the record streams are idle at a record boundary
  assign halt = (bist_state != RUN);
  assign quiet = (quiet_count == QUIET_CYCLES);
  assign close_input = ((bist_state == QUIESCE) & quiet) | (bist_state == TEST);
  assign controller_start = (bist_state == TEST) & bist_start_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= RUN;
      quiet_count <= '0;
      bist_enable_last <= 1'b0;
    end else begin
      bist_enable_last <= bist_enable;
      case (bist_state)
        RUN: begin
          quiet_count <= '0;
          if (bist_start_edge) begin
            bist_state <= QUIESCE;
          end
        end
        QUIESCE: begin
          if (|tap_valid) begin
            quiet_count <= '0;
          end else if (!quiet) begin
            quiet_count <= quiet_count + 6'd1;
          end
          if (!bist_start_edge) begin
            bist_state <= RUN;
          end else if (quiet & ~packer_busy & chain_idle & config_idle) begin
            bist_state <= TEST;
          end
        end
        TEST: begin
          if (!bist_start_edge & ~bist_enable & ~bist_enable_last) begin
            bist_state <= RUN;
          end
        end
        default: begin
          bist_state <= RUN;
        end
      endcase
    end
  end

  mbist_controller #(
    .N (CHANNELS)
  ) u_mbist_controller (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (controller_start),
    .done        (controller_done),
    .fail        (controller_fail),
    .fail_map    (),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (sram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= controller_done & bist_start_edge;
      bist_fail <= controller_done & bist_start_edge & controller_fail;
    end
  end

  // scan chains are inserted by the flow
  assign scan_out = '0;

endmodule
