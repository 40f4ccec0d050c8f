module srg_ahb_slave (
  input  logic        clk,
  input  logic        reset,

  input  logic        hsel,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic        hwrite_commit,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,

  output logic [9:0]  register_address,
  output logic        register_write,
  output logic        commit,
  output logic        refuse,
  input  logic        busy,
  input  logic        planes_off,

  input  logic        route_up,
  input  logic        snapshot_idle,
  output logic        snapshot_request,
  output logic [3:0]  snapshot_number,
  output logic        snapshot_capture
);

  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [3:0] ADDRESS_COUNTER = 4'h1;
  localparam logic [5:0] COUNTERS = 6'd14;

  logic        phase_valid;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic [11:0] phase_address;
  logic        phase_bad;
  logic        phase_counter;
  logic        phase_control;

  logic        error_second;
  logic        waiting;
  logic        returning;
  logic        control_held;
  logic        control_commit;

  logic        ready;
  logic        error;
  logic        write_now;
  logic        commit_now;
  logic        refuse_now;
  logic        control_capture;
  logic        request_now;
  logic        capture_now;
  logic        error_second_next;
  logic        waiting_next;
  logic        returning_next;
  logic        control_held_next;

  // address phase, sampled in reset as well; the master drives IDLE while the fabric reset is asserted,
  // so this register needs no reset, and an access sampled during the internal reset is kept for later
  always_ff @(posedge clk) begin
    if (hready) begin
      phase_valid <= hsel & htrans_active;
      phase_write <= hwrite;
      phase_size <= hsize;
      phase_address <= haddr;
    end
  end

  assign phase_bad = (phase_size != SIZE_WORD) || (phase_address[1:0] != 2'd0);
  assign phase_counter = (phase_address[11:8] == ADDRESS_COUNTER) && (phase_address[7:2] < COUNTERS);
  assign phase_control = (phase_address[11:2] == ADDRESS_CTRL);

  // data phase
  always_comb begin
    ready = 1'b1;
    error = 1'b0;
    write_now = 1'b0;
    commit_now = 1'b0;
    refuse_now = 1'b0;
    control_capture = 1'b0;
    control_held_next = 1'b0;
    request_now = 1'b0;
    capture_now = 1'b0;
    error_second_next = 1'b0;
    waiting_next = waiting;
    returning_next = 1'b0;
    if (error_second) begin
      error = 1'b1;
    end else if (phase_valid) begin
      if (phase_bad) begin
        ready = 1'b0;
        error = 1'b1;
        error_second_next = 1'b1;
      end else if (phase_write) begin
        if (phase_control) begin
          // every CTRL write takes one wait state to register its data and then waits while busy,
          // which keeps the write data out of the hreadyout and hresp paths
          ready = 1'b0;
          control_held_next = 1'b1;
          if (!control_held) begin
            control_capture = 1'b1;
          end else if (!busy) begin
            control_held_next = 1'b0;
            if (control_commit && planes_off) begin
              error = 1'b1;
              error_second_next = 1'b1;
              refuse_now = 1'b1;
            end else begin
              ready = 1'b1;
              commit_now = control_commit;
            end
          end
        end else begin
          write_now = 1'b1;
        end
      end else if (phase_counter && !returning) begin
        ready = 1'b0;
        if (!route_up) begin
          error = 1'b1;
          error_second_next = 1'b1;
          waiting_next = 1'b0;
        end else if (waiting && snapshot_idle) begin
          capture_now = 1'b1;
          returning_next = 1'b1;
          waiting_next = 1'b0;
        end else if (!waiting && snapshot_idle) begin
          request_now = 1'b1;
          waiting_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_second <= 1'b0;
      waiting <= 1'b0;
      returning <= 1'b0;
      control_held <= 1'b0;
      control_commit <= 1'b0;
    end else begin
      error_second <= error_second_next;
      waiting <= waiting_next;
      returning <= returning_next;
      control_held <= control_held_next;
      if (control_capture) begin
        control_commit <= hwrite_commit;
      end
    end
  end

  // the internal reset holds the data phase
  assign hreadyout = ready & ~reset;
  assign hresp = error & ~reset;

  assign register_address = phase_address[11:2];
  assign register_write = write_now & ~reset;
  assign commit = commit_now & ~reset;
  assign refuse = refuse_now & ~reset;
  assign snapshot_request = request_now & ~reset;
  assign snapshot_number = phase_address[5:2];
  assign snapshot_capture = capture_now & ~reset;

endmodule
