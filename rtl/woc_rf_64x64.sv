// Wrapper of the 64x64 register file, one write and one read port on one clock
module woc_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // Each port clock runs only in the cycles that use that port, because a clock edge costs the
  // macro the same energy whether or not it reads or writes.
  logic write_clk;
  logic read_clk;

  woc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  woc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ('1),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
