package sqm_pkg;

  // sizing
`ifdef SQM24
  localparam int CHANNELS_PER_PARTITION = 6;
`else
  localparam int CHANNELS_PER_PARTITION = 3;
`endif
  localparam int PARTITIONS = 4;
  localparam int CHANNELS = PARTITIONS * CHANNELS_PER_PARTITION;

  // array and blocks
  localparam int ELEMENTS = 8;
  localparam int TAPS = 16;
  localparam int BLOCK_SAMPLES = 1024;
  localparam int RING_SLOTS = 14;

  // identification
  localparam logic [31:0] SQM_ID = 32'h5351_4D01;
  localparam logic [31:0] JTAG_IDCODE = 32'h1A5D_0001;

endpackage
