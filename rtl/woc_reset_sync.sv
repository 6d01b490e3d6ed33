// Two-flop synchronizer of the reset pin; the scan flops of the kit have no
// asynchronous reset, so assertion is synchronous too and takes two edges.
module woc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = !stage2;

endmodule
