// SRAM wrapper: clock gated by the access enable

module lds_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic gclk;

  lds_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // test_mode opens the gate for shift, so the macro's own enables must be held off
  // while scan_en is high to keep shift from reading or writing the array.
  fakeram7_256x32 u_ram (
    .clk     (gclk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
