module srg_flow_hash
  import srg_pkg::*;
(
  input  logic [DEST_BITS+FLOW_KEY_BITS+CLASS_BITS-1:0] message,
  output logic [31:0]                                   hash
);

  localparam int MESSAGE_BITS = DEST_BITS + FLOW_KEY_BITS + CLASS_BITS;
  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  function automatic logic [31:0] serial_crc(input logic [31:0] seed, input logic [MESSAGE_BITS-1:0] bits);
    logic [31:0] crc;
    crc = seed;
    for (int i = MESSAGE_BITS - 1; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ bits[i]}} & POLYNOMIAL);
    end
    return crc;
  endfunction

  function automatic logic [MESSAGE_BITS-1:0] taps_of(input int hash_bit);
    logic [MESSAGE_BITS-1:0] taps;
    logic [MESSAGE_BITS-1:0] unit;
    logic [31:0] column;
    for (int j = 0; j < MESSAGE_BITS; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = serial_crc(32'h0, unit);
      taps[j] = column[hash_bit];
    end
    return taps;
  endfunction

  // the all-ones seed only adds a constant, so every hash bit is one flat xor tree of its message taps
  localparam logic [31:0] SEED_TERM = serial_crc(32'hFFFFFFFF, '0);

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [MESSAGE_BITS-1:0] TAPS = taps_of(i);
    assign hash[i] = SEED_TERM[i] ^ (^(message & TAPS));
  end

endmodule
