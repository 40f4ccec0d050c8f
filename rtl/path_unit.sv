module path_unit
  import srg_pkg::*;
(
  input  logic                        clk_route,
  input  logic                        rst_route_n,

  // request broadcast
  input  logic                        bcast_valid,
  input  logic [INDEX_BITS-1:0]       bcast_index,
  input  logic [TAG_BITS-1:0]         bcast_tag,
  input  logic                        bcast_ordered,
  input  logic [CLASS_BITS-1:0]       bcast_class,
  input  logic [DEST_BITS-1:0]        bcast_dest,

  // scores, one bundle per slice (slice p in bits p*SLICE_SCORE_BITS upwards)
  input  logic [PLANES-1:0]           score_valid,
  input  logic [PLANES*SLICE_SCORE_BITS-1:0] score_data,

  // settings
  input  logic [GROUP_BITS-1:0]       cfg_own_group,
  input  logic [ROUTER_BITS-1:0]      cfg_own_router,
  input  logic [7:0]                  cfg_tick,
  input  logic [8:0]                  cfg_drain,
  input  logic [15:0]                 cfg_margin,
  input  logic [PLANES-1:0]           cfg_plane_enable,
  input  logic [CLASSES*16-1:0]       cfg_threshold,

  // route to the output queue, and its stall flag back
  output logic                        route_valid,
  output logic [ROUTE_BITS-1:0]       route_data,
  input  logic                        route_hold,

  // event pulses
  output logic                        stat_minimal,
  output logic                        stat_valiant,
  output logic                        stat_pinned,
  output logic                        stat_alias,
  output logic                        stat_moved,

  // scan
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  // boundary reset
  logic reset;

  always_ff @(posedge clk_route) begin
    reset <= !rst_route_n;
  end

  // boundary inputs
  logic                                valid2;
  logic [INDEX_BITS-1:0]               index2;
  logic [TAG_BITS-1:0]                 tag2;
  logic                                ordered2;
  logic [CLASS_BITS-1:0]               class2;
  logic [DEST_BITS-1:0]                dest2;
  logic [PLANES-1:0]                   score_valid6;
  logic [PLANES*SLICE_SCORE_BITS-1:0]  score_data6;
  logic [GROUP_BITS-1:0]               own_group;
  logic [ROUTER_BITS-1:0]              own_router;
  logic [7:0]                          tick_cycles;
  logic [8:0]                          drain_ticks;
  logic [15:0]                         margin;
  logic [PLANES-1:0]                   plane_enable;
  logic [CLASSES*16-1:0]               threshold;
  logic                                hold;

  // a plane out of service enters with every score at the maximum, above any real score, so the
  // best-of compares after this register need no enable of their own
  logic [PLANES*SLICE_SCORE_BITS-1:0]  score_data_enabled;

  always_comb begin
    score_data_enabled = score_data;
    for (int p = 0; p < PLANES; p++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        score_data_enabled[p*SLICE_SCORE_BITS + c*CANDIDATE_BITS + 11 +: SCORE_BITS] =
          score_data[p*SLICE_SCORE_BITS + c*CANDIDATE_BITS + 11 +: SCORE_BITS] | {SCORE_BITS{!plane_enable[p]}};
      end
    end
  end

  always_ff @(posedge clk_route) begin
    if (reset) begin
      valid2 <= 1'b0;
      index2 <= '0;
      tag2 <= '0;
      ordered2 <= 1'b0;
      class2 <= '0;
      dest2 <= '0;
      score_valid6 <= '0;
      score_data6 <= '0;
      own_group <= '0;
      own_router <= '0;
      tick_cycles <= '0;
      drain_ticks <= '0;
      margin <= '0;
      plane_enable <= '0;
      threshold <= '0;
      hold <= 1'b0;
    end else begin
      valid2 <= bcast_valid;
      index2 <= bcast_index;
      tag2 <= bcast_tag;
      ordered2 <= bcast_ordered;
      class2 <= bcast_class;
      dest2 <= bcast_dest;
      score_valid6 <= score_valid;
      score_data6 <= score_data_enabled;
      own_group <= cfg_own_group;
      own_router <= cfg_own_router;
      tick_cycles <= cfg_tick;
      drain_ticks <= cfg_drain;
      margin <= cfg_margin;
      plane_enable <= cfg_plane_enable;
      threshold <= cfg_threshold;
      hold <= route_hold;
    end
  end

  // request fields carried to meet the scores and the decision, edges 3 to 9
  localparam int FIRST = 3;
  localparam int LAST = 9;

  logic                  valid_at [FIRST:LAST];
  logic [INDEX_BITS-1:0] index_at [FIRST:LAST];
  logic [TAG_BITS-1:0]   tag_at [FIRST:LAST];
  logic                  ordered_at [FIRST:LAST];
  logic [CLASS_BITS-1:0] class_at [FIRST:LAST];
  logic [DEST_BITS-1:0]  dest_at [FIRST:LAST];

  always_ff @(posedge clk_route) begin
    if (reset) begin
      for (int e = FIRST; e <= LAST; e++) begin
        valid_at[e] <= 1'b0;
        index_at[e] <= '0;
        tag_at[e] <= '0;
        ordered_at[e] <= 1'b0;
        class_at[e] <= '0;
        dest_at[e] <= '0;
      end
    end else begin
      valid_at[FIRST] <= valid2;
      index_at[FIRST] <= index2;
      tag_at[FIRST] <= tag2;
      ordered_at[FIRST] <= ordered2;
      class_at[FIRST] <= class2;
      dest_at[FIRST] <= dest2;
      for (int e = FIRST + 1; e <= LAST; e++) begin
        valid_at[e] <= valid_at[e-1];
        index_at[e] <= index_at[e-1];
        tag_at[e] <= tag_at[e-1];
        ordered_at[e] <= ordered_at[e-1];
        class_at[e] <= class_at[e-1];
        dest_at[e] <= dest_at[e-1];
      end
    end
  end

  // flowlet time
  logic [TIME_BITS-1:0] now;
  logic [TIME_BITS-1:0] now_next;
  logic                 tick_step;
  logic                 use_shift;
  logic                 window_last;

  path_tick u_tick (
    .clk         (clk_route),
    .reset       (reset),
    .hold        (hold),
    .cycles      (tick_cycles),
    .count       (now),
    .count_next  (now_next),
    .step        (tick_step),
    .shift       (use_shift),
    .window_last (window_last)
  );

  // flowlet table
  logic [FLOWLET_BITS-1:0] entry4;
  logic                    first4;
  logic                    second4;
  logic                    write;
  logic [INDEX_BITS-1:0]   write_index;
  logic [FLOWLET_BITS-1:0] write_entry;

  path_flowlet_table u_table (
    .clk          (clk_route),
    .reset        (reset),
    .scan_en      (scan_en),
    .shift        (use_shift),
    .window_last  (window_last),
    .read_valid   (valid2),
    .read_index   (index2),
    .entry_index  (index_at[3]),
    .entry        (entry4),
    .entry_first  (first4),
    .entry_second (second4),
    .write_enable (write),
    .write_index  (write_index),
    .write_entry  (write_entry),
    .write_first  (!(write_entry[FLOWLET_BITS-1] && !now_next[TIME_BITS-1]))
  );

  // path selection, edges 7 and 8, and the pick before edge 9
  logic [1:0]            selected_plane;
  logic                  selected_type;
  logic [GROUP_BITS-1:0] selected_group;

  path_select u_select (
    .clk            (clk_route),
    .reset          (reset),
    .scan_en        (scan_en),
    .request_valid  (valid_at[6]),
    .request_class  (class_at[6]),
    .score_valid    (score_valid6),
    .score_data     (score_data6),
    .threshold      (threshold),
    .margin         (margin),
    .plane_enable   (plane_enable),
    .selected_plane (selected_plane),
    .selected_type  (selected_type),
    .selected_group (selected_group)
  );

  // flowlet decision, edges 8 and 9
  logic [1:0]            plane9;
  logic                  type9;
  logic [GROUP_BITS-1:0] group9;
  logic                  pinned9;
  logic                  aliased9;
  logic                  moved9;

  path_decision u_decision (
    .clk            (clk_route),
    .reset          (reset),
    .scan_en        (scan_en),
    .now            (now),
    .now_next       (now_next),
    .tick_step      (tick_step),
    .use_shift      (use_shift),
    .drain          (drain_ticks),
    .plane_enable   (plane_enable),
    .entry4         (entry4),
    .first4         (first4),
    .second4        (second4),
    .index7         (index_at[7]),
    .tag7           (tag_at[7]),
    .valid8         (valid_at[8]),
    .ordered8       (ordered_at[8]),
    .index8         (index_at[8]),
    .tag8           (tag_at[8]),
    .selected_plane (selected_plane),
    .selected_type  (selected_type),
    .selected_group (selected_group),
    .write          (write),
    .write_index    (write_index),
    .write_entry    (write_entry),
    .plane          (plane9),
    .path_type      (type9),
    .group          (group9),
    .pinned         (pinned9),
    .aliased        (aliased9),
    .moved          (moved9)
  );

  // route word, edge 10
  logic                          route_type;
  logic [GROUP_BITS-1:0]         route_group;
  logic [2:0]                    hop_count;
  logic [MAX_HOPS*PORT_BITS-1:0] hops;
  logic                          path_parity;
  logic [ROUTE_BITS-2:0]         route_body;
  logic                          route_parity;

  path_hop_list u_hop_list (
    .clk         (clk_route),
    .reset       (reset),
    .scan_en     (scan_en),
    .own_group   (own_group),
    .own_router  (own_router),
    .valid8      (valid_at[8]),
    .dest8       (dest_at[8]),
    .dest9       (dest_at[9]),
    .path_type   (type9),
    .group       (group9),
    .pinned      (pinned9),
    .route_type  (route_type),
    .route_group (route_group),
    .hop_count   (hop_count),
    .hops        (hops),
    .path_parity (path_parity)
  );

  assign route_body = {pinned9, ordered_at[9], class_at[9], route_group, hops, hop_count, route_type, plane9};
  assign route_parity = path_parity ^ (^{pinned9, ordered_at[9], class_at[9], plane9});

  // the route word holds while no route is offered
  logic route_load;
  logic route_clk;

  assign route_load = reset || valid_at[9];

  srg_clock_gate u_route_gate (
    .clk         (clk_route),
    .enable      (route_load),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always_ff @(posedge route_clk) begin
    if (reset) begin
      route_data <= '0;
    end else if (valid_at[9]) begin
      route_data <= {route_parity, route_body};
    end
  end

  always_ff @(posedge clk_route) begin
    if (reset) begin
      route_valid <= 1'b0;
      stat_minimal <= 1'b0;
      stat_valiant <= 1'b0;
      stat_pinned <= 1'b0;
      stat_alias <= 1'b0;
      stat_moved <= 1'b0;
    end else begin
      route_valid <= valid_at[9];
      stat_minimal <= valid_at[9] && !route_type;
      stat_valiant <= valid_at[9] && route_type;
      stat_pinned <= valid_at[9] && pinned9;
      stat_alias <= valid_at[9] && aliased9;
      stat_moved <= valid_at[9] && moved9;
    end
  end

  assign scan_out = '0;

endmodule
