// Pairwise bank and dword compares of the port addresses, and the multi-pass flag.
// The offset is common to all lanes, so the port's dword addresses give the same answer
// as the offset ones. This logic sits between the request port and the E0
// registers, so it is kept to one level of compares and one wide OR.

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

  // pair (low, high) with low < high sits at high * (high - 1) / 2 + low
  logic [LANE_PAIRS-1:0] same_row;
  logic [LANE_PAIRS-1:0] both_active;

  for (genvar high = 1; high < LANES; high++) begin : g_high
    for (genvar low = 0; low < high; low++) begin : g_low
      localparam int PAIR = high * (high - 1) / 2 + low;

      assign same_bank[PAIR] = dword[DWORD_BITS*low +: BANK_INDEX_BITS] == dword[DWORD_BITS*high +: BANK_INDEX_BITS];
      assign same_row[PAIR] = dword[DWORD_BITS*low+BANK_INDEX_BITS +: ROW_BITS] == dword[DWORD_BITS*high+BANK_INDEX_BITS +: ROW_BITS];
      assign same_dword[PAIR] = same_bank[PAIR] & same_row[PAIR];
      assign both_active[PAIR] = mask[low] & mask[high];
    end
  end

  // A load needs a second pass for two rows in one bank, a store for any two lanes in
  // one bank. The operation is folded into each pair term, which keeps the select off the
  // end of the OR tree.
  logic store;

  assign store = op == OP_STORE;
  assign multi_pass = ~op[1] & |(both_active & same_bank & (~same_row | {LANE_PAIRS{store}}));

endmodule
