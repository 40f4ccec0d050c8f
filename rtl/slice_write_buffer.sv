module slice_write_buffer
  import srg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [2:0]                            alpha,

  input  logic                                  hint_valid,
  input  logic [GROUP_BITS-1:0]                 hint_group,
  input  logic [LOAD_BITS-1:0]                  hint_load,
  input  logic [SEQ_BITS-1:0]                   hint_seq,

  input  logic                                  aging_valid,
  input  logic [GROUP_BITS-1:0]                 aging_group,
  output logic                                  aging_retry,

  input  logic [ENTRY_BITS-1:0]                 bank_read_data [8],
  input  logic [7:0]                            start_read,
  input  logic [7:0]                            write_done,

  output logic [7:0]                            wait_read,
  output logic [7:0]                            merging,
  output logic [7:0]                            wait_write,
  output logic [7:0]                            urgent,
  output logic [GROUP_BITS-1:0]                 group [8],
  output logic [ENTRY_BITS-2:0]                 value [8],

  output logic                                  hint_drop_pulse,
  output logic                                  hint_stale_pulse
);

  localparam int ENTRIES = 8;

  typedef enum logic [1:0] {
    FREE       = 2'd0,
    WAIT_READ  = 2'd1,
    READING    = 2'd2,
    WAIT_WRITE = 2'd3
  } entry_state_t;

  entry_state_t         state [ENTRIES];
  logic [ENTRIES-1:0]   read_phase;
  logic [ENTRIES-1:0]   reading;
  logic [3:0]           wait_count [ENTRIES];
  logic [ENTRIES-1:0]   has_hint;
  logic [ENTRIES-1:0]   has_aging;
  logic [LOAD_BITS-1:0] pending_load [ENTRIES];
  logic [SEQ_BITS-1:0]  pending_seq [ENTRIES];

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] occupied;

  logic [ENTRY_BITS-2:0] next_value [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free[e] = state[e] == FREE;
      wait_read[e] = state[e] == WAIT_READ;
      reading[e] = state[e] == READING;
      merging[e] = reading[e] && read_phase[e];
      wait_write[e] = state[e] == WAIT_WRITE;
      occupied[e] = !free[e];
      urgent[e] = wait_count[e][3] && (wait_read[e] || wait_write[e]);
    end
  end

  // hint against the entries
  logic [ENTRIES-1:0] hint_hit;
  logic [ENTRIES-1:0] hint_merge;
  logic [ENTRIES-1:0] hint_store;
  logic [ENTRIES-1:0] hint_alloc;
  logic               hint_new;
  logic               hint_refused;

  always_comb begin
    logic taken;
    for (int e = 0; e < ENTRIES; e++) begin
      hint_hit[e] = hint_valid && occupied[e] && group[e] == hint_group;
      hint_merge[e] = hint_hit[e] && wait_write[e];
      hint_store[e] = hint_hit[e] && wait_read[e] && !has_hint[e];
    end
    hint_new = hint_valid && !(|hint_hit);
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      hint_alloc[e] = hint_new && free[e] && !taken;
      taken = taken || free[e];
    end
    hint_refused = |(hint_hit & (reading | (wait_read & has_hint)));
    hint_refused = hint_refused || (hint_new && !(|free));
  end

  // aging step against the entries, after the hint
  logic               aging_join;
  logic [ENTRIES-1:0] aging_hit;
  logic [ENTRIES-1:0] aging_merge;
  logic [ENTRIES-1:0] aging_mark;
  logic [ENTRIES-1:0] aging_alloc;
  logic [ENTRIES-1:0] free_after_hint;
  logic               aging_new;

  always_comb begin
    logic taken;
    aging_join = aging_valid && hint_new && aging_group == hint_group;
    for (int e = 0; e < ENTRIES; e++) begin
      aging_hit[e] = aging_valid && !aging_join && occupied[e] && group[e] == aging_group;
      aging_merge[e] = aging_hit[e] && wait_write[e];
      aging_mark[e] = aging_hit[e] && wait_read[e];
    end
    aging_new = aging_valid && !aging_join && !(|aging_hit);
    free_after_hint = free & ~hint_alloc;
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      aging_alloc[e] = aging_new && free_after_hint[e] && !taken;
      taken = taken || free_after_hint[e];
    end
    aging_retry = |(aging_hit & reading);
    aging_retry = aging_retry || (aging_new && !(|free_after_hint));
    aging_retry = aging_retry || (aging_join && !(|free));
  end

  // two merges per entry: the read data while reading, and the entry itself while waiting to write;
  // they are kept apart so that no path runs from the bank outputs to the bank write data
  logic [ENTRIES-1:0]    discard;
  logic [ENTRY_BITS-2:0] read_merged [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_merge
    logic [ENTRY_BITS-1:0] stored;
    logic                  read_discard;
    logic                  write_discard;

    assign stored = bank_read_held[group[e][2:0]];

    slice_merge u_read_merge (
      .base      (stored[ENTRY_BITS-2:0]),
      .aging     (has_aging[e]),
      .has_hint  (has_hint[e]),
      .hint_load (pending_load[e]),
      .hint_seq  (pending_seq[e]),
      .alpha     (alpha),
      .merged    (read_merged[e]),
      .discard   (read_discard)
    );

    slice_merge u_write_merge (
      .base      (value[e]),
      .aging     (aging_merge[e]),
      .has_hint  (hint_merge[e]),
      .hint_load (hint_load),
      .hint_seq  (hint_seq),
      .alpha     (alpha),
      .merged    (next_value[e]),
      .discard   (write_discard)
    );

    assign discard[e] = merging[e] ? read_discard : write_discard;
  end

  // bank read data, held one cycle so that the macro's clock-to-output and the merge fall in separate cycles
  logic [ENTRY_BITS-1:0] bank_read_held [8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (reset) begin
        bank_read_held[b] <= '0;
      end else begin
        bank_read_held[b] <= bank_read_data[b];
      end
    end
  end

  // read phase: 0 in the cycle after the read edge, 1 in the cycle of the merge
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        read_phase[e] <= 1'b0;
      end else begin
        read_phase[e] <= reading[e] && !read_phase[e];
      end
    end
  end

  // entry states
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        state[e] <= FREE;
        wait_count[e] <= '0;
      end else begin
        case (state[e])
          FREE: begin
            if (hint_alloc[e] || aging_alloc[e]) begin
              state[e] <= WAIT_READ;
            end
            wait_count[e] <= '0;
          end
          WAIT_READ: begin
            if (start_read[e]) begin
              state[e] <= READING;
              wait_count[e] <= '0;
            end else if (!wait_count[e][3]) begin
              wait_count[e] <= wait_count[e] + 1'b1;
            end
          end
          READING: begin
            if (read_phase[e]) begin
              state[e] <= WAIT_WRITE;
            end
            wait_count[e] <= '0;
          end
          default: begin
            // a merge in the cycle of the write keeps the entry, which then holds the newer value
            if (write_done[e] && !(hint_merge[e] || aging_merge[e])) begin
              state[e] <= FREE;
              wait_count[e] <= '0;
            end else if (write_done[e]) begin
              wait_count[e] <= '0;
            end else if (!wait_count[e][3]) begin
              wait_count[e] <= wait_count[e] + 1'b1;
            end
          end
        endcase
      end
    end
  end

  // entry contents, clocked only when something loads
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  load_enable;
    logic                  entry_clk;
    logic [GROUP_BITS-1:0] entry_group;
    logic                  entry_has_hint;
    logic                  entry_has_aging;
    logic [LOAD_BITS-1:0]  entry_load;
    logic [SEQ_BITS-1:0]   entry_seq;
    logic [ENTRY_BITS-2:0] entry_value;

    assign load_enable = reset || hint_alloc[e] || aging_alloc[e] || hint_store[e] || aging_mark[e]
                         || merging[e] || hint_merge[e] || aging_merge[e];

    srg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_group <= '0;
        entry_has_hint <= 1'b0;
        entry_has_aging <= 1'b0;
        entry_load <= '0;
        entry_seq <= '0;
        entry_value <= '0;
      end else begin
        if (hint_alloc[e]) begin
          entry_group <= hint_group;
        end else if (aging_alloc[e]) begin
          entry_group <= aging_group;
        end

        if (merging[e]) begin
          entry_has_hint <= 1'b0;
        end else if (hint_alloc[e] || hint_store[e]) begin
          entry_has_hint <= 1'b1;
        end else if (aging_alloc[e]) begin
          entry_has_hint <= 1'b0;
        end

        if (merging[e]) begin
          entry_has_aging <= 1'b0;
        end else if (aging_alloc[e] || aging_mark[e]) begin
          entry_has_aging <= 1'b1;
        end else if (hint_alloc[e]) begin
          entry_has_aging <= aging_join;
        end

        if (hint_alloc[e] || hint_store[e]) begin
          entry_load <= hint_load;
          entry_seq <= hint_seq;
        end

        if (merging[e]) begin
          entry_value <= read_merged[e];
        end else if (hint_merge[e] || aging_merge[e]) begin
          entry_value <= next_value[e];
        end
      end
    end

    assign group[e] = entry_group;
    assign has_hint[e] = entry_has_hint;
    assign has_aging[e] = entry_has_aging;
    assign pending_load[e] = entry_load;
    assign pending_seq[e] = entry_seq;
    assign value[e] = entry_value;
  end

  // drop and discard pulses; several discards in one cycle leave one pulse per cycle
  logic [3:0] discard_count;
  logic [3:0] stale_backlog;
  logic [4:0] stale_total;

  always_comb begin
    discard_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      discard_count = discard_count + {3'd0, discard[e]};
    end
  end

  assign stale_total = {1'b0, stale_backlog} + {1'b0, discard_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      hint_drop_pulse <= 1'b0;
      hint_stale_pulse <= 1'b0;
      stale_backlog <= '0;
    end else begin
      hint_drop_pulse <= hint_refused;
      hint_stale_pulse <= |stale_total;
      if (|stale_total) begin
        stale_backlog <= 4'(stale_total - 1'b1);
      end
    end
  end

endmodule
