package snf_pkg;

  // sizing
  localparam int LANES = 5;
  localparam int CORES = 4;
  localparam int NEURONS_PER_CORE = 256;

  // event and window formats
  localparam int SOURCE_BITS = 14;
  localparam int SLOT_BITS = 15;
  localparam int WINDOW_SLOTS = 8;
  localparam int WINDOW_BITS = WINDOW_SLOTS * SLOT_BITS;
  localparam logic [SOURCE_BITS-1:0] NEURON_BASE = 14'h3C00;

  // synapse entry {flags[1:0], weight[7:0], target[7:0], source[13:0]}
  localparam int ENTRY_BITS = 32;
  localparam int ENTRIES_PER_WORD = 4;
  localparam int LANE_WORDS = 512;

  // membrane field
  localparam int FIELD_BITS = 23;
  localparam int POTENTIAL_BITS = 20;

  // window buffer and credits
  localparam int WINDOW_BUFFER_DEPTH = 8;

  // configuration bus
  localparam int CFG_BITS = 16;
  localparam int CFG_RETURN_BITS = 8;

  // scan chains
  localparam int CORE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = CORES * CORE_SCAN_CHAINS + 2;

endpackage
