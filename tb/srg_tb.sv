module srg_tb;
  import srg_pkg::*;
  import srg_tb_pkg::*;

  // clocks
  real route_period = 1.0;
  real fabric_high = 0.833;
  real fabric_low = 0.834;
  logic clk_route = 1'b0;
  logic clk_fabric = 1'b0;
  realtime fabric_edge_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", route_period));
    forever #(route_period / 2.0) clk_route = ~clk_route;
  end

  initial begin
    #0.291;
    forever begin
      clk_fabric = 1'b1;
      fabric_edge_time = $realtime;
      #(fabric_high);
      clk_fabric = 1'b0;
      #(fabric_low);
    end
  end

  int route_cycle = 0;
  int fabric_cycle = 0;

  always @(posedge clk_route) route_cycle <= route_cycle + 1;
  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  // design
  logic rst_route_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [18:0] req_dest = '0;
  logic [71:0] req_flow_key = '0;
  logic [3:0] req_class = '0;
  logic req_ordered = 1'b0;
  logic route_valid;
  logic route_ready = 1'b1;
  logic [63:0] route_data;
  logic hint_valid = 1'b0;
  logic [31:0] hint_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic test_mode = 1'b0;
  logic [23:0] scan_out;

  srg_top dut (
    .clk_route     (clk_route),
    .clk_fabric    (clk_fabric),
    .rst_route_n   (rst_route_n),
    .rst_fabric_n  (rst_fabric_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_dest      (req_dest),
    .req_flow_key  (req_flow_key),
    .req_class     (req_class),
    .req_ordered   (req_ordered),
    .route_valid   (route_valid),
    .route_ready   (route_ready),
    .route_data    (route_data),
    .hint_valid    (hint_valid),
    .hint_data     (hint_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // results
  int errors = 0;
  string vector_folder = "tests/cases/vectors";
  int max_errors = 20;
  string test_name = "workload";

  bit finished = 1'b0;

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(string text);
    if (finished) return;
    errors++;
    $display("BENCH FAIL route cycle %0d fabric cycle %0d: %s", route_cycle, fabric_cycle, text);
    if (errors >= max_errors) finish_bench();
  endtask

  int limit_us = 20;

  initial begin
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_bench();
  end

  // bus with a second slave
  logic owner_dut = 1'b0;
  logic other_select = 1'b0;
  logic [1:0] other_wait = 2'd0;
  logic other_ready;
  bit bus_reset = 1'b0;

  assign ahb_hready = owner_dut ? ahb_hreadyout : other_ready;

  // with bus_reset the interconnect is reset with the fabric domain and gives
  // the data phase to the other slave, which ends an access to this one
  always @(posedge clk_fabric) begin
    if (bus_reset && !rst_fabric_n) begin
      owner_dut <= 1'b0;
    end else if (ahb_hready) begin
      owner_dut <= ahb_hsel;
    end
  end

  srg_tb_bus_slave u_other (
    .clk         (clk_fabric),
    .select      (other_select),
    .trans       (ahb_htrans),
    .ready       (ahb_hready),
    .wait_cycles (other_wait),
    .ready_out   (other_ready)
  );

  // AHB-Lite master
  typedef struct {
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [1:0] trans;
    logic [3:0] prot;
    logic [31:0] wdata;
    bit other;
  } transfer_t;

  transfer_t pending[$];
  int issued = 0;
  int popped = 0;
  int completed = 0;
  logic [31:0] result_data [64];
  logic result_error [64];
  int result_waits [64];
  int result_cycle [64];
  event transfer_done;
  event address_sampling;
  int sampling_ticket = -1;

  bit trace_bus = 1'b0;
  logic address_taken = 1'b1;
  logic address_active = 1'b0;
  int address_ticket = 0;
  transfer_t address_transfer;
  logic data_active = 1'b0;
  transfer_t data_transfer;
  int data_waits = 0;

  always @(negedge clk_fabric) begin
    other_wait = 2'($urandom_range(0, 3));
    if (address_taken) begin
      data_active = address_active;
      data_transfer = address_transfer;
      data_waits = 0;
      address_active = 1'b0;
      if (rst_fabric_n && pending.size() != 0) begin
        address_transfer = pending.pop_front();
        address_ticket = popped;
        popped++;
        address_active = 1'b1;
      end
      if (address_active) begin
        ahb_hsel = !address_transfer.other;
        other_select = address_transfer.other;
        ahb_haddr = address_transfer.addr;
        ahb_htrans = address_transfer.trans;
        ahb_hwrite = address_transfer.write;
        ahb_hsize = address_transfer.size;
        ahb_hburst = address_transfer.burst;
        ahb_hprot = address_transfer.prot;
      end else begin
        ahb_hsel = 1'b0;
        other_select = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
    end
    if (data_active && data_transfer.write) ahb_hwdata = data_transfer.wdata;
    if (ahb_hready) begin
      if (data_active) begin
        result_data[completed % 64] = owner_dut ? ahb_hrdata : 32'd0;
        result_error[completed % 64] = owner_dut ? ahb_hresp : 1'b0;
        result_waits[completed % 64] = data_waits;
        result_cycle[completed % 64] = fabric_cycle;
        if (trace_bus) begin
          $display("ahb %0t %s %h write %b size %0d data %h resp %b waits %0d owner %b", $realtime,
                   data_transfer.other ? "other" : "dut", data_transfer.addr, data_transfer.write,
                   data_transfer.size, data_transfer.write ? data_transfer.wdata : ahb_hrdata, ahb_hresp, data_waits, owner_dut);
        end
        completed++;
        ->transfer_done;
      end
      if (address_active) begin
        sampling_ticket = address_ticket;
        ->address_sampling;
      end
      address_taken = 1'b1;
    end else begin
      if (data_active) data_waits++;
      address_taken = 1'b0;
    end
  end

  function automatic int ahb_queue(logic [11:0] addr, logic write, logic [31:0] wdata,
                                   logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                   logic [2:0] burst = 3'd0, logic [3:0] prot = 4'b0011, bit other = 1'b0);
    transfer_t transfer;
    transfer.addr = addr;
    transfer.write = write;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.trans = trans;
    transfer.burst = burst;
    transfer.prot = prot;
    transfer.other = other;
    pending.push_back(transfer);
    issued++;
    return issued - 1;
  endfunction

  task automatic ahb_wait(int ticket, output logic [31:0] rdata, output logic error, output int waits);
    while (completed <= ticket) @(transfer_done);
    rdata = result_data[ticket % 64];
    error = result_error[ticket % 64];
    waits = result_waits[ticket % 64];
  endtask

  task automatic ahb_access(logic [11:0] addr, logic write, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output logic error);
    int waits;
    int ticket;
    ticket = ahb_queue(addr, write, wdata, size);
    ahb_wait(ticket, rdata, error, waits);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_access(addr, 1'b1, data, 3'd2, rdata, error);
    if (error) fail($sformatf("write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_access(addr, 1'b0, 32'd0, 3'd2, data, error);
    if (error) fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("register %h expected %h seen %h", addr, expected, data));
  endtask

  task automatic expect_error(logic [11:0] addr, logic write, logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    ahb_access(addr, write, 32'hFFFF_FFFF, size, rdata, error);
    if (error !== 1'b1) fail($sformatf("access to %h size %0d write %0b expected ERROR seen OKAY", addr, size, write));
  endtask

  // two-cycle ERROR
  logic error_first = 1'b0;

  always @(negedge clk_fabric) begin
    if (owner_dut && ahb_hresp && ahb_hreadyout && !error_first) fail("ERROR response without its first cycle");
    if (error_first && !(owner_dut && ahb_hresp && ahb_hreadyout)) fail("ERROR response without its second cycle");
    error_first = owner_dut && ahb_hresp && !ahb_hreadyout;
  end

  // route port
  typedef enum logic [2:0] {PORT_IDLE, PORT_START, PORT_REPLAY, PORT_FREE, PORT_TIMED} port_mode_t;

  typedef struct {
    logic [18:0] dest;
    logic [3:0] cls;
    logic ordered;
    int cycle;
    logic [8:0] own_group;
    logic [4:0] own_router;
    logic [3:0] planes;
    logic [71:0] key;
    int flow;
  } taken_t;

  word_t vectors [MAX_WORDS];
  string vector_name = "";
  int vector_cycles = 0;
  settings_t vector_settings;
  int window_start = 0;
  int window_end = 0;
  event_t events [EVENTS];

  port_mode_t port_mode = PORT_IDLE;
  port_mode_t after_replay = PORT_IDLE;
  int replay_index = 0;
  int replay_stop = 0;
  bit replaying = 1'b0;
  bit run_started = 1'b0;
  int run_start_cycle = 0;
  logic [8:0] route_own_group = '0;
  logic [4:0] route_own_router = '0;
  logic [3:0] route_planes = 4'hF;
  taken_t in_flight[$];
  int idle_hints = 0;
  int max_latency = 0;
  int window_routes = 0;

  int free_ready_permille = 1000;
  int free_hint_permille = 300;
  bit free_valid = 1'b0;
  logic [71:0] free_keys [16];

  // commit windows of a replay
  bit in_window = 1'b0;
  bit window_stop_seen = 1'b0;
  int window_low = 0;
  int window_first = 0;

  // a commit in traffic and the set it brings
  bit traffic_commit = 1'b0;
  bit traffic_stop_seen = 1'b0;
  int traffic_low = 0;
  int traffic_stop_cycle = 0;
  logic [8:0] next_own_group;
  logic [4:0] next_own_router;
  logic [3:0] next_planes;
  bit exact_latency = 1'b0;

  initial begin
    foreach (free_keys[n]) free_keys[n] = {$urandom(), $urandom(), 8'($urandom())};
  end

  // ordered requests and hints at given cycles, and a flow's second request
  // flow_gap cycles after its first route
  typedef struct {
    int cycle;
    int flow;
    logic [18:0] dest;
    logic [71:0] key;
    logic [3:0] cls;
  } timed_request_t;

  localparam int FLOWS = 32;

  timed_request_t timed_requests[$];
  logic [31:0] timed_hints[$];
  int flow_gap [FLOWS];
  int flow_routes [FLOWS];
  int flow_late [FLOWS];
  logic [63:0] flow_route [FLOWS][2];

  function automatic void timed_request(int cycle, int flow, logic [18:0] dest, logic [71:0] key, logic [3:0] cls);
    timed_request_t entry;
    int position;
    entry.cycle = cycle;
    entry.flow = flow;
    entry.dest = dest;
    entry.key = key;
    entry.cls = cls;
    position = 0;
    while (position < timed_requests.size() && timed_requests[position].cycle <= cycle) position++;
    timed_requests.insert(position, entry);
  endfunction

  task automatic free_next();
    logic [8:0] group;
    group = ($urandom_range(0, 3) == 0) ? route_own_group : 9'($urandom_range(0, 511));
    req_dest = {group, 5'($urandom_range(0, 31)), 5'($urandom_range(0, 31))};
    req_flow_key = free_keys[$urandom_range(0, 15)];
    req_class = 4'($urandom_range(0, 15));
    req_ordered = 1'($urandom_range(0, 1));
  endtask

  function automatic int window_event(int index);
    foreach (events[n]) begin
      if ((events[n].kind == EVENT_COMMIT || events[n].kind == EVENT_WINDOW) &&
          index >= int'(events[n].start) && index < int'(events[n].stop)) return n;
    end
    return -1;
  endfunction

  // commit windows: req_ready is not compared, must fall at least once and
  // for at most 13 cycles; no request is offered there, so the new planes
  // apply to every request after the window
  task automatic window_check(cycle_t entry, int index);
    int event_number;
    if (entry.exp_masked && !in_window) begin
      event_number = window_event(index);
      if (event_number < 0) fail($sformatf("%s cycle %0d: masked cycle outside every commit window", vector_name, index));
      else route_planes = events[event_number].value[3:0];
      in_window = 1'b1;
      window_stop_seen = 1'b0;
      window_low = 0;
      window_first = index;
    end
    if (entry.exp_masked) begin
      if (entry.req_valid) fail($sformatf("%s cycle %0d: request offered in a commit window", vector_name, index));
      if (!req_ready) begin
        window_stop_seen = 1'b1;
        window_low++;
        if (window_low == 14) fail($sformatf("%s cycle %0d: req_ready low for more than 13 cycles in a commit window", vector_name, index));
      end else begin
        window_low = 0;
      end
    end else if (in_window) begin
      in_window = 1'b0;
      if (!window_stop_seen) begin
        fail($sformatf("%s: no stop of req_ready in the commit window from cycle %0d to %0d", vector_name, window_first, index));
      end
    end
  endtask

  // a commit in free traffic: the first low req_ready is the stop, and the
  // requests from then on use the new set
  task automatic traffic_check();
    if (!traffic_commit) begin
      if (exact_latency && !req_ready) fail("req_ready low in full traffic without a commit");
      return;
    end
    if (!req_ready) begin
      if (!traffic_stop_seen) begin
        traffic_stop_seen = 1'b1;
        traffic_stop_cycle = route_cycle;
        route_own_group = next_own_group;
        route_own_router = next_own_router;
        route_planes = next_planes;
      end
      traffic_low++;
      if (traffic_low == 14) fail("req_ready low for more than 13 cycles after a commit in traffic");
    end else if (traffic_stop_seen) begin
      traffic_commit = 1'b0;
    end
  endtask

  always @(negedge clk_route) begin
    cycle_t entry;
    bit taking_request;
    bit taking_route;
    bit in_replay;
    int index;
    string problem;
    taken_t request;

    if (port_mode == PORT_START && req_ready) begin
      port_mode = PORT_REPLAY;
      replay_index = 0;
      run_start_cycle = route_cycle;
      run_started = 1'b1;
    end

    index = replay_index;
    in_replay = port_mode == PORT_REPLAY;
    case (port_mode)
      PORT_IDLE: begin
        req_valid = 1'b0;
        route_ready = 1'b1;
        hint_valid = idle_hints > 0;
        hint_data = $urandom();
        if (idle_hints > 0) idle_hints--;
      end
      PORT_START: begin
        entry = unpack_cycle(vectors[HEADER_WORDS]);
        req_valid = entry.req_valid;
        req_dest = entry.dest;
        req_flow_key = entry.key;
        req_class = entry.cls;
        req_ordered = entry.ordered;
        route_ready = 1'b1;
        hint_valid = 1'b0;
      end
      PORT_REPLAY: begin
        entry = unpack_cycle(vectors[HEADER_WORDS + replay_index]);
        if (req_ready !== entry.exp_req_ready && !entry.exp_masked) begin
          fail($sformatf("%s cycle %0d req_ready expected %b seen %b", vector_name, replay_index, entry.exp_req_ready, req_ready));
        end
        window_check(entry, replay_index);
        if (route_valid !== entry.exp_route_valid) begin
          fail($sformatf("%s cycle %0d route_valid expected %b seen %b", vector_name, replay_index, entry.exp_route_valid, route_valid));
        end
        if (route_data !== entry.exp_route_data) begin
          fail($sformatf("%s cycle %0d route_data expected %h seen %h", vector_name, replay_index, entry.exp_route_data, route_data));
        end
        req_valid = entry.req_valid;
        req_dest = entry.dest;
        req_flow_key = entry.key;
        req_class = entry.cls;
        req_ordered = entry.ordered;
        route_ready = entry.route_ready;
        hint_valid = entry.hint_valid;
        hint_data = entry.hint_data;
        replay_index++;
        if (replay_index >= replay_stop) begin
          port_mode = after_replay;
          replaying = 1'b0;
          free_valid = req_valid && !req_ready;
        end
      end
      PORT_FREE: begin
        traffic_check();
        if (!free_valid) begin
          free_next();
          free_valid = 1'b1;
        end
        req_valid = free_valid;
        route_ready = $urandom_range(0, 999) < free_ready_permille;
        hint_valid = route_reset_edges < 0 && $urandom_range(0, 999) < free_hint_permille;
        hint_data = $urandom();
      end
      PORT_TIMED: begin
        req_valid = timed_requests.size() != 0 && timed_requests[0].cycle <= route_cycle;
        if (req_valid) begin
          req_dest = timed_requests[0].dest;
          req_flow_key = timed_requests[0].key;
          req_class = timed_requests[0].cls;
          req_ordered = 1'b1;
        end
        route_ready = 1'b1;
        hint_valid = timed_hints.size() != 0;
        if (hint_valid) hint_data = timed_hints.pop_front();
      end
      default: begin
      end
    endcase

    taking_request = req_valid && req_ready;
    taking_route = route_valid && route_ready;
    if (taking_request) begin
      request.dest = req_dest;
      request.cls = req_class;
      request.ordered = req_ordered;
      request.cycle = route_cycle;
      request.own_group = route_own_group;
      request.own_router = route_own_router;
      request.planes = route_planes;
      request.key = req_flow_key;
      request.flow = -1;
      if (port_mode == PORT_TIMED) begin
        request.flow = timed_requests[0].flow;
        if (request.flow >= 0 && flow_routes[request.flow] == 1) flow_late[request.flow] = route_cycle - timed_requests[0].cycle;
        void'(timed_requests.pop_front());
      end
      in_flight.push_back(request);
      if (port_mode == PORT_FREE) free_valid = 1'b0;
    end
    if (taking_route) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("route %h taken with no request in flight", route_data));
      end else begin
        request = in_flight.pop_front();
        problem = route_error(route_data, request.dest, request.cls, request.ordered, request.own_group, request.own_router);
        if (problem != "") begin
          fail($sformatf("route %h for destination %h: %s", route_data, request.dest, problem));
        end
        if (!request.planes[route_data[1:0]]) begin
          fail($sformatf("route %h names plane %0d, which the set of its request (PLANES %h) keeps out of service",
                         route_data, route_data[1:0], request.planes));
        end
        if (exact_latency && route_cycle - request.cycle != 12) begin
          fail($sformatf("route %h taken %0d cycles after its request", route_data, route_cycle - request.cycle));
        end
        if (route_cycle - request.cycle > max_latency) max_latency = route_cycle - request.cycle;
        if (request.flow >= 0) begin
          if (flow_routes[request.flow] < 2) flow_route[request.flow][flow_routes[request.flow]] = route_data;
          flow_routes[request.flow]++;
          if (flow_routes[request.flow] == 1 && flow_gap[request.flow] > 0) begin
            timed_request(route_cycle + flow_gap[request.flow], request.flow, request.dest, request.key, request.cls);
          end
        end
      end
      if (in_replay && index >= window_start && index < window_end) window_routes++;
    end
  end

  // nothing may complete while a domain resets
  int route_reset_edges = -1;
  int route_quiet_until = 0;
  int route_release_cycle = 0;
  int fabric_release_edges = -1;
  int fabric_release_cycle = 0;
  bit fabric_in_reset = 1'b1;

  always @(posedge clk_route) begin
    if (route_reset_edges >= 0 && route_reset_edges < 4) route_reset_edges++;
    if (route_reset_edges >= 3 && route_cycle < route_quiet_until) begin
      if (req_ready !== 1'b0) fail("req_ready high while the route domain resets or starts");
      if (route_valid !== 1'b0) fail("route_valid high while the route domain resets or starts");
      if (route_reset_edges >= 4 && route_data !== 64'd0) begin
        fail($sformatf("route_data %h after the edge of a route reset", route_data));
      end
      in_flight.delete();
    end
    if (route_reset_edges >= 3 && route_cycle >= route_quiet_until && req_ready) route_reset_edges = -1;
  end

  always @(posedge clk_fabric) begin
    if (fabric_in_reset) begin
      if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high at an edge that resets the fabric domain");
      if (fabric_release_edges >= 0) begin
        fabric_release_edges++;
        if (fabric_release_edges == 2) fabric_in_reset = 1'b0;
      end
    end
  end

  // falls of req_ready
  bit watch_ready = 1'b0;
  int ready_falls = 0;
  logic ready_before = 1'b0;

  always @(negedge clk_route) begin
    if (watch_ready && ready_before && !req_ready) ready_falls++;
    ready_before = req_ready;
  end

  // vectors and settings
  task automatic load_vectors(string name);
    word_t header;
    vector_name = name;
    for (int n = 0; n < HEADER_WORDS; n++) vectors[n] = '0;
    $readmemh({vector_folder, "/", name, ".hex"}, vectors);
    header = vectors[0];
    if (header[15:0] !== 16'h5352) begin
      fail($sformatf("vector file %s is missing or unreadable", name));
      finish_bench();
    end else if (int'(header[23:16]) != VALIANT_COUNT) begin
      fail($sformatf("vector file %s was made for VALIANT_COUNT %0d; rerun make_vectors.py", name, header[23:16]));
      finish_bench();
    end
    vector_cycles = int'(header[55:24]);
    window_start = int'(header[87:56]);
    window_end = int'(header[119:88]);
    vector_settings = unpack_settings(vectors[1]);
    foreach (events[n]) events[n] = unpack_event(vectors[5 + n]);
  endtask

  function automatic logic [31:0] threshold_image(int cls);
    return {16'd0, vectors[2][16 * cls +: 16]};
  endfunction

  task automatic write_settings();
    int tickets[$];
    int ticket;
    logic [31:0] rdata;
    logic error;
    int waits;
    logic [11:0] addresses [8] = '{ADDR_OWN, ADDR_TICK, ADDR_DRAIN, ADDR_AGE, ADDR_HINT, ADDR_STALE, ADDR_MARGIN,
                                   ADDR_PLANES};
    logic [31:0] images [8];
    images[0] = own_image(vector_settings);
    images[1] = {24'd0, vector_settings.tick_cycles};
    images[2] = {23'd0, vector_settings.drain_ticks};
    images[3] = age_image(vector_settings);
    images[4] = {29'd0, vector_settings.alpha};
    images[5] = {18'd0, vector_settings.stale_load};
    images[6] = {16'd0, vector_settings.margin};
    images[7] = {28'd0, vector_settings.plane_enable};
    foreach (addresses[n]) begin
      ticket = ahb_queue(addresses[n], 1'b1, images[n]);
      tickets.push_back(ticket);
      ticket = ahb_queue(12'h800 + 12'(4 * n), 1'b1, 32'(n), 3'd2, 2'b10, 3'd0, 4'b0011, 1'b1);
    end
    for (int cls = 0; cls < 16; cls++) begin
      ticket = ahb_queue(ADDR_THRESHOLD + 12'(4 * cls), 1'b1, threshold_image(cls), 3'd2, cls == 0 ? 2'b10 : 2'b11, 3'd1);
      tickets.push_back(ticket);
    end
    foreach (tickets[n]) begin
      ahb_wait(tickets[n], rdata, error, waits);
      if (error) fail("setting write answered ERROR");
    end
  endtask

  task automatic check_settings();
    reg_expect(ADDR_OWN, own_image(vector_settings));
    reg_expect(ADDR_TICK, {24'd0, vector_settings.tick_cycles});
    reg_expect(ADDR_DRAIN, {23'd0, vector_settings.drain_ticks});
    reg_expect(ADDR_AGE, age_image(vector_settings));
    reg_expect(ADDR_HINT, {29'd0, vector_settings.alpha});
    reg_expect(ADDR_STALE, {18'd0, vector_settings.stale_load});
    reg_expect(ADDR_MARGIN, {16'd0, vector_settings.margin});
    reg_expect(ADDR_PLANES, {28'd0, vector_settings.plane_enable});
    for (int cls = 0; cls < 16; cls++) reg_expect(ADDR_THRESHOLD + 12'(4 * cls), threshold_image(cls));
  endtask

  int commits = 0;
  int reloads = 0;

  // every write to CTRL has its wait state, and a commit is taken unless PLANES.ENABLE is zero
  task automatic commit();
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb_wait(ahb_queue(ADDR_CTRL, 1'b1, 32'd1), rdata, error, waits);
    if (error) fail("commit answered ERROR");
    if (waits < 1) fail("write to CTRL without its wait state");
    commits++;
  endtask

  task automatic refused_commit(logic committed);
    logic [31:0] rdata;
    logic error;
    int waits;
    reg_write(ADDR_PLANES, 32'd0);
    ahb_wait(ahb_queue(ADDR_CTRL, 1'b1, 32'd1), rdata, error, waits);
    if (error !== 1'b1) fail("commit with PLANES.ENABLE zero answered OKAY");
    reg_read(ADDR_STATUS, rdata);
    if (rdata[REFUSED] !== 1'b1 || rdata[BUSY] !== 1'b0 || rdata[COMMITTED] !== committed) begin
      fail($sformatf("STATUS after a refused commit expected REFUSED, not BUSY, COMMITTED %b, seen %h", committed, rdata));
    end
  endtask

  task automatic expect_taken_commit();
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[REFUSED] !== 1'b0 || status[COMMITTED] !== 1'b1) begin
      fail($sformatf("STATUS after a commit expected COMMITTED and not REFUSED seen %h", status));
    end
  endtask

  // the actions that a vector file asks for at given cycles of its replay
  task automatic run_events(string name);
    logic [31:0] data;
    foreach (events[n]) begin
      if (events[n].kind == 4'd0) break;
      while (replaying && vector_name == name && replay_index < int'(events[n].issue)) @(negedge clk_route);
      if (!replaying || vector_name != name) break;
      case (events[n].kind)
        EVENT_COMMIT: begin
          reg_write(ADDR_PLANES, events[n].value);
          commit();
          expect_taken_commit();
          $display("%s: commit of PLANES %h at cycle %0d, taken by cycle %0d", name, events[n].value[3:0],
                   events[n].issue, replay_index);
        end
        EVENT_REFUSED: begin
          refused_commit(1'b1);
          $display("%s: commit refused at cycle %0d", name, replay_index);
        end
        EVENT_COUNTER: begin
          reg_read(ADDR_COUNTER + 12'(4 * events[n].number), data);
          if (data !== events[n].value) begin
            fail($sformatf("%s counter %0d read at cycle %0d expected %0d seen %0d", name, events[n].number,
                           events[n].issue, events[n].value, data));
          end
          if (replay_index >= int'(events[n].stop)) begin
            fail($sformatf("%s counter %0d read after its window, at cycle %0d", name, events[n].number, replay_index));
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int n = 0; n < 100; n++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[1]) return;
    end
    fail("STATUS.BUSY stays high after a commit");
  endtask

  task automatic check_counters(int refused_before_run);
    logic [31:0] expected;
    logic [31:0] seen;
    for (int n = 0; n < COUNTERS; n++) begin
      expected = (n < 8) ? vectors[3][32 * n +: 32] : vectors[4][32 * (n - 8) +: 32];
      if (n == HINT_REFUSED) expected += 32'(refused_before_run);
      reg_read(ADDR_COUNTER + 12'(4 * n), seen);
      if (seen !== expected) fail($sformatf("%s counter %0d expected %0d seen %0d", vector_name, n, expected, seen));
    end
  endtask

  // run state
  task automatic allow_run_after(int cycle, int drain);
    route_quiet_until = ((cycle > route_release_cycle + 128) ? cycle : route_release_cycle + 128) + drain;
  endtask

  task automatic report_status();
    logic [31:0] status;
    logic error;
    ahb_access(ADDR_STATUS, 1'b0, 32'd0, 3'd2, status, error);
    $display("STATUS %h", status);
  endtask

  task automatic wait_route_up(int slack);
    while (!req_ready) begin
      @(negedge clk_route);
      if (route_cycle > route_quiet_until + slack) begin
        fail($sformatf("req_ready still low %0d cycles after the settings and the drain time", route_cycle - route_quiet_until));
        report_status();
        finish_bench();
      end
    end
  endtask

  task automatic replay(string name, int cut = -1, port_mode_t next = PORT_IDLE, int slack = 40);
    load_vectors(name);
    route_own_group = vector_settings.own_group;
    route_own_router = vector_settings.own_router;
    max_latency = 0;
    window_routes = 0;
    replay_stop = (cut < 0) ? vector_cycles : cut;
    after_replay = next;
    run_started = 1'b0;
    replaying = 1'b1;
    @(negedge clk_route);
    port_mode = PORT_START;
    while (!run_started) begin
      @(negedge clk_route);
      if (route_cycle > route_quiet_until + slack) begin
        fail($sformatf("%s: the run did not start %0d cycles after the settings and the drain time", name, slack));
        report_status();
        finish_bench();
      end
    end
    $display("segment %s starts at route cycle %0d, %0d cycles after the earliest start", name,
             run_start_cycle, run_start_cycle - route_quiet_until);
    route_planes = vector_settings.plane_enable;
    fork
      run_events(name);
      while (replaying) @(negedge clk_route);
    join
  endtask

  task automatic replay_and_check(string name, int refused_before_run = 0);
    load_vectors(name);
    fork
      replay(name);
      check_settings();
    join
    repeat (8) @(negedge clk_route);
    check_counters(refused_before_run);
  endtask

  // resets
  task automatic power_up();
    #0.05;
    rst_route_n = 1'b0;
    rst_fabric_n = 1'b0;
    route_reset_edges = 0;
    route_quiet_until = 32'h7FFF_FFFF;
    fabric_in_reset = 1'b1;
    fabric_release_edges = -1;
    #20.37;
    rst_fabric_n = 1'b1;
    fabric_release_edges = 0;
    fabric_release_cycle = fabric_cycle;
    #6.11;
    rst_route_n = 1'b1;
    route_release_cycle = route_cycle;
    repeat (4) @(negedge clk_fabric);
  endtask

  task automatic route_reset(real phase, int low_cycles, int drain, bit settings_valid = 1'b1);
    @(posedge clk_route);
    #(phase * route_period);
    rst_route_n = 1'b0;
    route_reset_edges = 0;
    route_quiet_until = 32'h7FFF_FFFF;
    repeat (low_cycles) @(posedge clk_route);
    #(0.41 * route_period);
    rst_route_n = 1'b1;
    route_release_cycle = route_cycle;
    if (settings_valid) route_quiet_until = route_cycle + 128 + drain;
  endtask

  task automatic fabric_reset(real phase, int low_cycles);
    @(posedge clk_fabric);
    #(phase * (fabric_high + fabric_low));
    rst_fabric_n = 1'b0;
    fabric_in_reset = 1'b1;
    fabric_release_edges = -1;
    repeat (low_cycles) @(posedge clk_fabric);
    #((1.0 - phase) * (fabric_high + fabric_low) * 0.9);
    rst_fabric_n = 1'b1;
    fabric_release_edges = 0;
    fabric_release_cycle = fabric_cycle;
  endtask

  task automatic check_reset_values(logic [31:0] margin, logic route_up);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_STATUS, {29'd0, route_up, 2'b00});
    reg_expect(ADDR_OWN, 32'd0);
    reg_expect(ADDR_TICK, 32'd0);
    reg_expect(ADDR_DRAIN, 32'd0);
    reg_expect(ADDR_AGE, 32'd0);
    reg_expect(ADDR_HINT, 32'd2);
    reg_expect(ADDR_STALE, 32'h2000);
    reg_expect(ADDR_MARGIN, margin);
    reg_expect(ADDR_PLANES, 32'h0000_000F);
    for (int cls = 0; cls < 16; cls++) reg_expect(ADDR_THRESHOLD + 12'(4 * cls), 32'h0100);
  endtask

  task automatic program_settings(string name);
    load_vectors(name);
    write_settings();
    commit();
    allow_run_after(route_cycle, drain_cycles(vector_settings));
  endtask

  // scenarios
  task automatic test_workload();
    power_up();
    program_settings("workload");
    replay_and_check("workload");
    $display("FIGURE routes_per_cycle %0.4f", real'(window_routes) / real'(window_end - window_start));
    $display("FIGURE route_latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", vector_cycles);
  endtask

  task automatic test_backpressure();
    power_up();
    program_settings("backpressure");
    replay_and_check("backpressure");
  endtask

  task automatic test_single_dest();
    power_up();
    program_settings("single_dest");
    replay_and_check("single_dest");
    program_settings("hints_reset");
    wait_not_busy();
    route_reset(0.62, 12, drain_cycles(vector_settings));
    replay_and_check("hints_reset");
    program_settings("buffer");
    wait_not_busy();
    route_reset(0.45, 8, drain_cycles(vector_settings));
    replay_and_check("buffer");
  endtask

  task automatic test_ordered_gaps();
    power_up();
    program_settings("ordered");
    replay_and_check("ordered");
    program_settings("alias");
    wait_not_busy();
    route_reset(0.37, 7, drain_cycles(vector_settings));
    replay_and_check("alias");
    drain_window(9'd505, 8'd0, 490);
    drain_window(9'd511, 8'd0, 490);
    drain_window(9'd511, 8'd3, 10);
  endtask

  function automatic bit flows_done();
    foreach (flow_routes[n]) if (flow_routes[n] < 2) return 1'b0;
    return 1'b1;
  endfunction

  // two requests of each ordered flow after a route reset; the second comes
  // exactly DRAIN.TICKS ticks after the first route left and must keep its path,
  // or 64 ticks later and must not be pinned, which is past the 32 ticks that
  // the live window allows from the decision; the minimal candidates carry the
  // highest load, so a request that is not pinned draws a Valiant path anew
  task automatic drain_window(logic [8:0] drain, logic [7:0] tick, int start_ticks);
    int near_flows = 16;
    int tick_cycles;
    int start;
    int last;
    int moved;
    int pinned;
    int minimal;
    string example;
    string setting;
    logic [18:0] dest;
    logic [3:0] cls;
    logic [71:0] key;
    logic [9:0] index;
    bit used [1024];
    tick_cycles = int'(tick) + 1;
    dest = {9'd200, 5'd13, 5'd5};
    cls = 4'd6;
    setting = $sformatf("DRAIN.TICKS %0d TICK.CYCLES %0d", drain, tick);
    reg_write(ADDR_OWN, {11'd0, 5'd9, 7'd0, 9'd77});
    reg_write(ADDR_TICK, {24'd0, tick});
    reg_write(ADDR_DRAIN, {23'd0, drain});
    reg_write(ADDR_AGE, 32'd0);
    reg_write(ADDR_HINT, 32'd0);
    reg_write(ADDR_MARGIN, 32'h0000_0400);
    reg_write(ADDR_PLANES, 32'h0000_000F);
    reg_write(ADDR_THRESHOLD + 12'(4 * cls), 32'd0);
    commit();
    wait_not_busy();
    route_own_group = 9'd77;
    route_own_router = 5'd9;
    route_planes = 4'hF;
    route_reset(0.5, 4, int'(drain) * tick_cycles);
    wait_route_up(80);

    start = route_cycle;
    for (int plane = 0; plane < 4; plane++) timed_hints.push_back({2'(plane), 9'd200, 14'h3FFF, 7'd1});
    foreach (used[n]) used[n] = 1'b0;
    key = {8'h5A, 32'(drain), 24'd0, tick};
    for (int flow = 0; flow < FLOWS; flow++) begin
      do begin
        key = key + 72'h100;
        index = flowlet_index(dest, key, cls);
      end while (used[index]);
      used[index] = 1'b1;
      flow_routes[flow] = 0;
      flow_late[flow] = 0;
      flow_gap[flow] = (int'(drain) + (flow < near_flows ? 0 : 64)) * tick_cycles;
      timed_request(start + start_ticks * tick_cycles + 2 * flow, flow, dest, key, cls);
    end
    port_mode = PORT_TIMED;
    last = start + start_ticks * tick_cycles + 2 * FLOWS + flow_gap[FLOWS - 1] + 100;
    while (route_cycle < last && !flows_done()) @(negedge clk_route);
    port_mode = PORT_IDLE;
    timed_requests.delete();

    moved = 0;
    pinned = 0;
    minimal = 0;
    example = "";
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (flow_routes[flow] != 2) begin
        fail($sformatf("%s: flow %0d has %0d routes of 2", setting, flow, flow_routes[flow]));
        continue;
      end
      if (flow_late[flow] != 0) fail($sformatf("%s: second request of flow %0d taken %0d cycles late", setting, flow, flow_late[flow]));
      if (flow_route[flow][0][62]) fail($sformatf("%s: first route %h of flow %0d pinned", setting, flow_route[flow][0], flow));
      if (!flow_route[flow][0][2]) minimal++;
      if (flow < near_flows) begin
        if (!flow_route[flow][1][62] || route_path(flow_route[flow][1]) != route_path(flow_route[flow][0])) begin
          moved++;
          if (example == "") example = $sformatf("flow %0d %h then %h", flow, flow_route[flow][0], flow_route[flow][1]);
        end
      end else if (flow_route[flow][1][62]) begin
        pinned++;
      end
    end
    if (minimal != 0) fail($sformatf("%s: %0d first routes minimal, the hints did not favour Valiant paths", setting, minimal));
    if (moved != 0) begin
      fail($sformatf("%s: %0d of %0d ordered flows left their path for a request DRAIN.TICKS ticks after the route (%s)",
                     setting, moved, near_flows, example));
    end
    if (pinned != 0) begin
      fail($sformatf("%s: %0d of %0d ordered flows still pinned DRAIN.TICKS + 64 ticks after the route", setting, pinned,
                     FLOWS - near_flows));
    end
    $display("%s: %0d of %0d flows kept their path after DRAIN.TICKS ticks, %0d of %0d pinned after 64 more", setting,
             near_flows - moved, near_flows, pinned, FLOWS - near_flows);
  endtask

  task automatic test_flowlet_wrap();
    power_up();
    program_settings("flowlet");
    replay_and_check("flowlet");
    program_settings("use_sweep");
    wait_not_busy();
    route_reset(0.71, 6, drain_cycles(vector_settings));
    replay_and_check("use_sweep");
  endtask

  task automatic counter_error_during_route_reset();
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[2] !== 1'b0) fail("STATUS.ROUTE_UP high during a route reset");
    expect_error(ADDR_COUNTER, 1'b0, 3'd2);
    expect_error(ADDR_COUNTER + 12'h034, 1'b0, 3'd2);
  endtask

  task automatic free_traffic(int cycles);
    wait_not_busy();
    repeat (100) @(negedge clk_route);
    route_own_group = vector_settings.own_group;
    route_own_router = vector_settings.own_router;
    free_ready_permille = 800;
    port_mode = PORT_FREE;
    repeat (cycles) @(negedge clk_route);
  endtask

  // transfers so far: commits and the reloads that answer route resets
  function automatic int transfers();
    return commits + reloads;
  endfunction

  task automatic test_route_reset();
    int after [$];
    power_up();
    program_settings("stream_a");
    commit();
    replay("stream_a", 700, PORT_FREE);
    after.push_back(transfers());
    fork
      route_reset(0.37, 40, drain_cycles(vector_settings));
      begin
        repeat (10) @(posedge clk_fabric);
        counter_error_during_route_reset();
      end
    join
    reloads++;
    replay_and_check("stream_a");

    // a refused commit leaves the committed set, which the next reload carries
    reg_write(ADDR_MARGIN, 32'h0000_0123);
    refused_commit(1'b1);
    after.push_back(transfers());
    route_reset(0.55, 6, drain_cycles(vector_settings));
    reloads++;
    fork
      replay("stream_a");
      begin
        // staging back to the committed set before the commit in the replay's gap
        @(negedge clk_route);
        while (port_mode != PORT_REPLAY) @(negedge clk_route);
        write_settings();
        check_settings();
      end
    join
    repeat (8) @(negedge clk_route);
    check_counters(0);

    program_settings("stream_b");
    expect_taken_commit();
    commit();
    free_traffic(300);
    after.push_back(transfers());
    route_reset(0.62, 9, drain_cycles(vector_settings));
    reloads++;
    replay_and_check("stream_b");
    after.push_back(transfers());
    $display("route resets after %0d, %0d, %0d and %0d transfers", after[0], after[1], after[2], after[3]);
    hints_through_start();
  endtask

  task automatic hints_through_start();
    logic [31:0] taken;
    logic [31:0] refused;
    int sent;
    int drain;
    drain = drain_cycles(vector_settings);
    route_reset(0.3, 5, drain);
    repeat (12) @(negedge clk_route);
    idle_hints = 1000000;
    wait_route_up(40);
    sent = 1000000 - idle_hints;
    idle_hints = 0;
    repeat (16) @(negedge clk_route);
    reg_read(ADDR_COUNTER + 12'h018, taken);
    reg_read(ADDR_COUNTER + 12'h01C, refused);
    $display("hints through the start: %0d sent, %0d taken, %0d refused, drain %0d cycles", sent, taken, refused, drain);
    if (int'(taken + refused) != sent) begin
      fail($sformatf("%0d hints sent through the start, %0d taken and %0d refused", sent, taken, refused));
    end
    if (int'(taken) < drain - 2 || int'(taken) > drain + 4) begin
      fail($sformatf("%0d hints taken in a drain time of %0d cycles", taken, drain));
    end
  endtask

  task automatic fabric_reset_with_write(real phase, logic [31:0] margin);
    int ticket;
    logic [31:0] rdata;
    logic error;
    int waits;
    ticket = ahb_queue(12'h800, 1'b0, 32'd0, 3'd2, 2'b10, 3'd0, 4'b0011, 1'b1);
    ahb_wait(ticket, rdata, error, waits);
    fork
      fabric_reset(phase, 6);
      begin
        repeat (3) @(posedge clk_fabric);
        ticket = ahb_queue(ADDR_MARGIN, 1'b1, margin);
      end
    join
    check_first_write(ticket);
    check_reset_values(margin, 1'b1);
  endtask

  task automatic check_first_write(int ticket);
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb_wait(ticket, rdata, error, waits);
    if (error) fail("write in the first cycle after the fabric reset answered ERROR");
    if (result_cycle[ticket % 64] != fabric_release_cycle + 2) begin
      fail($sformatf("write after the fabric reset completed at the %0d. edge after the release, expected the third",
                     result_cycle[ticket % 64] - fabric_release_cycle + 1));
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status;
    power_up();
    load_vectors("stream_a");
    write_settings();
    commit();
    commit();
    wait_not_busy();
    allow_run_after(route_cycle, drain_cycles(vector_settings));
    fork
      replay("stream_a");
      begin
        while (replay_index < 150) @(negedge clk_route);
        refused_commit(1'b1);
        fabric_reset_with_write(0.29, 32'h0000_1234);
        write_settings();
        if (replay_index >= int'(events[0].issue) - 20) fail("settings written too late for the commit in the gap");
        while (replay_index < 900) @(negedge clk_route);
        fabric_reset_with_write(0.71, 32'h0000_00A5);
      end
    join
    repeat (8) @(negedge clk_route);
    check_counters(0);

    load_vectors("stream_b");
    route_reset(0.5, 20, 0, 1'b0);
    port_mode = PORT_FREE;
    repeat (800) @(negedge clk_route);
    reg_read(ADDR_STATUS, status);
    if (status !== 32'd0) fail($sformatf("STATUS expected 0 with no committed set seen %h", status));
    expect_error(ADDR_COUNTER + 12'h004, 1'b0, 3'd2);
    write_settings();
    commit();
    allow_run_after(route_cycle, drain_cycles(vector_settings));
    replay_and_check("stream_b");
    snapshot_through_fabric_reset();
    commit_through_fabric_reset();
  endtask

  // fabric resets while a counter snapshot is outstanding and the counters stand
  // still, then a read of HINTS; in every other case the bus is reset as well,
  // which ends the counter read, and the HINTS read waits through the reset
  task automatic snapshot_through_fabric_reset();
    logic [31:0] values [COUNTERS];
    logic [31:0] data;
    logic error;
    int waits;
    int ticket;
    int hints_ticket;
    int counter;
    int length;
    int counters [8] = '{1, 10, 3, 12, 2, 13, 8, 5};
    int lengths [6] = '{1, 2, 3, 22, 31, 40};
    port_mode = PORT_IDLE;
    repeat (40) @(negedge clk_route);
    for (int n = 0; n < COUNTERS; n++) reg_read(ADDR_COUNTER + 12'(4 * n), values[n]);
    if (values[6] == values[0]) fail("HINTS equals REQUESTS, so a read cannot tell them apart");

    for (int k = 0; k < 48; k++) begin
      counter = counters[k % 8];
      length = lengths[(k / 2) % 6];
      bus_reset = k % 2;
      ticket = ahb_queue(ADDR_COUNTER + 12'(4 * counter), 1'b0, 32'd0);
      while (sampling_ticket != ticket) @(address_sampling);
      repeat (1 + (k / 2) % 4) @(posedge clk_fabric);
      fork
        fabric_reset(0.05 + 0.2 * (k / 12), length);
        begin
          ahb_wait(ticket, data, error, waits);
          hints_ticket = ahb_queue(ADDR_COUNTER + 12'h018, 1'b0, 32'd0);
        end
      join
      if (!bus_reset && !error && data !== values[counter]) begin
        fail($sformatf("read of counter %0d held through a fabric reset of %0d cycles: expected %0d or ERROR seen %0d",
                       counter, length, values[counter], data));
      end
      ahb_wait(hints_ticket, data, error, waits);
      bus_reset = 1'b0;
      if (error) begin
        fail($sformatf("HINTS after a fabric reset of %0d cycles in a read of counter %0d answered ERROR", length, counter));
      end else if (data !== values[6]) begin
        fail($sformatf("HINTS after a fabric reset of %0d cycles in a read of counter %0d: expected %0d seen %0d (REQUESTS %0d)",
                       length, counter, values[6], data, values[0]));
      end
      reg_read(ADDR_COUNTER + 12'(4 * counter), data);
      if (data !== values[counter]) begin
        fail($sformatf("counter %0d after a fabric reset of %0d cycles: expected %0d seen %0d", counter, length,
                       values[counter], data));
      end
    end
  endtask

  // a commit with the intake idle and a fabric reset after its address phase,
  // after which the route domain loads at most once
  task automatic commit_through_fabric_reset();
    real delays [6] = '{1.3, 8.1, 4.6, 19.6, 12.7, 2.9};
    int lengths [6] = '{2, 33, 48, 1, 13, 20};
    logic [31:0] rdata;
    logic error;
    int waits;
    int ticket;
    port_mode = PORT_IDLE;
    foreach (delays[k]) begin
      repeat (20) @(negedge clk_route);
      if (!req_ready) fail("req_ready low with the intake idle before a commit");
      ready_falls = 0;
      watch_ready = 1'b1;
      ticket = ahb_queue(ADDR_CTRL, 1'b1, 32'd1);
      while (sampling_ticket != ticket) @(address_sampling);
      @(posedge clk_fabric);
      #(delays[k]);
      rst_fabric_n = 1'b0;
      fabric_in_reset = 1'b1;
      fabric_release_edges = -1;
      repeat (lengths[k]) @(posedge clk_fabric);
      #0.4;
      rst_fabric_n = 1'b1;
      fabric_release_edges = 0;
      fabric_release_cycle = fabric_cycle;
      ahb_wait(ticket, rdata, error, waits);
      if (error) fail("commit cut by a fabric reset answered ERROR");
      repeat (120) @(negedge clk_route);
      watch_ready = 1'b0;
      $display("commit and a fabric reset %0.1f ns after its address phase, held %0d cycles: req_ready fell %0d times",
               delays[k], lengths[k], ready_falls);
      if (ready_falls > 1) begin
        fail($sformatf("req_ready fell %0d times after one commit and a fabric reset %0.1f ns after its address phase, held %0d cycles",
                       ready_falls, delays[k], lengths[k]));
      end
    end
  endtask

  task automatic test_first_cycle();
    int ticket;
    real phases [3] = '{0.18, 0.49, 0.83};
    load_vectors("stream_b");
    fork
      power_up();
      begin
        #5.0;
        ticket = ahb_queue(ADDR_OWN, 1'b1, own_image(vector_settings));
      end
    join
    check_first_write(ticket);
    reg_expect(ADDR_OWN, own_image(vector_settings));
    write_settings();
    commit();
    allow_run_after(route_cycle, drain_cycles(vector_settings));
    fork
      replay("stream_b");
      foreach (phases[n]) begin
        while (replay_index < 100 + 200 * n) @(negedge clk_route);
        fabric_reset_with_write(phases[n], 32'h0000_0100 * (n + 1));
      end
    join
    repeat (8) @(negedge clk_route);
    check_counters(0);
    power_up_after_load();
  endtask

  // both domains reset just after the route domain has loaded a commit, the
  // fabric reset released before the next clk_fabric edge, and nothing committed
  // afterwards
  task automatic power_up_after_load();
    real delays [8] = '{0.3, 0.7, 1.1, 1.9, 2.3, 2.7, 3.6, 4.0};
    real width;
    logic [31:0] status;
    bit up;
    port_mode = PORT_IDLE;
    foreach (delays[k]) begin
      commit();
      @(posedge clk_fabric);
      #(delays[k]);
      width = fabric_edge_time + fabric_high + fabric_low - $realtime - 0.15;
      if (width > 1.1) width = 1.1;
      if (width < 0.2) fail($sformatf("fabric reset of %0.3f ns at %0.1f ns after the edge", width, delays[k]));
      rst_route_n = 1'b0;
      rst_fabric_n = 1'b0;
      route_reset_edges = 0;
      route_quiet_until = 32'h7FFF_FFFF;
      fabric_in_reset = 1'b1;
      fabric_release_edges = -1;
      #(width);
      rst_fabric_n = 1'b1;
      fabric_release_edges = 0;
      fabric_release_cycle = fabric_cycle;
      repeat (20 + (20 * k) / 7) @(posedge clk_route);
      #(0.41 * route_period);
      rst_route_n = 1'b1;
      route_release_cycle = route_cycle;

      up = 1'b0;
      while (!up && route_cycle < route_release_cycle + 300) begin
        @(negedge clk_route);
        up = req_ready;
      end
      if (up) begin
        fail($sformatf("req_ready high %0d cycles after a power-up with no commit (reset %0.1f ns after the load's commit)",
                       route_cycle - route_release_cycle, delays[k]));
        route_quiet_until = route_cycle;
      end
      reg_read(ADDR_STATUS, status);
      if (status[ROUTE_UP] !== 1'b0 || status[COMMITTED] !== 1'b0) begin
        fail($sformatf("STATUS %h after a power-up with no commit, expected ROUTE_UP and COMMITTED low", status));
      end

      commit();
      allow_run_after(route_cycle, 0);
      wait_route_up(80);
    end
  endtask

  task automatic fabric_reset_in_data_phase(real phase);
    int ticket;
    ticket = ahb_queue(ADDR_ID, 1'b0, 32'd0);
    while (sampling_ticket != ticket) @(address_sampling);
    @(posedge clk_fabric);
    #(phase * (fabric_high + fabric_low));
    rst_fabric_n = 1'b0;
    fabric_in_reset = 1'b1;
    fabric_release_edges = -1;
    repeat (5) @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1'b1;
    fabric_release_cycle = fabric_cycle;
    if (test_mode) begin
      fabric_in_reset = 1'b0;
    end else begin
      fabric_release_edges = 0;
    end
    while (completed <= ticket) @(transfer_done);
  endtask

  task automatic test_reset_phases();
    real phases [4] = '{0.13, 0.37, 0.62, 0.88};
    power_up();
    program_settings("stream_a");
    route_own_group = vector_settings.own_group;
    route_own_router = vector_settings.own_router;
    port_mode = PORT_FREE;
    foreach (phases[n]) begin
      wait_route_up(80);
      repeat (40) @(negedge clk_route);
      route_reset(phases[n], 2 + n, drain_cycles(vector_settings));
    end
    wait_route_up(80);
    repeat (40) @(negedge clk_route);

    // reset synchronisers bypassed
    test_mode = 1'b1;
    route_reset(0.45, 5, drain_cycles(vector_settings));
    wait_route_up(80);
    repeat (40) @(negedge clk_route);
    fabric_reset_in_data_phase(0.55);
    reg_expect(ADDR_ID, ID_VALUE);
    repeat (4) @(negedge clk_fabric);
    test_mode = 1'b0;
    write_settings();
    commit();

    foreach (phases[n]) begin
      fabric_reset_in_data_phase(phases[n]);
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(ADDR_STATUS, 32'd4);
    end
    write_settings();
    commit();
    wait_not_busy();
    route_reset(0.5, 4, drain_cycles(vector_settings));
    replay_and_check("stream_a");
    short_route_resets();
    tick_lowered_in_drain();
  endtask

  // route resets shorter than one clk_route cycle, each after a fabric reset alone and a commit:
  // the fabric reset leaves the route side's reload toggle low and the commit leaves its transfer
  // toggle high. Both sides of every toggle pair must be cleared by a reset of any length
  // (Clocking, Setting transfer), so the route domain asks for the reload, loads the committed set
  // and starts, as after a longer reset, with traffic checked by rules. Each reset starts at one of
  // four phases of clk_route, one to five clk_route edges after a clk_fabric edge; since five
  // clk_route cycles span three clk_fabric cycles at the bench's periods, the five edge counts place
  // it at five phases of clk_fabric a third of a nanosecond apart, whatever the two clocks' phase
  // before.
  task automatic short_route_resets();
    real starts [4] = '{0.1, 0.3, 0.5, 0.7};
    port_mode = PORT_FREE;
    for (int edges = 1; edges <= 5; edges++) begin
      foreach (starts[n]) begin
        fabric_reset(0.5, 4);
        repeat (4) @(negedge clk_fabric);
        write_settings();
        commit();
        wait_not_busy();
        wait_route_up(80);
        @(posedge clk_fabric);
        repeat (edges) @(posedge clk_route);
        #(starts[n] * route_period);
        rst_route_n = 1'b0;
        route_reset_edges = 0;
        route_quiet_until = 32'h7FFF_FFFF;
        #(0.1 * route_period);
        rst_route_n = 1'b1;
        route_release_cycle = route_cycle;
        route_quiet_until = route_cycle + 128 + drain_cycles(vector_settings);
        $display("route reset of 0.1 cycle at %0.1f of the cycle after clk_route edge %0d from a clk_fabric edge",
                 starts[n], edges);
        wait_route_up(80);
      end
    end
  endtask

  // a drain of 100 ticks of 4 cycles, and about 200 cycles into it a commit that
  // lowers TICK.CYCLES to 0; the drain must end within the longer of the two
  // drain times and a tick, with margin 444 cycles after it began
  task automatic tick_lowered_in_drain();
    int start_offset;
    int drain_start;
    int rise;
    port_mode = PORT_IDLE;
    reg_write(ADDR_DRAIN, 32'd100);
    reg_write(ADDR_TICK, 32'd3);
    commit();
    wait_not_busy();
    route_reset(0.5, 4, 400);
    wait_route_up(40);
    start_offset = route_cycle - route_release_cycle - 400;

    for (int n = 0; n < 6; n++) begin
      reg_write(ADDR_TICK, 32'd3);
      commit();
      wait_not_busy();
      reg_write(ADDR_TICK, 32'd0);
      route_reset(0.5, 4, 0);
      drain_start = route_release_cycle + start_offset;
      route_quiet_until = drain_start + 202;
      while (route_cycle < drain_start + 194 + n) @(negedge clk_route);
      commit();
      while (!req_ready && route_cycle < drain_start + 700) @(negedge clk_route);
      rise = route_cycle - drain_start;
      $display("TICK.CYCLES 3 to 0 by a commit %0d cycles into the drain: req_ready up %0d cycles after the drain began",
               194 + n, rise);
      if (rise > 444) begin
        fail($sformatf("req_ready up %0d cycles after the drain began, with TICK.CYCLES lowered from 3 to 0 %0d cycles into it",
                       rise, 194 + n));
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic error;
    int ticket;
    int waits;
    logic [11:0] unused [8] = '{12'h00C, 12'h030, 12'h03C, 12'h080, 12'h0FC, 12'h138, 12'h400, 12'hFFC};
    logic [11:0] writable [8] = '{ADDR_OWN, ADDR_TICK, ADDR_DRAIN, ADDR_AGE, ADDR_HINT, ADDR_STALE, ADDR_MARGIN,
                                  ADDR_PLANES};
    logic [31:0] masks [8] = '{32'h001F_01FF, 32'h0000_00FF, 32'h0000_01FF, 32'h0007_FFFF, 32'h0000_0007,
                               32'h0000_3FFF, 32'h0000_FFFF, 32'h0000_000F};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};

    power_up();
    check_reset_values(32'h0400, 1'b0);
    repeat (300) @(negedge clk_route);
    idle_hints = 37;
    repeat (60) @(negedge clk_route);
    expect_error(ADDR_COUNTER + 12'h01C, 1'b0, 3'd2);

    foreach (writable[n]) begin
      foreach (patterns[p]) begin
        reg_write(writable[n], patterns[p]);
        reg_expect(writable[n], patterns[p] & masks[n]);
      end
    end
    for (int cls = 0; cls < 16; cls++) begin
      reg_write(ADDR_THRESHOLD + 12'(4 * cls), 32'hDEAD_0000 | 32'(cls * 16'h1111));
    end
    for (int cls = 0; cls < 16; cls++) begin
      reg_expect(ADDR_THRESHOLD + 12'(4 * cls), 32'(cls * 16'h1111));
    end
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_write(ADDR_COUNTER, 32'hFFFF_FFFF);
    foreach (unused[n]) begin
      reg_expect(unused[n], 32'd0);
      reg_write(unused[n], 32'hFFFF_FFFF);
      reg_expect(unused[n], 32'd0);
    end

    reg_write(ADDR_MARGIN, 32'h0000_1357);
    ticket = ahb_queue(ADDR_MARGIN, 1'b1, 32'h0000_2468, 3'd2, 2'b00);
    ahb_wait(ticket, data, error, waits);
    if (error || waits != 0) fail("IDLE transfer not answered OKAY without wait states");
    ticket = ahb_queue(ADDR_MARGIN, 1'b1, 32'h0000_2468, 3'd2, 2'b01);
    ahb_wait(ticket, data, error, waits);
    if (error || waits != 0) fail("BUSY transfer not answered OKAY without wait states");
    // CTRL without COMMIT, a refused commit with no set committed, and CTRL again
    ticket = ahb_queue(ADDR_CTRL, 1'b1, 32'hFFFF_FFFE);
    ahb_wait(ticket, data, error, waits);
    if (error || waits != 1) fail($sformatf("write to CTRL with no transfer outstanding: error %b, %0d wait states", error, waits));
    reg_expect(ADDR_STATUS, 32'd0);
    refused_commit(1'b0);
    reg_expect(ADDR_PLANES, 32'd0);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 32'd8);
    expect_error(ADDR_MARGIN, 1'b1, 3'd0);
    expect_error(ADDR_MARGIN + 12'd1, 1'b1, 3'd0);
    expect_error(ADDR_MARGIN, 1'b1, 3'd1);
    expect_error(ADDR_MARGIN + 12'd2, 1'b1, 3'd1);
    expect_error(ADDR_MARGIN, 1'b1, 3'd3);
    expect_error(ADDR_MARGIN + 12'd1, 1'b1, 3'd2);
    expect_error(ADDR_MARGIN + 12'd2, 1'b1, 3'd2);
    expect_error(ADDR_MARGIN + 12'd3, 1'b1, 3'd2);
    expect_error(ADDR_MARGIN, 1'b0, 3'd0);
    expect_error(ADDR_ID + 12'd2, 1'b0, 3'd1);
    expect_error(ADDR_ID + 12'd1, 1'b0, 3'd2);
    expect_error(12'h0FE, 1'b0, 3'd1);
    reg_expect(ADDR_MARGIN, 32'h0000_1357);

    for (int beat = 0; beat < 4; beat++) begin
      ticket = ahb_queue(ADDR_THRESHOLD + 12'(4 * beat), 1'b0, 32'd0, 3'd2, beat == 0 ? 2'b10 : 2'b11, 3'd3, 4'(beat * 5));
    end
    for (int beat = 0; beat < 4; beat++) begin
      ahb_wait(ticket - 3 + beat, data, error, waits);
      if (error || data !== 32'(beat * 16'h1111)) fail($sformatf("burst beat %0d read %h", beat, data));
    end

    load_vectors("defaults");
    write_settings();
    allow_run_after(route_cycle, drain_cycles(vector_settings));
    fork
      replay("defaults");
      begin
        // two commits, the second while the first transfer runs, then a refused one while the second runs
        void'(ahb_queue(ADDR_CTRL, 1'b1, 32'd1));
        void'(ahb_queue(ADDR_STATUS, 1'b0, 32'd0));
        void'(ahb_queue(ADDR_CTRL, 1'b1, 32'd1));
        void'(ahb_queue(ADDR_PLANES, 1'b1, 32'd0));
        void'(ahb_queue(ADDR_CTRL, 1'b1, 32'd1));
        void'(ahb_queue(ADDR_STATUS, 1'b0, 32'd0));
        ticket = ahb_queue(ADDR_MARGIN, 1'b1, 32'h0000_0777);
        commits += 2;
        ahb_wait(ticket - 6, data, error, waits);
        if (error || waits < 1) fail("first commit answered ERROR or had no wait state");
        ahb_wait(ticket - 5, data, error, waits);
        if (data[1:0] !== 2'b11 || data[REFUSED] !== 1'b0) begin
          fail($sformatf("STATUS during a transfer expected COMMITTED and BUSY, REFUSED cleared, seen %h", data));
        end
        ahb_wait(ticket - 4, data, error, waits);
        if (error) fail("commit answered ERROR");
        if (waits < 2) fail("commit during a transfer did not wait");
        ahb_wait(ticket - 2, data, error, waits);
        if (!error) fail("commit with PLANES.ENABLE zero during a transfer answered OKAY");
        if (waits < 2) fail("refused commit during a transfer did not wait");
        ahb_wait(ticket - 1, data, error, waits);
        if (data[3:0] !== 4'b1101) fail($sformatf("STATUS after the refused commit expected d seen %h", data));
        reg_expect(ADDR_MARGIN, 32'h0000_0777);
        reg_write(ADDR_MARGIN, {16'd0, vector_settings.margin});
        reg_write(ADDR_PLANES, {28'd0, vector_settings.plane_enable});
        check_settings();
      end
    join
    repeat (8) @(negedge clk_route);
    check_counters(37);
    reg_expect(ADDR_STATUS, 32'hD);

    fork
      route_reset(0.5, 30, drain_cycles(vector_settings));
      begin
        repeat (6) @(posedge clk_fabric);
        counter_error_during_route_reset();
      end
    join
    wait_route_up(80);
    reg_expect(ADDR_STATUS, 32'hD);
    for (int n = 0; n < COUNTERS; n++) reg_expect(ADDR_COUNTER + 12'(4 * n), 32'd0);
    control_write_in_route_reset();
  endtask

  task automatic bounded_commit(string name);
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb_wait(ahb_queue(ADDR_CTRL, 1'b1, 32'd1), rdata, error, waits);
    if (waits > 16) begin
      fail($sformatf("%s commit in a route reset held the bus for %0d wait states", name, waits));
    end else if (error || waits != 1) begin
      fail($sformatf("%s commit in a route reset: error %b after %0d wait states, expected OKAY after one", name, error, waits));
    end
    commits++;
  endtask

  // two commits while the route domain is held in reset; the reload at the end
  // of the reset must bring the second set, so every route starts from group 45
  // router 22
  task automatic control_write_in_route_reset();
    logic [31:0] status;
    logic [31:0] planes;
    port_mode = PORT_IDLE;
    fork
      route_reset(0.4, 300, drain_cycles(vector_settings));
      begin
        repeat (12) @(posedge clk_fabric);
        reg_write(ADDR_OWN, {11'd0, 5'd7, 7'd0, 9'd300});
        bounded_commit("first");
        reg_read(ADDR_STATUS, status);
        if (status[3:0] !== 4'b0001) fail($sformatf("STATUS after a commit in a route reset expected 1 seen %h", status));
        expect_error(ADDR_COUNTER + 12'h014, 1'b0, 3'd2);
        reg_write(ADDR_OWN, {11'd0, 5'd22, 7'd0, 9'd45});
        bounded_commit("second");
        reg_read(ADDR_STATUS, status);
        if (status[3:0] !== 4'b0001) fail($sformatf("STATUS after a second commit in a route reset expected 1 seen %h", status));
        if (rst_route_n !== 1'b0) fail("the commits and STATUS reads did not end within the route reset");
      end
    join
    wait_route_up(80);
    reg_expect(ADDR_STATUS, 32'h5);
    reg_read(ADDR_PLANES, planes);
    route_own_group = 9'd45;
    route_own_router = 5'd22;
    route_planes = planes[3:0];
    free_ready_permille = 1000;
    port_mode = PORT_FREE;
    repeat (300) @(negedge clk_route);
    port_mode = PORT_IDLE;
    repeat (30) @(negedge clk_route);
    if (in_flight.size() != 0) fail($sformatf("%0d requests without a route after the traffic", in_flight.size()));
  endtask

  // a commit in full traffic with another OWN and PLANES: the intake stops for
  // 1 to 13 cycles, requests before the stop are routed with the old set and
  // those after it with the new one, every route 12 cycles after its request
  task automatic commit_in_traffic(logic [3:0] planes, logic [8:0] own_group, logic [4:0] own_router);
    int issued;
    reg_write(ADDR_OWN, {11'd0, own_router, 7'd0, own_group});
    reg_write(ADDR_PLANES, {28'd0, planes});
    next_own_group = own_group;
    next_own_router = own_router;
    next_planes = planes;
    traffic_stop_seen = 1'b0;
    traffic_low = 0;
    issued = route_cycle;
    traffic_commit = 1'b1;
    commit();
    expect_taken_commit();
    while (traffic_commit && route_cycle < issued + 200) @(negedge clk_route);
    if (traffic_commit) begin
      fail($sformatf("no stop of req_ready after the commit of PLANES %h in traffic", planes));
      traffic_commit = 1'b0;
    end else begin
      $display("commit of PLANES %h in traffic: stop at route cycle %0d for %0d cycles", planes, traffic_stop_cycle,
               traffic_low);
    end
  endtask

  task automatic test_planes();
    power_up();
    program_settings("planes");
    replay_and_check("planes");

    free_ready_permille = 1000;
    exact_latency = 1'b1;
    port_mode = PORT_FREE;
    repeat (100) @(negedge clk_route);
    commit_in_traffic(4'b0110, 9'd91, 5'd3);
    repeat (150) @(negedge clk_route);
    commit_in_traffic(4'b1001, 9'd400, 5'd31);
    repeat (150) @(negedge clk_route);
    commit_in_traffic(4'b0100, 9'd0, 5'd0);
    repeat (150) @(negedge clk_route);
    commit_in_traffic(4'b1111, 9'd90, 5'd14);
    repeat (100) @(negedge clk_route);
    port_mode = PORT_IDLE;
    repeat (20) @(negedge clk_route);
    exact_latency = 1'b0;
    if (in_flight.size() != 0) fail($sformatf("%0d requests without a route after the traffic", in_flight.size()));
  endtask

  // the banks' model turns one row's parity bit at +parity_flip_ns; the time
  // must fall in the replay's still window, where no update or read is in
  // flight
  real flip_ns = -1.0;
  int flip_row = -1;

  task automatic check_flip();
    int still;
    still = -1;
    if (port_mode == PORT_REPLAY) begin
      foreach (events[n]) if (events[n].kind == EVENT_STILL) still = n;
    end
    if (still < 0) begin
      fail($sformatf("parity flip at %0.3f ns outside every replay with a still window", flip_ns));
    end else if (replay_index <= int'(events[still].start) || replay_index >= int'(events[still].stop)) begin
      fail($sformatf("parity flip at %0.3f ns in cycle %0d of %s, outside its still window from %0d to %0d",
                     flip_ns, replay_index, vector_name, events[still].start, events[still].stop));
    end else if (flip_row != int'(events[still].number)) begin
      fail($sformatf("parity flip in row %0d, the vectors expect row %0d", flip_row, events[still].number));
    end else begin
      $display("parity flip of row %0d at %0.3f ns, cycle %0d of %s, still from %0d to %0d", flip_row, flip_ns,
               replay_index, vector_name, events[still].start, events[still].stop);
    end
  endtask

  initial begin
    if ($value$plusargs("parity_flip_ns=%f", flip_ns)) begin
      void'($value$plusargs("parity_flip_row=%d", flip_row));
      #(flip_ns);
      check_flip();
    end
  end

  task automatic test_parity();
    if (flip_ns < 0.0 || flip_row < 0) fail("the parity run needs +parity_flip_ns and +parity_flip_row");
    power_up();
    program_settings("parity");
    replay_and_check("parity");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace_bus = $test$plusargs("trace_bus");
    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("max_errors=%d", max_errors));
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "single_dest": test_single_dest();
      "ordered_gaps": test_ordered_gaps();
      "route_reset": test_route_reset();
      "fabric_reset": test_fabric_reset();
      "first_cycle": test_first_cycle();
      "reset_phases": test_reset_phases();
      "flowlet_wrap": test_flowlet_wrap();
      "registers": test_registers();
      "planes": test_planes();
      "parity": test_parity();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk_route);
    finish_bench();
  end

endmodule
