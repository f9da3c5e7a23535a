module history_queue #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  partition_id,
  input  logic        tap_valid,
  input  logic [3:0]  tap_index,
  input  logic [31:0] tap_data,
  input  logic        dump_done,
  input  logic [31:0] dump_time,
  input  logic [7:0]  dump_flags,
  input  logic        reg_read,
  input  logic        reg_write,
  input  logic [3:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        record_pending,
  output logic [63:0] record_header,
  input  logic        record_start,
  output logic        record_word_valid,
  output logic [31:0] record_word,
  output logic        record_drop,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] sram_rdata
);

  localparam int DEPTH = 4;
  localparam logic [3:0] INDEX_STATUS = 4'd6;
  localparam logic [3:0] INDEX_HISTORY_INDEX = 4'd7;
  localparam logic [3:0] INDEX_HISTORY_DATA = 4'd8;

  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        full;
  logic        push;
  logic        pop;
  logic        drop_oldest;
  logic        flush;
  logic [15:0] write_sequence;
  logic [15:0] head_sequence;
  logic [15:0] newest_sequence;
  logic        dump_seen;
  logic [15:0] lost;
  logic [2:0]  lost_increment;
  logic [2:0]  lost_increment_last;
  logic [16:0] lost_sum;
  logic [7:0]  global_channel;
  logic [31:0] entry_time [DEPTH];
  logic [7:0]  entry_flags [DEPTH];

  logic        access_blocked;
  logic        bist_enable_last;
  logic        tap_write;
  logic        readout_active;
  logic [3:0]  readout_slot;
  logic [3:0]  readout_tap;
  logic        readout_issue;
  logic        readout_overwrite;
  logic [2:0]  readout_stage;
  logic        data_pending;
  logic        data_issue;
  logic [2:0]  data_stage;
  logic [7:0]  history_index;

  logic        command_enable;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;

  logic        register_request;
  logic        data_read;

  // header queue
  // entries hold consecutive sequence numbers, so only the head's sequence is derived
  assign full = (count == 3'(DEPTH));
  assign flush = bist_enable;
  assign push = dump_done;
  assign pop = record_start & (count != 3'd0);
  assign drop_oldest = push & full & ~pop;
  assign tail = head + count[1:0];
  assign head_sequence = write_sequence - 16'(count);
  assign newest_sequence = dump_seen ? (write_sequence - 16'd1) : 16'd0;

  always_comb begin
    count_next = count;
    if (flush) begin
      count_next = 3'd0;
    end else if (push & ~pop & ~full) begin
      count_next = count + 3'd1;
    end else if (pop & ~push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      write_sequence <= '0;
      dump_seen <= 1'b0;
    end else begin
      count <= count_next;
      if (flush) begin
        head <= '0;
      end else if (pop | drop_oldest) begin
        head <= head + 2'd1;
      end
      if (push) begin
        write_sequence <= write_sequence + 16'd1;
        dump_seen <= 1'b1;
      end
    end
  end

  // entries load only at a dump
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] time_value;
    logic [7:0]  flags_value;

    assign entry_load = push & (tail == 2'(entry));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_value <= '0;
        flags_value <= '0;
      end else begin
        time_value <= dump_time;
        flags_value <= dump_flags;
      end
    end

    assign entry_time[entry] = time_value;
    assign entry_flags[entry] = flags_value;
  end

  // lost records, added a cycle later to keep the adder off the arbitration path
  assign lost_increment = 3'(drop_oldest) + 3'(readout_overwrite) + (flush ? count : 3'd0);
  assign lost_sum = {1'b0, lost} + 17'(lost_increment_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_increment_last <= '0;
    end else begin
      lost_increment_last <= lost_increment;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else if (lost_sum[16]) begin
      lost <= 16'hFFFF;
    end else begin
      lost <= lost_sum[15:0];
    end
  end

  // head record
  assign global_channel = 8'(partition_id) * 8'(sqm_pkg::CHANNELS_PER_PARTITION) + 8'(CHANNEL);
  assign record_pending = (count != 3'd0);
  assign record_header = {global_channel, entry_flags[head], head_sequence, entry_time[head]};

  // memory arbitration: tap writes, then record read-out, then register reads
  // no functional access while the test port is selected or in the cycle after it is released
  assign access_blocked = bist_enable | bist_enable_last;
  assign tap_write = tap_valid & ~access_blocked;
  assign readout_overwrite = readout_active & command_enable & command_write & (command_addr[7:4] == readout_slot);
  assign readout_issue = readout_active & ~readout_overwrite & ~tap_valid & ~access_blocked;
  assign data_issue = data_pending & ~readout_active & ~tap_valid & ~access_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_last <= 1'b0;
    end else begin
      bist_enable_last <= bist_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      command_addr <= '0;
    end else if (tap_write) begin
      command_enable <= 1'b1;
      command_write <= 1'b1;
      command_addr <= {write_sequence[3:0], tap_index};
    end else if (readout_issue) begin
      command_enable <= 1'b1;
      command_write <= 1'b0;
      command_addr <= {readout_slot, readout_tap};
    end else if (data_issue) begin
      command_enable <= 1'b1;
      command_write <= 1'b0;
      command_addr <= history_index;
    end else begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_wdata <= '0;
    end else begin
      command_wdata <= tap_data;
    end
  end

  // record read-out
  // a tap write into the slot being read tears the record, so the record is dropped and counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_slot <= '0;
      readout_tap <= '0;
    end else if (pop) begin
      readout_active <= 1'b1;
      readout_slot <= head_sequence[3:0];
      readout_tap <= '0;
    end else if (readout_overwrite) begin
      readout_active <= 1'b0;
    end else if (readout_issue) begin
      readout_tap <= readout_tap + 4'd1;
      readout_active <= (readout_tap != 4'd15);
    end
  end

  // read data is at the wrapper's output three cycles after the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_stage <= '0;
      record_drop <= 1'b0;
    end else begin
      readout_stage[0] <= readout_issue;
      readout_stage[1] <= readout_stage[0] & ~readout_overwrite;
      readout_stage[2] <= readout_stage[1] & ~readout_overwrite;
      record_drop <= readout_overwrite;
    end
  end

  assign record_word_valid = readout_stage[2];
  assign record_word = sram_rdata;

  // registers 6 to 8
  assign register_request = reg_read | reg_write;
  assign data_read = reg_read & (reg_index == INDEX_HISTORY_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_index <= '0;
    end else if (reg_write & (reg_index == INDEX_HISTORY_INDEX)) begin
      history_index <= reg_wdata[7:0];
    end else if (data_issue) begin
      history_index <= history_index + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      data_stage <= '0;
    end else begin
      data_pending <= data_read | (data_pending & ~data_issue);
      data_stage <= {data_stage[1:0], data_issue};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (data_stage[2]) begin
      reg_ack <= 1'b1;
      reg_rdata <= sram_rdata;
    end else if (register_request & ~data_read) begin
      reg_ack <= 1'b1;
      if (reg_read & (reg_index == INDEX_STATUS)) begin
        reg_rdata <= {lost, newest_sequence};
      end else if (reg_read & (reg_index == INDEX_HISTORY_INDEX)) begin
        reg_rdata <= {24'd0, history_index};
      end else begin
        reg_rdata <= '0;
      end
    end else begin
      reg_ack <= 1'b0;
    end
  end

  // history memory
  sram_256x32 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (command_enable),
    .write       (command_write),
    .addr        (command_addr),
    .wdata       (command_wdata),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (sram_rdata)
  );

endmodule
