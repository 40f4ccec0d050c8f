module path_hop_list
  import srg_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [GROUP_BITS-1:0]         own_group,
  input  logic [ROUTER_BITS-1:0]        own_router,

  // request in the decision stage, for the minimal path at edge 9
  input  logic                          valid8,
  input  logic [DEST_BITS-1:0]          dest8,

  // decided path after edge 9
  input  logic [DEST_BITS-1:0]          dest9,
  input  logic                          path_type,
  input  logic [GROUP_BITS-1:0]         group,
  input  logic                          pinned,

  // route fields for edge 10, and the parity of route bits [56:2]
  output logic                          route_type,
  output logic [GROUP_BITS-1:0]         route_group,
  output logic [2:0]                    hop_count,
  output logic [MAX_HOPS*PORT_BITS-1:0] hops,
  output logic                          path_parity
);

  function automatic logic [PORT_BITS-1:0] local_port(input logic [ROUTER_BITS-1:0] from, input logic [ROUTER_BITS-1:0] to);
    local_port = {2'b01, (to < from) ? to : to - 1'b1};
  endfunction

  function automatic logic [PORT_BITS-1:0] global_port(input logic [3:0] link);
    global_port = 7'd63 + PORT_BITS'(link);
  endfunction

  // minimal path, from the request and the own settings only
  logic [GROUP_BITS-1:0]    minimal_group;
  logic [ROUTER_BITS-1:0]   minimal_router;
  logic [GROUP_BITS-1:0]    minimal_link;
  logic [GROUP_BITS-1:0]    minimal_back;
  logic                     minimal_far;
  logic [ROUTER_BITS-1:0]   minimal_last;

  assign minimal_group = dest8[18:10];
  assign minimal_router = dest8[9:5];
  assign minimal_link = minimal_group - own_group - 1'b1;
  assign minimal_back = own_group - minimal_group - 1'b1;
  assign minimal_far = minimal_group != own_group;
  assign minimal_last = minimal_far ? minimal_back[8:4] : own_router;

  localparam int MINIMAL_ITEMS = 4;

  logic [PORT_BITS-1:0]          minimal_item [MINIMAL_ITEMS];
  logic [MINIMAL_ITEMS-1:0]      minimal_present;
  logic [2:0]                    minimal_position [MINIMAL_ITEMS];
  logic [2:0]                    minimal_count;
  logic [MAX_HOPS*PORT_BITS-1:0] minimal_hops;

  assign minimal_item[0] = local_port(own_router, minimal_link[8:4]);
  assign minimal_item[1] = global_port(minimal_link[3:0]);
  assign minimal_item[2] = local_port(minimal_last, minimal_router);
  assign minimal_item[3] = {2'b00, dest8[4:0]};

  assign minimal_present[0] = minimal_far && (own_router != minimal_link[8:4]);
  assign minimal_present[1] = minimal_far;
  assign minimal_present[2] = minimal_last != minimal_router;
  assign minimal_present[3] = 1'b1;

  always_comb begin
    minimal_position[0] = '0;
    for (int m = 1; m < MINIMAL_ITEMS; m++) begin
      minimal_position[m] = minimal_position[m-1] + 3'(minimal_present[m-1]);
    end
    minimal_count = minimal_position[MINIMAL_ITEMS-1] + 3'd1;
    minimal_hops = '0;
    for (int slot = 0; slot < MINIMAL_ITEMS; slot++) begin
      for (int m = slot; m < MINIMAL_ITEMS; m++) begin
        if (minimal_present[m] && minimal_position[m] == 3'(slot)) begin
          minimal_hops[slot*PORT_BITS +: PORT_BITS] = minimal_hops[slot*PORT_BITS +: PORT_BITS] | minimal_item[m];
        end
      end
    end
  end

  // edge 9
  logic                          minimal_clk;
  logic [2:0]                    minimal_count9;
  logic [MAX_HOPS*PORT_BITS-1:0] minimal_hops9;
  logic                          minimal_parity9;

  srg_clock_gate u_minimal_gate (
    .clk         (clk),
    .enable      (reset || valid8),
    .test_enable (scan_en),
    .gated_clk   (minimal_clk)
  );

  always_ff @(posedge minimal_clk) begin
    if (reset) begin
      minimal_count9 <= '0;
      minimal_hops9 <= '0;
      minimal_parity9 <= 1'b0;
    end else if (valid8) begin
      minimal_count9 <= minimal_count;
      minimal_hops9 <= minimal_hops;
      minimal_parity9 <= ^{minimal_hops, minimal_count};
    end
  end

  // Valiant path through the decided group
  logic [GROUP_BITS-1:0]    dest_group;
  logic [ROUTER_BITS-1:0]   dest_router;
  logic [TERMINAL_BITS-1:0] dest_terminal;

  assign dest_group = dest9[18:10];
  assign dest_router = dest9[9:5];
  assign dest_terminal = dest9[4:0];

  logic [GROUP_BITS-1:0] out_link;
  logic [GROUP_BITS-1:0] out_back;
  logic [GROUP_BITS-1:0] in_link;
  logic [GROUP_BITS-1:0] in_back;

  assign out_link = group - own_group - 1'b1;
  assign out_back = own_group - group - 1'b1;
  assign in_link = dest_group - group - 1'b1;
  assign in_back = group - dest_group - 1'b1;

  localparam int ITEMS = 6;

  logic [PORT_BITS-1:0] item [ITEMS];
  logic [ITEMS-1:0]     item_parity;
  logic                 first_local;
  logic                 middle_local;
  logic                 last_local;

  assign item[0] = local_port(own_router, out_link[8:4]);
  assign item[1] = global_port(out_link[3:0]);
  assign item[2] = local_port(out_back[8:4], in_link[8:4]);
  assign item[3] = global_port(in_link[3:0]);
  assign item[4] = local_port(in_back[8:4], dest_router);
  assign item[5] = {2'b00, dest_terminal};

  assign first_local = own_router != out_link[8:4];
  assign middle_local = out_back[8:4] != in_link[8:4];
  assign last_local = in_back[8:4] != dest_router;

  always_comb begin
    for (int m = 0; m < ITEMS; m++) begin
      item_parity[m] = ^item[m];
    end
  end

  // compaction: the global hops and the terminal are always present
  logic [1:0]                    early_locals;
  logic [2:0]                    valiant_count;
  logic [MAX_HOPS*PORT_BITS-1:0] valiant_hops;
  logic                          valiant_parity;

  assign early_locals = 2'(first_local) + 2'(middle_local);
  assign valiant_count = 3'd3 + 3'(early_locals) + 3'(last_local);

  always_comb begin
    valiant_hops = '0;
    valiant_hops[0*PORT_BITS +: PORT_BITS] = first_local ? item[0] : item[1];
    valiant_hops[1*PORT_BITS +: PORT_BITS] = first_local ? item[1] : (middle_local ? item[2] : item[3]);
    if (first_local) begin
      valiant_hops[2*PORT_BITS +: PORT_BITS] = middle_local ? item[2] : item[3];
    end else begin
      valiant_hops[2*PORT_BITS +: PORT_BITS] = middle_local ? item[3] : (last_local ? item[4] : item[5]);
    end
    case (early_locals)
      2'd2: begin
        valiant_hops[3*PORT_BITS +: PORT_BITS] = item[3];
        valiant_hops[4*PORT_BITS +: PORT_BITS] = last_local ? item[4] : item[5];
        valiant_hops[5*PORT_BITS +: PORT_BITS] = last_local ? item[5] : '0;
      end
      2'd1: begin
        valiant_hops[3*PORT_BITS +: PORT_BITS] = last_local ? item[4] : item[5];
        valiant_hops[4*PORT_BITS +: PORT_BITS] = last_local ? item[5] : '0;
      end
      default: begin
        valiant_hops[3*PORT_BITS +: PORT_BITS] = last_local ? item[5] : '0;
      end
    endcase
  end

  // parity from the items, apart from where the compaction puts them
  assign valiant_parity = 1'b1 ^ (^group) ^ (^valiant_count) ^ (first_local && item_parity[0]) ^ item_parity[1] ^
                          (middle_local && item_parity[2]) ^ item_parity[3] ^ (last_local && item_parity[4]) ^
                          item_parity[5];

  // a pinned Valiant path through the own or the destination group runs minimal
  assign route_type = path_type && !(pinned && (group == dest_group || group == own_group));
  assign route_group = route_type ? group : '0;
  assign hop_count = route_type ? valiant_count : minimal_count9;
  assign hops = route_type ? valiant_hops : minimal_hops9;
  assign path_parity = route_type ? valiant_parity : minimal_parity9;

endmodule
