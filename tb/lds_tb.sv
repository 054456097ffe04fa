`timescale 1ns/1ps

// Top-level testbench of lds_top, run from case files written by ref/lds_cases.py

module lds_tb;

  localparam int LANES = 16;
  localparam int RECORD_BITS = 528;
  localparam int RECORDS = 16384;
  localparam int BEATS = 8192;
  localparam int ERROR_LIMIT = 20;
  localparam int MISSING_LIMIT = 32;
  localparam int READY_RISE = 6;
  localparam int RESET_RETURNS = 3;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.7;
  localparam int RING_RESET_EDGES = 3;

  // Counter reads in traffic may return any count of the last ten ring_clk cycles, and
  // after a ring reset only a count from after its release. A beat reaches the holding
  // registers two edges after it is accepted and a replay pass three edges after it
  // issues, so the window reaches four core edges further back.
  localparam int COUNT_WINDOW_RING_CYCLES = 10;
  localparam int COUNT_MARGIN_EDGES = 4;

  // record kinds
  localparam logic [3:0] KIND_BEAT = 4'd1;
  localparam logic [3:0] KIND_DATA = 4'd2;
  localparam logic [3:0] KIND_RETURN = 4'd3;
  localparam logic [3:0] KIND_CONTROL = 4'd4;
  localparam logic [3:0] KIND_RING = 4'd5;
  localparam logic [3:0] KIND_RING_CONTROL = 4'd6;
  localparam logic [3:0] KIND_END = 4'd7;
  localparam logic [3:0] KIND_HEADER = 4'd8;

  // core program controls
  localparam int WAIT = 1;
  localparam int CORE_RESET = 2;
  localparam int RING_RUN = 3;
  localparam int RING_WAIT = 4;
  localparam int MARK = 5;
  localparam int MEASURE_START = 6;
  localparam int MEASURE_STOP = 7;
  localparam int DRAIN = 8;
  localparam int NOISE = 9;
  localparam int LOOSE = 10;
  localparam int TEST_MODE = 11;

  // ring program controls
  localparam int SECTION_END = 1;
  localparam int RING_RESET = 2;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;

  localparam logic [7:0] BEATS_ADDR = 8'h01;

  // design ports
  logic clk;
  logic rst_n;
  logic ring_clk;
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

  lds_request_checks u_request_checks (.*);

  // case file
  logic [RECORD_BITS-1:0] records [RECORDS];
  string test;
  string revision;
  string cases;
  string case_file;
  real period;
  int errors;
  int watchdog_cycles;

  // core timeline
  int edge_count;
  int core_pointer;
  int presented_index;
  logic [1:0] presented_op;
  logic presented_beat;
  int presented_passes;
  bit accepted;
  bit decoy;
  bit noise;
  bit loose;
  bit check_violations;
  logic [31:0] noise_state;
  int accepted_count;
  int accept_edge [BEATS];
  int replay_passes [BEATS];
  int count_base;

  // req_ready expectation
  bit core_held;
  bit waiting_first_ready;
  int release_edge;
  int ready_high_from;

  // returns
  bit checking;
  int reset_assert_edge;
  int flush_below;
  int return_pointer;
  int max_load_latency;
  int load_latency_count;
  int returns_checked;
  int packets_checked;

  // throughput measurement
  bit measure_start_armed [3];
  bit measure_stop_armed [3];
  int measure_start_edge [3];
  int measure_stop_edge [3];
  int measure_count [3];

  // ring
  int ring_pointer;
  bit ring_running;
  bit ring_ready;
  bit ring_checking;
  logic [RECORD_BITS-1:0] ring_presented;
  logic [RECORD_BITS-1:0] ring_captured;
  int ring_edges_out_of_reset;
  bit ring_captured_running;
  int ring_captured_edge;
  int ring_captured_since_release;
  bit ring_counts_seen;
  int ring_release_edge;

  // reporting

  task automatic finish_run();
    if (load_latency_count > 0)
      $display("FIGURE load_latency %0d", max_load_latency);
    if (measure_stop_edge[1] > 0)
      $display("FIGURE wave_issue_cycles %0.3f",
               real'(measure_stop_edge[1] - measure_start_edge[1]) / real'(measure_count[1]));
    if (measure_stop_edge[2] > 0)
      $display("FIGURE permute_issue_cycles %0.3f",
               real'(measure_stop_edge[2] - measure_start_edge[2]) / real'(measure_count[2]));
    $display("%0d beats accepted, %0d returns and %0d ring packets checked", accepted_count, returns_checked,
             packets_checked);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    wait (1'b0);
  endtask

  // a case file that can't be used fails the run before any traffic
  task automatic setup_failed(string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // record scanning

  function automatic logic [3:0] kind_at(int index);
    return records[index][3:0];
  endfunction

  // next record of one of two kinds at or after index, or the END record
  function automatic int next_of(int index, logic [3:0] first, logic [3:0] second);
    int i;
    i = index;
    while (i < RECORDS - 1 && kind_at(i) != first && kind_at(i) != second && kind_at(i) != KIND_END)
      i++;
    return i;
  endfunction

  function automatic int return_reference(int index);
    return int'(records[index][95:64]);
  endfunction

  // a return is outstanding when its beat has been accepted
  function automatic bit return_outstanding();
    return kind_at(return_pointer) == KIND_RETURN && return_reference(return_pointer) < accepted_count;
  endfunction

  // clocks, started once the period is known

  task automatic run_clock();
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      edge_count++;
      #(period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  // resets, asserted a quarter period after the call and released a quarter period after a rising edge

  task automatic core_reset(int hold);
    #(period / 4.0);
    rst_n = 1'b0;
    core_held = 1'b1;
    reset_assert_edge = edge_count + 1;
    flush_below = accepted_count;
    count_base = accepted_count;
    repeat (hold) @(posedge clk);
    #(period / 4.0);
    rst_n = 1'b1;
    core_held = 1'b0;
    release_edge = edge_count;
    ready_high_from = 0;
    waiting_first_ready = 1'b1;
  endtask

  task automatic ring_reset(int hold);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b0;
    repeat (hold) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // core sampling, an eighth of a period before each rising edge

  always @(posedge clk) begin
    #(period * 0.875);
    sample_core(edge_count + 1);
  end

  task automatic sample_core(int edge_next);
    sample_ready(edge_next);
    sample_return(edge_next);
    sample_handshake(edge_next);
  endtask

  task automatic sample_ready(int edge_next);
    logic expected;
    if (core_held) begin
      if (req_ready !== 1'b0)
        fail("req_ready high while rst_n is low");
    end else if (waiting_first_ready) begin
      // released between edges 0 and 1: low up to edge 5, high from edge 6
      expected = edge_next >= release_edge + READY_RISE;
      if (req_ready !== expected)
        fail($sformatf("req_ready %b at edge %0d after rst_n rose, expected %b", req_ready, edge_next - release_edge,
                       expected));
      if (edge_next >= release_edge + READY_RISE)
        waiting_first_ready = 1'b0;
    end else if (!loose) begin
      expected = edge_next >= ready_high_from;
      if (req_ready !== expected)
        fail($sformatf("req_ready %b, expected %b (beat %0d accepted at edge %0d)", req_ready, expected,
                       accepted_count - 1, accepted_count > 0 ? accept_edge[accepted_count - 1] : 0));
    end
  endtask

  task automatic sample_handshake(int edge_next);
    if (req_valid !== 1'b1 || req_ready !== 1'b1)
      return;
    if (decoy) begin
      fail("a beat was taken while req_ready should have been low");
      return;
    end
    if (presented_index != accepted_count) begin
      fail($sformatf("beat %0d accepted twice", presented_index));
      return;
    end
    accept_edge[presented_index] = edge_next;
    replay_passes[presented_index] = presented_op[1] ? 0 : presented_passes - 1;
    accepted_count++;
    accepted = 1'b1;
    if ((presented_op == OP_LOAD || presented_op == OP_STORE) && presented_passes > 1)
      ready_high_from = edge_next + presented_passes + 2;
    else if (presented_op[1] && presented_beat)
      ready_high_from = edge_next + 3;
    for (int which = 1; which < 3; which++) begin
      if (measure_start_armed[which]) begin
        measure_start_edge[which] = edge_next;
        measure_start_armed[which] = 1'b0;
      end
      if (measure_stop_armed[which]) begin
        measure_stop_edge[which] = edge_next;
        measure_stop_armed[which] = 1'b0;
      end
    end
  endtask

  task automatic sample_return(int edge_next);
    int reference;
    // returns sampled up to edge r + 2 after rst_n falls are delivered, and from r + 3 on
    // every ret_* output is zero and the rest are lost; before the power-on reset has acted
    // the outputs are not judged
    if (edge_next == reset_assert_edge + RESET_RETURNS) begin
      while (kind_at(return_pointer) == KIND_RETURN && return_reference(return_pointer) < flush_below) begin
        reference = return_reference(return_pointer);
        if (checking && accept_edge[reference] + int'(records[return_pointer][103:96]) < edge_next)
          fail($sformatf("return of beat %0d due at edge %0d lost in the core reset", reference,
                         accept_edge[reference] + int'(records[return_pointer][103:96])));
        return_pointer = next_of(return_pointer + 2, KIND_RETURN, KIND_RETURN);
      end
      checking = 1'b1;
    end
    if (!checking || loose)
      return;

    if (ret_valid === 1'b1) begin
      if (!return_outstanding()) begin
        fail($sformatf("unexpected return, tag %02x beat %b mask %04x", ret_tag, ret_beat, ret_mask));
        return;
      end
      check_return(edge_next);
      return_pointer = next_of(return_pointer + 2, KIND_RETURN, KIND_RETURN);
      return;
    end

    if (ret_valid !== 1'b0 || ret_tag !== '0 || ret_beat !== 1'b0 || ret_mask !== '0 || ret_data !== '0)
      fail("ret_* not zero while ret_valid is low");
    if (return_outstanding()) begin
      reference = return_reference(return_pointer);
      if (edge_next > accept_edge[reference] + int'(records[return_pointer][103:96]) + MISSING_LIMIT) begin
        fail($sformatf("no return for beat %0d accepted at edge %0d", reference, accept_edge[reference]));
        return_pointer = next_of(return_pointer + 2, KIND_RETURN, KIND_RETURN);
      end
    end
  endtask

  task automatic check_return(int edge_next);
    logic [RECORD_BITS-1:0] expected;
    logic [511:0] data;
    logic [15:0] care;
    int reference;
    int latency;
    expected = records[return_pointer];
    data = records[return_pointer + 1][519:8];
    care = expected[63:48];
    reference = return_reference(return_pointer);
    latency = edge_next - accept_edge[reference];

    if (ret_tag !== expected[15:8] || ret_beat !== expected[16] || ret_mask !== expected[47:32])
      fail($sformatf("return of beat %0d: tag %02x beat %b mask %04x, expected %02x %b %04x", reference,
                     ret_tag, ret_beat, ret_mask, expected[15:8], expected[16], expected[47:32]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (!expected[32 + lane]) begin
        if (ret_data[32 * lane +: 32] !== '0)
          fail($sformatf("return of beat %0d: inactive lane %0d not zero (%08x)", reference, lane,
                         ret_data[32 * lane +: 32]));
      end else if (care[lane] && ret_data[32 * lane +: 32] !== data[32 * lane +: 32]) begin
        fail($sformatf("return of beat %0d: lane %0d %08x, expected %08x", reference, lane,
                       ret_data[32 * lane +: 32], data[32 * lane +: 32]));
      end
    end
    if (latency != int'(expected[103:96]))
      fail($sformatf("return of beat %0d after %0d cycles, expected %0d", reference, latency,
                     int'(expected[103:96])));
    returns_checked++;
    if (expected[17]) begin
      load_latency_count++;
      if (latency > max_load_latency)
        max_load_latency = latency;
    end
  endtask

  // core program

  // req_* may take any value while req_valid is low, and a beat that is not taken may change

  function automatic logic [31:0] noise_word();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  task automatic drive_noise();
    logic [31:0] word;
    word = noise_word();
    req_op = word[1:0];
    req_beat = word[2];
    req_tag = word[15:8];
    req_mask = word[31:16];
    word = noise_word();
    req_offset = word[15:0];
    for (int i = 0; i < 8; i++)
      req_addr[32 * i +: 32] = noise_word();
    for (int i = 0; i < 16; i++)
      req_data[32 * i +: 32] = noise_word();
  endtask

  task automatic idle_cycle();
    req_valid = 1'b0;
    if (noise)
      drive_noise();
    @(negedge clk);
  endtask

  task automatic present_beat();
    logic [RECORD_BITS-1:0] beat;
    logic [511:0] data;
    int waited;
    beat = records[core_pointer];
    core_pointer++;
    data = req_data;
    if (beat[4]) begin
      data = records[core_pointer][519:8];
      core_pointer++;
    end
    repeat (int'(beat[15:8])) idle_cycle();

    presented_index = int'(beat[95:64]);
    presented_op = beat[17:16];
    presented_beat = beat[18];
    presented_passes = int'(beat[63:59]);
    accepted = 1'b0;
    waited = 0;
    while (!accepted) begin
      // while req_ready is due to stay low, offer changing values in place of the beat
      decoy = noise && !loose && !core_held && !waiting_first_ready && edge_count + 1 < ready_high_from;
      if (decoy) begin
        drive_noise();
        req_valid = req_op[0];
      end else begin
        req_op = beat[17:16];
        req_beat = beat[18];
        req_tag = beat[26:19];
        req_offset = beat[42:27];
        req_mask = beat[58:43];
        req_addr = beat[351:96];
        req_data = data;
        req_valid = 1'b1;
      end
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("beat %0d not accepted after %0d cycles", presented_index, waited));
        finish_run();
      end
    end
    req_valid = 1'b0;
    decoy = 1'b0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (return_outstanding()) begin
      idle_cycle();
      waited++;
      if (waited > 200) begin
        fail("returns still outstanding after 200 idle cycles");
        return;
      end
    end
  endtask

  task automatic run_control();
    logic [RECORD_BITS-1:0] control;
    int first;
    int second;
    control = records[core_pointer];
    core_pointer++;
    first = int'(control[47:16]);
    second = int'(control[79:48]);
    case (int'(control[15:8]))
      WAIT: repeat (first) idle_cycle();
      CORE_RESET: begin
        fork
          automatic int hold = first;
          core_reset(hold);
        join_none
      end
      RING_RUN: begin
        while (ring_running || !ring_ready) idle_cycle();
        ring_running = 1'b1;
      end
      RING_WAIT: while (ring_running) idle_cycle();
      MARK: begin
        case (first)
          1: $display("FIGURE busy_start_ns %0.3f", $realtime);
          2: $display("FIGURE busy_end_ns %0.3f", $realtime);
          3: $display("FIGURE idle_start_ns %0.3f", $realtime);
          default: $display("FIGURE idle_end_ns %0.3f", $realtime);
        endcase
      end
      MEASURE_START: measure_start_armed[first] = 1'b1;
      MEASURE_STOP: begin
        measure_stop_armed[first] = 1'b1;
        measure_count[first] = second;
      end
      DRAIN: drain();
      NOISE: noise = first != 0;
      LOOSE: begin
        // a protocol violation leaves returns and req_ready undefined until the block drains,
        // but every beat must still be taken
        loose = first != 0;
        ready_high_from = 0;

        // The case's own violations are deliberate, so the request checks are off for
        // them unless +check_violations asks to see one fire.
        if (!check_violations && loose)
          $assertoff(0, u_request_checks);
        else if (!check_violations)
          $asserton(0, u_request_checks);
      end
      TEST_MODE: test_mode = first[0];
      default: fail($sformatf("unknown control %0d in the case file", int'(control[15:8])));
    endcase
  endtask

  task automatic run_core_program();
    forever begin
      case (kind_at(core_pointer))
        KIND_BEAT: present_beat();
        KIND_CONTROL: run_control();
        KIND_END: return;
        default: core_pointer++;
      endcase
    end
  endtask

  // ring program, driven on the falling edge and checked just before the next rising edge

  task automatic ring_idle();
    ring_in_valid = 1'b0;
    ring_presented = '0;
    ring_presented[3:0] = KIND_RING;
    ring_presented[138] = 1'b1;
  endtask

  initial begin : ring_program
    logic [RECORD_BITS-1:0] packet;
    bit driven;
    wait (ring_ready);
    forever begin
      @(negedge ring_clk);
      if (!ring_running) begin
        ring_idle();
        continue;
      end
      driven = 1'b0;
      while (!driven) begin
        ring_pointer = next_of(ring_pointer, KIND_RING, KIND_RING_CONTROL);
        packet = records[ring_pointer];
        if (packet[3:0] == KIND_RING) begin
          ring_in_valid = packet[4];
          ring_in_write = packet[5];
          ring_in_hop = packet[14:8];
          ring_in_addr = packet[31:24];
          ring_in_data = packet[71:40];
          ring_presented = packet;
          ring_pointer++;
          driven = 1'b1;
        end else if (packet[3:0] == KIND_RING_CONTROL && int'(packet[15:8]) == RING_RESET) begin
          fork
            automatic int hold = int'(packet[47:16]);
            ring_reset(hold);
          join_none
          ring_pointer++;
        end else begin
          if (packet[3:0] == KIND_END)
            fail("ring section without its end");
          else
            ring_pointer++;
          ring_idle();
          @(negedge ring_clk);
          ring_running = 1'b0;
          driven = 1'b1;
        end
      end
    end
  end

  always @(posedge ring_rst_n)
    ring_release_edge = edge_count;

  always @(posedge ring_clk) begin
    ring_captured = ring_presented;
    ring_captured_edge = edge_count;
    if (ring_rst_n !== 1'b1) begin
      ring_edges_out_of_reset = 0;
      ring_counts_seen = 1'b0;
    end else begin
      ring_edges_out_of_reset++;
    end
    ring_captured_running = ring_edges_out_of_reset >= RING_RESET_EDGES;
    ring_captured_since_release = ring_edges_out_of_reset;
    #(RING_PERIOD - 1.0);
    if (ring_checking)
      sample_ring();
  end

  task automatic sample_ring();
    logic [31:0] expected_data;
    expected_data = ring_captured[103:72];
    if (!ring_captured[6]) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid high with no packet due (hop %0d addr %02x data %08x)", ring_out_hop,
                       ring_out_addr, ring_out_data));
      else if (ring_captured[138] && ring_captured_running &&
               (ring_out_write !== 1'b0 || ring_out_hop !== '0 || ring_out_addr !== '0 || ring_out_data !== '0))
        fail("ring_out_* not zero while ring_out_valid is low");
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring packet lost: in hop %0d addr %02x write %b", ring_captured[14:8],
                     ring_captured[31:24], ring_captured[5]));
      return;
    end
    packets_checked++;
    if (ring_captured[104])
      expected_data = ring_out_data;
    if (ring_out_write !== ring_captured[7] || ring_out_hop !== ring_captured[22:16] ||
        ring_out_addr !== ring_captured[39:32] || ring_out_data !== expected_data)
      fail($sformatf("ring out write %b hop %0d addr %02x data %08x, expected %b %0d %02x %08x", ring_out_write,
                     ring_out_hop, ring_out_addr, ring_out_data, ring_captured[7], ring_captured[22:16],
                     ring_captured[39:32], expected_data));
    else if (ring_captured[104])
      check_count_reply();
  endtask

  // A counter read in traffic must return a count from the window, counted from the last
  // core reset, or zero while no snapshot has crossed since a ring reset. The replay
  // bounds take every pass that has surely issued and every pass of the accepted beats.
  task automatic check_count_reply();
    int window_edge;
    int issued;
    int low;
    int high;
    string name;
    window_edge = ring_captured_edge - int'(COUNT_WINDOW_RING_CYCLES * RING_PERIOD / period);
    if (window_edge < ring_release_edge)
      window_edge = ring_release_edge;
    window_edge -= COUNT_MARGIN_EDGES;
    low = 0;
    high = 0;
    for (int index = count_base; index < accepted_count && accept_edge[index] <= ring_captured_edge; index++) begin
      if (ring_captured[39:32] == BEATS_ADDR) begin
        high++;
        if (accept_edge[index] <= window_edge)
          low++;
      end else begin
        high += replay_passes[index];

        // pass k of a beat accepted at edge a issues at edge a + 1 + k
        issued = window_edge - accept_edge[index] - 1;
        if (issued > 1)
          low += issued - 1 < replay_passes[index] ? issued - 1 : replay_passes[index];
      end
    end

    name = ring_captured[39:32] == BEATS_ADDR ? "BEATS" : "REPLAYS";
    if ($isunknown(ring_out_data)) begin
      fail($sformatf("%s read unknown (%08x)", name, ring_out_data));
      return;
    end
    if (ring_out_data == 0 && !ring_counts_seen && ring_captured_since_release <= COUNT_WINDOW_RING_CYCLES)
      return;
    if (ring_out_data != 0)
      ring_counts_seen = 1'b1;
    if (int'(ring_out_data) < low || int'(ring_out_data) > high)
      fail($sformatf("%s read %0d at ring edge %0d after ring_rst_n rose, expected %0d to %0d", name,
                     ring_out_data, ring_captured_since_release, low, high));
  endtask

  // main

  initial begin : main
    int file;
    clk = 1'b0;
    ring_clk = 1'b0;
    edge_count = 0;
    period = 1.0;
    errors = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    req_valid = 1'b0;
    req_op = '0;
    req_beat = 1'b0;
    req_tag = '0;
    req_offset = '0;
    req_mask = '0;
    req_addr = '0;
    req_data = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_pointer = 1;
    presented_index = -1;
    presented_op = '0;
    presented_beat = 1'b0;
    presented_passes = 0;
    accepted = 1'b0;
    decoy = 1'b0;
    noise = 1'b1;
    loose = 1'b0;
    check_violations = $test$plusargs("check_violations");
    noise_state = 32'h2545F491;
    accepted_count = 0;
    count_base = 0;
    core_held = 1'b0;
    waiting_first_ready = 1'b0;
    release_edge = 0;
    ready_high_from = 0;
    checking = 1'b0;
    reset_assert_edge = 1 << 30;
    flush_below = 0;
    max_load_latency = 0;
    load_latency_count = 0;
    returns_checked = 0;
    packets_checked = 0;
    for (int which = 0; which < 3; which++) begin
      measure_start_armed[which] = 1'b0;
      measure_stop_armed[which] = 1'b0;
      measure_start_edge[which] = 0;
      measure_stop_edge[which] = 0;
      measure_count[which] = 1;
    end
    ring_pointer = 1;
    ring_running = 1'b0;
    ring_ready = 1'b0;
    ring_checking = 1'b0;
    ring_presented = '0;
    ring_captured = '0;
    ring_edges_out_of_reset = 0;
    ring_captured_running = 1'b0;
    ring_captured_edge = 0;
    ring_captured_since_release = 0;
    ring_counts_seen = 1'b0;
    ring_release_edge = 0;

    // Each run is one case file, tests/cases/NAME.hex for +test=NAME. The runs and the design
    // review findings that they cover:
    //   basic      every operation, broadcast, same-dword stores, address bits 1:0 (7),
    //              empty exec masks for every operation (12), permute protocol violations
    //   conflicts  beats of 1 to 16 passes followed at once by conflict-free loads (1), and
    //              every lane pair on two dwords one address bit apart
    //   gaps       idle gaps of 1 to 50 cycles before a beat (2)
    //   permutes   inactive and colliding lanes, stale registers read after a load left
    //              another word on the bank's SRAM output, offsets, and the sequence of
    //              finding 4, whose b0 outcome +revision=b0 checks
    //   ring       registers, hops for this node and for others (6), counters, FORCE_ON,
    //              traffic with test_mode opening every clock gate
    //   resets     core reset in mid-traffic with the root gates free to close (3), with
    //              req_valid held high across it (5), ring reset with core traffic
    //   counters   counter reads in traffic at every ring_clk edge after ring resets of
    //              two and sixteen cycles, each reply judged against the counts' window
    //   random     mixed traffic with core resets
    //   workload   figures, and the busy and idle windows whose activity the IR drop (11)
    //              and idle power checks use
    //   interleave two permutes' beats interleaved, not in sign-off's list; with
    //              +check_violations the request checks must stop the run
    // Findings 8, 9 and 10 concern area, pins and placement, which no simulation shows.
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if (!$value$plusargs("test=%s", test))
      setup_failed("no +test=NAME given");
    if (!$value$plusargs("revision=%s", revision))
      revision = "a0";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    case_file = {cases, "/", test, ".hex"};
    if (revision == "b0") begin
      file = $fopen({cases, "/", test, ".b0.hex"}, "r");
      if (file != 0) begin
        $fclose(file);
        case_file = {cases, "/", test, ".b0.hex"};
      end
    end
    file = $fopen(case_file, "r");
    if (file == 0)
      setup_failed({"case file ", case_file, " not found"});
    $fclose(file);
    $readmemh(case_file, records);
    if (kind_at(0) != KIND_HEADER || records[0][7:4] != 4'd1)
      setup_failed({case_file, " has no header record"});
    if (revision == "b0" && case_file == {cases, "/", test, ".hex"} && !records[0][8])
      setup_failed({case_file, " differs in revision b0 and has no b0 file"});
    if (kind_at(next_of(1, KIND_END, KIND_END)) != KIND_END)
      setup_failed({case_file, " has no END record"});
    watchdog_cycles = int'(records[0][47:16]);
    return_pointer = next_of(1, KIND_RETURN, KIND_RETURN);
    $display("test %s, revision %s, %s, clk period %0.3f ns", test, revision, case_file, period);

    // power-on resets of both domains
    fork
      run_clock();
      run_ring_clock();
      core_reset(50);
      begin
        #1.0;
        ring_rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD - 1.5);
        ring_checking = 1'b1;
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
        repeat (8) @(posedge ring_clk);
        ring_ready = 1'b1;
      end
      begin
        #(period * watchdog_cycles);
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    @(negedge clk);
    run_core_program();

    // end of the program: every return seen, every ring section run
    drain();
    while (ring_running) idle_cycle();
    repeat (16) idle_cycle();
    if (kind_at(return_pointer) != KIND_END)
      fail($sformatf("expected returns left over from beat %0d", return_reference(return_pointer)));
    if (kind_at(next_of(ring_pointer, KIND_RING, KIND_RING_CONTROL)) != KIND_END)
      fail("ring packets left over");
    finish_run();
  end

endmodule
