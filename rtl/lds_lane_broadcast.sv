// Pass registers (E2) for the two bank groups of one column. Control fields load every
// cycle on the ungated clock, data fields load on the staging clock when a pass can reach
// this column. The partition holds one copy for each column, so that each copy's pins
// sit on the column's own stretch of the strip.

module lds_lane_broadcast
  import lds_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          clk_stage,
  input  logic                                          rst_n,
  input  logic                                          beat_load,
  input  logic                                          write_load,
  input  logic                                          return_load,
  input  logic [1:0]                                    group_en,
  input  logic                                          first,
  input  logic [2*BANKS_PER_GROUP-1:0]                  bank_en,
  input  logic [2*BANKS_PER_GROUP-1:0]                  bank_we,
  input  logic [2*BANKS_PER_GROUP-1:0]                  stage_we,
  input  logic [2*LANES-1:0]                            ret_en,
  input  logic                                          ret_stage,
  input  logic [2*BANKS_PER_GROUP*LANE_INDEX_BITS-1:0]  bank_lane,
  input  logic [LANES*ROW_BITS-1:0]                     row,
  input  logic [LANES*DATA_BITS-1:0]                    data,
  input  logic [LANES*BANK_IN_GROUP_BITS-1:0]           ret_bank,
  output logic [1:0]                                    xbar_req_group_en,
  output logic                                          xbar_req_first,
  output logic [2*BANKS_PER_GROUP-1:0]                  xbar_req_bank_en,
  output logic [2*BANKS_PER_GROUP-1:0]                  xbar_req_bank_we,
  output logic [2*BANKS_PER_GROUP-1:0]                  xbar_req_stage_we,
  output logic [2*LANES-1:0]                            xbar_req_ret_en,
  output logic                                          xbar_req_ret_stage,
  output logic [2*BANKS_PER_GROUP*LANE_INDEX_BITS-1:0]  xbar_req_bank_lane,
  output logic [LANES*ROW_BITS-1:0]                     xbar_req_row,
  output logic [LANES*DATA_BITS-1:0]                    xbar_req_data,
  output logic [LANES*BANK_IN_GROUP_BITS-1:0]           xbar_req_ret_bank
);

  // control fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_req_group_en <= '0;
      xbar_req_first <= 1'b0;
      xbar_req_bank_en <= '0;
      xbar_req_bank_we <= '0;
      xbar_req_stage_we <= '0;
      xbar_req_ret_en <= '0;
      xbar_req_ret_stage <= 1'b0;
    end else begin
      xbar_req_group_en <= group_en;
      xbar_req_first <= first;
      xbar_req_bank_en <= bank_en;
      xbar_req_bank_we <= bank_we;
      xbar_req_stage_we <= stage_we;
      xbar_req_ret_en <= ret_en;
      xbar_req_ret_stage <= ret_stage;
    end
  end

  // data fields
  always_ff @(posedge clk_stage) begin
    if (beat_load) begin
      xbar_req_bank_lane <= bank_lane;
      xbar_req_row <= row;
    end
    if (write_load) begin
      xbar_req_data <= data;
    end
    if (return_load) begin
      xbar_req_ret_bank <= ret_bank;
    end
  end

endmodule
