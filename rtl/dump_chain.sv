module dump_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] dump_in_tdata,
  input  logic        dump_in_tvalid,
  input  logic        dump_in_tlast,
  output logic        dump_in_tready,
  input  logic [63:0] local_tdata,
  input  logic        local_tvalid,
  input  logic        local_tlast,
  output logic        local_tready,
  output logic [63:0] dump_out_tdata,
  output logic        dump_out_tvalid,
  output logic        dump_out_tlast,
  input  logic        dump_out_tready,
  input  logic        hold_local,
  input  logic        close_input,
  output logic        idle
);

  localparam logic UPSTREAM = 1'b0;
  localparam logic LOCAL = 1'b1;

  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic [63:0] fifo_data [2];
  logic        fifo_last [2];
  logic        fifo_push;
  logic        fifo_pop;
  logic        input_boundary;
  logic        input_closed;
  logic        input_closed_next;

  logic        upstream_valid;
  logic        upstream_last;
  logic [63:0] upstream_data;
  logic        upstream_load;
  logic        upstream_take;
  logic        local_eligible;
  logic        in_record;
  logic        source;
  logic        last_source;
  logic        select;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        transfer;

  logic        stage_ready;
  logic        output_free;
  logic        output_load;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;

  // west edge: two-entry buffer, so that dump_in_tready comes from a register at full rate
  assign fifo_push = dump_in_tvalid & dump_in_tready;
  assign fifo_pop = upstream_load;

  always_comb begin
    fifo_count_next = fifo_count;
    if (fifo_push & ~fifo_pop) begin
      fifo_count_next = fifo_count + 2'd1;
    end else if (fifo_pop & ~fifo_push) begin
      fifo_count_next = fifo_count - 2'd1;
    end
  end

  // closing waits for a record boundary with nothing offered, so no upstream record is cut
  assign input_closed_next = close_input & (input_closed | (input_boundary & ~dump_in_tvalid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      input_boundary <= 1'b1;
      input_closed <= 1'b0;
      dump_in_tready <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      input_closed <= input_closed_next;
      dump_in_tready <= (fifo_count_next != 2'd2) & ~input_closed_next;
      if (fifo_push) begin
        fifo_write_pointer <= ~fifo_write_pointer;
        input_boundary <= dump_in_tlast;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_fifo
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_data[entry] <= '0;
        fifo_last[entry] <= 1'b0;
      end else if (fifo_push & (fifo_write_pointer == 1'(entry))) begin
        fifo_data[entry] <= dump_in_tdata;
        fifo_last[entry] <= dump_in_tlast;
      end
    end
  end

  // crossing stage: the buffer head is registered before the merge, so that the merge select comes from
  // registers only and just the merged beat travels east
  assign upstream_take = transfer & (select == UPSTREAM);
  assign upstream_load = (fifo_count != 2'd0) & (~upstream_valid | upstream_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_valid <= 1'b0;
    end else if (upstream_load) begin
      upstream_valid <= 1'b1;
    end else if (upstream_take) begin
      upstream_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_last <= 1'b0;
      upstream_data <= '0;
    end else if (upstream_load) begin
      upstream_last <= fifo_last[fifo_read_pointer];
      upstream_data <= fifo_data[fifo_read_pointer];
    end
  end

  // merge: switch only between records, and alternate when both sources wait
  assign local_eligible = local_tvalid & ~hold_local;

  always_comb begin
    if (in_record) begin
      select = source;
    end else if (upstream_valid & local_eligible) begin
      select = ~last_source;
    end else if (upstream_valid) begin
      select = UPSTREAM;
    end else begin
      select = LOCAL;
    end
  end

  assign beat_valid = (select == UPSTREAM) ? upstream_valid : (in_record ? local_tvalid : local_eligible);
  assign beat_last = (select == UPSTREAM) ? upstream_last : local_tlast;
  assign beat_data = (select == UPSTREAM) ? upstream_data : local_tdata;
  assign transfer = beat_valid & stage_ready;
  assign local_tready = stage_ready & (select == LOCAL) & (in_record | ~hold_local);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      source <= UPSTREAM;
      last_source <= LOCAL;
    end else if (transfer) begin
      in_record <= ~beat_last;
      source <= select;
      if (~in_record) begin
        last_source <= select;
      end
    end
  end

  // east edge: output register and skid register
  // dump_out_tready only frees the output register and empties the skid, as the handshake needs. The skid
  // takes every merged beat, and the output data registers load whenever the output is free, beat or not
  // (tdata is free while tvalid is low), so the port reaches them through one gate.
  assign output_free = ~dump_out_tvalid | dump_out_tready;
  assign output_load = skid_valid | transfer;
  assign stage_ready = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_out_tvalid <= 1'b0;
    end else if (output_free) begin
      dump_out_tvalid <= output_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_out_tlast <= 1'b0;
      dump_out_tdata <= '0;
    end else if (output_free) begin
      dump_out_tlast <= skid_valid ? skid_last : beat_last;
      dump_out_tdata <= skid_valid ? skid_data : beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (transfer) begin
      skid_valid <= 1'b1;
    end
  end

  // a beat that the output register took as well is never read from here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_data <= '0;
    end else if (transfer) begin
      skid_last <= beat_last;
      skid_data <= beat_data;
    end
  end

  assign idle = input_closed & (fifo_count == 2'd0) & ~upstream_valid & ~in_record & ~dump_out_tvalid & ~skid_valid;

endmodule
