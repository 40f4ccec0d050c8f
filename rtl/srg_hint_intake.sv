module srg_hint_intake
  import srg_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        open,
  input  logic                        hint_valid,
  input  logic [31:0]                 hint_data,

  output logic                        hint_taken,
  output logic                        hint_refused,

  output logic [PLANES-1:0]           slice_valid,
  output logic [PLANES*GROUP_BITS-1:0] slice_group,
  output logic [PLANES*LOAD_BITS-1:0] slice_load,
  output logic [PLANES*SEQ_BITS-1:0]  slice_seq
);

  localparam int FIELD_BITS = GROUP_BITS + LOAD_BITS + SEQ_BITS;

  logic        port_valid;
  logic [31:0] port_data;
  logic [1:0]  port_plane;

  assign hint_taken = hint_valid & open;
  assign hint_refused = hint_valid & ~open;

  // east edge port register
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= hint_taken;
    end
  end

  srg_gated_register #(.WIDTH(32)) u_port (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     (hint_taken),
    .data_in  (hint_data),
    .data_out (port_data)
  );

  assign port_plane = port_data[31:30];

  // one register per slice
  for (genvar p = 0; p < PLANES; p++) begin : g_slice
    logic                  for_plane;
    logic [FIELD_BITS-1:0] fields;

    assign for_plane = port_valid && (port_plane == 2'(p));

    always_ff @(posedge clk) begin
      if (reset) begin
        slice_valid[p] <= 1'b0;
      end else begin
        slice_valid[p] <= for_plane;
      end
    end

    srg_gated_register #(.WIDTH(FIELD_BITS)) u_fields (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .load     (for_plane),
      .data_in  (port_data[FIELD_BITS-1:0]),
      .data_out (fields)
    );

    assign slice_group[p * GROUP_BITS +: GROUP_BITS] = fields[LOAD_BITS + SEQ_BITS +: GROUP_BITS];
    assign slice_load[p * LOAD_BITS +: LOAD_BITS] = fields[SEQ_BITS +: LOAD_BITS];
    assign slice_seq[p * SEQ_BITS +: SEQ_BITS] = fields[SEQ_BITS-1:0];
  end

endmodule
