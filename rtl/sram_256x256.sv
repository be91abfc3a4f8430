module sram_256x256 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro is clocked only in cycles that access it. The gate stays shut in
  // shift, with its test enable tied low, because the macro is on no chain and
  // the shifting flip-flops would write it at random.
  logic clock_enable;
  logic macro_clock;

  assign clock_enable = ce & ~scan_en;

  clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(1'b0),
    .gclk(macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk(macro_clock),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
