package srg_pkg;

  // sizing
  localparam int VALIANT_COUNT = 3;
  localparam int CANDIDATES = VALIANT_COUNT + 1;
  localparam int PLANES = 4;

  // fabric
  localparam int GROUP_BITS = 9;
  localparam int ROUTER_BITS = 5;
  localparam int TERMINAL_BITS = 5;
  localparam int PORT_BITS = 7;
  localparam int MAX_HOPS = 6;

  // request and hint fields
  localparam int DEST_BITS = GROUP_BITS + ROUTER_BITS + TERMINAL_BITS;
  localparam int FLOW_KEY_BITS = 72;
  localparam int CLASS_BITS = 4;
  localparam int CLASSES = 16;
  localparam int LOAD_BITS = 14;
  localparam int AGE_BITS = 6;
  localparam int SEQ_BITS = 7;
  localparam int ENTRY_BITS = LOAD_BITS + AGE_BITS + SEQ_BITS + 1;

  // flowlet table
  localparam int INDEX_BITS = 10;
  localparam int TAG_BITS = 10;
  localparam int TIME_BITS = 10;
  localparam int FLOWLET_BITS = TAG_BITS + 2 + 1 + GROUP_BITS + TIME_BITS;

  // score bundle per candidate: score, group, stale, parity
  localparam int SCORE_BITS = 16;
  localparam int CANDIDATE_BITS = SCORE_BITS + GROUP_BITS + 2;
  localparam int SLICE_SCORE_BITS = CANDIDATES * CANDIDATE_BITS;

  localparam int ROUTE_BITS = 64;

endpackage
