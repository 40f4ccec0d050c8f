module srg_route_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,

  input  logic        settings_valid,
  input  logic        settings_waiting,
  input  logic [7:0]  tick_cycles,
  input  logic [8:0]  drain_ticks,
  input  logic [15:0] age_period,

  input  logic        req_taken,
  input  logic        route_valid,
  input  logic        route_ready,

  output logic        req_ready,
  output logic        route_hold,
  output logic        route_up,
  output logic [15:0] cfg_age_period
);

  typedef enum logic [1:0] {
    INITIALISE,
    WAIT,
    DRAIN,
    RUN
  } state_t;

  localparam logic [7:0] INITIALISE_LAST = 8'd127;
  localparam logic [4:0] CREDITS = 5'd16;

  state_t     state;
  state_t     state_next;
  logic [7:0] cycles;
  logic [7:0] cycles_next;
  logic [8:0] ticks;
  logic [8:0] ticks_next;
  logic [4:0] credits;
  logic [4:0] credits_next;
  logic       route_taken;

  // start-up sequence
  always_comb begin
    state_next = state;
    cycles_next = cycles + 1'b1;
    ticks_next = ticks;
    case (state)
      INITIALISE: begin
        if (cycles == INITIALISE_LAST) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        cycles_next = '0;
        ticks_next = '0;
        if (settings_valid && drain_ticks == '0) begin
          state_next = RUN;
        end else if (settings_valid) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (cycles >= tick_cycles) begin
          cycles_next = '0;
          ticks_next = ticks + 1'b1;
          if ({1'b0, ticks} + 10'd1 >= {1'b0, drain_ticks}) begin
            state_next = RUN;
          end
        end
      end
      default: begin
        cycles_next = cycles;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= INITIALISE;
      cycles <= '0;
      ticks <= '0;
      route_up <= 1'b0;
    end else begin
      state <= state_next;
      cycles <= cycles_next;
      ticks <= ticks_next;
      route_up <= ((state_next == DRAIN) || (state_next == RUN)) && !reset_early;
    end
  end

  // credits and request ready; the ready and state flags fall one cycle ahead of a reset edge, so no
  // handshake completes at the edge that resets the registers behind them, and the intake stops while
  // a set waits to be loaded
  assign route_taken = route_valid & route_ready;
  assign credits_next = credits - {4'd0, req_taken} + {4'd0, route_taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
      req_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      req_ready <= (state_next == RUN) && (credits_next != '0) && !reset_early && !settings_waiting;
    end
  end

  // hold for the flowlet time
  always_ff @(posedge clk) begin
    if (reset) begin
      route_hold <= 1'b1;
    end else begin
      route_hold <= (route_valid & ~route_ready) | (state != RUN);
    end
  end

  assign cfg_age_period = (state == RUN) ? age_period : '0;

endmodule
