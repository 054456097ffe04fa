// Revision b0 by force on the a0 RTL, for testbench runs outside sign-off

// No b0 netlist exists yet, so this module emulates the ECO by force. It keeps a copy of
// each bank's staging valid bit on the group's clock, by the ECO's rule, and with
// +eco_force it forces the return select's staging term to stage_read & valid, which is
// the gate that the ECO adds. It also checks that no SRAM read term of a group is set
// while a staging register is selected there, because gating the staging term would
// then pass the SRAM's last word in place of zero.

module lds_eco_force;

  bit emulate;
  logic [3:0][7:0] valid;
  int gated;

  initial begin
    emulate = $test$plusargs("eco_force");
    gated = 0;
  end

`define LDS_ECO_GROUP(g) \
  always @(posedge lds_tb.dut.u_bank_group``g``.clk) begin \
    if (!lds_tb.dut.u_bank_group``g``.rst_n_q) \
      valid[g] <= '0; \
    else \
      valid[g] <= (valid[g] & ~{8{lds_tb.dut.u_bank_group``g``.perm_first_q}}) | lds_tb.dut.u_bank_group``g``.stage_we_q; \
    if (|lds_tb.dut.u_bank_group``g``.stage_read && \
        |(lds_tb.dut.u_bank_group``g``.sram_lo_read | lds_tb.dut.u_bank_group``g``.sram_hi_read)) \
      $error("group %0d: staging read with SRAM read terms set (stage %b, low %b, high %b)", g, \
             lds_tb.dut.u_bank_group``g``.stage_read, lds_tb.dut.u_bank_group``g``.sram_lo_read, \
             lds_tb.dut.u_bank_group``g``.sram_hi_read); \
    if (emulate) \
      gated += $countones(lds_tb.dut.u_bank_group``g``.stage_read & ~valid[g]); \
  end \
  always @(lds_tb.dut.u_bank_group``g``.stage_read or valid[g]) begin \
    if (emulate) \
      force lds_tb.dut.u_bank_group``g``.u_return_select.stage_read = lds_tb.dut.u_bank_group``g``.stage_read & valid[g]; \
  end

  `LDS_ECO_GROUP(0)
  `LDS_ECO_GROUP(1)
  `LDS_ECO_GROUP(2)
  `LDS_ECO_GROUP(3)

`undef LDS_ECO_GROUP

  final begin
    if (emulate)
      $display("ECO by force: %0d staging terms gated off", gated);
  end

endmodule

bind lds_tb lds_eco_force u_eco_force ();
