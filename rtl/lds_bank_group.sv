// A bank group holds eight banks of the shared memory and returns their data to the 16
// lanes. A pass arrives in the input registers (E4), each bank selects its lane's row and
// data into its SRAMs or staging register (E5), and the return select routes each bank's
// output to the lanes that read it into the output registers (E6).

module lds_bank_group
  import lds_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [GROUP_SCAN_CHAINS-1:0]                scan_in,
  output logic [GROUP_SCAN_CHAINS-1:0]                scan_out,
  input  logic                                        scan_en,
  input  logic                                        test_mode,
  input  logic                                        xbar_req_valid,
  input  logic                                        xbar_req_first,
  input  logic [BANKS_PER_GROUP-1:0]                  xbar_req_bank_en,
  input  logic [BANKS_PER_GROUP-1:0]                  xbar_req_bank_we,
  input  logic [BANKS_PER_GROUP-1:0]                  xbar_req_stage_we,
  input  logic [LANES-1:0]                            xbar_req_ret_en,
  input  logic                                        xbar_req_ret_stage,
  input  logic [BANKS_PER_GROUP*LANE_INDEX_BITS-1:0]  xbar_req_bank_lane,
  input  logic [LANES*ROW_BITS-1:0]                   xbar_req_row,
  input  logic [LANES*DATA_BITS-1:0]                  xbar_req_data,
  input  logic [LANES*BANK_IN_GROUP_BITS-1:0]         xbar_req_ret_bank,
  output logic [LANES*DATA_BITS-1:0]                  xbar_ret_data
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // registered reset
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // E4 control, ungated leaf
  // perm_first_q has no load in revision a0. With stage_we_q it feeds the staging
  // valid bits that revision b0 adds by ECO, so both are kept by name.
  (* keep *) logic                       perm_first_q;
  (* keep *) logic [BANKS_PER_GROUP-1:0] stage_we_q;
  logic [BANKS_PER_GROUP-1:0]            bank_en_q;
  logic [BANKS_PER_GROUP-1:0]            bank_we_q;
  logic [LANES-1:0]                      ret_en_q;
  logic                                  ret_stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      perm_first_q <= 1'b0;
      bank_en_q <= '0;
      bank_we_q <= '0;
      stage_we_q <= '0;
      ret_en_q <= '0;
      ret_stage_q <= 1'b0;
    end else begin
      perm_first_q <= xbar_req_first & xbar_req_valid;
      bank_en_q <= xbar_req_bank_en;
      bank_we_q <= xbar_req_bank_we;
      stage_we_q <= xbar_req_stage_we;
      ret_en_q <= xbar_req_ret_en;
      ret_stage_q <= xbar_req_ret_stage;
    end
  end

  // E4 data
  logic [BANKS_PER_GROUP-1:0][LANE_INDEX_BITS-1:0] bank_lane_q;
  logic [LANES-1:0][ROW_BITS-1:0]                  row_q;
  logic [LANES-1:0][DATA_BITS-1:0]                 data_q;
  logic [LANES-1:0][BANK_IN_GROUP_BITS-1:0]        ret_bank_q;

  always_ff @(posedge clk) begin
    if (xbar_req_valid) begin
      bank_lane_q <= xbar_req_bank_lane;
      row_q <= xbar_req_row;
      data_q <= xbar_req_data;
      ret_bank_q <= xbar_req_ret_bank;
    end
  end

  // banks
  logic [BANKS_PER_GROUP-1:0]                read_low;
  logic [BANKS_PER_GROUP-1:0]                read_high;
  logic [BANKS_PER_GROUP-1:0][DATA_BITS-1:0] rdata_low;
  logic [BANKS_PER_GROUP-1:0][DATA_BITS-1:0] rdata_high;
  logic [BANKS_PER_GROUP-1:0][DATA_BITS-1:0] staging;

  lds_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .enable      (bank_en_q[0]),
    .write       (bank_we_q[0]),
    .stage_write (stage_we_q[0]),
    .lane        (bank_lane_q[0]),
    .row         (row_q),
    .data        (data_q),
    .read_low    (read_low[0]),
    .read_high   (read_high[0]),
    .rdata_low   (rdata_low[0]),
    .rdata_high  (rdata_high[0]),
    .staging     (staging[0])
  );

  lds_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .enable      (bank_en_q[1]),
    .write       (bank_we_q[1]),
    .stage_write (stage_we_q[1]),
    .lane        (bank_lane_q[1]),
    .row         (row_q),
    .data        (data_q),
    .read_low    (read_low[1]),
    .read_high   (read_high[1]),
    .rdata_low   (rdata_low[1]),
    .rdata_high  (rdata_high[1]),
    .staging     (staging[1])
  );

  lds_bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .enable      (bank_en_q[2]),
    .write       (bank_we_q[2]),
    .stage_write (stage_we_q[2]),
    .lane        (bank_lane_q[2]),
    .row         (row_q),
    .data        (data_q),
    .read_low    (read_low[2]),
    .read_high   (read_high[2]),
    .rdata_low   (rdata_low[2]),
    .rdata_high  (rdata_high[2]),
    .staging     (staging[2])
  );

  lds_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .enable      (bank_en_q[3]),
    .write       (bank_we_q[3]),
    .stage_write (stage_we_q[3]),
    .lane        (bank_lane_q[3]),
    .row         (row_q),
    .data        (data_q),
    .read_low    (read_low[3]),
    .read_high   (read_high[3]),
    .rdata_low   (rdata_low[3]),
    .rdata_high  (rdata_high[3]),
    .staging     (staging[3])
  );

  lds_bank u_bank4 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .enable      (bank_en_q[4]),
    .write       (bank_we_q[4]),
    .stage_write (stage_we_q[4]),
    .lane        (bank_lane_q[4]),
    .row         (row_q),
    .data        (data_q),
    .read_low    (read_low[4]),
    .read_high   (read_high[4]),
    .rdata_low   (rdata_low[4]),
    .rdata_high  (rdata_high[4]),
    .staging     (staging[4])
  );

  lds_bank u_bank5 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .enable      (bank_en_q[5]),
    .write       (bank_we_q[5]),
    .stage_write (stage_we_q[5]),
    .lane        (bank_lane_q[5]),
    .row         (row_q),
    .data        (data_q),
    .read_low    (read_low[5]),
    .read_high   (read_high[5]),
    .rdata_low   (rdata_low[5]),
    .rdata_high  (rdata_high[5]),
    .staging     (staging[5])
  );

  lds_bank u_bank6 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .enable      (bank_en_q[6]),
    .write       (bank_we_q[6]),
    .stage_write (stage_we_q[6]),
    .lane        (bank_lane_q[6]),
    .row         (row_q),
    .data        (data_q),
    .read_low    (read_low[6]),
    .read_high   (read_high[6]),
    .rdata_low   (rdata_low[6]),
    .rdata_high  (rdata_high[6]),
    .staging     (staging[6])
  );

  lds_bank u_bank7 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .enable      (bank_en_q[7]),
    .write       (bank_we_q[7]),
    .stage_write (stage_we_q[7]),
    .lane        (bank_lane_q[7]),
    .row         (row_q),
    .data        (data_q),
    .read_low    (read_low[7]),
    .read_high   (read_high[7]),
    .rdata_low   (rdata_low[7]),
    .rdata_high  (rdata_high[7]),
    .staging     (staging[7])
  );

  // staging reads by bank
  logic [BANKS_PER_GROUP-1:0] stage_lookup;

  always_comb begin
    stage_lookup = '0;
    for (int i = 0; i < LANES; i++) begin
      if (ret_en_q[i]) begin
        stage_lookup[ret_bank_q[i]] = 1'b1;
      end
    end
  end

  // E5 return control
  (* keep *) logic [BANKS_PER_GROUP-1:0]    stage_read;
  logic [BANKS_PER_GROUP-1:0]               sram_lo_read;
  logic [BANKS_PER_GROUP-1:0]               sram_hi_read;
  logic [LANES-1:0]                         ret_en2;
  logic [LANES-1:0][BANK_IN_GROUP_BITS-1:0] ret_bank2;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage_read <= '0;
      sram_lo_read <= '0;
      sram_hi_read <= '0;
      ret_en2 <= '0;
      ret_bank2 <= '0;
    end else begin
      stage_read <= stage_lookup & {BANKS_PER_GROUP{ret_stage_q}};
      sram_lo_read <= read_low;
      sram_hi_read <= read_high;
      ret_en2 <= ret_en_q;
      ret_bank2 <= ret_bank_q;
    end
  end

  // return select
  logic [LANES-1:0][DATA_BITS-1:0] lane_data;

  lds_return_select u_return_select (
    .stage_read   (stage_read),
    .sram_lo_read (sram_lo_read),
    .sram_hi_read (sram_hi_read),
    .staging      (staging),
    .rdata_low    (rdata_low),
    .rdata_high   (rdata_high),
    .ret_en       (ret_en2),
    .ret_bank     (ret_bank2),
    .lane_data    (lane_data)
  );

  // E6 output
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      xbar_ret_data <= '0;
    end else begin
      xbar_ret_data <= lane_data;
    end
  end

endmodule
