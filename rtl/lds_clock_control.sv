// Enables of the five root clock gates, registered beside the gates on the ungated
// clock. A bank group's gate stays open for the four edges that a pass needs in it
// (E4 to E7, the last one clearing its output register), which a shift register of
// the pass strobe covers. Every gate is also held open through the core reset and for
// three cycles after it, and while the ring's FORCE_ON bit is set.

module lds_clock_control
  import lds_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_sync_n,
  input  logic              force_on,
  input  logic [GROUPS-1:0] group_pass,
  input  logic              beat_accepted,
  input  logic              stage_busy,
  output logic [GROUPS-1:0] en_group_q,
  output logic              en_stage_q
);

  // Partitions register the reset once more, so their registers are reset up to the
  // second edge after core_sync_n rises. The window holds the gates open while
  // core_sync_n is low and for three cycles after, which leaves two clocked edges
  // behind that last reset.
  logic [1:0] reset_release_q;
  logic       reset_window;

  always_ff @(posedge clk) begin
    reset_release_q <= {reset_release_q[0], rst_n};
  end

  assign reset_window = ~core_sync_n | ~rst_n | ~(&reset_release_q);

  // ring force-on bit
  logic force_on_sync;

  lds_sync u_sync_force_on (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (force_on),
    .q     (force_on_sync)
  );

  logic force_open;

  assign force_open = reset_window | force_on_sync;

  // pass held at E3, E4 and E5
  logic [GROUPS-1:0] group_pass_e3_q;
  logic [GROUPS-1:0] group_pass_e4_q;
  logic [GROUPS-1:0] group_pass_e5_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pass_e3_q <= '0;
      group_pass_e4_q <= '0;
      group_pass_e5_q <= '0;
    end else begin
      group_pass_e3_q <= group_pass;
      group_pass_e4_q <= group_pass_e3_q;
      group_pass_e5_q <= group_pass_e4_q;
    end
  end

  // gate enables
  always_ff @(posedge clk) begin
    en_group_q <= group_pass | group_pass_e3_q | group_pass_e4_q | group_pass_e5_q | {GROUPS{force_open}};
    en_stage_q <= beat_accepted | stage_busy | force_open;
  end

endmodule
