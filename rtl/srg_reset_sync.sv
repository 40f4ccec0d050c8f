// reset synchroniser: the raw reset clears every stage at once, and the
// synchronised reset is released STAGES edges after the raw reset is released
module srg_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  logic [STAGES:0] stage_n;

  assign stage_n[0] = 1'b0;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    DFFASRHQNx1_ASAP7_75t_R u_stage (
      .CLK    (clk),
      .D      (~stage_n[s-1]),
      .RESETN (raw_reset_n),
      .SETN   (1'b1),
      .QN     (stage_n[s])
    );
  end

  assign reset = stage_n[STAGES];

endmodule
