module slice_bank_arbiter
  import srg_pkg::*;
(
  input  logic                                  request_valid,
  input  logic [GROUP_BITS-1:0]                 request_group [CANDIDATES],

  input  logic [7:0]                            wait_read,
  input  logic [7:0]                            merging,
  input  logic [7:0]                            wait_write,
  input  logic [7:0]                            urgent,
  input  logic [GROUP_BITS-1:0]                 group [8],
  input  logic [ENTRY_BITS-2:0]                 value [8],

  output logic [7:0]                            bank_enable,
  output logic [7:0]                            bank_write,
  output logic [5:0]                            bank_address [8],
  output logic [ENTRY_BITS-1:0]                 bank_write_data [8],

  output logic [7:0]                            start_read,
  output logic [7:0]                            write_done,

  output logic [CANDIDATES-1:0]                 candidate_stale,
  output logic [7:0]                            candidate_forward [CANDIDATES]
);

  localparam int BANKS = 8;
  localparam int ENTRIES = 8;

  // group matches, shared by every decision below
  logic [ENTRIES-1:0]    entry_match [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_match [CANDIDATES];
  logic [BANKS-1:0]      candidate_bank [CANDIDATES];
  logic [BANKS-1:0]      entry_bank [ENTRIES];

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_match[c][e] = group[e] == request_group[c];
      end
      for (int d = 0; d < CANDIDATES; d++) begin
        candidate_match[c][d] = request_group[c] == request_group[d];
      end
      for (int b = 0; b < BANKS; b++) begin
        candidate_bank[c][b] = request_valid && request_group[c][2:0] == 3'(b);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        entry_bank[e][b] = group[e][2:0] == 3'(b);
      end
    end
  end

  // per bank: an entry waiting eight cycles, then the request, then the lowest waiting entry
  logic [ENTRIES-1:0]    entry_winner [BANKS];
  logic [CANDIDATES-1:0] candidate_winner [BANKS];
  logic [BANKS-1:0]      bank_urgent;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ENTRIES-1:0] urgent_winner;
      logic [ENTRIES-1:0] waiting_winner;
      logic               urgent_taken;
      logic               waiting_taken;
      logic               candidate_taken;
      urgent_taken = 1'b0;
      waiting_taken = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        urgent_winner[e] = urgent[e] && entry_bank[e][b] && !urgent_taken;
        urgent_taken = urgent_taken || (urgent[e] && entry_bank[e][b]);
        waiting_winner[e] = (wait_read[e] || wait_write[e]) && entry_bank[e][b] && !waiting_taken;
        waiting_taken = waiting_taken || ((wait_read[e] || wait_write[e]) && entry_bank[e][b]);
      end
      candidate_taken = 1'b0;
      for (int c = 0; c < CANDIDATES; c++) begin
        candidate_winner[b][c] = candidate_bank[c][b] && !candidate_taken;
        candidate_taken = candidate_taken || candidate_bank[c][b];
      end
      bank_urgent[b] = urgent_taken;
      if (urgent_taken) begin
        entry_winner[b] = urgent_winner;
        candidate_winner[b] = '0;
      end else if (candidate_taken) begin
        entry_winner[b] = '0;
      end else begin
        entry_winner[b] = waiting_winner;
      end
      bank_enable[b] = urgent_taken || candidate_taken || waiting_taken;
    end
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ENTRY_BITS-2:0] data;
      logic                  parity;
      bank_write[b] = |(entry_winner[b] & wait_write);
      bank_address[b] = '0;
      data = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        bank_address[b] = bank_address[b] | (entry_winner[b][e] ? group[e][8:3] : 6'd0);
        data = data | (entry_winner[b][e] ? value[e] : '0);
      end
      for (int c = 0; c < CANDIDATES; c++) begin
        bank_address[b] = bank_address[b] | (candidate_winner[b][c] ? request_group[c][8:3] : 6'd0);
      end
      // parity is formed here, on registered data, to keep it out of the merge paths
      parity = ^data;
      bank_write_data[b] = {parity, data};
    end
  end

  // entry outcomes; a candidate read also serves the waiting read of its group
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic granted;
      logic served;
      granted = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        granted = granted || entry_winner[b][e];
      end
      served = 1'b0;
      for (int c = 0; c < CANDIDATES; c++) begin
        for (int b = 0; b < BANKS; b++) begin
          served = served || (candidate_winner[b][c] && entry_match[c][e]);
        end
      end
      start_read[e] = wait_read[e] && (granted || served);
      write_done[e] = wait_write[e] && granted;
    end
  end

  // candidates: stale when the bank goes to another group
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic fresh;
      fresh = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (candidate_bank[c][b]) begin
          if (bank_urgent[b]) begin
            fresh = |(entry_winner[b] & entry_match[c]);
          end else begin
            fresh = |(candidate_winner[b] & candidate_match[c]);
          end
        end
      end
      candidate_stale[c] = !fresh;
      candidate_forward[c] = entry_match[c] & (wait_write | merging);
    end
  end

endmodule
