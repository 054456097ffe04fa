// Register ring node, one ring_clk stage between ring_in and ring_out. Every packet is
// forwarded with its hop count decremented, and the node performs the access of a
// packet that arrives with hop zero: a write sets CONTROL, a read replaces the
// forwarded data with the register's value. Counter reads return shadow registers
// that capture the core domain's holding registers when a snapshot request arrives,
// but for the first request after a ring reset, which is acknowledged uncaptured.

module lds_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [6:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [6:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        snapshot_request,
  input  logic [31:0] beats_hold,
  input  logic [31:0] replays_hold,
  output logic        snapshot_ack_q,
  output logic        control_force_on_q
);

  // register map
  localparam logic [7:0] CONTROL_ADDR = 8'h00;
  localparam logic [7:0] BEATS_ADDR = 8'h01;
  localparam logic [7:0] REPLAYS_ADDR = 8'h02;

  // snapshot request from the core
  logic snapshot_request_sync;
  logic snapshot_capture;

  lds_sync u_sync_snapshot_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign snapshot_capture = snapshot_request_sync ^ snapshot_ack_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_request_sync;
    end
  end

  // A ring reset alone leaves the core with a request outstanding, whose holding
  // registers were loaded at or before the reset. The first request seen after the
  // reset is therefore acknowledged without a capture, so that the core loads the
  // holding registers afresh and the first shadow is a count from after the release.
  logic snapshot_discard_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_discard_q <= 1'b1;
    end else if (snapshot_capture) begin
      snapshot_discard_q <= 1'b0;
    end
  end

  // The holding registers cross without synchronizers of their own. The core keeps
  // them still from its request toggle until it sees this acknowledge, and the
  // capture waits for the toggle to pass the synchronizer.
  logic [31:0] beats_shadow_q;
  logic [31:0] replays_shadow_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      beats_shadow_q <= '0;
      replays_shadow_q <= '0;
    end else if (snapshot_capture & ~snapshot_discard_q) begin
      beats_shadow_q <= beats_hold;
      replays_shadow_q <= replays_hold;
    end
  end

  // access at hop zero
  logic access;
  logic control_write;

  assign access = ring_in_valid & (ring_in_hop == 7'd0);
  assign control_write = access & ring_in_write & (ring_in_addr == CONTROL_ADDR);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_force_on_q <= 1'b0;
    end else if (control_write) begin
      control_force_on_q <= ring_in_data[0];
    end
  end

  // register read
  logic [31:0] read_data;

  always_comb begin
    case (ring_in_addr)
      CONTROL_ADDR: read_data = {31'd0, control_force_on_q};
      BEATS_ADDR:   read_data = beats_shadow_q;
      REPLAYS_ADDR: read_data = replays_shadow_q;
      default:      read_data = '0;
    endcase
  end

  logic [31:0] forward_data;

  assign forward_data = (access & ~ring_in_write) ? read_data : ring_in_data;

  // forward, zero when idle, drop in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_hop <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_valid & ring_in_write;
      ring_out_hop <= {7{ring_in_valid}} & (ring_in_hop - 7'd1);
      ring_out_addr <= {8{ring_in_valid}} & ring_in_addr;
      ring_out_data <= {32{ring_in_valid}} & forward_data;
    end
  end

endmodule
