module path_select
  import srg_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // candidates at edge 6
  input  logic                                request_valid,
  input  logic [CLASS_BITS-1:0]               request_class,
  input  logic [PLANES-1:0]                   score_valid,
  input  logic [PLANES*SLICE_SCORE_BITS-1:0]  score_data,
  input  logic [CLASSES*16-1:0]               threshold,
  input  logic [15:0]                         margin,
  input  logic [PLANES-1:0]                   plane_enable,

  // selected path, formed late in the cycle before edge 9
  output logic [1:0]                          selected_plane,
  output logic                                selected_type,
  output logic [GROUP_BITS-1:0]               selected_group
);

  localparam int VALIANTS = PLANES * VALIANT_COUNT;
  localparam int DRAW_BITS = $clog2(16 * VALIANT_COUNT);
  localparam int SUM_BITS = $clog2(16 * VALIANT_COUNT + 1);
  localparam int BOUND_BITS = SCORE_BITS + 1;
  localparam int BOUNDS = 4;

  // a <= b as a tree of (less, equal) pairs, so that the depth grows with the log of the width
  function automatic logic at_most(input logic [BOUND_BITS-1:0] a, input logic [BOUND_BITS-1:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = '0;
    equal = '1;
    for (int k = 0; k < BOUND_BITS; k++) begin
      less[k] = !a[k] && b[k];
      equal[k] = a[k] == b[k];
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int k = 0; k + span < 32; k = k + 2 * span) begin
        less[k] = less[k+span] || (equal[k+span] && less[k]);
        equal[k] = equal[k+span] && equal[k];
      end
    end
    at_most = less[0] || equal[0];
  endfunction

  // candidate fields
  logic [PLANES*SCORE_BITS-1:0]   minimal_scores;
  logic [VALIANTS*SCORE_BITS-1:0] valiant_scores;
  logic [GROUP_BITS-1:0]          valiant_groups [VALIANTS];

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      minimal_scores[p*SCORE_BITS +: SCORE_BITS] = score_data[p*SLICE_SCORE_BITS + 11 +: SCORE_BITS];
      for (int k = 0; k < VALIANT_COUNT; k++) begin
        valiant_scores[(p*VALIANT_COUNT+k)*SCORE_BITS +: SCORE_BITS] =
          score_data[p*SLICE_SCORE_BITS + (k+1)*CANDIDATE_BITS + 11 +: SCORE_BITS];
        valiant_groups[p*VALIANT_COUNT+k] = score_data[p*SLICE_SCORE_BITS + (k+1)*CANDIDATE_BITS + 2 +: GROUP_BITS];
      end
    end
  end

  // best minimal and best Valiant
  logic [PLANES-1:0]     minimal_winner;
  logic [SCORE_BITS-1:0] minimal_best;
  logic [VALIANTS-1:0]   valiant_winner;
  logic [SCORE_BITS-1:0] valiant_best;

  path_best_of #(
    .COUNT (PLANES),
    .WIDTH (SCORE_BITS)
  ) u_best_minimal (
    .scores (minimal_scores),
    .winner (minimal_winner),
    .best   (minimal_best)
  );

  path_best_of #(
    .COUNT (VALIANTS),
    .WIDTH (SCORE_BITS)
  ) u_best_valiant (
    .scores (valiant_scores),
    .winner (valiant_winner),
    .best   (valiant_best)
  );

  logic [1:0]            minimal_plane;
  logic [1:0]            best_plane;
  logic [GROUP_BITS-1:0] best_group;

  always_comb begin
    minimal_plane = '0;
    for (int p = 0; p < PLANES; p++) begin
      minimal_plane = minimal_plane | (minimal_winner[p] ? 2'(p) : 2'd0);
    end
    best_plane = '0;
    best_group = '0;
    for (int i = 0; i < VALIANTS; i++) begin
      best_plane = best_plane | (valiant_winner[i] ? 2'(i / VALIANT_COUNT) : 2'd0);
      best_group = best_group | (valiant_winner[i] ? valiant_groups[i] : '0);
    end
  end

  // margin bounds of the best Valiant score
  logic [BOUND_BITS-1:0] candidate_bounds [VALIANTS][BOUNDS];
  logic [BOUND_BITS-1:0] bound [BOUNDS];

  // every candidate has its own adders and the one-hot winner selects the
  // bounds, to keep the carry chains beside the compares rather than behind them
  always_comb begin
    for (int i = 0; i < VALIANTS; i++) begin
      for (int j = 0; j < BOUNDS; j++) begin
        candidate_bounds[i][j] = {1'b0, valiant_scores[i*SCORE_BITS +: SCORE_BITS]} + {1'b0, margin >> j};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < BOUNDS; j++) begin
      bound[j] = '0;
    end
    for (int i = 0; i < VALIANTS; i++) begin
      for (int j = 0; j < BOUNDS; j++) begin
        bound[j] = bound[j] | (valiant_winner[i] ? candidate_bounds[i][j] : '0);
      end
    end
  end

  // edge 7
  logic                  valid7;
  logic                  stage7_clk;
  logic [SCORE_BITS-1:0] minimal_score7;
  logic [1:0]            minimal_plane7;
  logic [SCORE_BITS-1:0] valiant_best7;
  logic [15:0]           threshold7;
  logic [BOUND_BITS-1:0] bound7 [BOUNDS];
  logic [1:0]            best_plane7;
  logic [GROUP_BITS-1:0] best_group7;
  logic [SCORE_BITS-1:0] scores7 [VALIANTS];
  logic [GROUP_BITS-1:0] groups7 [VALIANTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= request_valid;
    end
  end

  srg_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (reset || request_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    if (reset) begin
      minimal_score7 <= '0;
      minimal_plane7 <= '0;
      valiant_best7 <= '0;
      threshold7 <= '0;
      best_plane7 <= '0;
      best_group7 <= '0;
      for (int j = 0; j < BOUNDS; j++) begin
        bound7[j] <= '0;
      end
    end else if (request_valid) begin
      minimal_score7 <= minimal_best;
      minimal_plane7 <= minimal_plane;
      valiant_best7 <= valiant_best;
      threshold7 <= threshold[request_class*16 +: 16];
      best_plane7 <= best_plane;
      best_group7 <= best_group;
      for (int j = 0; j < BOUNDS; j++) begin
        bound7[j] <= bound[j];
      end
    end
  end

  // the candidate copies of a slice load only with its bundle
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    logic plane_load;
    logic plane_clk;

    assign plane_load = reset || score_valid[p];

    srg_clock_gate u_gate (
      .clk         (clk),
      .enable      (plane_load),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    for (genvar k = 0; k < VALIANT_COUNT; k++) begin : g_candidate
      logic [SCORE_BITS-1:0] score_q;
      logic [GROUP_BITS-1:0] group_q;

      always_ff @(posedge plane_clk) begin
        if (reset) begin
          score_q <= '0;
          group_q <= '0;
        end else if (score_valid[p]) begin
          score_q <= valiant_scores[(p*VALIANT_COUNT+k)*SCORE_BITS +: SCORE_BITS];
          group_q <= valiant_groups[p*VALIANT_COUNT+k];
        end
      end

      assign scores7[p*VALIANT_COUNT+k] = score_q;
      assign groups7[p*VALIANT_COUNT+k] = group_q;
    end
  end

  // threshold test
  // The class's threshold and the best Valiant score are added here and not
  // at edge 7, where the threshold select and twelve adders missed setup
  // behind the class register.
  logic take_minimal;

  assign take_minimal = {1'b0, minimal_score7} <= {1'b0, valiant_best7} + {1'b0, threshold7};

  // weights; the bounds fall with j, so the four compares form a thermometer code
  // A candidate of a plane out of service scores 16'hFFFF and gets bit 16 set as well, which puts it
  // above every bound (at most 24447 + 65535), so its weight is zero. The bit is a leaf of the
  // compare tree and adds no level to it.
  logic [BOUNDS-1:0] near [VALIANTS];
  logic [2:0]        weight [VALIANTS];

  always_comb begin
    for (int i = 0; i < VALIANTS; i++) begin
      for (int j = 0; j < BOUNDS; j++) begin
        near[i][j] = at_most({!plane_enable[i / VALIANT_COUNT], scores7[i]}, bound7[j]);
      end
      weight[i][2] = near[i][3];
      weight[i][1] = near[i][1] && !near[i][3];
      // parity of the thermometer code, in two levels rather than an xor chain
      weight[i][0] = (near[i][0] && !near[i][1]) || (near[i][2] && !near[i][3]);
    end
  end

  // running sums, each a separate adder tree
  logic [SUM_BITS-1:0] sums [VALIANTS];

  always_comb begin
    for (int i = 0; i < VALIANTS; i++) begin
      sums[i] = '0;
      for (int k = 0; k <= i; k++) begin
        sums[i] = sums[i] + SUM_BITS'(weight[k]);
      end
    end
  end

  // random number
  logic [31:0] random;
  logic [31:0] random_step1;
  logic [31:0] random_step2;
  logic [31:0] random_next;

  assign random_step1 = random ^ (random << 13);
  assign random_step2 = random_step1 ^ (random_step1 >> 17);
  assign random_next = random_step2 ^ (random_step2 << 5);

  // edge 8
  logic                  stage8_clk;
  logic                  take_minimal8;
  logic [1:0]            minimal_plane8;
  logic [SUM_BITS-1:0]   sums8 [VALIANTS];
  logic [DRAW_BITS-1:0]  draw8;
  logic [GROUP_BITS-1:0] groups8 [VALIANTS];
  logic [1:0]            best_plane8;
  logic [GROUP_BITS-1:0] best_group8;

  srg_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (reset || valid7),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    if (reset) begin
      random <= 32'h2545_F491;
      take_minimal8 <= 1'b0;
      minimal_plane8 <= '0;
      draw8 <= '0;
      best_plane8 <= '0;
      best_group8 <= '0;
      for (int i = 0; i < VALIANTS; i++) begin
        sums8[i] <= '0;
        groups8[i] <= '0;
      end
    end else if (valid7) begin
      random <= random_next;
      take_minimal8 <= take_minimal;
      minimal_plane8 <= minimal_plane7;
      draw8 <= random[DRAW_BITS-1:0];
      best_plane8 <= best_plane7;
      best_group8 <= best_group7;
      for (int i = 0; i < VALIANTS; i++) begin
        sums8[i] <= sums[i];
        groups8[i] <= groups7[i];
      end
    end
  end

  // pick: the running sums rise, so the first one above the draw is an edge;
  // a draw at or above the total falls to the best Valiant candidate
  logic [VALIANTS-1:0]   above;
  logic [VALIANTS-1:0]   chosen;
  logic [GROUP_BITS-1:0] picked_group;
  logic [1:0]            picked_plane;

  always_comb begin
    for (int i = 0; i < VALIANTS; i++) begin
      above[i] = sums8[i] > SUM_BITS'(draw8);
    end
    chosen = above & ~(above << 1);
    picked_group = above[VALIANTS-1] ? '0 : best_group8;
    picked_plane = above[VALIANTS-1] ? 2'd0 : best_plane8;
    for (int i = 0; i < VALIANTS; i++) begin
      picked_group = picked_group | (chosen[i] ? groups8[i] : '0);
      picked_plane = picked_plane | (chosen[i] ? 2'(i / VALIANT_COUNT) : 2'd0);
    end
  end

  assign selected_plane = take_minimal8 ? minimal_plane8 : picked_plane;
  assign selected_type = !take_minimal8;
  assign selected_group = take_minimal8 ? '0 : picked_group;

endmodule
