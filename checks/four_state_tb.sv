`timescale 1ns/1ps

// Four-state reset run of lds_top, on RTL or on a netlist

module four_state_tb;

  localparam int LANES = 16;
  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.7;
  localparam real CORE_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 20.0;
  localparam int READY_WAIT_LIMIT = 64;
  localparam int ERROR_LIMIT = 20;
  localparam real WATCHDOG_NS = 4000.0;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FORWARD = 2'd2;
  localparam logic [1:0] OP_BACKWARD = 2'd3;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] BEATS = 8'h01;
  localparam logic [7:0] REPLAYS = 8'h02;

  // design ports
  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic req_valid;
  logic req_ready;
  logic [1:0] req_op;
  logic req_beat;
  logic [7:0] req_tag;
  logic [15:0] req_offset;
  logic [15:0] req_mask;
  logic [255:0] req_addr;
  logic [511:0] req_data;
  logic ret_valid;
  logic [7:0] ret_tag;
  logic ret_beat;
  logic [15:0] ret_mask;
  logic [511:0] ret_data;
  logic ring_in_valid;
  logic ring_in_write;
  logic [6:0] ring_in_hop;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic [6:0] ring_out_hop;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [87:0] scan_in;
  logic [87:0] scan_out;
  logic scan_en;
  logic test_mode;

  lds_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_beat(req_beat),
    .req_tag(req_tag),
    .req_offset(req_offset),
    .req_mask(req_mask),
    .req_addr(req_addr),
    .req_data(req_data),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_beat(ret_beat),
    .ret_mask(ret_mask),
    .ret_data(ret_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // clocks, asynchronous to each other
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // run state
  string fault;
  bit netlist;
  int errors;
  bit core_checking;
  bit ring_checking;
  int core_cycles_checked;
  int ring_cycles_checked;
  int returns_seen;
  int returns_with_unknown_data;
  int beats_accepted;
  int packets_sent;
  logic [7:0] next_tag;
  bit written [16384];
  logic [15:0] unknown_allowed [256];
  bit tag_issued [256];
  bit return_due [256];
  bit returned [256];
  bit core_reset_phase;

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("FOUR-STATE ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Outputs are read in the middle of each cycle, long after the edge has settled.
  function automatic string unknown_core_controls();
    string names = "";
    if ($isunknown(req_ready))
      names = {names, " req_ready"};
    if ($isunknown(ret_valid))
      names = {names, " ret_valid"};
    if ($isunknown(ret_beat))
      names = {names, " ret_beat"};
    if ($isunknown(ret_tag))
      names = {names, " ret_tag"};
    if ($isunknown(ret_mask))
      names = {names, " ret_mask"};
    if (!netlist && $isunknown(scan_out))
      names = {names, " scan_out"};
    return names;
  endfunction

  function automatic string unknown_ring_outputs();
    string names = "";
    if ($isunknown(ring_out_valid))
      names = {names, " ring_out_valid"};
    if ($isunknown(ring_out_write))
      names = {names, " ring_out_write"};
    if ($isunknown(ring_out_hop))
      names = {names, " ring_out_hop"};
    if ($isunknown(ring_out_addr))
      names = {names, " ring_out_addr"};
    if ($isunknown(ring_out_data))
      names = {names, " ring_out_data"};
    return names;
  endfunction

  // core outputs
  always @(negedge clk) begin
    if (core_checking) begin
      string names;
      core_cycles_checked++;
      names = unknown_core_controls();
      if (names != "")
        report({"unknown control output:", names});
      else if (!ret_valid && $isunknown(ret_data))
        report("ret_data unknown while ret_valid is low");
      else if (ret_valid) begin
        logic [15:0] unknown_lanes;
        returns_seen++;
        for (int lane = 0; lane < LANES; lane++)
          unknown_lanes[lane] = $isunknown(ret_data[32*lane +: 32]);
        returned[ret_tag] = 1'b1;
        if (!tag_issued[ret_tag])
          report($sformatf("return with tag %0d, which was never presented", ret_tag));
        else if ((unknown_lanes & ~unknown_allowed[ret_tag]) != 0)
          report($sformatf("return of tag %0d has unknown data in lanes %h, of which only %h read unwritten memory",
                           ret_tag, unknown_lanes, unknown_allowed[ret_tag]));
        if (unknown_lanes != 0)
          returns_with_unknown_data++;
      end
    end
  end

  // ring outputs
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      string names;
      ring_cycles_checked++;
      names = unknown_ring_outputs();
      if (names != "")
        report({"unknown ring output:", names});
    end
  end

  // request link
  task automatic drive_idle();
    req_valid = 1'b0;
    req_op = 'x;
    req_beat = 'x;
    req_tag = 'x;
    req_offset = 'x;
    req_mask = 'x;
    req_addr = 'x;
    req_data = 'x;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  // Presents a beat from the next falling edge until a rising edge takes it. Lanes of a
  // load that read a dword never written may return unknown data, and only those.
  task automatic send(input logic [1:0] op, input logic beat, input logic [15:0] offset,
                      input logic [15:0] mask, input logic [255:0] addr, input logic [511:0] data);
    logic [15:0] allowed;
    int waited;
    logic [13:0] dword;
    allowed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dword = addr[16*lane+2 +: 14] + offset[15:2];
      if (op == OP_LOAD && mask[lane] && !written[dword])
        allowed[lane] = 1'b1;
    end
    unknown_allowed[next_tag] = allowed;
    tag_issued[next_tag] = 1'b1;
    @(negedge clk);
    req_valid = 1'b1;
    req_op = op;
    req_beat = beat;
    req_tag = next_tag;
    req_offset = offset;
    req_mask = mask;
    req_addr = addr;
    req_data = data;
    waited = 0;
    while (req_ready !== 1'b1) begin
      waited++;
      if (waited == READY_WAIT_LIMIT) begin
        report($sformatf("req_ready stayed low for %0d cycles", waited));
        finish_run();
      end
      @(negedge clk);
    end
    beats_accepted++;
    return_due[next_tag] = op != OP_STORE && !core_reset_phase;
    next_tag++;
    if (op == OP_STORE)
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane])
          written[addr[16*lane+2 +: 14] + offset[15:2]] = 1'b1;
  endtask

  // lane patterns
  function automatic logic [255:0] addresses(input int first, input int stride);
    logic [255:0] result;
    for (int lane = 0; lane < LANES; lane++)
      result[16*lane +: 16] = 16'(first + stride * lane);
    return result;
  endfunction

  function automatic logic [511:0] lane_data(input logic [31:0] base);
    logic [511:0] result;
    for (int lane = 0; lane < LANES; lane++)
      result[32*lane +: 32] = base + 32'(lane);
    return result;
  endfunction

  function automatic logic [255:0] backward_addresses(input int beat);
    logic [255:0] result;
    for (int lane = 0; lane < LANES; lane++)
      result[16*lane +: 16] = 16'(4 * ((16 * beat + lane + 1) % 32));
    return result;
  endfunction

  function automatic logic [255:0] forward_addresses(input int beat);
    logic [255:0] result;
    for (int lane = 0; lane < LANES; lane++)
      result[16*lane +: 16] = 16'(4 * (31 - 16 * beat - lane));
    return result;
  endfunction

  // traffic
  task automatic load_stored(input int count);
    repeat (count)
      send(OP_LOAD, 1'b0, 16'h0000, 16'hFFFF, addresses(0, 4), 'x);
  endtask

  task automatic mixed_traffic();
    // stores to dwords 0-15, one pass
    send(OP_STORE, 1'b0, 16'h0000, 16'hFFFF, addresses(0, 4), lane_data(32'hA000));
    idle(8);
    load_stored(1);

    // lanes 4-7 read unwritten dwords
    send(OP_LOAD, 1'b1, 16'h0000, 16'h00F0, addresses(16'h4000, 4), 'x);

    // four lanes on bank 0, four passes each way
    send(OP_STORE, 1'b0, 16'h0000, 16'h000F, addresses(0, 128), lane_data(32'hB000));
    send(OP_LOAD, 1'b0, 16'h0000, 16'h000F, addresses(0, 128), 'x);

    // empty mask, then a conflict-free wave
    send(OP_LOAD, 1'b0, 16'h0000, 16'h0000, 'x, 'x);
    send(OP_LOAD, 1'b0, 16'h0004, 16'hFFFF, addresses(0, 4), 'x);
    send(OP_LOAD, 1'b1, 16'h0000, 16'hFFFF, addresses(0, 4), 'x);

    // permutes, with wave lane 17 inactive in the backward one
    send(OP_BACKWARD, 1'b0, 16'h0000, 16'hFFFF, backward_addresses(0), lane_data(32'h100));
    send(OP_BACKWARD, 1'b1, 16'h0000, 16'hFFFD, backward_addresses(1), lane_data(32'h110));
    send(OP_FORWARD, 1'b0, 16'h0000, 16'hFFFF, forward_addresses(0), lane_data(32'h200));
    idle(3);
    send(OP_FORWARD, 1'b1, 16'h0000, 16'hFFFF, forward_addresses(1), lane_data(32'h210));
    load_stored(2);
    idle(12);
  endtask

  // ring link
  task automatic ring_drive_idle();
    ring_in_valid = 1'b0;
    ring_in_write = 'x;
    ring_in_hop = 'x;
    ring_in_addr = 'x;
    ring_in_data = 'x;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_drive_idle();
    end
  endtask

  task automatic ring_send(input logic write, input logic [6:0] hop, input logic [7:0] address,
                           input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_hop = hop;
    ring_in_addr = address;
    ring_in_data = data;
    packets_sent++;
  endtask

  task automatic ring_traffic();
    ring_send(1'b1, 7'd0, CONTROL, 32'h1);
    ring_send(1'b0, 7'd0, CONTROL, 32'h0);
    ring_idle(1);
    ring_send(1'b0, 7'd0, BEATS, 32'h0);
    ring_send(1'b0, 7'd0, REPLAYS, 32'h0);
    ring_send(1'b0, 7'd3, BEATS, 32'h5555_AAAA);
    ring_send(1'b0, 7'd0, 8'h55, 32'h0);
    ring_send(1'b1, 7'd0, CONTROL, 32'h0);
    ring_idle(1);
  endtask

  // faults for the check's own failing runs
  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    netlist = $test$plusargs("netlist");
    if (fault == "lane_reset") begin
      // the lane partition never sees its reset
      force dut.u_lane.rst_n = 1'b1;
    end else if (fault == "ret_valid") begin
      #(CORE_RESET_NS + 60.0);
      @(posedge clk);
      force ret_valid = 1'bx;
      @(posedge clk);
      release ret_valid;
    end else if (fault != "") begin
      $display("FOUR-STATE ERROR: unknown fault %s", fault);
      $display("FOUR-STATE FAIL");
      $finish;
    end
  end

  task automatic finish_run();
    $display("Four-state: %0d core cycles and %0d ring cycles checked, %0d beats accepted, %0d returns (%0d with unknown data in allowed lanes), %0d ring packets",
             core_cycles_checked, ring_cycles_checked, beats_accepted, returns_seen,
             returns_with_unknown_data, packets_sent);
    // Beats accepted away from the core reset must all have returned.
    for (int tag = 0; tag < 256; tag++)
      if (return_due[tag] && !returned[tag])
        report($sformatf("no return of tag %0d", tag));
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else begin
      $display("%0d errors", errors);
      $display("FOUR-STATE FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    report("watchdog: run still going");
    finish_run();
  end

  // Ring side: both resets from power-up, then packets through a core reset and
  // through a ring reset of its own
  initial begin
    ring_rst_n = 1'b0;
    ring_drive_idle();
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;
    forever begin
      ring_traffic();
      ring_idle(2);
    end
  end

  // Core side
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    rst_n = 1'b0;
    drive_idle();
    next_tag = 8'd1;

    // power-up reset of the minimum length, a beat waiting at its release
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    core_checking = 1'b1;
    mixed_traffic();

    // core reset alone in the middle of loads, then a load in the first cycle after it
    core_reset_phase = 1'b1;
    fork
      load_stored(30);
      begin
        repeat (12) @(posedge clk);
        #(CLK_PERIOD / 4);
        rst_n = 1'b0;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
    join
    core_reset_phase = 1'b0;
    idle(12);

    // ring reset alone while loads stream
    fork
      load_stored(40);
      begin
        @(posedge ring_clk);
        #(1.3);
        ring_rst_n = 1'b0;
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    idle(40);
    finish_run();
  end

endmodule
