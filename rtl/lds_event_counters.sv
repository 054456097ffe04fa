// Event counters of the ring node, counting in the core domain. Accepted beats and
// replay passes are counted in 32-bit wrapping counters. A toggle handshake hands a
// snapshot to the ring domain: the counts are copied into the holding registers and
// the request toggles once the ring has acknowledged the previous snapshot, and the
// holding registers then stay still until the next acknowledge arrives.

module lds_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_accepted,
  input  logic        replay_pass,
  input  logic        snapshot_ack,
  output logic        snapshot_request_q,
  output logic [31:0] beats_hold_q,
  output logic [31:0] replays_hold_q
);

  // event strobes
  logic beat_accepted_q;
  logic replay_pass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_accepted_q <= 1'b0;
      replay_pass_q <= 1'b0;
    end else begin
      beat_accepted_q <= beat_accepted;
      replay_pass_q <= replay_pass;
    end
  end

  // counters
  logic [31:0] beats_count_q;
  logic [31:0] replays_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_count_q <= '0;
    end else if (beat_accepted_q) begin
      beats_count_q <= beats_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replays_count_q <= '0;
    end else if (replay_pass_q) begin
      replays_count_q <= replays_count_q + 32'd1;
    end
  end

  // The acknowledge synchronizer takes the same reset as the request toggle, so
  // that the core side of the handshake restarts from one consistent state.
  logic snapshot_ack_sync;

  lds_sync u_sync_snapshot_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  // snapshot handshake
  logic snapshot_free;

  assign snapshot_free = rst_n & (snapshot_request_q == snapshot_ack_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request_q <= 1'b0;
    end else begin
      snapshot_request_q <= snapshot_request_q ^ snapshot_free;
    end
  end

  // The holding registers have no reset and keep still during a core reset, because
  // the ring may still be capturing them for a request that was in flight.
  always_ff @(posedge clk) begin
    if (snapshot_free) begin
      beats_hold_q <= beats_count_q;
      replays_hold_q <= replays_count_q;
    end
  end

endmodule
