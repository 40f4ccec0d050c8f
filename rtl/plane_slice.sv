module plane_slice
  import srg_pkg::*;
(
  input  logic                        clk_route,
  input  logic                        rst_route_n,

  // request broadcast: candidate 0 is the minimal group, 1 to VALIANT_COUNT the Valiant groups
  input  logic                        bcast_valid,
  input  logic [CANDIDATES*GROUP_BITS-1:0] bcast_group,

  // load hints for this plane
  input  logic                        hint_valid,
  input  logic [GROUP_BITS-1:0]       hint_group,
  input  logic [LOAD_BITS-1:0]        hint_load,
  input  logic [SEQ_BITS-1:0]         hint_seq,

  // settings
  input  logic [2:0]                  cfg_alpha,
  input  logic [15:0]                 cfg_age_period,
  input  logic [2:0]                  cfg_age_shift,
  input  logic [LOAD_BITS-1:0]        cfg_stale_load,

  // scores to the path unit
  output logic                        score_valid,
  output logic [SLICE_SCORE_BITS-1:0] score_data,

  // event pulses
  output logic                        stat_hint_drop,
  output logic                        stat_hint_stale,
  output logic                        stat_stale,
  output logic                        stat_parity,

  // scan
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  localparam int BANKS = 8;
  localparam logic [ENTRY_BITS-1:0] INITIAL_ENTRY = {1'b0, {SEQ_BITS{1'b0}}, {AGE_BITS{1'b1}}, {LOAD_BITS{1'b0}}};

  // boundary reset
  logic reset;

  always_ff @(posedge clk_route) begin
    reset <= !rst_route_n;
  end

  // boundary request
  logic                                  request_valid;
  logic [GROUP_BITS-1:0] request_group [CANDIDATES];

  always_ff @(posedge clk_route) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= bcast_valid;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      if (reset) begin
        request_group[c] <= '0;
      end else begin
        request_group[c] <= bcast_group[c*GROUP_BITS +: GROUP_BITS];
      end
    end
  end

  // boundary hint
  logic                  hint_present;
  logic                  hint_clk;
  logic [GROUP_BITS-1:0] hint_group_q;
  logic [LOAD_BITS-1:0]  hint_load_q;
  logic [SEQ_BITS-1:0]   hint_seq_q;

  srg_clock_gate u_hint_gate (
    .clk         (clk_route),
    .enable      (reset || hint_valid),
    .test_enable (scan_en),
    .gated_clk   (hint_clk)
  );

  always_ff @(posedge clk_route) begin
    if (reset) begin
      hint_present <= 1'b0;
    end else begin
      hint_present <= hint_valid;
    end
  end

  always_ff @(posedge hint_clk) begin
    if (reset) begin
      hint_group_q <= '0;
      hint_load_q <= '0;
      hint_seq_q <= '0;
    end else begin
      hint_group_q <= hint_group;
      hint_load_q <= hint_load;
      hint_seq_q <= hint_seq;
    end
  end

  // boundary settings, clocked when a setting changes
  logic                 settings_clk;
  logic                 settings_change;
  logic [2:0]           alpha;
  logic [15:0]          age_period;
  logic [2:0]           age_shift;
  logic [LOAD_BITS-1:0] stale_load;

  assign settings_change = {cfg_alpha, cfg_age_period, cfg_age_shift, cfg_stale_load}
                           != {alpha, age_period, age_shift, stale_load};

  srg_clock_gate u_settings_gate (
    .clk         (clk_route),
    .enable      (reset || settings_change),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset) begin
      alpha <= '0;
      age_period <= '0;
      age_shift <= '0;
      stale_load <= '0;
    end else begin
      alpha <= cfg_alpha;
      age_period <= cfg_age_period;
      age_shift <= cfg_age_shift;
      stale_load <= cfg_stale_load;
    end
  end

  // table clear after reset, one row of every bank per cycle
  logic       clearing;
  logic [5:0] clear_row;

  always_ff @(posedge clk_route) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing <= clear_row != 6'd63;
      clear_row <= clear_row + 1'b1;
    end
  end

  // aging walker
  logic                  aging_valid;
  logic [GROUP_BITS-1:0] aging_group;
  logic                  aging_retry;

  slice_aging_walker u_walker (
    .clk        (clk_route),
    .reset      (reset),
    .period     (age_period),
    .retry      (aging_retry),
    .step_valid (aging_valid),
    .step_group (aging_group)
  );

  // write buffer
  logic [ENTRY_BITS-1:0] bank_read_data [BANKS];
  logic [7:0]                       start_read;
  logic [7:0]                       write_done;
  logic [7:0]                       wait_read;
  logic [7:0]                       merging;
  logic [7:0]                       wait_write;
  logic [7:0]                       urgent;
  logic [GROUP_BITS-1:0] entry_group [8];
  logic [ENTRY_BITS-2:0] entry_value [8];

  slice_write_buffer u_buffer (
    .clk              (clk_route),
    .reset            (reset),
    .scan_en          (scan_en),
    .alpha            (alpha),
    .hint_valid       (hint_present),
    .hint_group       (hint_group_q),
    .hint_load        (hint_load_q),
    .hint_seq         (hint_seq_q),
    .aging_valid      (aging_valid),
    .aging_group      (aging_group),
    .aging_retry      (aging_retry),
    .bank_read_data   (bank_read_data),
    .start_read       (start_read),
    .write_done       (write_done),
    .wait_read        (wait_read),
    .merging          (merging),
    .wait_write       (wait_write),
    .urgent           (urgent),
    .group            (entry_group),
    .value            (entry_value),
    .hint_drop_pulse  (stat_hint_drop),
    .hint_stale_pulse (stat_hint_stale)
  );

  // bank arbitration
  logic [BANKS-1:0]                 arbiter_enable;
  logic [BANKS-1:0]                 arbiter_write;
  logic [5:0]            arbiter_address [BANKS];
  logic [ENTRY_BITS-1:0] arbiter_write_data [BANKS];
  logic [CANDIDATES-1:0]            candidate_stale;
  logic [7:0]            candidate_forward [CANDIDATES];

  slice_bank_arbiter u_arbiter (
    .request_valid     (request_valid),
    .request_group     (request_group),
    .wait_read         (wait_read),
    .merging           (merging),
    .wait_write        (wait_write),
    .urgent            (urgent),
    .group             (entry_group),
    .value             (entry_value),
    .bank_enable       (arbiter_enable),
    .bank_write        (arbiter_write),
    .bank_address      (arbiter_address),
    .bank_write_data   (arbiter_write_data),
    .start_read        (start_read),
    .write_done        (write_done),
    .candidate_stale   (candidate_stale),
    .candidate_forward (candidate_forward)
  );

  // banks
  srg_bank_ram u_bank0 (
    .clk        (clk_route),
    .enable     (clearing || arbiter_enable[0]),
    .write      (clearing || arbiter_write[0]),
    .address    (clearing ? clear_row : arbiter_address[0]),
    .write_data (clearing ? INITIAL_ENTRY : arbiter_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  srg_bank_ram u_bank1 (
    .clk        (clk_route),
    .enable     (clearing || arbiter_enable[1]),
    .write      (clearing || arbiter_write[1]),
    .address    (clearing ? clear_row : arbiter_address[1]),
    .write_data (clearing ? INITIAL_ENTRY : arbiter_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  srg_bank_ram u_bank2 (
    .clk        (clk_route),
    .enable     (clearing || arbiter_enable[2]),
    .write      (clearing || arbiter_write[2]),
    .address    (clearing ? clear_row : arbiter_address[2]),
    .write_data (clearing ? INITIAL_ENTRY : arbiter_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  srg_bank_ram u_bank3 (
    .clk        (clk_route),
    .enable     (clearing || arbiter_enable[3]),
    .write      (clearing || arbiter_write[3]),
    .address    (clearing ? clear_row : arbiter_address[3]),
    .write_data (clearing ? INITIAL_ENTRY : arbiter_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  srg_bank_ram u_bank4 (
    .clk        (clk_route),
    .enable     (clearing || arbiter_enable[4]),
    .write      (clearing || arbiter_write[4]),
    .address    (clearing ? clear_row : arbiter_address[4]),
    .write_data (clearing ? INITIAL_ENTRY : arbiter_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  srg_bank_ram u_bank5 (
    .clk        (clk_route),
    .enable     (clearing || arbiter_enable[5]),
    .write      (clearing || arbiter_write[5]),
    .address    (clearing ? clear_row : arbiter_address[5]),
    .write_data (clearing ? INITIAL_ENTRY : arbiter_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  srg_bank_ram u_bank6 (
    .clk        (clk_route),
    .enable     (clearing || arbiter_enable[6]),
    .write      (clearing || arbiter_write[6]),
    .address    (clearing ? clear_row : arbiter_address[6]),
    .write_data (clearing ? INITIAL_ENTRY : arbiter_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  srg_bank_ram u_bank7 (
    .clk        (clk_route),
    .enable     (clearing || arbiter_enable[7]),
    .write      (clearing || arbiter_write[7]),
    .address    (clearing ? clear_row : arbiter_address[7]),
    .write_data (clearing ? INITIAL_ENTRY : arbiter_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  // candidate entries and scores
  slice_scorer u_scorer (
    .clk               (clk_route),
    .reset             (reset),
    .request_valid     (request_valid),
    .request_group     (request_group),
    .candidate_stale   (candidate_stale),
    .candidate_forward (candidate_forward),
    .entry_value       (entry_value),
    .bank_read_data    (bank_read_data),
    .age_shift         (age_shift),
    .stale_load        (stale_load),
    .score_valid       (score_valid),
    .score_data        (score_data),
    .stale_pulse       (stat_stale),
    .parity_pulse      (stat_parity)
  );

  assign scan_out = '0;

endmodule
