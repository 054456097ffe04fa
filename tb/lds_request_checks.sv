// Permute beat order on the request link. After a permute's beat 0 is taken, the next beat
// taken must be beat 1 with the same req_op, and a permute's beat 1 is taken only there.
// Idle cycles between the two beats are allowed, and a core reset drops a beat 0 that is
// waiting. The ports carry lds_top's names, so the module can also be bound to lds_top
// with .* outside sign-off, which counts a bind into the design as reaching inside it.

module lds_request_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       req_valid,
  input logic       req_ready,
  input logic [1:0] req_op,
  input logic       req_beat,
  input logic [7:0] req_tag
);

  logic       accept;
  logic       permute;
  logic       second_due;
  logic [1:0] first_op;
  logic [7:0] first_tag;

  assign accept = req_valid & req_ready;
  assign permute = req_op[1];

  // beat 0 taken, beat 1 due
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_due <= 1'b0;
    end else if (accept) begin
      second_due <= permute & ~req_beat;
      first_op <= req_op;
      first_tag <= req_tag;
    end
  end

  second_beat_next: assert property (@(posedge clk) disable iff (!rst_n)
      accept && second_due |-> req_op == first_op && req_beat)
    else $error("permute beat 0 (op %0d, tag %02x) was followed by op %0d beat %0d tag %02x, not by its beat 1",
                $sampled(first_op), $sampled(first_tag), $sampled(req_op), $sampled(req_beat), $sampled(req_tag));

  second_beat_alone: assert property (@(posedge clk) disable iff (!rst_n)
      accept && permute && req_beat |-> second_due)
    else $error("permute beat 1 (op %0d, tag %02x) taken with no beat 0 before it", $sampled(req_op), $sampled(req_tag));

endmodule
