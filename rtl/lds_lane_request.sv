// Request registers (E0) and the ready register of the request link. A beat is taken
// with its pair matrices and multi-pass flag when req_valid meets req_ready. Ready is
// registered low at the accepting edge of a beat that needs more than one pass, or of a
// permute's second beat, so that no later beat waits behind it. Because of this rule E0
// holds a beat for one cycle only.

// Synthesis maps this module on its own. It takes the request port as arriving at time
// zero, so within the whole partition the path through the multi-pass flag looked short
// and was mapped for area. Alone, the path from the port through the flag to the ready
// register is the module's longest and is mapped for delay.
(* keep_hierarchy *)
module lds_lane_request
  import lds_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         req_valid,
  input  logic [1:0]                   req_op,
  input  logic                         req_beat,
  input  logic [TAG_BITS-1:0]          req_tag,
  input  logic [ADDR_BITS-1:0]         req_offset,
  input  logic [LANES-1:0]             req_mask,
  input  logic [LANES*ADDR_BITS-1:0]   req_addr,
  input  logic [LANES*DATA_BITS-1:0]   req_data,
  input  logic                         passes_left,
  output logic                         req_ready,
  output logic                         accept,
  output logic                         e0_valid,
  output logic [1:0]                   e0_op,
  output logic                         e0_beat,
  output logic [TAG_BITS-1:0]          e0_tag,
  output logic [DWORD_BITS-1:0]        e0_offset,
  output logic [LANES-1:0]             e0_mask,
  output logic [LANES*DWORD_BITS-1:0]  e0_dword,
  output logic [LANES*DATA_BITS-1:0]   e0_data,
  output logic [LANE_PAIRS-1:0]        e0_same_bank,
  output logic [LANE_PAIRS-1:0]        e0_same_dword
);

  // port compares
  logic [LANES*DWORD_BITS-1:0] port_dword;
  logic [LANE_PAIRS-1:0]       same_bank;
  logic [LANE_PAIRS-1:0]       same_dword;
  logic                        multi_pass;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      port_dword[DWORD_BITS*lane +: DWORD_BITS] = req_addr[ADDR_BITS*lane+2 +: DWORD_BITS];
    end
  end

  lds_lane_conflict u_conflict (
    .op         (req_op),
    .mask       (req_mask),
    .dword      (port_dword),
    .same_bank  (same_bank),
    .same_dword (same_dword),
    .multi_pass (multi_pass)
  );

  // handshake
  logic second_permute;
  logic e0_multi_pass;
  logic e0_second_permute;

  assign accept = req_valid & req_ready;
  assign second_permute = req_op[1] & req_beat;
  assign e0_second_permute = e0_valid & e0_op[1] & e0_beat;

  // ready terms other than the flag
  logic ready_hold;

  assign ready_hold = ~(accept & second_permute) & ~e0_multi_pass & ~e0_second_permute & ~passes_left;

  // Ready stays low while E0 holds a beat that dropped it and while the address stage
  // has passes left, then rises at the edge that issues the last pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      e0_valid <= 1'b0;
      e0_multi_pass <= 1'b0;
    end else begin
      req_ready <= ready_hold & ~(accept & multi_pass);
      e0_valid <= accept;
      e0_multi_pass <= accept & multi_pass;
    end
  end

  // E0 fields
  always_ff @(posedge clk) begin
    if (accept) begin
      e0_op <= req_op;
      e0_beat <= req_beat;
      e0_tag <= req_tag;
      e0_offset <= req_offset[ADDR_BITS-1:2];
      e0_mask <= req_mask;
      e0_data <= req_data;
      e0_same_bank <= same_bank;
      e0_same_dword <= same_dword;
      e0_dword <= port_dword;
    end
  end

endmodule
