// Simulation model of the 256x32 single-port SRAM macro (not synthesized)
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [31:0] wd_in,
  input      [7:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);

  reg [31:0] mem [0:255];

  // A write replaces the word and leaves the read port as it was.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
