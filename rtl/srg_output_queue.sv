module srg_output_queue
  import srg_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_early,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [ROUTE_BITS-1:0] in_data,

  output logic                  route_valid,
  input  logic                  route_ready,
  output logic [ROUTE_BITS-1:0] route_data
);

  // the port register is the sixteenth place behind the credits, so the queue needs one entry less
  localparam int DEPTH = 15;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    port_valid;
  logic                    route_taken;
  logic                    port_free;
  logic                    queue_empty;
  logic                    pop;
  logic                    bypass;
  logic                    push;
  logic [DEPTH-1:0]        head;
  logic [DEPTH-1:0]        tail;
  logic [COUNT_BITS-1:0]   count;
  logic [ROUTE_BITS-1:0]   entry [DEPTH];
  logic [ROUTE_BITS-1:0]   head_data;

  assign route_valid = port_valid;
  assign route_taken = route_valid & route_ready;

  assign queue_empty = (count == '0);
  assign port_free = ~port_valid | route_taken;
  assign pop = port_free & ~queue_empty;
  assign bypass = port_free & queue_empty & in_valid;
  assign push = in_valid & ~bypass;

  // queue entries, with one-hot pointers to keep the port mux shallow
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    srg_gated_register #(.WIDTH(ROUTE_BITS)) u_entry (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .load     (push & tail[i]),
      .data_in  (in_data),
      .data_out (entry[i])
    );
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {ROUTE_BITS{head[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= count + push - pop;
    end
  end

  // edge 11 route port register; valid falls one cycle ahead of a reset edge, and the data then stays
  // on the last route offered
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= (~port_free | pop | bypass) & ~reset_early;
    end
  end

  srg_gated_register #(.WIDTH(ROUTE_BITS)) u_port (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .load     ((pop | bypass) & ~reset_early),
    .data_in  (pop ? head_data : in_data),
    .data_out (route_data)
  );

endmodule
