// Wrapper of the 256x32 single-port epoch ring SRAM
module woc_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro clock runs only in cycles with ce set, because a clock edge costs the macro the
  // same energy whether or not it is enabled.
  logic macro_clk;

  woc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
