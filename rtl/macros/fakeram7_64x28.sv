// behavioural model of the kit macro: one read/write port, read data
// registered at the clock edge and held while the macro is idle or writing
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // test only: +parity_flip_ns and +parity_flip_row turn bit 27 of one row in
  // every instance at that time, so the bench can make a parity error that no
  // port can write; the bench checks that the time falls where the banks are
  // still
  real flip_ns;
  int flip_row;

  initial begin
    if ($value$plusargs("parity_flip_ns=%f", flip_ns) && $value$plusargs("parity_flip_row=%d", flip_row)) begin
      #(flip_ns);
      memory[flip_row[5:0]][27] = ~memory[flip_row[5:0]][27];
    end
  end

endmodule
