module slice_scorer
  import srg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic                                  request_valid,
  input  logic [GROUP_BITS-1:0]                 request_group [CANDIDATES],
  input  logic [CANDIDATES-1:0]                 candidate_stale,
  input  logic [7:0]                            candidate_forward [CANDIDATES],

  input  logic [ENTRY_BITS-2:0]                 entry_value [8],
  input  logic [ENTRY_BITS-1:0]                 bank_read_data [8],

  input  logic [2:0]                            age_shift,
  input  logic [LOAD_BITS-1:0]                  stale_load,

  output logic                                  score_valid,
  output logic [SLICE_SCORE_BITS-1:0]           score_data,
  output logic                                  stale_pulse,
  output logic                                  parity_pulse
);

  // bank read
  logic                                  read_valid;
  logic [GROUP_BITS-1:0] read_group [CANDIDATES];
  logic [CANDIDATES-1:0] read_stale;
  logic [7:0]            read_forward [CANDIDATES];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_stale <= '0;
    end else begin
      read_valid <= request_valid;
      read_stale <= candidate_stale;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      if (reset) begin
        read_group[c] <= '0;
        read_forward[c] <= '0;
      end else begin
        read_group[c] <= request_group[c];
        read_forward[c] <= candidate_forward[c];
      end
    end
  end

  // forwarding: a buffer entry, which also holds a write of the same edge, else the bank
  logic [LOAD_BITS-1:0] selected_load [CANDIDATES];
  logic [AGE_BITS-1:0]  selected_age [CANDIDATES];
  logic [CANDIDATES-1:0] selected_odd;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [ENTRY_BITS-2:0] buffered;
      logic [ENTRY_BITS-1:0] stored;
      buffered = '0;
      for (int e = 0; e < 8; e++) begin
        buffered = buffered | (read_forward[c][e] ? entry_value[e] : '0);
      end
      stored = bank_read_data[read_group[c][2:0]];
      if (|read_forward[c]) begin
        selected_load[c] = buffered[LOAD_BITS-1:0];
        selected_age[c] = buffered[LOAD_BITS+AGE_BITS-1:LOAD_BITS];
        selected_odd[c] = 1'b0;
      end else begin
        selected_load[c] = stored[LOAD_BITS-1:0];
        selected_age[c] = stored[LOAD_BITS+AGE_BITS-1:LOAD_BITS];
        selected_odd[c] = ^stored;
      end
    end
  end

  // candidate entries
  logic                                  entry_valid;
  logic [GROUP_BITS-1:0] entry_group [CANDIDATES];
  logic [CANDIDATES-1:0] entry_stale;
  logic [CANDIDATES-1:0] entry_parity;
  logic [LOAD_BITS-1:0]  entry_load [CANDIDATES];
  logic [AGE_BITS-1:0]   entry_age [CANDIDATES];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      entry_stale <= '0;
      entry_parity <= '0;
    end else begin
      entry_valid <= read_valid;
      entry_stale <= read_stale;
      entry_parity <= ~read_stale & selected_odd;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      if (reset) begin
        entry_group[c] <= '0;
        entry_load[c] <= '0;
        entry_age[c] <= '0;
      end else begin
        entry_group[c] <= read_group[c];
        entry_load[c] <= selected_load[c];
        entry_age[c] <= selected_age[c];
      end
    end
  end

  // scores
  logic [SLICE_SCORE_BITS-1:0] bundle;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [SCORE_BITS-1:0] score;
      logic [SCORE_BITS-1:0] age_term;
      age_term = {{(SCORE_BITS-AGE_BITS){1'b0}}, entry_age[c]} << age_shift;
      if (entry_stale[c] || entry_parity[c]) begin
        score = {{(SCORE_BITS-LOAD_BITS){1'b0}}, stale_load};
      end else begin
        score = {{(SCORE_BITS-LOAD_BITS){1'b0}}, entry_load[c]} + age_term;
      end
      bundle[c*CANDIDATE_BITS +: CANDIDATE_BITS] = {score, entry_group[c], entry_stale[c], entry_parity[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      score_valid <= 1'b0;
      score_data <= '0;
      stale_pulse <= 1'b0;
      parity_pulse <= 1'b0;
    end else begin
      score_valid <= entry_valid;
      score_data <= bundle;
      stale_pulse <= entry_valid && (|entry_stale);
      parity_pulse <= entry_valid && (|entry_parity);
    end
  end

endmodule
