module srg_valiant_draw
  import srg_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                step,
  input  logic [GROUP_BITS-1:0]               dest_group,
  input  logic [GROUP_BITS-1:0]               own_group,
  output logic [VALIANT_COUNT*GROUP_BITS-1:0] valiant_group
);

  localparam logic [63:0] SEED = 64'h9E3779B97F4A7C15;

  logic [63:0] state;
  logic [63:0] after_first;
  logic [63:0] after_second;
  logic [63:0] state_next;
  logic [2:0]  start;

  // xorshift generator
  assign after_first = state ^ (state << 13);
  assign after_second = after_first ^ (after_first >> 7);
  assign state_next = after_second ^ (after_second << 17);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SEED;
    end else if (step) begin
      state <= state_next;
    end
  end

  // banks after the destination's bank, rotated by x[2:0] mod 7
  assign start = (state[2:0] == 3'd7) ? 3'd0 : state[2:0];

  for (genvar k = 0; k < VALIANT_COUNT; k++) begin : g_candidate
    logic [3:0]            rotation_sum;
    logic [2:0]            rotation;
    logic [2:0]            bank;
    logic [GROUP_BITS-1:0] group;

    assign rotation_sum = {1'b0, start} + 4'(k);
    assign rotation = (rotation_sum >= 4'd7) ? 3'(rotation_sum - 4'd7) : rotation_sum[2:0];
    assign bank = dest_group[2:0] + 3'd1 + rotation;
    assign group = {state[3 + 6 * k +: 6], bank};

    // bit 3 is the low row bit, so the flip keeps the bank
    assign valiant_group[k * GROUP_BITS +: GROUP_BITS] = (group == own_group) ? (group ^ 9'h008) : group;
  end

endmodule
