// Top return register of one side (E7)

module lds_return_pipe
  import lds_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES*DATA_BITS-1:0]   first_group_data,
  input  logic [LANES*DATA_BITS-1:0]   second_group_data,
  output logic [LANES*DATA_BITS-1:0]   xbar_ret_data
);

  // A lane's data comes from at most one group of the side, and the other group
  // returns zero for it, so a plain OR merges them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_ret_data <= '0;
    end else begin
      xbar_ret_data <= first_group_data | second_group_data;
    end
  end

endmodule
