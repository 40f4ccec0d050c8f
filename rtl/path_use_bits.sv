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
  output logic                  first,
  output logic                  second,

  input  logic                  write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic                  write_first
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (1 << INDEX_BITS) / GROUP_SIZE;

  logic [GROUP_SIZE-1:0] first_bits [GROUPS];
  logic [GROUP_SIZE-1:0] second_bits [GROUPS];
  logic [GROUP_SIZE-1:0] write_hit;

  always_comb begin
    for (int e = 0; e < GROUP_SIZE; e++) begin
      write_hit[e] = write_enable && (write_index[3:0] == e[3:0]);
    end
  end

  // storage, one clock gate per group and bit
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_write;
    logic first_enable;
    logic second_enable;
    logic first_clk;
    logic second_clk;
    logic [GROUP_SIZE-1:0] first_q;
    logic [GROUP_SIZE-1:0] second_q;

    assign group_write = write_index[INDEX_BITS-1:4] == g[INDEX_BITS-5:0];
    // the gates open through the last tick of each window rather than in the
    // shift cycle alone, so that the enables start at a register; in a cycle
    // without a shift or a write to the group the bits load their own value
    assign first_enable = reset || window_last || (write_enable && group_write && write_first);
    assign second_enable = reset || window_last || (write_enable && group_write && !write_first);

    srg_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_enable),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    srg_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_enable),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    // a write marks the window of its last-use time, which after a shift is the previous one
    always_ff @(posedge first_clk) begin
      if (reset) begin
        first_q <= '0;
      end else begin
        first_q <= (group_write && write_first ? write_hit : '0) | (shift ? '0 : first_q);
      end
    end

    always_ff @(posedge second_clk) begin
      if (reset) begin
        second_q <= '0;
      end else begin
        second_q <= (group_write && !write_first ? write_hit : '0) | (shift ? first_q : second_q);
      end
    end

    assign first_bits[g] = first_q;
    assign second_bits[g] = second_q;
  end

  // read in two steps, group then entry, beside the macro read
  logic [GROUP_SIZE-1:0] group_first;
  logic [GROUP_SIZE-1:0] group_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_first <= '0;
      group_second <= '0;
    end else begin
      group_first <= shift ? '0 : first_bits[read_index[INDEX_BITS-1:4]];
      group_second <= shift ? first_bits[read_index[INDEX_BITS-1:4]] : second_bits[read_index[INDEX_BITS-1:4]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= shift ? 1'b0 : group_first[entry_index];
      second <= shift ? group_first[entry_index] : group_second[entry_index];
    end
  end

endmodule
