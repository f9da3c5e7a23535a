module sample_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_sample_tdata,
  input  logic         s_axis_sample_tvalid,
  input  logic         hold,
  input  logic         overrun_clear,
  output logic         sample_valid,
  output logic [127:0] sample_data,
  output logic [31:0]  sample_time,
  output logic         overrun
);

  logic [1:0]  guard;
  logic        offered;
  logic        accept;
  logic        early;
  logic [31:0] next_time;

  // spacing rule
  assign offered = s_axis_sample_tvalid & ~hold;
  assign accept = offered & (guard == 2'd0);
  assign early = offered & (guard != 2'd0);

  // guard counts the three cycles after an accepted vector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= 2'd0;
    end else if (accept) begin
      guard <= 2'd3;
    end else if (guard != 2'd0) begin
      guard <= guard - 2'd1;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (accept) begin
      sample_data <= s_axis_sample_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_time <= '0;
    end else if (accept) begin
      sample_time <= next_time;
    end
  end

  // the count steps a cycle after the accept, to keep its carry chain off the pin path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_time <= '0;
    end else if (sample_valid) begin
      next_time <= next_time + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept;
    end
  end

  // sticky overrun, a new drop wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (early) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

endmodule
