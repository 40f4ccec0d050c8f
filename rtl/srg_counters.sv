module srg_counters
  import srg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              request_taken,
  input  logic              route_taken,
  input  logic              route_stall,
  input  logic              path_minimal,
  input  logic              path_valiant,
  input  logic              path_pinned,
  input  logic              path_alias,
  input  logic              path_moved,
  input  logic              hint_taken,
  input  logic              hint_refused,
  input  logic [PLANES-1:0] slice_hint_drop,
  input  logic [PLANES-1:0] slice_hint_stale,
  input  logic [PLANES-1:0] slice_stale,
  input  logic [PLANES-1:0] slice_parity,

  output logic [14*32-1:0]  counters
);

  localparam int COUNTERS = 14;

  logic [9:0]        single_event;
  logic [PLANES-1:0] hint_drop_event;
  logic [PLANES-1:0] hint_stale_event;
  logic [PLANES-1:0] stale_event;
  logic [PLANES-1:0] parity_event;
  logic [2:0]        increment [COUNTERS];

  function automatic logic [2:0] ones(input logic [PLANES-1:0] flags);
    logic [2:0] total;
    total = '0;
    for (int p = 0; p < PLANES; p++) begin
      total = total + {2'd0, flags[p]};
    end
    return total;
  endfunction

  // event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      single_event <= '0;
      hint_drop_event <= '0;
      hint_stale_event <= '0;
      stale_event <= '0;
      parity_event <= '0;
    end else begin
      single_event <= {path_moved, route_stall, hint_refused, hint_taken, path_alias, path_pinned,
                       path_valiant, path_minimal, route_taken, request_taken};
      hint_drop_event <= slice_hint_drop;
      hint_stale_event <= slice_hint_stale;
      stale_event <= slice_stale;
      parity_event <= slice_parity;
    end
  end

  // increments in counter order
  assign increment[0] = {2'd0, single_event[0]};
  assign increment[1] = {2'd0, single_event[1]};
  assign increment[2] = {2'd0, single_event[2]};
  assign increment[3] = {2'd0, single_event[3]};
  assign increment[4] = {2'd0, single_event[4]};
  assign increment[5] = {2'd0, single_event[5]};
  assign increment[6] = {2'd0, single_event[6]};
  assign increment[7] = {2'd0, single_event[7]};
  assign increment[8] = ones(hint_drop_event);
  assign increment[9] = ones(hint_stale_event);
  assign increment[10] = ones(stale_event);
  assign increment[11] = ones(parity_event);
  assign increment[12] = {2'd0, single_event[8]};
  assign increment[13] = {2'd0, single_event[9]};

  // counters, clocked only when they count
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [31:0] value;

    srg_gated_register #(.WIDTH(32)) u_value (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .load     (increment[n] != 3'd0),
      .data_in  (value + {29'd0, increment[n]}),
      .data_out (value)
    );

    assign counters[n * 32 +: 32] = value;
  end

endmodule
