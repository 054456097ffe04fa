// Top request register of one bank group (E3)

module lds_request_pipe
  import lds_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           valid,
  input  logic                           first,
  input  logic [BANKS_PER_GROUP-1:0]     bank_en,
  input  logic [BANKS_PER_GROUP-1:0]     bank_we,
  input  logic [BANKS_PER_GROUP-1:0]     stage_we,
  input  logic [LANES-1:0]               ret_en,
  input  logic                           ret_stage,
  input  logic [BANKS_PER_GROUP*4-1:0]   bank_lane,
  input  logic [LANES*ROW_BITS-1:0]      row,
  input  logic [LANES*DATA_BITS-1:0]     data,
  input  logic [LANES*3-1:0]             ret_bank,
  output logic                           xbar_req_valid,
  output logic                           xbar_req_first,
  output logic [BANKS_PER_GROUP-1:0]     xbar_req_bank_en,
  output logic [BANKS_PER_GROUP-1:0]     xbar_req_bank_we,
  output logic [BANKS_PER_GROUP-1:0]     xbar_req_stage_we,
  output logic [LANES-1:0]               xbar_req_ret_en,
  output logic                           xbar_req_ret_stage,
  output logic [BANKS_PER_GROUP*4-1:0]   xbar_req_bank_lane,
  output logic [LANES*ROW_BITS-1:0]      xbar_req_row,
  output logic [LANES*DATA_BITS-1:0]     xbar_req_data,
  output logic [LANES*3-1:0]             xbar_req_ret_bank
);

  // control, loads every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_req_valid <= 1'b0;
      xbar_req_first <= 1'b0;
      xbar_req_bank_en <= '0;
      xbar_req_bank_we <= '0;
      xbar_req_stage_we <= '0;
      xbar_req_ret_en <= '0;
      xbar_req_ret_stage <= 1'b0;
    end else begin
      xbar_req_valid <= valid;
      xbar_req_first <= first;
      xbar_req_bank_en <= bank_en;
      xbar_req_bank_we <= bank_we;
      xbar_req_stage_we <= stage_we;
      xbar_req_ret_en <= ret_en;
      xbar_req_ret_stage <= ret_stage;
    end
  end

  // data, only for passes to this group
  always_ff @(posedge clk) begin
    if (valid) begin
      xbar_req_bank_lane <= bank_lane;
      xbar_req_row <= row;
      xbar_req_data <= data;
      xbar_req_ret_bank <= ret_bank;
    end
  end

endmodule
