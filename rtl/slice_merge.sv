module slice_merge
  import srg_pkg::*;
(
  input  logic [ENTRY_BITS-2:0] base,
  input  logic                  aging,
  input  logic                  has_hint,
  input  logic [LOAD_BITS-1:0]  hint_load,
  input  logic [SEQ_BITS-1:0]   hint_seq,
  input  logic [2:0]            alpha,
  output logic [ENTRY_BITS-2:0] merged,
  output logic                  discard
);

  logic [LOAD_BITS-1:0] load;
  logic [AGE_BITS-1:0]  age;
  logic [SEQ_BITS-1:0]  seq;
  assign load = base[LOAD_BITS-1:0];
  assign age = base[LOAD_BITS+AGE_BITS-1:LOAD_BITS];
  assign seq = base[ENTRY_BITS-2:LOAD_BITS+AGE_BITS];

  // aging step first
  logic                age_full;
  logic [AGE_BITS-1:0] aged;
  assign age_full = &age;
  assign aged = (aging && !age_full) ? age + 1'b1 : age;

  // sequence window
  logic [SEQ_BITS-1:0] seq_distance;
  logic                accept;
  assign seq_distance = hint_seq - seq;
  assign accept = has_hint && ((&aged) || !seq_distance[SEQ_BITS-1]);

  // load average, the shift rounds towards minus infinity
  logic signed [LOAD_BITS:0] difference;
  logic signed [LOAD_BITS:0] step;
  logic [LOAD_BITS-1:0]      averaged;
  assign difference = $signed({1'b0, hint_load}) - $signed({1'b0, load});
  assign step = difference >>> alpha;
  assign averaged = load + step[LOAD_BITS-1:0];

  assign merged = accept ? {hint_seq, {AGE_BITS{1'b0}}, averaged} : {seq, aged, load};
  assign discard = has_hint && !accept;

endmodule
