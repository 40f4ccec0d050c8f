module srg_tb_bus_slave (
  input  logic       clk,
  input  logic       select,
  input  logic [1:0] trans,
  input  logic       ready,
  input  logic [1:0] wait_cycles,
  output logic       ready_out
);

  logic [1:0] remaining = 2'd0;

  assign ready_out = (remaining == 2'd0);

  always @(posedge clk) begin
    if (ready && select && trans[1]) begin
      remaining <= wait_cycles;
    end else if (remaining != 2'd0) begin
      remaining <= remaining - 2'd1;
    end
  end

endmodule
