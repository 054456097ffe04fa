// Lane partition of the shared memory. It takes one beat of 16 lanes a cycle, splits a
// beat whose lanes conflict on a bank into back-to-back passes, broadcasts each pass to
// both columns of bank groups and merges the two sides' returned data into one return
// per beat at fixed latency. Request registers, control and returns run on clk, the address stage
// and the pass data on clk_stage, which the top gates from stage_busy.

module lds_lane
  import lds_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clk_stage,
  input  logic                                 rst_n,
  input  logic [LANE_SCAN_CHAINS-1:0]          scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]          scan_out,
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic                                 req_valid,
  output logic                                 req_ready,
  input  logic [1:0]                           req_op,
  input  logic                                 req_beat,
  input  logic [TAG_BITS-1:0]                  req_tag,
  input  logic [ADDR_BITS-1:0]                 req_offset,
  input  logic [LANES-1:0]                     req_mask,
  input  logic [LANES*ADDR_BITS-1:0]           req_addr,
  input  logic [LANES*DATA_BITS-1:0]           req_data,
  output logic                                 ret_valid,
  output logic [TAG_BITS-1:0]                  ret_tag,
  output logic                                 ret_beat,
  output logic [LANES-1:0]                     ret_mask,
  output logic [LANES*DATA_BITS-1:0]           ret_data,
  output logic                                 stage_busy,
  output logic                                 replay_pass,
  output logic [1:0]                           xbar_req_g02_group_en,
  output logic                                 xbar_req_g02_first,
  output logic [15:0]                          xbar_req_g02_bank_en,
  output logic [15:0]                          xbar_req_g02_bank_we,
  output logic [15:0]                          xbar_req_g02_stage_we,
  output logic [31:0]                          xbar_req_g02_ret_en,
  output logic                                 xbar_req_g02_ret_stage,
  output logic [63:0]                          xbar_req_g02_bank_lane,
  output logic [LANES*ROW_BITS-1:0]            xbar_req_g02_row,
  output logic [LANES*DATA_BITS-1:0]           xbar_req_g02_data,
  output logic [LANES*BANK_IN_GROUP_BITS-1:0]  xbar_req_g02_ret_bank,
  output logic [1:0]                           xbar_req_g13_group_en,
  output logic                                 xbar_req_g13_first,
  output logic [15:0]                          xbar_req_g13_bank_en,
  output logic [15:0]                          xbar_req_g13_bank_we,
  output logic [15:0]                          xbar_req_g13_stage_we,
  output logic [31:0]                          xbar_req_g13_ret_en,
  output logic                                 xbar_req_g13_ret_stage,
  output logic [63:0]                          xbar_req_g13_bank_lane,
  output logic [LANES*ROW_BITS-1:0]            xbar_req_g13_row,
  output logic [LANES*DATA_BITS-1:0]           xbar_req_g13_data,
  output logic [LANES*BANK_IN_GROUP_BITS-1:0]  xbar_req_g13_ret_bank,
  input  logic [LANES*DATA_BITS-1:0]           xbar_ret_g01_data,
  input  logic [LANES*DATA_BITS-1:0]           xbar_ret_g23_data
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // registered reset
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // E0 request
  logic                          accept;
  logic                          passes_left;
  logic                          e0_valid;
  logic [1:0]                    e0_op;
  logic                          e0_beat;
  logic [TAG_BITS-1:0]           e0_tag;
  logic [DWORD_BITS-1:0]         e0_offset;
  logic [LANES-1:0]              e0_mask;
  logic [LANES*DWORD_BITS-1:0]   e0_dword;
  logic [LANES*DATA_BITS-1:0]    e0_data;
  logic [LANE_PAIRS-1:0]         e0_same_bank;
  logic [LANE_PAIRS-1:0]         e0_same_dword;

  lds_lane_request u_request (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_beat      (req_beat),
    .req_tag       (req_tag),
    .req_offset    (req_offset),
    .req_mask      (req_mask),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .passes_left   (passes_left),
    .req_ready     (req_ready),
    .accept        (accept),
    .e0_valid      (e0_valid),
    .e0_op         (e0_op),
    .e0_beat       (e0_beat),
    .e0_tag        (e0_tag),
    .e0_offset     (e0_offset),
    .e0_mask       (e0_mask),
    .e0_dword      (e0_dword),
    .e0_data       (e0_data),
    .e0_same_bank  (e0_same_bank),
    .e0_same_dword (e0_same_dword)
  );

  // E1 address
  logic [1:0]                        e1_op;
  logic                              e1_beat;
  logic [TAG_BITS-1:0]               e1_tag;
  logic [LANES-1:0]                  e1_mask;
  logic [LANES*BANK_INDEX_BITS-1:0]  e1_bank;
  logic [LANES*ROW_BITS-1:0]         e1_row;
  logic [LANES*DATA_BITS-1:0]        e1_data;
  logic [LANE_PAIRS-1:0]             e1_same_bank;
  logic [LANE_PAIRS-1:0]             e1_same_dword;

  lds_lane_address u_address (
    .clk_stage     (clk_stage),
    .load          (e0_valid),
    .e0_op         (e0_op),
    .e0_beat       (e0_beat),
    .e0_tag        (e0_tag),
    .e0_offset     (e0_offset),
    .e0_mask       (e0_mask),
    .e0_dword      (e0_dword),
    .e0_data       (e0_data),
    .e0_same_bank  (e0_same_bank),
    .e0_same_dword (e0_same_dword),
    .e1_op         (e1_op),
    .e1_beat       (e1_beat),
    .e1_tag        (e1_tag),
    .e1_mask       (e1_mask),
    .e1_bank       (e1_bank),
    .e1_row        (e1_row),
    .e1_data       (e1_data),
    .e1_same_bank  (e1_same_bank),
    .e1_same_dword (e1_same_dword)
  );

  // permute read passes
  logic                      e1_valid;
  logic                      read_pass;
  logic                      read_beat;
  logic                      read_pending;
  logic [TAG_BITS-1:0]       read_tag;
  logic [LANES-1:0]          read_mask;
  logic [GROUPS*LANES-1:0]   read_ret_en;
  logic [LANES*BANK_IN_GROUP_BITS-1:0]        read_ret_bank;

  lds_lane_permute u_permute (
    .clk           (clk),
    .clk_stage     (clk_stage),
    .rst_n         (rst_n_q),
    .e1_valid      (e1_valid),
    .e1_op         (e1_op),
    .e1_beat       (e1_beat),
    .e1_tag        (e1_tag),
    .e1_mask       (e1_mask),
    .e1_bank       (e1_bank),
    .read_pass     (read_pass),
    .read_beat     (read_beat),
    .read_pending  (read_pending),
    .read_tag      (read_tag),
    .read_mask     (read_mask),
    .read_ret_en   (read_ret_en),
    .read_ret_bank (read_ret_bank)
  );

  // pass selection
  logic [GROUPS-1:0]                 pass_group_en;
  logic                              pass_first;
  logic [BANKS-1:0]                  pass_bank_en;
  logic [BANKS-1:0]                  pass_bank_we;
  logic [BANKS-1:0]                  pass_stage_we;
  logic [GROUPS*LANES-1:0]           pass_ret_en;
  logic                              pass_ret_stage;
  logic [BANKS*LANE_INDEX_BITS-1:0]  pass_bank_lane;
  logic [LANES*BANK_IN_GROUP_BITS-1:0]                pass_ret_bank;
  logic [1:0]                        column_beat;
  logic [1:0]                        column_write;
  logic [1:0]                        column_return;
  logic                              track_valid;
  logic                              track_first;
  logic                              track_last;
  logic                              track_beat;
  logic [TAG_BITS-1:0]               track_tag;
  logic [LANES-1:0]                  track_mask;

  lds_lane_pass u_pass (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .accept         (accept),
    .e0_valid       (e0_valid),
    .e0_permute     (e0_op[1]),
    .e0_mask        (e0_mask),
    .e1_op          (e1_op),
    .e1_beat        (e1_beat),
    .e1_tag         (e1_tag),
    .e1_mask        (e1_mask),
    .e1_bank        (e1_bank),
    .e1_same_bank   (e1_same_bank),
    .e1_same_dword  (e1_same_dword),
    .read_pass      (read_pass),
    .read_beat      (read_beat),
    .read_pending   (read_pending),
    .read_tag       (read_tag),
    .read_mask      (read_mask),
    .read_ret_en    (read_ret_en),
    .read_ret_bank  (read_ret_bank),
    .e1_valid       (e1_valid),
    .passes_left    (passes_left),
    .stage_busy     (stage_busy),
    .replay_pass    (replay_pass),
    .pass_group_en  (pass_group_en),
    .pass_first     (pass_first),
    .pass_bank_en   (pass_bank_en),
    .pass_bank_we   (pass_bank_we),
    .pass_stage_we  (pass_stage_we),
    .pass_ret_en    (pass_ret_en),
    .pass_ret_stage (pass_ret_stage),
    .pass_bank_lane (pass_bank_lane),
    .pass_ret_bank  (pass_ret_bank),
    .column_beat      (column_beat),
    .column_write     (column_write),
    .column_return    (column_return),
    .track_valid    (track_valid),
    .track_first    (track_first),
    .track_last     (track_last),
    .track_beat     (track_beat),
    .track_tag      (track_tag),
    .track_mask     (track_mask)
  );

  // E2 broadcast, west column, groups 0 and 2
  lds_lane_broadcast u_broadcast_g02 (
    .clk                (clk),
    .clk_stage          (clk_stage),
    .rst_n              (rst_n_q),
    .beat_load          (column_beat[0]),
    .write_load         (column_write[0]),
    .return_load        (column_return[0]),
    .group_en           ({pass_group_en[2], pass_group_en[0]}),
    .first              (pass_first),
    .bank_en            ({pass_bank_en[23:16], pass_bank_en[7:0]}),
    .bank_we            ({pass_bank_we[23:16], pass_bank_we[7:0]}),
    .stage_we           ({pass_stage_we[23:16], pass_stage_we[7:0]}),
    .ret_en             ({pass_ret_en[47:32], pass_ret_en[15:0]}),
    .ret_stage          (pass_ret_stage),
    .bank_lane          ({pass_bank_lane[95:64], pass_bank_lane[31:0]}),
    .row                (e1_row),
    .data               (e1_data),
    .ret_bank           (pass_ret_bank),
    .xbar_req_group_en  (xbar_req_g02_group_en),
    .xbar_req_first     (xbar_req_g02_first),
    .xbar_req_bank_en   (xbar_req_g02_bank_en),
    .xbar_req_bank_we   (xbar_req_g02_bank_we),
    .xbar_req_stage_we  (xbar_req_g02_stage_we),
    .xbar_req_ret_en    (xbar_req_g02_ret_en),
    .xbar_req_ret_stage (xbar_req_g02_ret_stage),
    .xbar_req_bank_lane (xbar_req_g02_bank_lane),
    .xbar_req_row       (xbar_req_g02_row),
    .xbar_req_data      (xbar_req_g02_data),
    .xbar_req_ret_bank  (xbar_req_g02_ret_bank)
  );

  // E2 broadcast, east column, groups 1 and 3
  lds_lane_broadcast u_broadcast_g13 (
    .clk                (clk),
    .clk_stage          (clk_stage),
    .rst_n              (rst_n_q),
    .beat_load          (column_beat[1]),
    .write_load         (column_write[1]),
    .return_load        (column_return[1]),
    .group_en           ({pass_group_en[3], pass_group_en[1]}),
    .first              (pass_first),
    .bank_en            ({pass_bank_en[31:24], pass_bank_en[15:8]}),
    .bank_we            ({pass_bank_we[31:24], pass_bank_we[15:8]}),
    .stage_we           ({pass_stage_we[31:24], pass_stage_we[15:8]}),
    .ret_en             ({pass_ret_en[63:48], pass_ret_en[31:16]}),
    .ret_stage          (pass_ret_stage),
    .bank_lane          ({pass_bank_lane[127:96], pass_bank_lane[63:32]}),
    .row                (e1_row),
    .data               (e1_data),
    .ret_bank           (pass_ret_bank),
    .xbar_req_group_en  (xbar_req_g13_group_en),
    .xbar_req_first     (xbar_req_g13_first),
    .xbar_req_bank_en   (xbar_req_g13_bank_en),
    .xbar_req_bank_we   (xbar_req_g13_bank_we),
    .xbar_req_stage_we  (xbar_req_g13_stage_we),
    .xbar_req_ret_en    (xbar_req_g13_ret_en),
    .xbar_req_ret_stage (xbar_req_g13_ret_stage),
    .xbar_req_bank_lane (xbar_req_g13_bank_lane),
    .xbar_req_row       (xbar_req_g13_row),
    .xbar_req_data      (xbar_req_g13_data),
    .xbar_req_ret_bank  (xbar_req_g13_ret_bank)
  );

  // E8 return
  lds_lane_return u_return (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .track_valid       (track_valid),
    .track_first       (track_first),
    .track_last        (track_last),
    .track_beat        (track_beat),
    .track_tag         (track_tag),
    .track_mask        (track_mask),
    .xbar_ret_g01_data (xbar_ret_g01_data),
    .xbar_ret_g23_data (xbar_ret_g23_data),
    .ret_valid         (ret_valid),
    .ret_tag           (ret_tag),
    .ret_beat          (ret_beat),
    .ret_mask          (ret_mask),
    .ret_data          (ret_data)
  );

endmodule
