// Address registers (E1) on the staging clock. Each lane's dword address is its own plus
// the common offset, split into bank and row. The registers load from E0 and then hold
// the beat for all its passes, and for a permute's read passes after its second beat.

module lds_lane_address
  import lds_pkg::*;
(
  input  logic                              clk_stage,
  input  logic                              load,
  input  logic [1:0]                        e0_op,
  input  logic                              e0_beat,
  input  logic [TAG_BITS-1:0]               e0_tag,
  input  logic [DWORD_BITS-1:0]             e0_offset,
  input  logic [LANES-1:0]                  e0_mask,
  input  logic [LANES*DWORD_BITS-1:0]       e0_dword,
  input  logic [LANES*DATA_BITS-1:0]        e0_data,
  input  logic [LANE_PAIRS-1:0]             e0_same_bank,
  input  logic [LANE_PAIRS-1:0]             e0_same_dword,
  output logic [1:0]                        e1_op,
  output logic                              e1_beat,
  output logic [TAG_BITS-1:0]               e1_tag,
  output logic [LANES-1:0]                  e1_mask,
  output logic [LANES*BANK_INDEX_BITS-1:0]  e1_bank,
  output logic [LANES*ROW_BITS-1:0]         e1_row,
  output logic [LANES*DATA_BITS-1:0]        e1_data,
  output logic [LANE_PAIRS-1:0]             e1_same_bank,
  output logic [LANE_PAIRS-1:0]             e1_same_dword
);

  // offset add, modulo 2^14
  logic [LANES*DWORD_BITS-1:0] dword;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dword[DWORD_BITS*lane +: DWORD_BITS] = e0_dword[DWORD_BITS*lane +: DWORD_BITS] + e0_offset;
    end
  end

  // E1 fields
  always_ff @(posedge clk_stage) begin
    if (load) begin
      e1_op <= e0_op;
      e1_beat <= e0_beat;
      e1_tag <= e0_tag;
      e1_mask <= e0_mask;
      e1_data <= e0_data;
      e1_same_bank <= e0_same_bank;
      e1_same_dword <= e0_same_dword;
      for (int lane = 0; lane < LANES; lane++) begin
        e1_bank[BANK_INDEX_BITS*lane +: BANK_INDEX_BITS] <= dword[DWORD_BITS*lane +: BANK_INDEX_BITS];
        e1_row[ROW_BITS*lane +: ROW_BITS] <= dword[DWORD_BITS*lane+BANK_INDEX_BITS +: ROW_BITS];
      end
    end
  end

endmodule
