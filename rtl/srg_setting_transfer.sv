module srg_setting_transfer #(
  parameter int WIDTH = 1
) (
  input  logic             clk_fabric,
  input  logic             fabric_handshake_reset,
  input  logic             commit,
  input  logic             committed_valid,
  input  logic [WIDTH-1:0] committed_set,
  output logic             busy,

  input  logic             clk_route,
  input  logic             route_reset,
  input  logic             route_handshake_reset,
  input  logic             scan_en,
  input  logic             request_taken,
  output logic             waiting,
  output logic [WIDTH-1:0] shadow_set,
  output logic             settings_valid
);

  // The last setting read by a request taken at edge 0 is the path unit's boundary copy of OWN
  // before edge 10, and that copy loads one edge after the shadow, so a count of 8 would be enough.
  // The load waits for 11, which leaves three edges in hand.
  localparam logic [3:0] IDLE_LIMIT = 4'd15;
  localparam logic [3:0] IDLE_NEEDED = 4'd11;

  logic transfer_request;
  logic transfer_request_sync;
  logic transfer_acknowledge;
  logic transfer_acknowledge_sync;
  logic reload_request;
  logic reload_request_sync;
  logic reload_acknowledge;
  logic reload_pending;
  logic start;
  logic reload_send;
  logic load;

  // fabric side
  srg_sync u_transfer_acknowledge_sync (
    .clk      (clk_fabric),
    .reset    (fabric_handshake_reset),
    .data_in  (transfer_acknowledge),
    .data_out (transfer_acknowledge_sync)
  );

  srg_sync u_reload_request_sync (
    .clk      (clk_fabric),
    .reset    (fabric_handshake_reset),
    .data_in  (reload_request),
    .data_out (reload_request_sync)
  );

  assign busy = (transfer_request != transfer_acknowledge_sync);
  assign reload_pending = (reload_request_sync != reload_acknowledge);

  // a commit also answers a pending reload, since its transfer carries a complete set; a commit made
  // while the route domain is in reset starts nothing, and its set goes out as the answer to the
  // reload that follows the reset
  assign start = ~fabric_handshake_reset & (commit | (reload_pending & committed_valid & ~busy));

  always_ff @(posedge clk_fabric) begin
    if (fabric_handshake_reset) begin
      transfer_request <= 1'b0;
      reload_acknowledge <= 1'b0;
    end else if (start) begin
      transfer_request <= ~transfer_request;
      reload_acknowledge <= reload_request_sync;
    end
  end

  // route side
  srg_sync u_transfer_request_sync (
    .clk      (clk_route),
    .reset    (route_handshake_reset),
    .data_in  (transfer_request),
    .data_out (transfer_request_sync)
  );

  // idle edges since the last request taken
  logic [3:0] idle_edges;
  logic       drained;

  always_ff @(posedge clk_route) begin
    if (route_reset) begin
      idle_edges <= IDLE_LIMIT;
    end else if (request_taken) begin
      idle_edges <= '0;
    end else if (idle_edges != IDLE_LIMIT) begin
      idle_edges <= idle_edges + 1'b1;
    end
  end

  assign drained = (idle_edges >= IDLE_NEEDED);

  // a waiting set is loaded once no request in flight still reads a setting, so every route is made
  // with one set
  assign waiting = ~route_handshake_reset & (transfer_request_sync != transfer_acknowledge);
  assign load = waiting & drained;

  always_ff @(posedge clk_route) begin
    if (route_handshake_reset) begin
      transfer_acknowledge <= 1'b0;
    end else if (load) begin
      transfer_acknowledge <= transfer_request_sync;
    end
  end

  srg_gated_register #(.WIDTH(WIDTH)) u_shadow (
    .clk      (clk_route),
    .reset    (route_reset),
    .scan_en  (scan_en),
    .load     (load),
    .data_in  (committed_set),
    .data_out (shadow_set)
  );

  always_ff @(posedge clk_route) begin
    if (route_reset) begin
      settings_valid <= 1'b0;
    end else if (load) begin
      settings_valid <= 1'b1;
    end
  end

  // reload request, sent once after a route reset as soon as both sides of the handshake are out of
  // reset
  always_ff @(posedge clk_route) begin
    if (route_reset) begin
      reload_send <= 1'b1;
    end else if (!route_handshake_reset) begin
      reload_send <= 1'b0;
    end
  end

  always_ff @(posedge clk_route) begin
    if (route_handshake_reset) begin
      reload_request <= 1'b0;
    end else if (reload_send) begin
      reload_request <= ~reload_request;
    end
  end

endmodule
