package srg_tb_pkg;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_OWN = 12'h010;
  localparam logic [11:0] ADDR_TICK = 12'h014;
  localparam logic [11:0] ADDR_DRAIN = 12'h018;
  localparam logic [11:0] ADDR_AGE = 12'h01C;
  localparam logic [11:0] ADDR_HINT = 12'h020;
  localparam logic [11:0] ADDR_STALE = 12'h024;
  localparam logic [11:0] ADDR_MARGIN = 12'h028;
  localparam logic [11:0] ADDR_PLANES = 12'h02C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h040;
  localparam logic [11:0] ADDR_COUNTER = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5352_4701;
  localparam int COUNTERS = 14;
  localparam int HINT_REFUSED = 7;
  localparam int MOVED = 13;

  // STATUS bits
  localparam int COMMITTED = 0;
  localparam int BUSY = 1;
  localparam int ROUTE_UP = 2;
  localparam int REFUSED = 3;

  localparam int HEADER_WORDS = 24;
  localparam int EVENTS = HEADER_WORDS - 5;
  localparam int MAX_WORDS = 8192;

  // events in the vector header
  localparam logic [3:0] EVENT_COMMIT = 4'd1;
  localparam logic [3:0] EVENT_REFUSED = 4'd2;
  localparam logic [3:0] EVENT_COUNTER = 4'd3;
  localparam logic [3:0] EVENT_WINDOW = 4'd4;
  localparam logic [3:0] EVENT_STILL = 4'd5;

  typedef logic [255:0] word_t;

  typedef struct packed {
    logic [8:0] own_group;
    logic [4:0] own_router;
    logic [7:0] tick_cycles;
    logic [8:0] drain_ticks;
    logic [15:0] age_period;
    logic [2:0] age_shift;
    logic [2:0] alpha;
    logic [13:0] stale_load;
    logic [15:0] margin;
    logic [3:0] plane_enable;
  } settings_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [7:0] number;
    logic [31:0] value;
    logic [31:0] stop;
    logic [31:0] start;
    logic [31:0] issue;
  } event_t;

  typedef struct packed {
    logic req_valid;
    logic [18:0] dest;
    logic [71:0] key;
    logic [3:0] cls;
    logic ordered;
    logic route_ready;
    logic hint_valid;
    logic [31:0] hint_data;
    logic exp_req_ready;
    logic exp_route_valid;
    logic exp_masked;
    logic [63:0] exp_route_data;
  } cycle_t;

  // vector words
  function automatic settings_t unpack_settings(word_t word);
    settings_t settings;
    settings.own_group = word[92:84];
    settings.own_router = word[80:76];
    settings.tick_cycles = word[75:68];
    settings.drain_ticks = word[64:56];
    settings.age_period = word[55:40];
    settings.age_shift = word[38:36];
    settings.alpha = word[34:32];
    settings.stale_load = word[29:16];
    settings.margin = word[15:0];
    settings.plane_enable = word[99:96];
    return settings;
  endfunction

  function automatic event_t unpack_event(word_t word);
    return word[139:0];
  endfunction

  function automatic cycle_t unpack_cycle(word_t word);
    cycle_t entry;
    entry.hint_data = word[31:0];
    entry.key = word[103:32];
    entry.dest = word[122:104];
    entry.cls = word[131:128];
    entry.req_valid = word[132];
    entry.ordered = word[133];
    entry.hint_valid = word[134];
    entry.route_ready = word[135];
    entry.exp_route_data = word[199:136];
    entry.exp_req_ready = word[200];
    entry.exp_route_valid = word[201];
    entry.exp_masked = word[202];
    return entry;
  endfunction

  // flowlet index of a request: bits [9:0] of the flow hash
  function automatic logic [9:0] flowlet_index(logic [18:0] dest, logic [71:0] key, logic [3:0] cls);
    logic [94:0] message;
    logic [31:0] crc;
    message = {dest, key, cls};
    crc = 32'hFFFF_FFFF;
    for (int n = 94; n >= 0; n--) begin
      crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ message[n]}} & 32'h04C1_1DB7);
    end
    return crc[9:0];
  endfunction

  // plane, path type and intermediate group of a route
  function automatic logic [11:0] route_path(logic [63:0] route);
    return {route[56:48], route[2:0]};
  endfunction

  function automatic int drain_cycles(settings_t settings);
    return int'(settings.drain_ticks) * (int'(settings.tick_cycles) + 1);
  endfunction

  // register images of a setting set
  function automatic logic [31:0] own_image(settings_t settings);
    return {11'd0, settings.own_router, 7'd0, settings.own_group};
  endfunction

  function automatic logic [31:0] age_image(settings_t settings);
    return {13'd0, settings.age_shift, settings.age_period};
  endfunction

  // route word rules that hold for any path
  function automatic string route_error(logic [63:0] route, logic [18:0] dest, logic [3:0] cls,
                                        logic ordered, logic [8:0] own_group, logic [4:0] own_router);
    int count;
    int group;
    int router;
    int port;
    int link;
    int next_group;
    int next_router;
    int intermediate;
    bit passed;
    count = int'(route[5:3]);
    intermediate = int'(route[56:48]);
    if (^route != 1'b0) return "odd parity";
    if (route[60:57] != cls) return "class field";
    if (route[61] != ordered) return "ordered flag";
    if (count < 1 || count > 6) return $sformatf("hop count %0d", count);
    for (int hop = count; hop < 6; hop++) begin
      if (route[6 + 7 * hop +: 7] != 7'd0) return $sformatf("hop %0d beyond the count is not zero", hop);
    end
    if (route[2] == 1'b0 && intermediate != 0) return "minimal route with an intermediate group";
    if (route[2] == 1'b1 && (intermediate == int'(own_group) || intermediate == int'(dest[18:10]))) begin
      return "Valiant group is the own or the destination group";
    end
    group = int'(own_group);
    router = int'(own_router);
    passed = 1'b0;
    for (int hop = 0; hop < count; hop++) begin
      port = int'(route[6 + 7 * hop +: 7]);
      if (hop == count - 1) begin
        if (port != int'(dest[4:0]) || router != int'(dest[9:5]) || group != int'(dest[18:10])) begin
          return $sformatf("path ends at group %0d router %0d port %0d", group, router, port);
        end
      end else if (port < 32) begin
        return $sformatf("terminal port at hop %0d", hop);
      end else if (port < 63) begin
        next_router = (port - 32 < router) ? port - 32 : port - 31;
        if (next_router > 31) return $sformatf("local port %0d from router %0d", port, router);
        router = next_router;
      end else if (port < 79) begin
        if (router == 31 && port == 78) return "global port 15 of router 31";
        link = router * 16 + port - 63;
        next_group = (group + link + 1) % 512;
        router = ((group - next_group - 1 + 1024) % 512) / 16;
        group = next_group;
        if (group == intermediate) passed = 1'b1;
      end else begin
        return $sformatf("port %0d at hop %0d", port, hop);
      end
    end
    if (route[2] == 1'b1 && !passed) return "Valiant route does not pass its intermediate group";
    return "";
  endfunction

endpackage
