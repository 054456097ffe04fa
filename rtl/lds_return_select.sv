// Each bank's output is its staging register or one of its two SRAMs, chosen by the
// registered read terms, so at most one term is set per bank. Every lane then takes the
// output of the bank named by its bank-in-group index, or zero when it does not
// return from this group. Both selects are AND-OR of decoded terms, which maps to
// fewer cells and levels than indexed muxes.

module lds_return_select
  import lds_pkg::*;
(
  input  logic [BANKS_PER_GROUP-1:0]                      stage_read,
  input  logic [BANKS_PER_GROUP-1:0]                      sram_lo_read,
  input  logic [BANKS_PER_GROUP-1:0]                      sram_hi_read,
  input  logic [BANKS_PER_GROUP-1:0][DATA_BITS-1:0]       staging,
  input  logic [BANKS_PER_GROUP-1:0][DATA_BITS-1:0]       rdata_low,
  input  logic [BANKS_PER_GROUP-1:0][DATA_BITS-1:0]       rdata_high,
  input  logic [LANES-1:0]                                ret_en,
  input  logic [LANES-1:0][BANK_IN_GROUP_BITS-1:0]        ret_bank,
  output logic [LANES-1:0][DATA_BITS-1:0]                 lane_data
);

  // bank output
  logic [BANKS_PER_GROUP-1:0][DATA_BITS-1:0] bank_out;

  for (genvar b = 0; b < BANKS_PER_GROUP; b++) begin : gen_bank
    assign bank_out[b] = ({DATA_BITS{stage_read[b]}} & staging[b])
                       | ({DATA_BITS{sram_lo_read[b]}} & rdata_low[b])
                       | ({DATA_BITS{sram_hi_read[b]}} & rdata_high[b]);
  end

  // bank to lane
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic [BANKS_PER_GROUP-1:0] select;
    logic [DATA_BITS-1:0]       selected;

    for (genvar b = 0; b < BANKS_PER_GROUP; b++) begin : gen_select
      assign select[b] = ret_en[i] & (ret_bank[i] == BANK_IN_GROUP_BITS'(b));
    end

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS_PER_GROUP; b++) begin
        selected = selected | ({DATA_BITS{select[b]}} & bank_out[b]);
      end
    end

    assign lane_data[i] = selected;
  end

endmodule
