module srg_registers
  import srg_pkg::*;
#(
  parameter int SET_BITS = CLASSES * 16 + PLANES + 16 + LOAD_BITS + 3 + 3 + 16 + 9 + 8 + ROUTER_BITS + GROUP_BITS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic [9:0]          address,
  input  logic                write,
  input  logic [31:0]         write_data,
  input  logic                commit,
  input  logic                refuse,
  output logic                planes_off,
  output logic [31:0]         read_data,

  input  logic                busy,
  input  logic                route_up,
  input  logic [31:0]         snapshot_data,

  output logic                committed_valid,
  output logic [SET_BITS-1:0] committed_set
);

  localparam logic [31:0] IDENTITY = 32'h53524701;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_OWN = 10'h004;
  localparam logic [9:0] ADDRESS_TICK = 10'h005;
  localparam logic [9:0] ADDRESS_DRAIN = 10'h006;
  localparam logic [9:0] ADDRESS_AGE = 10'h007;
  localparam logic [9:0] ADDRESS_HINT = 10'h008;
  localparam logic [9:0] ADDRESS_STALE = 10'h009;
  localparam logic [9:0] ADDRESS_MARGIN = 10'h00A;
  localparam logic [9:0] ADDRESS_PLANES = 10'h00B;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h01;
  localparam logic [3:0] ADDRESS_COUNTER = 4'h1;
  localparam logic [5:0] COUNTERS = 6'd14;

  logic [GROUP_BITS-1:0]  own_group;
  logic [ROUTER_BITS-1:0] own_router;
  logic [7:0]             tick_cycles;
  logic [8:0]             drain_ticks;
  logic [15:0]            age_period;
  logic [2:0]             age_shift;
  logic [2:0]             alpha;
  logic [LOAD_BITS-1:0]   stale_load;
  logic [15:0]            margin;
  logic [PLANES-1:0]      plane_enable;
  logic [15:0]            threshold [CLASSES];
  logic [CLASSES*16-1:0]  threshold_bits;
  logic [SET_BITS-1:0]    staging_set;

  function automatic logic write_of(input logic [9:0] register_address, input logic [9:0] selected, input logic strobe);
    return strobe && (register_address == selected);
  endfunction

  // staging registers
  srg_gated_register #(.WIDTH(GROUP_BITS + ROUTER_BITS)) u_own (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (write_of(address, ADDRESS_OWN, write)),
    .data_in  ({write_data[20:16], write_data[8:0]}),
    .data_out ({own_router, own_group})
  );

  srg_gated_register #(.WIDTH(8)) u_tick (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (write_of(address, ADDRESS_TICK, write)),
    .data_in  (write_data[7:0]),
    .data_out (tick_cycles)
  );

  srg_gated_register #(.WIDTH(9)) u_drain (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (write_of(address, ADDRESS_DRAIN, write)),
    .data_in  (write_data[8:0]),
    .data_out (drain_ticks)
  );

  srg_gated_register #(.WIDTH(19)) u_age (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (write_of(address, ADDRESS_AGE, write)),
    .data_in  (write_data[18:0]),
    .data_out ({age_shift, age_period})
  );

  srg_gated_register #(.WIDTH(3), .RESET_VALUE(3'd2)) u_hint (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (write_of(address, ADDRESS_HINT, write)),
    .data_in  (write_data[2:0]),
    .data_out (alpha)
  );

  srg_gated_register #(.WIDTH(LOAD_BITS), .RESET_VALUE(14'h2000)) u_stale (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (write_of(address, ADDRESS_STALE, write)),
    .data_in  (write_data[LOAD_BITS-1:0]),
    .data_out (stale_load)
  );

  srg_gated_register #(.WIDTH(16), .RESET_VALUE(16'h0400)) u_margin (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (write_of(address, ADDRESS_MARGIN, write)),
    .data_in  (write_data[15:0]),
    .data_out (margin)
  );

  srg_gated_register #(.WIDTH(PLANES), .RESET_VALUE({PLANES{1'b1}})) u_planes (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (write_of(address, ADDRESS_PLANES, write)),
    .data_in  (write_data[PLANES-1:0]),
    .data_out (plane_enable)
  );

  assign planes_off = (plane_enable == '0);

  for (genvar c = 0; c < CLASSES; c++) begin : g_threshold
    srg_gated_register #(.WIDTH(16), .RESET_VALUE(16'h0100)) u_threshold (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .load     (write_of(address, {ADDRESS_THRESHOLD, 4'(c)}, write)),
      .data_in  (write_data[15:0]),
      .data_out (threshold[c])
    );

    assign threshold_bits[c * 16 +: 16] = threshold[c];
  end

  assign staging_set = {threshold_bits, plane_enable, margin, stale_load, alpha, age_shift, age_period,
                        drain_ticks, tick_cycles, own_router, own_group};

  // committed set, and the flag of a refused commit
  logic refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      committed_valid <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (commit) begin
        committed_valid <= 1'b1;
      end
      if (commit || refuse) begin
        refused <= refuse;
      end
    end
  end

  // no reset: a transfer may still be loading this set when a fabric reset arrives, and the set is
  // never sent while it is marked invalid
  srg_gated_register #(.WIDTH(SET_BITS)) u_committed (
    .clk      (clk),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .load     (commit),
    .data_in  (staging_set),
    .data_out (committed_set)
  );

  // read data
  always_comb begin
    read_data = '0;
    if (address[9:4] == ADDRESS_THRESHOLD) begin
      read_data[15:0] = threshold[address[3:0]];
    end else if (address[9:6] == ADDRESS_COUNTER) begin
      if (address[5:0] < COUNTERS) begin
        read_data = snapshot_data;
      end
    end else begin
      case (address)
        ADDRESS_ID: read_data = IDENTITY;
        ADDRESS_STATUS: read_data[3:0] = {refused, route_up, busy, committed_valid};
        ADDRESS_OWN: read_data = {11'd0, own_router, 7'd0, own_group};
        ADDRESS_TICK: read_data[7:0] = tick_cycles;
        ADDRESS_DRAIN: read_data[8:0] = drain_ticks;
        ADDRESS_AGE: read_data[18:0] = {age_shift, age_period};
        ADDRESS_HINT: read_data[2:0] = alpha;
        ADDRESS_STALE: read_data[LOAD_BITS-1:0] = stale_load;
        ADDRESS_MARGIN: read_data[15:0] = margin;
        ADDRESS_PLANES: read_data[PLANES-1:0] = plane_enable;
        default: read_data = '0;
      endcase
    end
  end

endmodule
