module srg_snapshot (
  input  logic             clk_fabric,
  input  logic             fabric_reset,
  input  logic             fabric_handshake_reset,
  input  logic             scan_en,
  input  logic             request,
  input  logic [3:0]       number,
  input  logic             capture,
  output logic             idle,
  output logic [31:0]      snapshot_data,

  input  logic             clk_route,
  input  logic             route_handshake_reset,
  input  logic             route_up,
  input  logic [14*32-1:0] counters
);

  localparam int COUNTERS = 14;

  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        request_sync;
  logic        acknowledge_sync;
  logic [3:0]  number_held;
  logic        answer;
  logic [31:0] selected;
  logic [31:0] snapshot;

  // fabric side
  srg_sync u_acknowledge_sync (
    .clk      (clk_fabric),
    .reset    (fabric_handshake_reset),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  assign idle = (request_toggle == acknowledge_sync);

  always_ff @(posedge clk_fabric) begin
    if (fabric_handshake_reset) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
    end
  end

  // no reset: the number changes only with a request, so it stays put while an answer may read it
  always_ff @(posedge clk_fabric) begin
    if (request) begin
      number_held <= number;
    end
  end

  srg_gated_register #(.WIDTH(32)) u_capture (
    .clk      (clk_fabric),
    .reset    (fabric_reset),
    .scan_en  (scan_en),
    .load     (capture),
    .data_in  (snapshot),
    .data_out (snapshot_data)
  );

  // route side
  srg_sync u_request_sync (
    .clk      (clk_route),
    .reset    (route_handshake_reset),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign answer = route_up & ~route_handshake_reset & (request_sync != acknowledge_toggle);

  always_ff @(posedge clk_route) begin
    if (route_handshake_reset) begin
      acknowledge_toggle <= 1'b0;
    end else if (answer) begin
      acknowledge_toggle <= request_sync;
    end
  end

  always_comb begin
    selected = '0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (number_held == 4'(n)) begin
        selected = counters[n * 32 +: 32];
      end
    end
  end

  // no reset: the fabric side may be capturing this register when a route reset arrives
  srg_gated_register #(.WIDTH(32)) u_snapshot (
    .clk      (clk_route),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .load     (answer),
    .data_in  (selected),
    .data_out (snapshot)
  );

endmodule
