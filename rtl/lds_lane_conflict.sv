// Pairwise bank and dword compares of the port addresses, and the multi-pass flag.
// The offset is common to all lanes, so the port's dword addresses give the same answer
// as the offset ones. This logic sits between the request port and the E0 registers.
// The flag is the OR of one term per pair, with the operation folded into each lane's
// enable so that no select waits at the end of the OR.

module lds_lane_conflict
  import lds_pkg::*;
(
  input  logic [1:0]                   op,
  input  logic [LANES-1:0]             mask,
  input  logic [LANES*DWORD_BITS-1:0]  dword,
  output logic [LANE_PAIRS-1:0]        same_bank,
  output logic [LANE_PAIRS-1:0]        same_dword,
  output logic                         multi_pass
);

  // lanes that can conflict
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_store;

  assign lane_active = mask & {LANES{~op[1]}};
  assign lane_store = mask & {LANES{op == OP_STORE}};

  // A load needs a second pass for two rows in one bank, a store for any two lanes in one
  // bank. Pair (low, high) with low < high sits at high * (high - 1) / 2 + low.
  logic [LANE_PAIRS-1:0] pair_conflict;

  for (genvar high = 1; high < LANES; high++) begin : g_high
    for (genvar low = 0; low < high; low++) begin : g_low
      localparam int PAIR = high * (high - 1) / 2 + low;

      logic [DWORD_BITS-1:0] differ;
      logic                  row_differ;

      assign differ = dword[DWORD_BITS*low +: DWORD_BITS] ^ dword[DWORD_BITS*high +: DWORD_BITS];
      assign row_differ = |differ[DWORD_BITS-1:BANK_INDEX_BITS];

      // matrices
      assign same_bank[PAIR] = ~|differ[BANK_INDEX_BITS-1:0];
      assign same_dword[PAIR] = ~|differ;

      // flag term
      assign pair_conflict[PAIR] = same_bank[PAIR] & lane_active[low] & lane_active[high] & (row_differ | lane_store[high]);
    end
  end

  assign multi_pass = |pair_conflict;

endmodule
