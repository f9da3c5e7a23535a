module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int WAIT_LIMIT = 20000;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  // request kinds
  localparam int TRANSFER = 0;
  localparam int IDLE_CHECK = 1;
  localparam int BUSY_CHECK = 2;
  localparam int NO_READY = 3;
  localparam int IN_RESET = 4;

  typedef struct {
    int          kind;
    int          id;
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          chained;
    bit          now;
  } request_type;

  request_type requests [$];
  request_type group [$];
  event        requested;
  int          next_id = 0;

  // results by request id
  bit          taken [int];
  bit          done [int];
  logic        result_error [int];
  logic [31:0] result_rdata [int];
  logic        result_aborted [int];
  bit          result_quiet [int];
  int          result_waits [int];

  logic   hold_ready = 1'b0;
  logic   transfer_open = 1'b0;
  logic   active = 1'b0;
  int     protocol_errors = 0;
  int     transfers = 0;
  int     error_responses = 0;
  int     aborted_transfers = 0;

  assign hready = hreadyout & ~hold_ready;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void violation(input string text);
    protocol_errors++;
    if (protocol_errors <= 20) begin
      $display("ERROR AHB at %0t ns: %s", $time, text);
    end
  endfunction

  // slave outputs with no transfer, and while hresetn is low
  always @(negedge hclk) begin
    if (!hresetn && (!hreadyout || hresp)) begin
      violation("hreadyout low or hresp high while hresetn is low");
    end
    if (hresetn && !transfer_open && !active && (!hreadyout || hresp)) begin
      violation("hreadyout low or hresp high with no transfer in progress");
    end
  end

  // requests from the bench, a chained one back to back with the one before it
  function automatic int submit(input int kind, input logic write, input logic [15:0] addr,
                                input logic [31:0] wdata, input logic [2:0] size, input bit chained, input bit now);
    request_type request;

    request.kind = kind;
    request.id = next_id;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    request.chained = chained;
    request.now = now;
    requests.push_back(request);
    next_id++;
    ->requested;
    return request.id;
  endfunction

  task automatic wait_done(input int id);
    while (!done.exists(id)) begin
      @(posedge hclk or negedge hclk);
    end
  endtask

  task automatic wait_taken(input int id);
    while (!taken.exists(id) && !done.exists(id)) begin
      @(posedge hclk or negedge hclk);
    end
  endtask

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    haddr = 16'($urandom);
    hwrite = 1'($urandom);
  endfunction

  function automatic void finish(input int id, input logic error, input logic [31:0] rdata, input logic aborted,
                                 input bit quiet);
    result_error[id] = error;
    result_rdata[id] = rdata;
    result_aborted[id] = aborted;
    result_quiet[id] = quiet;
    done[id] = 1'b1;
  endfunction

  // transfers of one group, back to back, from a falling edge
  task automatic run_group();
    int  next;
    int  data;
    int  entering;
    int  offer;
    int  completed;
    int  waited;
    bit  error_first;
    bit  ends;
    bit  ready_now;

    next = 0;
    data = -1;
    entering = -1;
    completed = 0;
    waited = 0;
    error_first = 1'b0;
    while (completed < group.size()) begin
      // write data follows its address phase
      if (entering >= 0) begin
        hwdata = group[entering].write ? group[entering].wdata : $urandom;
      end
      entering = -1;

      // data phase
      ends = 1'b0;
      if (data >= 0 && !hresetn) begin
        for (int i = data; i < group.size(); i++) begin
          finish(group[i].id, 1'b0, '0, 1'b1, 1'b0);
        end
        aborted_transfers++;
        transfer_open = 1'b0;
        break;
      end
      if (data >= 0) begin
        if (hreadyout) begin
          if (hresp != error_first) begin
            violation(hresp ? "ERROR response without its first cycle" : "ERROR response without its second cycle");
          end
          finish(group[data].id, hresp, hrdata, 1'b0, 1'b0);
          result_waits[group[data].id] = waited;
          if (hresp) begin
            error_responses++;
          end
          ends = 1'b1;
        end else begin
          if (error_first) begin
            violation("hreadyout low after the first ERROR cycle");
          end
          error_first = hresp;
          waited++;
          if (waited > WAIT_LIMIT) begin
            violation($sformatf("transfer to 0x%04x waits for ever", group[data].addr));
            for (int i = data; i < group.size(); i++) begin
              finish(group[i].id, 1'b0, '0, 1'b1, 1'b0);
            end
            transfer_open = 1'b0;
            break;
          end
        end
      end

      // address phase for the next edge
      offer = -1;
      if (next < group.size() && (data < 0 || ends)) begin
        offer = next;
      end
      if (offer >= 0) begin
        hsel = 1'b1;
        htrans = NONSEQ;
        haddr = group[offer].addr;
        hwrite = group[offer].write;
        hsize = group[offer].size;
      end else begin
        drive_idle();
      end
      ready_now = hready;
      @(posedge hclk);
      if (ends) begin
        completed++;
        data = -1;
        error_first = 1'b0;
        waited = 0;
        transfer_open = 1'b0;
      end
      if (offer >= 0 && hresetn && ready_now) begin
        taken[group[offer].id] = 1'b1;
        data = offer;
        entering = offer;
        transfer_open = 1'b1;
        next++;
        transfers++;
      end else if (offer >= 0) begin
        waited++;
        if (waited > WAIT_LIMIT) begin
          violation("address phase never taken");
          for (int i = next; i < group.size(); i++) begin
            finish(group[i].id, 1'b0, '0, 1'b1, 1'b0);
          end
          break;
        end
      end
      @(negedge hclk);
    end
    drive_idle();
  endtask

  // IDLE or BUSY with a zero-wait OKAY, an address phase without hready, a transfer while hresetn is low
  task automatic run_check(input request_type request);
    bit quiet;

    hsel = 1'b1;
    htrans = request.kind == IDLE_CHECK ? IDLE : request.kind == BUSY_CHECK ? 2'd1 : NONSEQ;
    haddr = request.addr;
    hwrite = 1'b1;
    hsize = 3'd2;
    hold_ready = request.kind == NO_READY;
    quiet = 1'b1;
    @(negedge hclk);
    hold_ready = 1'b0;
    if (request.kind != IN_RESET) begin
      drive_idle();
    end
    hwdata = request.wdata;
    repeat (3) begin
      quiet = quiet && hreadyout && !hresp;
      @(negedge hclk);
    end
    drive_idle();
    finish(request.id, 1'b0, '0, 1'b0, quiet);
  endtask

  initial begin
    forever begin
      if (requests.size() == 0) begin
        @(requested);
      end
      if (!requests[0].now) begin
        @(negedge hclk);
      end
      active = 1'b1;
      if (requests[0].kind == TRANSFER) begin
        group.delete();
        group.push_back(requests.pop_front());
        while (requests.size() > 0 && requests[0].chained) begin
          group.push_back(requests.pop_front());
        end
        run_group();
      end else begin
        run_check(requests.pop_front());
      end
      active = 1'b0;
    end
  end

  // one transfer, waiting for its response
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        input bit now, output logic error, output logic [31:0] rdata, output logic aborted);
    int id;

    id = submit(TRANSFER, write, addr, wdata, size, 1'b0, now);
    wait_done(id);
    error = result_error[id];
    rdata = result_rdata[id];
    aborted = result_aborted[id];
  endtask

  task automatic check(input int kind, input logic [15:0] addr, input logic [31:0] wdata, output bit quiet);
    int id;

    id = submit(kind, 1'b1, addr, wdata, 3'd2, 1'b0, 1'b0);
    wait_done(id);
    quiet = result_quiet[id];
  endtask

endmodule
