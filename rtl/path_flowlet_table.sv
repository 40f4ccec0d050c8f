module path_flowlet_table
  import srg_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    shift,
  input  logic                    window_last,

  // read at edge 3, entry at edge 4
  input  logic                    read_valid,
  input  logic [INDEX_BITS-1:0]   read_index,
  input  logic [INDEX_BITS-1:0]   entry_index,
  output logic [FLOWLET_BITS-1:0] entry,
  output logic                    entry_first,
  output logic                    entry_second,

  // write at edge 10
  input  logic                    write_enable,
  input  logic [INDEX_BITS-1:0]   write_index,
  input  logic [FLOWLET_BITS-1:0] write_entry,
  input  logic                    write_first
);

  localparam int MACROS = 4;

  // clear after reset
  logic [7:0] clear_row;
  logic       clearing;

  assign clearing = !clear_row[7];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
    end
  end

  // macros
  logic [63:0] read_data [MACROS];
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    if (clearing) begin
      write_address = clear_row[6:0];
      write_data = '0;
      write_mask = '1;
    end else begin
      write_address = write_index[8:2];
      write_data = {write_entry, write_entry};
      write_mask = write_index[9] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
    end
  end

  logic [MACROS-1:0] macro_read;
  logic [MACROS-1:0] macro_write;

  for (genvar m = 0; m < MACROS; m++) begin : g_enable
    assign macro_read[m] = read_valid && (read_index[1:0] == m[1:0]);
    assign macro_write[m] = (clearing && !reset) || (write_enable && (write_index[1:0] == m[1:0]));
  end

  srg_flowlet_ram u_flowlet0 (
    .clk           (clk),
    .read_enable   (macro_read[0]),
    .read_address  (read_index[8:2]),
    .read_data     (read_data[0]),
    .write_enable  (macro_write[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  srg_flowlet_ram u_flowlet1 (
    .clk           (clk),
    .read_enable   (macro_read[1]),
    .read_address  (read_index[8:2]),
    .read_data     (read_data[1]),
    .write_enable  (macro_write[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  srg_flowlet_ram u_flowlet2 (
    .clk           (clk),
    .read_enable   (macro_read[2]),
    .read_address  (read_index[8:2]),
    .read_data     (read_data[2]),
    .write_enable  (macro_write[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  srg_flowlet_ram u_flowlet3 (
    .clk           (clk),
    .read_enable   (macro_read[3]),
    .read_address  (read_index[8:2]),
    .read_data     (read_data[3]),
    .write_enable  (macro_write[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // entry
  logic [63:0] macro_word;

  assign macro_word = read_data[entry_index[1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry <= '0;
    end else begin
      entry <= entry_index[9] ? macro_word[63:32] : macro_word[31:0];
    end
  end

  // use bits
  path_use_bits u_use_bits (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .shift        (shift),
    .window_last  (window_last),
    .read_index   (read_index),
    .entry_index  (entry_index[3:0]),
    .first        (entry_first),
    .second       (entry_second),
    .write_enable (write_enable && !clearing),
    .write_index  (write_index),
    .write_first  (write_first)
  );

endmodule
