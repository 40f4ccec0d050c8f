module slice_aging_walker
  import srg_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [15:0]           period,
  input  logic                  retry,
  output logic                  step_valid,
  output logic [GROUP_BITS-1:0] step_group
);

  logic [15:0] count;
  logic        running;

  // a period lowered below the count fires at once instead of wrapping
  assign running = |period;
  assign step_valid = running && (count >= period);

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      count <= '0;
    end else if (step_valid && !retry) begin
      count <= '0;
    end else if (!step_valid) begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_group <= '0;
    end else if (step_valid && !retry) begin
      step_group <= step_group + 1'b1;
    end
  end

endmodule
