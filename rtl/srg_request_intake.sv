module srg_request_intake
  import srg_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             req_taken,
  input  logic [DEST_BITS-1:0]             req_dest,
  input  logic [FLOW_KEY_BITS-1:0]         req_flow_key,
  input  logic [CLASS_BITS-1:0]            req_class,
  input  logic                             req_ordered,

  input  logic [GROUP_BITS-1:0]            own_group,

  output logic                             bcast_valid,
  output logic [CANDIDATES*GROUP_BITS-1:0] bcast_group,
  output logic [INDEX_BITS-1:0]            bcast_index,
  output logic [TAG_BITS-1:0]              bcast_tag,
  output logic                             bcast_ordered,
  output logic [CLASS_BITS-1:0]            bcast_class,
  output logic [DEST_BITS-1:0]             bcast_dest
);

  logic                                request_valid;
  logic [DEST_BITS-1:0]                request_dest;
  logic [FLOW_KEY_BITS-1:0]            request_flow_key;
  logic [CLASS_BITS-1:0]               request_class;
  logic                                request_ordered;
  logic [31:0]                         hash;
  logic [VALIANT_COUNT*GROUP_BITS-1:0] valiant_group;
  logic [GROUP_BITS-1:0]               dest_group;

  // edge 0 request register
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_dest <= '0;
      request_flow_key <= '0;
      request_class <= '0;
      request_ordered <= 1'b0;
    end else begin
      request_valid <= req_taken;
      request_dest <= req_dest;
      request_flow_key <= req_flow_key;
      request_class <= req_class;
      request_ordered <= req_ordered;
    end
  end

  assign dest_group = request_dest[DEST_BITS-1 -: GROUP_BITS];

  srg_flow_hash u_hash (
    .message ({request_dest, request_flow_key, request_class}),
    .hash    (hash)
  );

  srg_valiant_draw u_draw (
    .clk           (clk),
    .reset         (reset),
    .step          (request_valid),
    .dest_group    (dest_group),
    .own_group     (own_group),
    .valiant_group (valiant_group)
  );

  // edge 1 broadcast register
  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid <= 1'b0;
      bcast_group <= '0;
      bcast_index <= '0;
      bcast_tag <= '0;
      bcast_ordered <= 1'b0;
      bcast_class <= '0;
      bcast_dest <= '0;
    end else begin
      bcast_valid <= request_valid;
      bcast_group <= {valiant_group, dest_group};
      bcast_index <= hash[INDEX_BITS-1:0];
      bcast_tag <= hash[INDEX_BITS +: TAG_BITS];
      bcast_ordered <= request_ordered;
      bcast_class <= request_class;
      bcast_dest <= request_dest;
    end
  end

endmodule
