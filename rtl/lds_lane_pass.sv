// Pass selection from the address registers (E1) to the pass registers (E2). Each bank's
// leader is its lowest pending lane, a load also serves every pending lane on the
// leader's dword, and the served lanes leave the pending mask in the same cycle, so
// replays issue back to back. Permute beats select their staging registers instead, and
// the permute's read passes are merged in here.

module lds_lane_pass
  import lds_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 accept,
  input  logic                                 e0_valid,
  input  logic                                 e0_permute,
  input  logic [LANES-1:0]                     e0_mask,
  input  logic [1:0]                           e1_op,
  input  logic                                 e1_beat,
  input  logic [TAG_BITS-1:0]                  e1_tag,
  input  logic [LANES-1:0]                     e1_mask,
  input  logic [LANES*BANK_INDEX_BITS-1:0]     e1_bank,
  input  logic [LANE_PAIRS-1:0]                e1_same_bank,
  input  logic [LANE_PAIRS-1:0]                e1_same_dword,
  input  logic                                 read_pass,
  input  logic                                 read_beat,
  input  logic                                 read_pending,
  input  logic [TAG_BITS-1:0]                  read_tag,
  input  logic [LANES-1:0]                     read_mask,
  input  logic [GROUPS*LANES-1:0]              read_ret_en,
  input  logic [LANES*BANK_IN_GROUP_BITS-1:0]  read_ret_bank,
  output logic                                 e1_valid,
  output logic                                 passes_left,
  output logic                                 stage_busy,
  output logic                                 replay_pass,
  output logic [GROUPS-1:0]                    pass_group_en,
  output logic                                 pass_first,
  output logic [BANKS-1:0]                     pass_bank_en,
  output logic [BANKS-1:0]                     pass_bank_we,
  output logic [BANKS-1:0]                     pass_stage_we,
  output logic [GROUPS*LANES-1:0]              pass_ret_en,
  output logic                                 pass_ret_stage,
  output logic [BANKS*LANE_INDEX_BITS-1:0]     pass_bank_lane,
  output logic [LANES*BANK_IN_GROUP_BITS-1:0]  pass_ret_bank,
  output logic [1:0]                           column_beat,
  output logic [1:0]                           column_write,
  output logic [1:0]                           column_return,
  output logic                                 track_valid,
  output logic                                 track_first,
  output logic                                 track_last,
  output logic                                 track_beat,
  output logic [TAG_BITS-1:0]                  track_tag,
  output logic [LANES-1:0]                     track_mask
);

  // operation of the held beat
  logic load;
  logic store;
  logic forward;
  logic backward;
  logic permute_beat;

  assign load = e1_op == OP_LOAD;
  assign store = e1_op == OP_STORE;
  assign forward = e1_valid & (e1_op == OP_PERMUTE_FORWARD);
  assign backward = e1_valid & (e1_op == OP_PERMUTE_BACKWARD);
  assign permute_beat = e1_valid & e1_op[1];

  // pair matrices, one row per lane
  logic [LANES-1:0][LANES-1:0] bank_match;
  logic [LANES-1:0][LANES-1:0] dword_match;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_match
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other < lane) begin : g_lower
        assign bank_match[lane][other] = e1_same_bank[lane * (lane - 1) / 2 + other];
        assign dword_match[lane][other] = e1_same_dword[lane * (lane - 1) / 2 + other];
      end else if (other > lane) begin : g_higher
        assign bank_match[lane][other] = e1_same_bank[other * (other - 1) / 2 + lane];
        assign dword_match[lane][other] = e1_same_dword[other * (other - 1) / 2 + lane];
      end else begin : g_self
        assign bank_match[lane][other] = 1'b0;
        assign dword_match[lane][other] = 1'b0;
      end
    end
  end

  // leaders and served lanes
  logic [LANES-1:0] pending;
  logic [LANES-1:0] leader;
  logic [LANES-1:0] served;
  logic [LANES-1:0] highest;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_serve
    localparam logic [LANES-1:0] LOWER = (LANES'(1) << lane) - LANES'(1);

    assign leader[lane] = pending[lane] & ~|(pending & bank_match[lane] & LOWER);
    assign served[lane] = leader[lane] | (load & pending[lane] & |(leader & dword_match[lane] & LOWER));
    assign highest[lane] = e1_mask[lane] & ~|(e1_mask & bank_match[lane] & ~LOWER);
  end

  // pending update, one cycle
  logic [LANES-1:0] pending_next;
  logic             e1_first;

  assign pending_next = pending & ~served;
  assign passes_left = |pending_next;

  // E0 never holds a beat while E1 still has passes left, so the new mask is simply ORed
  // into the emptied pending mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      e1_valid <= 1'b0;
      e1_first <= 1'b0;
      stage_busy <= 1'b0;
      replay_pass <= 1'b0;
    end else begin
      pending <= pending_next | (e0_mask & {LANES{e0_valid & ~e0_permute}});
      e1_valid <= e0_valid | passes_left;
      e1_first <= e0_valid;
      stage_busy <= accept | e0_valid | passes_left | read_pending;
      replay_pass <= e1_valid & ~e1_first;
    end
  end

  // Selected lanes name their target banks. A backward permute beat writes register
  // 16 * beat + lane, every other pass the lane's own bank.
  logic [LANES-1:0]                      select;
  logic [LANES-1:0][BANK_INDEX_BITS-1:0] target;

  assign select = leader | (highest & {LANES{forward}}) | (e1_mask & {LANES{backward}});

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (e1_op == OP_PERMUTE_BACKWARD) begin
        target[lane] = {e1_beat, LANE_INDEX_BITS'(lane)};
      end else begin
        target[lane] = e1_bank[BANK_INDEX_BITS*lane +: BANK_INDEX_BITS];
      end
    end
  end

  // bank select, at most one selected lane per bank
  logic [BANKS-1:0] bank_hit;

  always_comb begin
    bank_hit = '0;
    pass_bank_lane = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (select[lane] && target[lane] == BANK_INDEX_BITS'(bank)) begin
          bank_hit[bank] = 1'b1;
          pass_bank_lane[LANE_INDEX_BITS*bank +: LANE_INDEX_BITS] = pass_bank_lane[LANE_INDEX_BITS*bank +: LANE_INDEX_BITS] | LANE_INDEX_BITS'(lane);
        end
      end
    end
  end

  // bank and group controls
  logic permute_pass;

  assign permute_pass = permute_beat | read_pass;
  assign pass_bank_en = bank_hit & {BANKS{~e1_op[1]}};
  assign pass_bank_we = bank_hit & {BANKS{store}};
  assign pass_stage_we = bank_hit & {BANKS{e1_op[1]}};
  assign pass_first = permute_beat & ~e1_beat;
  assign pass_ret_stage = read_pass;

  // A group sees a load or store pass exactly when one of its banks has a leader.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      pass_group_en[group] = permute_pass;
      for (int lane = 0; lane < LANES; lane++) begin
        pass_group_en[group] |= leader[lane] & (e1_bank[BANK_INDEX_BITS*lane+BANK_IN_GROUP_BITS +: 2] == 2'(group));
      end
    end
  end

  // return enables and banks
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        pass_ret_en[LANES*group+lane] = (load & served[lane] & (e1_bank[BANK_INDEX_BITS*lane+BANK_IN_GROUP_BITS +: 2] == 2'(group))) | read_ret_en[LANES*group+lane];
      end
      if (read_pass) begin
        pass_ret_bank[BANK_IN_GROUP_BITS*lane +: BANK_IN_GROUP_BITS] = read_ret_bank[BANK_IN_GROUP_BITS*lane +: BANK_IN_GROUP_BITS];
      end else begin
        pass_ret_bank[BANK_IN_GROUP_BITS*lane +: BANK_IN_GROUP_BITS] = e1_bank[BANK_INDEX_BITS*lane +: BANK_IN_GROUP_BITS];
      end
    end
  end

  // Data register enables by column. A load or store lane still pending on a column
  // covers every pass that can reach that column's groups, and comes straight from the
  // pending register, so the enables stay off the pending loop. Bank bit 3 is the low bit
  // of the group, which is the column (groups 0 and 2 west, 1 and 3 east).
  logic [1:0] column_pending;

  always_comb begin
    column_pending = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      column_pending[e1_bank[BANK_INDEX_BITS*lane+BANK_IN_GROUP_BITS]] |= pending[lane];
    end
  end

  assign column_beat = column_pending | {2{permute_beat}};
  assign column_write = (column_pending & {2{store}}) | {2{permute_beat}};
  assign column_return = (column_pending & {2{load}}) | {2{read_pass}};

  // return tracking
  assign track_valid = (e1_valid & load) | read_pass;
  assign track_first = read_pass | e1_first;
  assign track_last = read_pass | ~passes_left;
  assign track_beat = read_pass ? read_beat : e1_beat;
  assign track_tag = read_pass ? read_tag : e1_tag;
  assign track_mask = read_pass ? read_mask : e1_mask;

endmodule
