module dump_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] north_tdata,
  input  logic        north_tvalid,
  input  logic        north_tlast,
  output logic        north_tready,
  input  logic [63:0] south_tdata,
  input  logic        south_tvalid,
  input  logic        south_tlast,
  output logic        south_tready,
  output logic [63:0] m_axis_dump_tdata,
  output logic        m_axis_dump_tvalid,
  output logic        m_axis_dump_tlast,
  input  logic        m_axis_dump_tready,
  output logic        idle
);

  logic        owner;
  logic        owner_next;
  logic        in_record;
  logic        in_record_next;
  logic        owner_valid;
  logic        other_valid;
  logic        owner_last;
  logic [63:0] owner_data;
  logic        accept;
  logic        load_output;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_last;
  logic [63:0] skid_data;

  // owner 0 is the north row (u_partition_ne), 1 the south row (u_partition_se)
  assign owner_valid = owner ? south_tvalid : north_tvalid;
  assign other_valid = owner ? north_tvalid : south_tvalid;
  assign owner_last = owner ? south_tlast : north_tlast;
  assign owner_data = owner ? south_tdata : north_tdata;
  assign accept = owner_valid & (owner ? south_tready : north_tready);

  // the owner changes only between records, to the other row when it waits, and the rows alternate
  assign in_record_next = accept ? ~owner_last : in_record;
  assign owner_next = (~in_record_next & other_valid & ~(owner_valid & ~accept)) ? ~owner : owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 1'b0;
      in_record <= 1'b0;
    end else begin
      owner <= owner_next;
      in_record <= in_record_next;
    end
  end

  // output and skid registers keep the ready to the rows on flops
  assign load_output = ~m_axis_dump_tvalid | m_axis_dump_tready;
  assign skid_valid_next = load_output ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_dump_tvalid <= 1'b0;
      m_axis_dump_tlast <= 1'b0;
      m_axis_dump_tdata <= '0;
    end else if (load_output & skid_valid) begin
      m_axis_dump_tvalid <= 1'b1;
      m_axis_dump_tlast <= skid_last;
      m_axis_dump_tdata <= skid_data;
    end else if (load_output & accept) begin
      m_axis_dump_tvalid <= 1'b1;
      m_axis_dump_tlast <= owner_last;
      m_axis_dump_tdata <= owner_data;
    end else if (load_output) begin
      m_axis_dump_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_data <= '0;
    end else if (accept & (skid_valid | ~load_output)) begin
      skid_last <= owner_last;
      skid_data <= owner_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_tready <= 1'b0;
      south_tready <= 1'b0;
    end else begin
      north_tready <= ~owner_next & ~skid_valid_next;
      south_tready <= owner_next & ~skid_valid_next;
    end
  end

  // between records with nothing held, for the memory test sequencer
  assign idle = ~in_record & ~m_axis_dump_tvalid & ~skid_valid;

endmodule
