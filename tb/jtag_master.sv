module jtag_master (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  logic busy = 1'b0;
  logic interrupted = 1'b0;
  int   scans = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic acquire();
    while (busy) begin
      @(negedge tck);
    end
    busy = 1'b1;
    interrupted = 1'b0;
  endtask

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (!trst_n) begin
      interrupted = 1'b1;
    end
  endtask

  task automatic reset_by_tms();
    logic unused;

    acquire();
    repeat (5) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    busy = 1'b0;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;

    acquire();
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    scans++;
    busy = 1'b0;
  endtask

  task automatic scan_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    logic unused;

    acquire();
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    scans++;
    busy = 1'b0;
  endtask

endmodule
