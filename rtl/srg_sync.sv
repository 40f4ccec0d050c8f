// two-stage synchroniser for a level or toggle from another clock domain;
// it has no reset, so a toggle keeps its phase across a reset of either side
module srg_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
