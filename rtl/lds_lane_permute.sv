// Read passes of a permute. Beat 0 saves its tag, mask and banks when its pass issues,
// and the pass of beat 1 starts two read passes on the next cycles, which return beat 0
// and then beat 1 from the staging registers. Beat 1 stays in the address registers
// until the second read pass has issued.

module lds_lane_permute
  import lds_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clk_stage,
  input  logic                                 rst_n,
  input  logic                                 e1_valid,
  input  logic [1:0]                           e1_op,
  input  logic                                 e1_beat,
  input  logic [TAG_BITS-1:0]                  e1_tag,
  input  logic [LANES-1:0]                     e1_mask,
  input  logic [LANES*BANK_INDEX_BITS-1:0]     e1_bank,
  output logic                                 read_pass,
  output logic                                 read_beat,
  output logic                                 read_pending,
  output logic [TAG_BITS-1:0]                  read_tag,
  output logic [LANES-1:0]                     read_mask,
  output logic [GROUPS*LANES-1:0]              read_ret_en,
  output logic [LANES*BANK_IN_GROUP_BITS-1:0]  read_ret_bank
);

  // read pass sequence
  logic first_beat_pass;
  logic second_beat_pass;
  logic read_first;
  logic read_second;

  assign first_beat_pass = e1_valid & e1_op[1] & ~e1_beat;
  assign second_beat_pass = e1_valid & e1_op[1] & e1_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first <= second_beat_pass;
      read_second <= read_first;
    end
  end

  assign read_pass = read_first | read_second;
  assign read_beat = read_second;
  assign read_pending = second_beat_pass | read_first;

  // saved beat 0
  logic [TAG_BITS-1:0]              saved_tag;
  logic [LANES-1:0]                 saved_mask;
  logic [LANES*BANK_INDEX_BITS-1:0] saved_bank;

  always_ff @(posedge clk_stage) begin
    if (first_beat_pass) begin
      saved_tag <= e1_tag;
      saved_mask <= e1_mask;
      saved_bank <= e1_bank;
    end
  end

  assign read_tag = read_first ? saved_tag : e1_tag;
  assign read_mask = read_first ? saved_mask : e1_mask;

  // A backward permute reads the register named by the lane's address, a forward
  // permute reads register 16 * beat + lane.
  logic                              backward;
  logic [LANES*BANK_INDEX_BITS-1:0]  beat_bank;
  logic [LANES*BANK_INDEX_BITS-1:0]  source;

  assign backward = e1_op == OP_PERMUTE_BACKWARD;
  assign beat_bank = read_first ? saved_bank : e1_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (backward) begin
        source[BANK_INDEX_BITS*lane +: BANK_INDEX_BITS] = beat_bank[BANK_INDEX_BITS*lane +: BANK_INDEX_BITS];
      end else begin
        source[BANK_INDEX_BITS*lane +: BANK_INDEX_BITS] = {read_beat, LANE_INDEX_BITS'(lane)};
      end
    end
  end

  // return enables and banks
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        read_ret_en[LANES*group+lane] = read_pass & read_mask[lane] & (source[BANK_INDEX_BITS*lane+BANK_IN_GROUP_BITS +: 2] == 2'(group));
      end
      read_ret_bank[BANK_IN_GROUP_BITS*lane +: BANK_IN_GROUP_BITS] = source[BANK_INDEX_BITS*lane +: BANK_IN_GROUP_BITS];
    end
  end

endmodule
