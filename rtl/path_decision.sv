module path_decision
  import srg_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // flowlet time
  input  logic [TIME_BITS-1:0]    now,
  input  logic [TIME_BITS-1:0]    now_next,
  input  logic                    tick_step,
  input  logic                    use_shift,
  input  logic [8:0]              drain,
  input  logic [PLANES-1:0]       plane_enable,

  // macro entry and use bits at edge 4
  input  logic [FLOWLET_BITS-1:0] entry4,
  input  logic                    first4,
  input  logic                    second4,

  // request in the bypass stage (edge 7 registers)
  input  logic [INDEX_BITS-1:0]   index7,
  input  logic [TAG_BITS-1:0]     tag7,

  // request in the decision stage (edge 8 registers), and the selected path,
  // which the pick forms late in the cycle
  input  logic                    valid8,
  input  logic                    ordered8,
  input  logic [INDEX_BITS-1:0]   index8,
  input  logic [TAG_BITS-1:0]     tag8,
  input  logic [1:0]              selected_plane,
  input  logic                    selected_type,
  input  logic [GROUP_BITS-1:0]   selected_group,

  // decision at edge 9
  output logic                    write,
  output logic [INDEX_BITS-1:0]   write_index,
  output logic [FLOWLET_BITS-1:0] write_entry,
  output logic [1:0]              plane,
  output logic                    path_type,
  output logic [GROUP_BITS-1:0]   group,
  output logic                    pinned,
  output logic                    aliased,
  output logic                    moved
);

  // tag, plane, type and group; the time is kept apart
  localparam int PATH_BITS = FLOWLET_BITS - TIME_BITS;
  localparam int AGE_BITS = TIME_BITS + 1;
  localparam int HISTORY = 6;

  // macro entry, edges 5 to 7, with its age in ticks after each edge; an entry with the second use
  // bit alone was last used before the count's last wrap, which adds 1,024 ticks
  logic [PATH_BITS-1:0] path5;
  logic [PATH_BITS-1:0] path6;
  logic [PATH_BITS-1:0] path7;
  logic [AGE_BITS-1:0]  age5;
  logic [AGE_BITS-1:0]  age6;
  logic [AGE_BITS-1:0]  age7;
  logic                 first5;
  logic                 first6;
  logic                 first7;
  logic                 used5;
  logic                 used6;
  logic                 used7;

  always_ff @(posedge clk) begin
    if (reset) begin
      path5 <= '0;
      path6 <= '0;
      path7 <= '0;
      age5 <= '0;
      age6 <= '0;
      age7 <= '0;
      first5 <= 1'b0;
      first6 <= 1'b0;
      first7 <= 1'b0;
      used5 <= 1'b0;
      used6 <= 1'b0;
      used7 <= 1'b0;
    end else begin
      path5 <= entry4[PATH_BITS-1:0];
      path6 <= path5;
      path7 <= path6;
      age5 <= {!(first4 && !use_shift), now_next} - {1'b0, entry4[FLOWLET_BITS-1 -: TIME_BITS]};
      age6 <= age5 + AGE_BITS'(tick_step);
      age7 <= age6 + AGE_BITS'(tick_step);
      first5 <= first4 && !use_shift;
      first6 <= first5 && !use_shift;
      first7 <= first6 && !use_shift;
      used5 <= use_shift ? first4 : (first4 || second4);
      used6 <= use_shift ? first5 : used5;
      used7 <= use_shift ? first6 : used6;
    end
  end

  // liveness of the macro entry as it will stand in the decision cycle
  logic [AGE_BITS-1:0] live_limit;
  logic [AGE_BITS-1:0] age8;
  logic                macro_live;

  assign live_limit = {2'b00, drain} + AGE_BITS'(32);
  assign age8 = age7 + AGE_BITS'(tick_step);
  assign macro_live = (use_shift ? first7 : used7) && (age8 <= live_limit);

  // decisions in flight: position 0 is the decision register, 1 to 6 the history
  logic                  history_write [HISTORY+1];
  logic [INDEX_BITS-1:0] history_index [HISTORY+1];
  logic [PATH_BITS-1:0]  history_path [HISTORY+1];

  assign history_write[0] = write;
  assign history_index[0] = write_index;
  assign history_path[0] = write_entry[PATH_BITS-1:0];

  for (genvar k = 1; k <= HISTORY; k++) begin : g_history
    logic                  load;
    logic                  history_clk;
    logic                  write_q;
    logic [INDEX_BITS-1:0] index_q;
    logic [PATH_BITS-1:0]  path_q;

    assign load = reset || history_write[k-1];

    srg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        write_q <= 1'b0;
      end else begin
        write_q <= history_write[k-1];
      end
    end

    always_ff @(posedge history_clk) begin
      if (reset) begin
        index_q <= '0;
        path_q <= '0;
      end else if (history_write[k-1]) begin
        index_q <= history_index[k-1];
        path_q <= history_path[k-1];
      end
    end

    assign history_write[k] = write_q;
    assign history_index[k] = index_q;
    assign history_path[k] = path_q;
  end

  // bypass of the seven registered decisions, youngest first
  logic [HISTORY:0]     history_hit;
  logic [HISTORY:0]     history_first;
  logic [PATH_BITS-1:0] bypass_path;

  always_comb begin
    for (int k = 0; k <= HISTORY; k++) begin
      history_hit[k] = history_write[k] && (history_index[k] == index7);
    end
    history_first = history_hit & ~(history_hit - 1'b1);
    bypass_path = '0;
    for (int k = 0; k <= HISTORY; k++) begin
      bypass_path = bypass_path | (history_first[k] ? history_path[k] : '0);
    end
  end

  // a bypassed entry is at most eight ticks old, so it is always live, and its plane is enabled,
  // because no decision in flight was taken under another committed set
  logic [PATH_BITS-1:0] entry_path8;
  logic                 entry_live8;
  logic                 entry_enabled8;
  logic                 entry_aliased8;
  logic [PATH_BITS-1:0] merged_path;

  assign merged_path = (|history_hit) ? bypass_path : path7;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_path8 <= '0;
      entry_live8 <= 1'b0;
      entry_enabled8 <= 1'b0;
      entry_aliased8 <= 1'b0;
    end else begin
      entry_path8 <= merged_path;
      entry_live8 <= (|history_hit) || macro_live;
      entry_enabled8 <= (|history_hit) || plane_enable[path7[TAG_BITS +: 2]];
      entry_aliased8 <= merged_path[TAG_BITS-1:0] != tag7;
    end
  end

  // decision, with the previous decision bypassed in the same cycle; the plane flag is combined
  // with the live flag from registers alone, which keeps it out of this loop
  logic                 entry_usable;
  logic                 entry_stranded;
  logic                 previous_hit;
  logic                 take_previous;
  logic                 take_entry;
  logic                 leave_entry;
  logic [PATH_BITS-1:0] pinned_path;
  logic [PATH_BITS-1:0] decided_path;
  logic                 decided_aliased;

  assign entry_usable = entry_live8 && entry_enabled8;
  assign entry_stranded = entry_live8 && !entry_enabled8;
  assign previous_hit = write && (write_index == index8);
  assign take_previous = valid8 && ordered8 && previous_hit;
  assign take_entry = valid8 && ordered8 && !previous_hit && entry_usable;
  assign leave_entry = valid8 && ordered8 && !previous_hit && entry_stranded;
  assign pinned_path = take_previous ? write_entry[PATH_BITS-1:0] : entry_path8;
  assign decided_path = (take_previous || take_entry) ? pinned_path :
                        {selected_group, selected_type, selected_plane, tag8};
  assign decided_aliased = take_previous ? (write_entry[TAG_BITS-1:0] != tag8) : (take_entry && entry_aliased8);

  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
      write_index <= '0;
      write_entry <= '0;
      pinned <= 1'b0;
      aliased <= 1'b0;
      moved <= 1'b0;
    end else begin
      write <= valid8 && ordered8;
      write_index <= index8;
      write_entry <= {now, decided_path};
      pinned <= take_previous || take_entry;
      aliased <= decided_aliased;
      moved <= leave_entry;
    end
  end

  assign plane = write_entry[TAG_BITS +: 2];
  assign path_type = write_entry[TAG_BITS + 2];
  assign group = write_entry[TAG_BITS + 3 +: GROUP_BITS];

endmodule
