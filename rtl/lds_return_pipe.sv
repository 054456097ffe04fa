// Top return register of one side (E7)
//
// No reset: the register is on the ungated clock, which runs through reset, and the
// groups' E6 registers that feed it reset to zero, so it holds zero within two edges
// of the partitions' reset (Specification, Reset).

module lds_return_pipe
  import lds_pkg::*;
(
  input  logic                         clk,
  input  logic [LANES*DATA_BITS-1:0]   first_group_data,
  input  logic [LANES*DATA_BITS-1:0]   second_group_data,
  output logic [LANES*DATA_BITS-1:0]   xbar_ret_data
);

  // A lane's data comes from at most one group of the side, and the other group
  // returns zero for it, so a plain OR merges them.
  always_ff @(posedge clk) begin
    xbar_ret_data <= first_group_data | second_group_data;
  end

endmodule
