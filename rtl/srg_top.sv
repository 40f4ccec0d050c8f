module srg_top
  import srg_pkg::*;
(
  input  logic         clk_route,
  input  logic         clk_fabric,
  input  logic         rst_route_n,
  input  logic         rst_fabric_n,

  // request intake
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [18:0]  req_dest,
  input  logic [71:0]  req_flow_key,
  input  logic [3:0]   req_class,
  input  logic         req_ordered,

  // route output
  output logic         route_valid,
  input  logic         route_ready,
  output logic [63:0]  route_data,

  // load hints
  input  logic         hint_valid,
  input  logic [31:0]  hint_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int SET_BITS = CLASSES * 16 + PLANES + 16 + LOAD_BITS + 3 + 3 + 16 + 9 + 8 + ROUTER_BITS + GROUP_BITS;

  // resets
  logic route_reset_sync;
  logic route_reset_raw;
  logic route_reset_first;
  logic route_reset;
  logic route_reset_n;
  logic fabric_reset_sync;
  logic fabric_reset;

  srg_reset_sync u_route_reset_sync (
    .clk         (clk_route),
    .raw_reset_n (rst_route_n),
    .reset       (route_reset_sync)
  );

  srg_reset_sync u_fabric_reset_sync (
    .clk         (clk_fabric),
    .raw_reset_n (rst_fabric_n),
    .reset       (fabric_reset_sync)
  );

  assign route_reset_raw = test_mode ? ~rst_route_n : route_reset_sync;
  assign fabric_reset = test_mode ? ~rst_fabric_n : fabric_reset_sync;

  // each domain's copy of the other domain's reset
  logic route_down_sync;
  logic route_down;
  logic fabric_down_sync;
  logic fabric_down;

  srg_reset_sync u_route_down_sync (
    .clk         (clk_fabric),
    .raw_reset_n (rst_route_n),
    .reset       (route_down_sync)
  );

  // three stages, so that a route side released by this copy samples the fabric's toggles only after
  // a fabric edge has reset them, even for a reset pulse that spans no clk_fabric edge
  srg_reset_sync #(.STAGES(3)) u_fabric_down_sync (
    .clk         (clk_route),
    .raw_reset_n (rst_fabric_n),
    .reset       (fabric_down_sync)
  );

  assign route_down = test_mode ? ~rst_route_n : route_down_sync;
  assign fabric_down = test_mode ? ~rst_fabric_n : fabric_down_sync;

  // the partitions register the first stage again, so the top takes a second stage of its own and the
  // whole route domain leaves reset at one edge
  always_ff @(posedge clk_route) begin
    route_reset_first <= route_reset_raw;
    route_reset <= route_reset_first;
  end

  assign route_reset_n = ~route_reset_first;

  // A reset of either domain clears both sides of every toggle handshake, and each side stays clear
  // until its copy of the other reset is released, so that after any reset both toggles agree and no
  // answer is in flight. The route side clears from the synchroniser's output, ahead of the rest of
  // the route domain.
  logic fabric_handshake_reset;
  logic route_handshake_reset;

  assign fabric_handshake_reset = fabric_reset | route_down;
  assign route_handshake_reset = route_reset_raw | route_reset | fabric_down;

  // the handshake outputs of the route domain are held low from the assertion of its reset, before
  // any clock edge: the synchroniser's clear acts at once, while the registers behind the outputs
  // reset only at edges and start in an unknown state at power-up
  logic control_req_ready;
  logic queue_route_valid;

  assign req_ready = control_req_ready & ~route_reset_raw;
  assign route_valid = queue_route_valid & ~route_reset_raw;

  // request handshake
  logic req_taken;

  assign req_taken = req_valid & req_ready;

  // route-domain settings
  logic [SET_BITS-1:0]    committed_set;
  logic                   committed_valid;
  logic                   commit;
  logic                   busy;
  logic [SET_BITS-1:0]    shadow_set;
  logic                   settings_valid;
  logic                   settings_waiting;
  logic [GROUP_BITS-1:0]  cfg_own_group;
  logic [ROUTER_BITS-1:0] cfg_own_router;
  logic [7:0]             cfg_tick;
  logic [8:0]             cfg_drain;
  logic [15:0]            cfg_age_period_setting;
  logic [15:0]            cfg_age_period;
  logic [2:0]             cfg_age_shift;
  logic [2:0]             cfg_alpha;
  logic [LOAD_BITS-1:0]   cfg_stale_load;
  logic [15:0]            cfg_margin;
  logic [PLANES-1:0]      cfg_plane_enable;
  logic [CLASSES*16-1:0]  cfg_threshold;

  assign {cfg_threshold, cfg_plane_enable, cfg_margin, cfg_stale_load, cfg_alpha, cfg_age_shift,
          cfg_age_period_setting, cfg_drain, cfg_tick, cfg_own_router, cfg_own_group} = shadow_set;

  srg_setting_transfer #(.WIDTH(SET_BITS)) u_transfer (
    .clk_fabric             (clk_fabric),
    .fabric_handshake_reset (fabric_handshake_reset),
    .commit                 (commit),
    .committed_valid        (committed_valid),
    .committed_set          (committed_set),
    .busy                   (busy),
    .clk_route              (clk_route),
    .route_reset            (route_reset),
    .route_handshake_reset  (route_handshake_reset),
    .scan_en                (scan_en),
    .request_taken          (req_taken),
    .waiting                (settings_waiting),
    .shadow_set             (shadow_set),
    .settings_valid         (settings_valid)
  );

  // start-up states and credits
  logic route_hold;
  logic route_up;

  srg_route_control u_control (
    .clk              (clk_route),
    .reset            (route_reset),
    .reset_early      (route_reset_first),
    .settings_valid   (settings_valid),
    .settings_waiting (settings_waiting),
    .tick_cycles      (cfg_tick),
    .drain_ticks      (cfg_drain),
    .age_period       (cfg_age_period_setting),
    .req_taken        (req_taken),
    .route_valid      (route_valid),
    .route_ready      (route_ready),
    .req_ready        (control_req_ready),
    .route_hold       (route_hold),
    .route_up         (route_up),
    .cfg_age_period   (cfg_age_period)
  );

  // request intake and broadcast
  logic                             bcast_valid;
  logic [CANDIDATES*GROUP_BITS-1:0] bcast_group;
  logic [INDEX_BITS-1:0]            bcast_index;
  logic [TAG_BITS-1:0]              bcast_tag;
  logic                             bcast_ordered;
  logic [CLASS_BITS-1:0]            bcast_class;
  logic [DEST_BITS-1:0]             bcast_dest;

  srg_request_intake u_intake (
    .clk           (clk_route),
    .reset         (route_reset),
    .req_taken     (req_taken),
    .req_dest      (req_dest),
    .req_flow_key  (req_flow_key),
    .req_class     (req_class),
    .req_ordered   (req_ordered),
    .own_group     (cfg_own_group),
    .bcast_valid   (bcast_valid),
    .bcast_group   (bcast_group),
    .bcast_index   (bcast_index),
    .bcast_tag     (bcast_tag),
    .bcast_ordered (bcast_ordered),
    .bcast_class   (bcast_class),
    .bcast_dest    (bcast_dest)
  );

  // hints
  logic                         hint_taken;
  logic                         hint_refused;
  logic [PLANES-1:0]            slice_hint_valid;
  logic [PLANES*GROUP_BITS-1:0] slice_hint_group;
  logic [PLANES*LOAD_BITS-1:0]  slice_hint_load;
  logic [PLANES*SEQ_BITS-1:0]   slice_hint_seq;

  srg_hint_intake u_hints (
    .clk          (clk_route),
    .reset        (route_reset),
    .scan_en      (scan_en),
    .open         (route_up),
    .hint_valid   (hint_valid),
    .hint_data    (hint_data),
    .hint_taken   (hint_taken),
    .hint_refused (hint_refused),
    .slice_valid  (slice_hint_valid),
    .slice_group  (slice_hint_group),
    .slice_load   (slice_hint_load),
    .slice_seq    (slice_hint_seq)
  );

  // plane slices
  logic [PLANES-1:0]                  score_valid;
  logic [PLANES*SLICE_SCORE_BITS-1:0] score_data;
  logic [PLANES-1:0]                  stat_hint_drop;
  logic [PLANES-1:0]                  stat_hint_stale;
  logic [PLANES-1:0]                  stat_stale;
  logic [PLANES-1:0]                  stat_parity;
  logic [3:0]                         slice_scan_out [PLANES];
  logic [3:0]                         path_scan_out;

  plane_slice u_slice0 (
    .clk_route       (clk_route),
    .rst_route_n     (route_reset_n),
    .bcast_valid     (bcast_valid),
    .bcast_group     (bcast_group),
    .hint_valid      (slice_hint_valid[0]),
    .hint_group      (slice_hint_group[0 * GROUP_BITS +: GROUP_BITS]),
    .hint_load       (slice_hint_load[0 * LOAD_BITS +: LOAD_BITS]),
    .hint_seq        (slice_hint_seq[0 * SEQ_BITS +: SEQ_BITS]),
    .cfg_alpha       (cfg_alpha),
    .cfg_age_period  (cfg_age_period),
    .cfg_age_shift   (cfg_age_shift),
    .cfg_stale_load  (cfg_stale_load),
    .score_valid     (score_valid[0]),
    .score_data      (score_data[0 * SLICE_SCORE_BITS +: SLICE_SCORE_BITS]),
    .stat_hint_drop  (stat_hint_drop[0]),
    .stat_hint_stale (stat_hint_stale[0]),
    .stat_stale      (stat_stale[0]),
    .stat_parity     (stat_parity[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (slice_scan_out[0])
  );

  plane_slice u_slice1 (
    .clk_route       (clk_route),
    .rst_route_n     (route_reset_n),
    .bcast_valid     (bcast_valid),
    .bcast_group     (bcast_group),
    .hint_valid      (slice_hint_valid[1]),
    .hint_group      (slice_hint_group[1 * GROUP_BITS +: GROUP_BITS]),
    .hint_load       (slice_hint_load[1 * LOAD_BITS +: LOAD_BITS]),
    .hint_seq        (slice_hint_seq[1 * SEQ_BITS +: SEQ_BITS]),
    .cfg_alpha       (cfg_alpha),
    .cfg_age_period  (cfg_age_period),
    .cfg_age_shift   (cfg_age_shift),
    .cfg_stale_load  (cfg_stale_load),
    .score_valid     (score_valid[1]),
    .score_data      (score_data[1 * SLICE_SCORE_BITS +: SLICE_SCORE_BITS]),
    .stat_hint_drop  (stat_hint_drop[1]),
    .stat_hint_stale (stat_hint_stale[1]),
    .stat_stale      (stat_stale[1]),
    .stat_parity     (stat_parity[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (slice_scan_out[1])
  );

  plane_slice u_slice2 (
    .clk_route       (clk_route),
    .rst_route_n     (route_reset_n),
    .bcast_valid     (bcast_valid),
    .bcast_group     (bcast_group),
    .hint_valid      (slice_hint_valid[2]),
    .hint_group      (slice_hint_group[2 * GROUP_BITS +: GROUP_BITS]),
    .hint_load       (slice_hint_load[2 * LOAD_BITS +: LOAD_BITS]),
    .hint_seq        (slice_hint_seq[2 * SEQ_BITS +: SEQ_BITS]),
    .cfg_alpha       (cfg_alpha),
    .cfg_age_period  (cfg_age_period),
    .cfg_age_shift   (cfg_age_shift),
    .cfg_stale_load  (cfg_stale_load),
    .score_valid     (score_valid[2]),
    .score_data      (score_data[2 * SLICE_SCORE_BITS +: SLICE_SCORE_BITS]),
    .stat_hint_drop  (stat_hint_drop[2]),
    .stat_hint_stale (stat_hint_stale[2]),
    .stat_stale      (stat_stale[2]),
    .stat_parity     (stat_parity[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (slice_scan_out[2])
  );

  plane_slice u_slice3 (
    .clk_route       (clk_route),
    .rst_route_n     (route_reset_n),
    .bcast_valid     (bcast_valid),
    .bcast_group     (bcast_group),
    .hint_valid      (slice_hint_valid[3]),
    .hint_group      (slice_hint_group[3 * GROUP_BITS +: GROUP_BITS]),
    .hint_load       (slice_hint_load[3 * LOAD_BITS +: LOAD_BITS]),
    .hint_seq        (slice_hint_seq[3 * SEQ_BITS +: SEQ_BITS]),
    .cfg_alpha       (cfg_alpha),
    .cfg_age_period  (cfg_age_period),
    .cfg_age_shift   (cfg_age_shift),
    .cfg_stale_load  (cfg_stale_load),
    .score_valid     (score_valid[3]),
    .score_data      (score_data[3 * SLICE_SCORE_BITS +: SLICE_SCORE_BITS]),
    .stat_hint_drop  (stat_hint_drop[3]),
    .stat_hint_stale (stat_hint_stale[3]),
    .stat_stale      (stat_stale[3]),
    .stat_parity     (stat_parity[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (slice_scan_out[3])
  );

  // path unit
  logic                  path_route_valid;
  logic [ROUTE_BITS-1:0] path_route_data;
  logic                  stat_minimal;
  logic                  stat_valiant;
  logic                  stat_pinned;
  logic                  stat_alias;
  logic                  stat_moved;

  path_unit u_path (
    .clk_route        (clk_route),
    .rst_route_n      (route_reset_n),
    .bcast_valid      (bcast_valid),
    .bcast_index      (bcast_index),
    .bcast_tag        (bcast_tag),
    .bcast_ordered    (bcast_ordered),
    .bcast_class      (bcast_class),
    .bcast_dest       (bcast_dest),
    .score_valid      (score_valid),
    .score_data       (score_data),
    .cfg_own_group    (cfg_own_group),
    .cfg_own_router   (cfg_own_router),
    .cfg_tick         (cfg_tick),
    .cfg_drain        (cfg_drain),
    .cfg_margin       (cfg_margin),
    .cfg_plane_enable (cfg_plane_enable),
    .cfg_threshold    (cfg_threshold),
    .route_valid      (path_route_valid),
    .route_data       (path_route_data),
    .route_hold       (route_hold),
    .stat_minimal     (stat_minimal),
    .stat_valiant     (stat_valiant),
    .stat_pinned      (stat_pinned),
    .stat_alias       (stat_alias),
    .stat_moved       (stat_moved),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (path_scan_out)
  );

  // route port and output queue
  srg_output_queue u_queue (
    .clk         (clk_route),
    .reset       (route_reset),
    .reset_early (route_reset_first),
    .scan_en     (scan_en),
    .in_valid    (path_route_valid),
    .in_data     (path_route_data),
    .route_valid (queue_route_valid),
    .route_ready (route_ready),
    .route_data  (route_data)
  );

  // counters
  logic [14*32-1:0] counters;

  srg_counters u_counters (
    .clk              (clk_route),
    .reset            (route_reset),
    .scan_en          (scan_en),
    .request_taken    (req_taken),
    .route_taken      (route_valid & route_ready),
    .route_stall      (route_valid & ~route_ready),
    .path_minimal     (stat_minimal),
    .path_valiant     (stat_valiant),
    .path_pinned      (stat_pinned),
    .path_alias       (stat_alias),
    .path_moved       (stat_moved),
    .hint_taken       (hint_taken),
    .hint_refused     (hint_refused),
    .slice_hint_drop  (stat_hint_drop),
    .slice_hint_stale (stat_hint_stale),
    .slice_stale      (stat_stale),
    .slice_parity     (stat_parity),
    .counters         (counters)
  );

  // AHB-Lite slave and registers
  logic        route_up_sync;
  logic [9:0]  register_address;
  logic        register_write;
  logic        snapshot_idle;
  logic        snapshot_request;
  logic [3:0]  snapshot_number;
  logic        snapshot_capture;
  logic [31:0] snapshot_data;
  logic        refuse;
  logic        planes_off;

  srg_sync u_route_up_sync (
    .clk      (clk_fabric),
    .reset    (1'b0),
    .data_in  (route_up),
    .data_out (route_up_sync)
  );

  // the route domain counts as down from the assertion of its reset, ahead of the synchronised flag
  logic route_up_fabric;

  assign route_up_fabric = route_up_sync & ~route_down;

  srg_ahb_slave u_ahb (
    .clk              (clk_fabric),
    .reset            (fabric_reset),
    .hsel             (ahb_hsel),
    .htrans_active    (ahb_htrans[1]),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .haddr            (ahb_haddr),
    .hwrite_commit    (ahb_hwdata[0]),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hresp            (ahb_hresp),
    .register_address (register_address),
    .register_write   (register_write),
    .commit           (commit),
    .refuse           (refuse),
    .busy             (busy),
    .planes_off       (planes_off),
    .route_up         (route_up_fabric),
    .snapshot_idle    (snapshot_idle),
    .snapshot_request (snapshot_request),
    .snapshot_number  (snapshot_number),
    .snapshot_capture (snapshot_capture)
  );

  srg_registers #(.SET_BITS(SET_BITS)) u_registers (
    .clk             (clk_fabric),
    .reset           (fabric_reset),
    .scan_en         (scan_en),
    .address         (register_address),
    .write           (register_write),
    .write_data      (ahb_hwdata),
    .commit          (commit),
    .refuse          (refuse),
    .planes_off      (planes_off),
    .read_data       (ahb_hrdata),
    .busy            (busy),
    .route_up        (route_up_fabric),
    .snapshot_data   (snapshot_data),
    .committed_valid (committed_valid),
    .committed_set   (committed_set)
  );

  srg_snapshot u_snapshot (
    .clk_fabric             (clk_fabric),
    .fabric_reset           (fabric_reset),
    .fabric_handshake_reset (fabric_handshake_reset),
    .scan_en                (scan_en),
    .request                (snapshot_request),
    .number                 (snapshot_number),
    .capture                (snapshot_capture),
    .idle                   (snapshot_idle),
    .snapshot_data          (snapshot_data),
    .clk_route              (clk_route),
    .route_handshake_reset  (route_handshake_reset),
    .route_up               (route_up),
    .counters               (counters)
  );

  // chains 0 to 19 run through the partitions; the top's own four are stitched by the flow
  assign scan_out[15:0] = {slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};
  assign scan_out[19:16] = path_scan_out;
  assign scan_out[23:20] = '0;

endmodule
