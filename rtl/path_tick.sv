module path_tick
  import srg_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 hold,
  input  logic [7:0]           cycles,
  output logic [TIME_BITS-1:0] count,
  output logic [TIME_BITS-1:0] count_next,
  output logic                 step,
  output logic                 shift,
  output logic                 window_last
);

  logic [7:0] prescaler;
  logic       wrap;

  // a shortened tick setting takes effect at once rather than after a wrap of the prescaler
  assign wrap = prescaler >= cycles;
  assign step = !hold && wrap;
  assign count_next = step ? count + 1'b1 : count;

  // the use bits age when the count wraps
  assign shift = step && (&count);

  // the count stands in the last tick of a window (window_last equals &count), in which every
  // shift falls

  always_ff @(posedge clk) begin
    if (reset) begin
      prescaler <= '0;
      count <= '0;
      window_last <= 1'b0;
    end else begin
      if (!hold) begin
        prescaler <= wrap ? 8'd0 : prescaler + 1'b1;
      end
      count <= count_next;
      window_last <= &count_next;
    end
  end

endmodule
