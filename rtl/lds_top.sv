// Top level of the shared memory. Between the partitions it holds the request
// registers of each bank group (E3) and the return registers of each side (E7), and
// it holds the root clock gates with their enables, the reset synchronizers and the
// register ring node. Requests and returns pass straight between the ports and the
// lane partition.

module lds_top
  import lds_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,

  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [1:0]                     req_op,
  input  logic                           req_beat,
  input  logic [TAG_BITS-1:0]            req_tag,
  input  logic [ADDR_BITS-1:0]           req_offset,
  input  logic [LANES-1:0]               req_mask,
  input  logic [LANES*ADDR_BITS-1:0]     req_addr,
  input  logic [LANES*DATA_BITS-1:0]     req_data,

  output logic                           ret_valid,
  output logic [TAG_BITS-1:0]            ret_tag,
  output logic                           ret_beat,
  output logic [LANES-1:0]               ret_mask,
  output logic [LANES*DATA_BITS-1:0]     ret_data,

  input  logic                           ring_in_valid,
  input  logic                           ring_in_write,
  input  logic [6:0]                     ring_in_hop,
  input  logic [7:0]                     ring_in_addr,
  input  logic [31:0]                    ring_in_data,
  output logic                           ring_out_valid,
  output logic                           ring_out_write,
  output logic [6:0]                     ring_out_hop,
  output logic [7:0]                     ring_out_addr,
  output logic [31:0]                    ring_out_data,

  input  logic [TOP_SCAN_CHAINS-1:0]     scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]     scan_out,
  input  logic                           scan_en,
  input  logic                           test_mode
);

  // scan chains of each level
  localparam int LANE_SCAN_LOW = GROUPS * GROUP_SCAN_CHAINS;
  localparam int TOP_SCAN_LOW = LANE_SCAN_LOW + LANE_SCAN_CHAINS;

  // reset synchronizers
  logic core_sync_n;
  logic ring_sync_n;

  lds_sync u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  lds_sync u_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_sync_n)
  );

  // registered core reset
  logic core_reset_q;

  always_ff @(posedge clk) begin
    core_reset_q <= core_sync_n;
  end

  // request handshake
  logic lane_req_ready;
  logic beat_accepted;

  // The lane's ready is a register that only sees the reset two edges late, so the
  // synchronizer output closes the port as soon as rst_n asserts.
  assign req_ready = lane_req_ready & core_sync_n;
  assign beat_accepted = req_valid & req_ready;

  // lane column buses, groups 0 and 2 west, 1 and 3 east
  logic [1:0]                        xbar_req_g02_group_en;
  logic                              xbar_req_g02_first;
  logic [2*BANKS_PER_GROUP-1:0]      xbar_req_g02_bank_en;
  logic [2*BANKS_PER_GROUP-1:0]      xbar_req_g02_bank_we;
  logic [2*BANKS_PER_GROUP-1:0]      xbar_req_g02_stage_we;
  logic [2*LANES-1:0]                xbar_req_g02_ret_en;
  logic                              xbar_req_g02_ret_stage;
  logic [2*BANKS_PER_GROUP*4-1:0]    xbar_req_g02_bank_lane;
  logic [LANES*ROW_BITS-1:0]         xbar_req_g02_row;
  logic [LANES*DATA_BITS-1:0]        xbar_req_g02_data;
  logic [LANES*3-1:0]                xbar_req_g02_ret_bank;

  logic [1:0]                        xbar_req_g13_group_en;
  logic                              xbar_req_g13_first;
  logic [2*BANKS_PER_GROUP-1:0]      xbar_req_g13_bank_en;
  logic [2*BANKS_PER_GROUP-1:0]      xbar_req_g13_bank_we;
  logic [2*BANKS_PER_GROUP-1:0]      xbar_req_g13_stage_we;
  logic [2*LANES-1:0]                xbar_req_g13_ret_en;
  logic                              xbar_req_g13_ret_stage;
  logic [2*BANKS_PER_GROUP*4-1:0]    xbar_req_g13_bank_lane;
  logic [LANES*ROW_BITS-1:0]         xbar_req_g13_row;
  logic [LANES*DATA_BITS-1:0]        xbar_req_g13_data;
  logic [LANES*3-1:0]                xbar_req_g13_ret_bank;

  logic [LANES*DATA_BITS-1:0]        xbar_ret_g01_data;
  logic [LANES*DATA_BITS-1:0]        xbar_ret_g23_data;

  // bank group inputs and outputs (E3, E6)
  logic                              group_valid [GROUPS];
  logic                              group_first [GROUPS];
  logic [BANKS_PER_GROUP-1:0]        group_bank_en [GROUPS];
  logic [BANKS_PER_GROUP-1:0]        group_bank_we [GROUPS];
  logic [BANKS_PER_GROUP-1:0]        group_stage_we [GROUPS];
  logic [LANES-1:0]                  group_ret_en [GROUPS];
  logic                              group_ret_stage [GROUPS];
  logic [BANKS_PER_GROUP*4-1:0]      group_bank_lane [GROUPS];
  logic [LANES*ROW_BITS-1:0]         group_row [GROUPS];
  logic [LANES*DATA_BITS-1:0]        group_data [GROUPS];
  logic [LANES*3-1:0]                group_ret_bank [GROUPS];
  logic [LANES*DATA_BITS-1:0]        group_ret_data [GROUPS];

  // lane status
  logic stage_busy;
  logic replay_pass;

  // root clocks
  logic [GROUPS-1:0] en_group;
  logic              en_stage;
  logic [GROUPS-1:0] group_clk;
  logic              stage_clk;
  logic              control_force_on;

  // lane partition
  lds_lane u_lane (
    .clk                    (clk),
    .clk_stage              (stage_clk),
    .rst_n                  (core_reset_q),
    .scan_in                (scan_in[LANE_SCAN_LOW +: LANE_SCAN_CHAINS]),
    .scan_out               (scan_out[LANE_SCAN_LOW +: LANE_SCAN_CHAINS]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .req_valid              (req_valid),
    .req_op                 (req_op),
    .req_beat               (req_beat),
    .req_tag                (req_tag),
    .req_offset             (req_offset),
    .req_mask               (req_mask),
    .req_addr               (req_addr),
    .req_data               (req_data),
    .req_ready              (lane_req_ready),
    .ret_valid              (ret_valid),
    .ret_tag                (ret_tag),
    .ret_beat               (ret_beat),
    .ret_mask               (ret_mask),
    .ret_data               (ret_data),
    .stage_busy             (stage_busy),
    .replay_pass            (replay_pass),
    .xbar_req_g02_group_en  (xbar_req_g02_group_en),
    .xbar_req_g02_first     (xbar_req_g02_first),
    .xbar_req_g02_bank_en   (xbar_req_g02_bank_en),
    .xbar_req_g02_bank_we   (xbar_req_g02_bank_we),
    .xbar_req_g02_stage_we  (xbar_req_g02_stage_we),
    .xbar_req_g02_ret_en    (xbar_req_g02_ret_en),
    .xbar_req_g02_ret_stage (xbar_req_g02_ret_stage),
    .xbar_req_g02_bank_lane (xbar_req_g02_bank_lane),
    .xbar_req_g02_row       (xbar_req_g02_row),
    .xbar_req_g02_data      (xbar_req_g02_data),
    .xbar_req_g02_ret_bank  (xbar_req_g02_ret_bank),
    .xbar_req_g13_group_en  (xbar_req_g13_group_en),
    .xbar_req_g13_first     (xbar_req_g13_first),
    .xbar_req_g13_bank_en   (xbar_req_g13_bank_en),
    .xbar_req_g13_bank_we   (xbar_req_g13_bank_we),
    .xbar_req_g13_stage_we  (xbar_req_g13_stage_we),
    .xbar_req_g13_ret_en    (xbar_req_g13_ret_en),
    .xbar_req_g13_ret_stage (xbar_req_g13_ret_stage),
    .xbar_req_g13_bank_lane (xbar_req_g13_bank_lane),
    .xbar_req_g13_row       (xbar_req_g13_row),
    .xbar_req_g13_data      (xbar_req_g13_data),
    .xbar_req_g13_ret_bank  (xbar_req_g13_ret_bank),
    .xbar_ret_g01_data      (xbar_ret_g01_data),
    .xbar_ret_g23_data      (xbar_ret_g23_data)
  );

  // E3 request pipeline, one slice per group
  lds_request_pipe u_request_pipe0 (
    .clk                (clk),
    .rst_n              (core_reset_q),
    .valid              (xbar_req_g02_group_en[0]),
    .first              (xbar_req_g02_first),
    .bank_en            (xbar_req_g02_bank_en[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .bank_we            (xbar_req_g02_bank_we[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .stage_we           (xbar_req_g02_stage_we[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .ret_en             (xbar_req_g02_ret_en[0*LANES +: LANES]),
    .ret_stage          (xbar_req_g02_ret_stage),
    .bank_lane          (xbar_req_g02_bank_lane[0*BANKS_PER_GROUP*4 +: BANKS_PER_GROUP*4]),
    .row                (xbar_req_g02_row),
    .data               (xbar_req_g02_data),
    .ret_bank           (xbar_req_g02_ret_bank),
    .xbar_req_valid     (group_valid[0]),
    .xbar_req_first     (group_first[0]),
    .xbar_req_bank_en   (group_bank_en[0]),
    .xbar_req_bank_we   (group_bank_we[0]),
    .xbar_req_stage_we  (group_stage_we[0]),
    .xbar_req_ret_en    (group_ret_en[0]),
    .xbar_req_ret_stage (group_ret_stage[0]),
    .xbar_req_bank_lane (group_bank_lane[0]),
    .xbar_req_row       (group_row[0]),
    .xbar_req_data      (group_data[0]),
    .xbar_req_ret_bank  (group_ret_bank[0])
  );

  lds_request_pipe u_request_pipe1 (
    .clk                (clk),
    .rst_n              (core_reset_q),
    .valid              (xbar_req_g13_group_en[0]),
    .first              (xbar_req_g13_first),
    .bank_en            (xbar_req_g13_bank_en[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .bank_we            (xbar_req_g13_bank_we[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .stage_we           (xbar_req_g13_stage_we[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .ret_en             (xbar_req_g13_ret_en[0*LANES +: LANES]),
    .ret_stage          (xbar_req_g13_ret_stage),
    .bank_lane          (xbar_req_g13_bank_lane[0*BANKS_PER_GROUP*4 +: BANKS_PER_GROUP*4]),
    .row                (xbar_req_g13_row),
    .data               (xbar_req_g13_data),
    .ret_bank           (xbar_req_g13_ret_bank),
    .xbar_req_valid     (group_valid[1]),
    .xbar_req_first     (group_first[1]),
    .xbar_req_bank_en   (group_bank_en[1]),
    .xbar_req_bank_we   (group_bank_we[1]),
    .xbar_req_stage_we  (group_stage_we[1]),
    .xbar_req_ret_en    (group_ret_en[1]),
    .xbar_req_ret_stage (group_ret_stage[1]),
    .xbar_req_bank_lane (group_bank_lane[1]),
    .xbar_req_row       (group_row[1]),
    .xbar_req_data      (group_data[1]),
    .xbar_req_ret_bank  (group_ret_bank[1])
  );

  lds_request_pipe u_request_pipe2 (
    .clk                (clk),
    .rst_n              (core_reset_q),
    .valid              (xbar_req_g02_group_en[1]),
    .first              (xbar_req_g02_first),
    .bank_en            (xbar_req_g02_bank_en[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .bank_we            (xbar_req_g02_bank_we[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .stage_we           (xbar_req_g02_stage_we[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .ret_en             (xbar_req_g02_ret_en[1*LANES +: LANES]),
    .ret_stage          (xbar_req_g02_ret_stage),
    .bank_lane          (xbar_req_g02_bank_lane[1*BANKS_PER_GROUP*4 +: BANKS_PER_GROUP*4]),
    .row                (xbar_req_g02_row),
    .data               (xbar_req_g02_data),
    .ret_bank           (xbar_req_g02_ret_bank),
    .xbar_req_valid     (group_valid[2]),
    .xbar_req_first     (group_first[2]),
    .xbar_req_bank_en   (group_bank_en[2]),
    .xbar_req_bank_we   (group_bank_we[2]),
    .xbar_req_stage_we  (group_stage_we[2]),
    .xbar_req_ret_en    (group_ret_en[2]),
    .xbar_req_ret_stage (group_ret_stage[2]),
    .xbar_req_bank_lane (group_bank_lane[2]),
    .xbar_req_row       (group_row[2]),
    .xbar_req_data      (group_data[2]),
    .xbar_req_ret_bank  (group_ret_bank[2])
  );

  lds_request_pipe u_request_pipe3 (
    .clk                (clk),
    .rst_n              (core_reset_q),
    .valid              (xbar_req_g13_group_en[1]),
    .first              (xbar_req_g13_first),
    .bank_en            (xbar_req_g13_bank_en[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .bank_we            (xbar_req_g13_bank_we[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .stage_we           (xbar_req_g13_stage_we[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .ret_en             (xbar_req_g13_ret_en[1*LANES +: LANES]),
    .ret_stage          (xbar_req_g13_ret_stage),
    .bank_lane          (xbar_req_g13_bank_lane[1*BANKS_PER_GROUP*4 +: BANKS_PER_GROUP*4]),
    .row                (xbar_req_g13_row),
    .data               (xbar_req_g13_data),
    .ret_bank           (xbar_req_g13_ret_bank),
    .xbar_req_valid     (group_valid[3]),
    .xbar_req_first     (group_first[3]),
    .xbar_req_bank_en   (group_bank_en[3]),
    .xbar_req_bank_we   (group_bank_we[3]),
    .xbar_req_stage_we  (group_stage_we[3]),
    .xbar_req_ret_en    (group_ret_en[3]),
    .xbar_req_ret_stage (group_ret_stage[3]),
    .xbar_req_bank_lane (group_bank_lane[3]),
    .xbar_req_row       (group_row[3]),
    .xbar_req_data      (group_data[3]),
    .xbar_req_ret_bank  (group_ret_bank[3])
  );

  // root clock gates
  lds_clock_control u_clock_control (
    .clk           (clk),
    .rst_n         (core_reset_q),
    .core_sync_n   (core_sync_n),
    .force_on      (control_force_on),
    .group_pass    ({xbar_req_g13_group_en[1], xbar_req_g02_group_en[1], xbar_req_g13_group_en[0], xbar_req_g02_group_en[0]}),
    .beat_accepted (beat_accepted),
    .stage_busy    (stage_busy),
    .en_group_q    (en_group),
    .en_stage_q    (en_stage)
  );

  lds_clock_gate u_gate_group0 (
    .clk         (clk),
    .enable      (en_group[0]),
    .test_enable (test_mode),
    .gclk        (group_clk[0])
  );

  lds_clock_gate u_gate_group1 (
    .clk         (clk),
    .enable      (en_group[1]),
    .test_enable (test_mode),
    .gclk        (group_clk[1])
  );

  lds_clock_gate u_gate_group2 (
    .clk         (clk),
    .enable      (en_group[2]),
    .test_enable (test_mode),
    .gclk        (group_clk[2])
  );

  lds_clock_gate u_gate_group3 (
    .clk         (clk),
    .enable      (en_group[3]),
    .test_enable (test_mode),
    .gclk        (group_clk[3])
  );

  lds_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (en_stage),
    .test_enable (test_mode),
    .gclk        (stage_clk)
  );

  // bank groups
  lds_bank_group u_bank_group0 (
    .clk                (group_clk[0]),
    .rst_n              (core_reset_q),
    .scan_in            (scan_in[0*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out           (scan_out[0*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .xbar_req_valid     (group_valid[0]),
    .xbar_req_first     (group_first[0]),
    .xbar_req_bank_en   (group_bank_en[0]),
    .xbar_req_bank_we   (group_bank_we[0]),
    .xbar_req_stage_we  (group_stage_we[0]),
    .xbar_req_ret_en    (group_ret_en[0]),
    .xbar_req_ret_stage (group_ret_stage[0]),
    .xbar_req_bank_lane (group_bank_lane[0]),
    .xbar_req_row       (group_row[0]),
    .xbar_req_data      (group_data[0]),
    .xbar_req_ret_bank  (group_ret_bank[0]),
    .xbar_ret_data      (group_ret_data[0])
  );

  lds_bank_group u_bank_group1 (
    .clk                (group_clk[1]),
    .rst_n              (core_reset_q),
    .scan_in            (scan_in[1*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out           (scan_out[1*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .xbar_req_valid     (group_valid[1]),
    .xbar_req_first     (group_first[1]),
    .xbar_req_bank_en   (group_bank_en[1]),
    .xbar_req_bank_we   (group_bank_we[1]),
    .xbar_req_stage_we  (group_stage_we[1]),
    .xbar_req_ret_en    (group_ret_en[1]),
    .xbar_req_ret_stage (group_ret_stage[1]),
    .xbar_req_bank_lane (group_bank_lane[1]),
    .xbar_req_row       (group_row[1]),
    .xbar_req_data      (group_data[1]),
    .xbar_req_ret_bank  (group_ret_bank[1]),
    .xbar_ret_data      (group_ret_data[1])
  );

  lds_bank_group u_bank_group2 (
    .clk                (group_clk[2]),
    .rst_n              (core_reset_q),
    .scan_in            (scan_in[2*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out           (scan_out[2*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .xbar_req_valid     (group_valid[2]),
    .xbar_req_first     (group_first[2]),
    .xbar_req_bank_en   (group_bank_en[2]),
    .xbar_req_bank_we   (group_bank_we[2]),
    .xbar_req_stage_we  (group_stage_we[2]),
    .xbar_req_ret_en    (group_ret_en[2]),
    .xbar_req_ret_stage (group_ret_stage[2]),
    .xbar_req_bank_lane (group_bank_lane[2]),
    .xbar_req_row       (group_row[2]),
    .xbar_req_data      (group_data[2]),
    .xbar_req_ret_bank  (group_ret_bank[2]),
    .xbar_ret_data      (group_ret_data[2])
  );

  lds_bank_group u_bank_group3 (
    .clk                (group_clk[3]),
    .rst_n              (core_reset_q),
    .scan_in            (scan_in[3*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out           (scan_out[3*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .xbar_req_valid     (group_valid[3]),
    .xbar_req_first     (group_first[3]),
    .xbar_req_bank_en   (group_bank_en[3]),
    .xbar_req_bank_we   (group_bank_we[3]),
    .xbar_req_stage_we  (group_stage_we[3]),
    .xbar_req_ret_en    (group_ret_en[3]),
    .xbar_req_ret_stage (group_ret_stage[3]),
    .xbar_req_bank_lane (group_bank_lane[3]),
    .xbar_req_row       (group_row[3]),
    .xbar_req_data      (group_data[3]),
    .xbar_req_ret_bank  (group_ret_bank[3]),
    .xbar_ret_data      (group_ret_data[3])
  );

  // E7 return pipeline, one per side
  lds_return_pipe u_return_pipe_g01 (
    .clk               (clk),
    .first_group_data  (group_ret_data[0]),
    .second_group_data (group_ret_data[1]),
    .xbar_ret_data     (xbar_ret_g01_data)
  );

  lds_return_pipe u_return_pipe_g23 (
    .clk               (clk),
    .first_group_data  (group_ret_data[2]),
    .second_group_data (group_ret_data[3]),
    .xbar_ret_data     (xbar_ret_g23_data)
  );

  // event counters
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [31:0] beats_hold;
  logic [31:0] replays_hold;

  lds_event_counters u_event_counters (
    .clk                (clk),
    .rst_n              (core_reset_q),
    .beat_accepted      (beat_accepted),
    .replay_pass        (replay_pass),
    .snapshot_ack       (snapshot_ack),
    .snapshot_request_q (snapshot_request),
    .beats_hold_q       (beats_hold),
    .replays_hold_q     (replays_hold)
  );

  // register ring
  lds_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_sync_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_hop        (ring_in_hop),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_hop       (ring_out_hop),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .snapshot_request   (snapshot_request),
    .beats_hold         (beats_hold),
    .replays_hold       (replays_hold),
    .snapshot_ack_q     (snapshot_ack),
    .control_force_on_q (control_force_on)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[TOP_SCAN_CHAINS-1:TOP_SCAN_LOW] = '0;

endmodule
