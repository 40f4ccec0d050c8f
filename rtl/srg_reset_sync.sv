// reset synchroniser: the raw reset clears both stages at once, and the
// synchronised reset is released two edges after the raw reset is released
module srg_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (raw_reset_n),
    .SETN   (1'b1),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (~first_stage_n),
    .RESETN (raw_reset_n),
    .SETN   (1'b1),
    .QN     (second_stage_n)
  );

  assign reset = second_stage_n;

endmodule
