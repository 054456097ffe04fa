// One bank is two 256-word SRAMs and a permute staging register. The bank's request
// select picks one lane's row and data by the lane index from the group's input
// registers, and row bit 8 chooses the SRAM. The staging register takes the same
// selected data, so permute writes share the select with stores.

module lds_bank
  import lds_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic                                enable,
  input  logic                                write,
  input  logic                                stage_write,
  input  logic [LANE_INDEX_BITS-1:0]          lane,
  input  logic [LANES-1:0][ROW_BITS-1:0]      row,
  input  logic [LANES-1:0][DATA_BITS-1:0]     data,
  output logic                                read_low,
  output logic                                read_high,
  output logic [DATA_BITS-1:0]                rdata_low,
  output logic [DATA_BITS-1:0]                rdata_high,
  output logic [DATA_BITS-1:0]                staging
);

  logic [ROW_BITS-1:0]  row_selected;
  logic [DATA_BITS-1:0] data_selected;
  logic                 high;
  logic                 enable_low;
  logic                 enable_high;

  // Request select, written as an AND-OR of decoded lanes because that maps to
  // fewer cells and levels than an indexed mux.
  logic [LANES-1:0] select;

  for (genvar i = 0; i < LANES; i++) begin : gen_select
    assign select[i] = (lane == LANE_INDEX_BITS'(i));
  end

  always_comb begin
    row_selected = '0;
    data_selected = '0;
    for (int i = 0; i < LANES; i++) begin
      row_selected = row_selected | ({ROW_BITS{select[i]}} & row[i]);
      data_selected = data_selected | ({DATA_BITS{select[i]}} & data[i]);
    end
  end

  assign high = row_selected[ROW_BITS-1];
  assign enable_low = enable & ~high;
  assign enable_high = enable & high;
  assign read_low = enable_low & ~write;
  assign read_high = enable_high & ~write;

  lds_sram u_sram_lo (
    .clk       (clk),
    .enable    (enable_low),
    .write     (write),
    .addr      (row_selected[SRAM_ADDR_BITS-1:0]),
    .wdata     (data_selected),
    .rdata     (rdata_low),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  lds_sram u_sram_hi (
    .clk       (clk),
    .enable    (enable_high),
    .write     (write),
    .addr      (row_selected[SRAM_ADDR_BITS-1:0]),
    .wdata     (data_selected),
    .rdata     (rdata_high),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // staging register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (stage_write) begin
      staging <= data_selected;
    end
  end

endmodule
