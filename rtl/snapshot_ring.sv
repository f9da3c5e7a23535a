module snapshot_ring
  import sqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         snapshot_valid,
  output logic [3:0]   snapshot_index,
  input  logic [127:0] snapshot_data,
  output logic         snapshot_written,
  output logic [3:0]   newest_slot,
  output logic [3:0]   valid_count,
  output logic         busy,
  input  logic         ring_rd_en,
  input  logic [7:0]   ring_rd_addr,
  output logic [127:0] ring_rd_data,
  input  logic         bist_enable,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_wdata,
  output logic [127:0] bist_rdata
);

  localparam int BANKS = 4;
  localparam logic [3:0] LAST_SLOT = 4'(RING_SLOTS - 1);

  logic         copying;
  logic         last_index;
  logic         write_pending;
  logic         write_last;
  logic         write_done;
  logic [3:0]   write_slot;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         sram_enable;
  logic [7:0]   sram_addr;

  // slots are written in turn, the next one after the newest
  assign write_slot = (newest_slot == LAST_SLOT) ? 4'd0 : newest_slot + 4'd1;
  assign last_index = (snapshot_index == 4'd15);

  // read the snapshot register, one word index a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying <= 1'b0;
      snapshot_index <= '0;
    end else if (clear) begin
      copying <= 1'b0;
      snapshot_index <= '0;
    end else if (copying) begin
      copying <= ~last_index;
      snapshot_index <= snapshot_index + 4'd1;
    end else if (snapshot_valid) begin
      copying <= 1'b1;
    end
  end

  // write stage, one cycle behind the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_pending <= copying & ~clear;
      write_last <= copying & last_index & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (copying) begin
      write_addr <= {write_slot, snapshot_index};
      write_data <= snapshot_data;
    end
  end

  // count and announce the snapshot once its last word is in the ring
  assign write_done = write_pending & write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_slot <= LAST_SLOT;
      valid_count <= '0;
      snapshot_written <= 1'b0;
    end else if (clear) begin
      newest_slot <= LAST_SLOT;
      valid_count <= '0;
      snapshot_written <= 1'b0;
    end else begin
      snapshot_written <= write_done;
      if (write_done) begin
        newest_slot <= write_slot;
        if (valid_count != 4'(RING_SLOTS)) begin
          valid_count <= valid_count + 4'd1;
        end
      end
    end
  end

  assign busy = copying | write_pending;

  // writes take the port ahead of solver reads, which never meet them in the block schedule
  assign sram_enable = write_pending | ring_rd_en;
  assign sram_addr = write_pending ? write_addr : ring_rd_addr;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (sram_enable),
      .write       (write_pending),
      .addr        (sram_addr),
      .wdata       (write_data[32 * bank +: 32]),
      .bist_enable (bist_enable),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .rdata       (ring_rd_data[32 * bank +: 32])
    );
  end

  assign bist_rdata = ring_rd_data;

endmodule
