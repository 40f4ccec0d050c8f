module path_use_bits
  import srg_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  shift,
  input  logic                  window_last,

  input  logic [INDEX_BITS-1:0] read_index,
  input  logic [3:0]            entry_index,
  output logic                  recent,
  output logic                  older,

  input  logic                  write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic                  write_current
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (1 << INDEX_BITS) / GROUP_SIZE;

  // Each entry keeps the window of its last use as two bits {recent, older}: 10 for the current
  // window of 512 ticks, 11 for the previous one, 01 for the one before and 00 for none. A shift
  // moves every entry one window back, so an entry stays marked for 1,025 to 1,536 ticks after its
  // last use, longer than any liveness limit.
  logic [GROUP_SIZE-1:0] recent_bits [GROUPS];
  logic [GROUP_SIZE-1:0] older_bits [GROUPS];
  logic [GROUP_SIZE-1:0] write_hit;

  always_comb begin
    for (int e = 0; e < GROUP_SIZE; e++) begin
      write_hit[e] = write_enable && (write_index[3:0] == e[3:0]);
    end
  end

  // storage, one clock gate per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_write;
    logic group_enable;
    logic group_clk;
    logic [GROUP_SIZE-1:0] hit;
    logic [GROUP_SIZE-1:0] recent_q;
    logic [GROUP_SIZE-1:0] older_q;

    assign group_write = write_index[INDEX_BITS-1:4] == g[INDEX_BITS-5:0];
    assign hit = group_write ? write_hit : '0;

    // the gate opens through the last tick of each window rather than in the shift cycle alone, so
    // that its enable starts at a register; in a cycle without a shift or a write the bits load
    // their own value
    assign group_enable = reset || window_last || (write_enable && group_write);

    srg_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // a write marks the window of its last-use time, which after a shift is the previous one
    always_ff @(posedge group_clk) begin
      if (reset) begin
        recent_q <= '0;
        older_q <= '0;
      end else begin
        for (int e = 0; e < GROUP_SIZE; e++) begin
          if (hit[e]) begin
            recent_q[e] <= 1'b1;
            older_q[e] <= !write_current;
          end else if (shift) begin
            recent_q[e] <= recent_q[e] && !older_q[e];
            older_q[e] <= recent_q[e];
          end
        end
      end
    end

    assign recent_bits[g] = recent_q;
    assign older_bits[g] = older_q;
  end

  // read in two steps, group then entry, beside the macro read; a shift at either edge moves the
  // marks read as it moves the stored ones
  logic [GROUP_SIZE-1:0] group_recent;
  logic [GROUP_SIZE-1:0] group_older;
  logic [GROUP_SIZE-1:0] read_recent;
  logic [GROUP_SIZE-1:0] read_older;

  assign read_recent = recent_bits[read_index[INDEX_BITS-1:4]];
  assign read_older = older_bits[read_index[INDEX_BITS-1:4]];

  always_ff @(posedge clk) begin
    if (reset) begin
      group_recent <= '0;
      group_older <= '0;
    end else begin
      group_recent <= shift ? (read_recent & ~read_older) : read_recent;
      group_older <= shift ? read_recent : read_older;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recent <= 1'b0;
      older <= 1'b0;
    end else begin
      recent <= shift ? (group_recent[entry_index] && !group_older[entry_index]) : group_recent[entry_index];
      older <= shift ? group_recent[entry_index] : group_older[entry_index];
    end
  end

endmodule
