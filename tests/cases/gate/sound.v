module gate_case (clk, a, y);
  input clk;
  input a;
  output y;
  wire first;
  wire middle;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(a), .QN(first));
  INVx1_ASAP7_75t_L invert (.A(first), .Y(middle));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(middle), .QN(y));
  fakeram7_64x28 bank (.clk(clk));
endmodule
