`timescale 1ns/1ps

// Dump of one power window of the workload run, bound into the testbench

module idle_power_window;

  real start_ns;
  real end_ns;
  string file;
  bit in_window;
  int edges;
  int beats;

  initial begin : window
    in_window = 1'b0;
    edges = 0;
    beats = 0;

    // Root gates forced open, for the check's failing runs, as with an enable tied high.
    // u_gate_group0 alone clocks one bank group in every idle cycle, and all five clock
    // every partition.
`ifdef TOP_NETLIST
    if ($test$plusargs("fault_root_gate") || $test$plusargs("fault_root_gates"))
      force lds_tb.dut.\u_gate_group0.u_icg .ENA = 1'b1;
    if ($test$plusargs("fault_root_gates")) begin
      force lds_tb.dut.\u_gate_group1.u_icg .ENA = 1'b1;
      force lds_tb.dut.\u_gate_group2.u_icg .ENA = 1'b1;
      force lds_tb.dut.\u_gate_group3.u_icg .ENA = 1'b1;
      force lds_tb.dut.\u_gate_stage.u_icg .ENA = 1'b1;
    end
`else
    if ($test$plusargs("fault_root_gate") || $test$plusargs("fault_root_gates"))
      force lds_tb.dut.u_gate_group0.u_icg.ENA = 1'b1;
    if ($test$plusargs("fault_root_gates")) begin
      force lds_tb.dut.u_gate_group1.u_icg.ENA = 1'b1;
      force lds_tb.dut.u_gate_group2.u_icg.ENA = 1'b1;
      force lds_tb.dut.u_gate_group3.u_icg.ENA = 1'b1;
      force lds_tb.dut.u_gate_stage.u_icg.ENA = 1'b1;
    end
`endif

    // The whole run needs no window.
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns))
      disable window;

    #(start_ns);
    if ($value$plusargs("window_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, lds_tb.dut);
    end
    in_window = 1'b1;
    #(end_ns - start_ns);
    in_window = 1'b0;
    $display("POWER WINDOW %0.3f %0.3f clock edges %0d, beats accepted %0d", start_ns, end_ns, edges, beats);

    // The dump ends with the window, so that its last time stamp is the window's end.
    if ($test$plusargs("window_file"))
      $finish;
  end

  always @(posedge lds_tb.clk) begin
    if (in_window) begin
      edges++;
      if (lds_tb.req_valid && lds_tb.req_ready)
        beats++;
    end
  end

endmodule

bind lds_tb idle_power_window u_power_window ();
