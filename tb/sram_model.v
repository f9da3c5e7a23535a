// Functional model of the kit's single-port SRAM macro RM_IHPSG13_1P_256x32_c2_bm_bist, written for the
// derivative's testbench and sign-off simulations, with the behaviour that its datasheet gives: the BIST port
// takes over address, data, mask, enables and clock while A_BIST_EN is high; a write stores the masked data;
// a read, or a write with A_REN high (write-through), registers the word on the clock edge; A_DLY is ignored.
//
// Stuck bits for the memory test's fault run: +sram_stuck=SESSION[/SESSION...] lists, for each memory test in
// the order of the runs, the patterns PATTERN[,PATTERN...] of the instances that have a stuck bit in it. Each
// such instance reads bit 7 of one address as 1 while A_BIST_EN is high, so that March C- meets a fault there
// and the functional port sees none. The address is 0x5a in the first test, 0x5b in the second, and so on in
// turn, so that of two tests in a row the last mismatch of one ends an odd and the other's an even number of
// cycles before done. A test counts from its first access through the BIST port to the fall of A_BIST_EN,
// if it made at least 256 accesses; without the argument, or past its list, no instance has a fault.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam [7:0]  STUCK_ADDRESS = 8'h5a;
  reg  [7:0]  stuck_address;
  localparam [31:0] STUCK_MASK = 32'h0000_0080;

  reg  [31:0] memory [0:255];
  reg  [31:0] read_register;
  reg         faulty;

  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [31:0] written = (memory[address] & ~mask) | (data & mask);
  wire [31:0] stuck = (faulty && A_BIST_EN && address == stuck_address) ? STUCK_MASK : 32'h0;

  // a memory test begins with the first access through the BIST port and ends when A_BIST_EN falls; at its
  // first access this instance's name is matched against that test's patterns. Only a test of at least 256
  // accesses counts (March C- makes 2,560), so that the few that a random start makes before reset do not
  integer session = 0;
  integer accesses = 0;
  reg     testing;

  initial begin
    faulty = 1'b0;
    testing = 1'b0;
    stuck_address = STUCK_ADDRESS;
  end

  always @(negedge A_BIST_EN) begin
    if (testing && accesses >= 256) begin
      session = session + 1;
    end
    testing = 1'b0;
    accesses = 0;
    faulty = 1'b0;
  end

  always @(posedge clock) begin : find_fault
    string sessions;
    string name;
    string part;
    int    count;
    int    first;

    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
      accesses = accesses + 1;
    end
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && !testing) begin
      testing = 1'b1;
      faulty = 1'b0;
      stuck_address = STUCK_ADDRESS + 8'(session % 2);
      name = $sformatf("%m");
      if ($value$plusargs("sram_stuck=%s", sessions)) begin
        count = 0;
        first = 0;
        for (int i = 0; i <= sessions.len(); i++) begin
          if (i == sessions.len() || sessions[i] == "," || sessions[i] == "/") begin
            part = sessions.substr(first, i - 1);
            first = i + 1;
            if (count == session) begin
              for (int j = 0; part.len() > 0 && j + part.len() <= name.len(); j++) begin
                if (name.substr(j, j + part.len() - 1) == part) begin
                  faulty = 1'b1;
                end
              end
            end
            if (i < sessions.len() && sessions[i] == "/") begin
              count++;
            end
          end
        end
        if (faulty) begin
          $display("SRAM %s: bit 7 of address 0x%02x reads 1 in memory test %0d", name, stuck_address,
                   session + 1);
        end
      end
    end
  end

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read) begin
        read_register <= written | stuck;
      end
    end else if (enable && read) begin
      read_register <= memory[address] | stuck;
    end
  end

  assign A_DOUT = read_register;

endmodule
