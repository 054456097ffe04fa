// Return path from the pass registers (E2) to the return registers (E8). Each returning
// pass is tracked for the six cycles that its data takes through the bank groups, then
// the two sides' buses are ORed and merged with the earlier passes of the same beat.
// A beat leaves with its last pass, and every field is zero while ret_valid is low.

module lds_lane_return
  import lds_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        track_valid,
  input  logic                        track_first,
  input  logic                        track_last,
  input  logic                        track_beat,
  input  logic [TAG_BITS-1:0]         track_tag,
  input  logic [LANES-1:0]            track_mask,
  input  logic [LANES*DATA_BITS-1:0]  xbar_ret_g01_data,
  input  logic [LANES*DATA_BITS-1:0]  xbar_ret_g23_data,
  output logic                        ret_valid,
  output logic [TAG_BITS-1:0]         ret_tag,
  output logic                        ret_beat,
  output logic [LANES-1:0]            ret_mask,
  output logic [LANES*DATA_BITS-1:0]  ret_data
);

  // E2 to E7
  localparam int STAGES = 6;

  typedef struct packed {
    logic                valid;
    logic                first;
    logic                last;
    logic                beat;
    logic [TAG_BITS-1:0] tag;
    logic [LANES-1:0]    mask;
  } track_t;

  track_t              track_in;
  track_t [STAGES-1:0] track;

  always_comb begin
    track_in = '0;
    if (track_valid) begin
      track_in.valid = 1'b1;
      track_in.first = track_first;
      track_in.last = track_last;
      track_in.beat = track_beat;
      track_in.tag = track_tag;
      track_in.mask = track_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track <= '0;
    end else begin
      track <= {track[STAGES-2:0], track_in};
    end
  end

  // side combine and pass merge
  track_t                          arriving;
  logic                            returning;
  logic [LANES*DATA_BITS-1:0]      combined;
  logic [LANES*DATA_BITS-1:0]      merged;
  logic [LANES*DATA_BITS-1:0]      merge_data;
  logic [LANES-1:0]                lane_keep;
  logic [LANES*DATA_BITS-1:0]      lane_data;

  assign arriving = track[STAGES-1];
  assign returning = arriving.valid & arriving.last;
  assign combined = xbar_ret_g01_data | xbar_ret_g23_data;
  assign merged = arriving.first ? combined : combined | merge_data;

  always_ff @(posedge clk) begin
    if (arriving.valid & ~arriving.last) begin
      merge_data <= merged;
    end
  end

  assign lane_keep = arriving.mask & {LANES{returning}};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[DATA_BITS*lane +: DATA_BITS] = merged[DATA_BITS*lane +: DATA_BITS] & {DATA_BITS{lane_keep[lane]}};
    end
  end

  // E8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_tag <= '0;
      ret_beat <= 1'b0;
      ret_mask <= '0;
    end else begin
      ret_valid <= returning;
      ret_tag <= returning ? arriving.tag : '0;
      ret_beat <= returning & arriving.beat;
      ret_mask <= returning ? arriving.mask : '0;
    end
  end

  // The data register loads only for a return and for the cycle after one, which clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_data <= '0;
    end else if (returning | ret_valid) begin
      ret_data <= lane_data;
    end
  end

endmodule
