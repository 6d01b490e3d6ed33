// Read spine: per channel, an AND-OR of the eight read-data registers into the
// spine stage 1 register. The scheduler picks distinct banks for the two
// channels, so at most one bank drives each channel in a cycle.
module woc_read_xbar
  import woc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  bank_read_t bank_read [BANKS],
  output read_lane_t read_lane [2]
);

  // Only the data path lives here and it needs no reset; the valid travels in
  // the scheduler's delay line.
  logic unused_rst;

  assign unused_rst = rst;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [META_W-1:0] merged_meta;
    logic [DATA_W-1:0] merged_data;

    always_comb begin
      merged_meta = '0;
      merged_data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_read[bank].valid && (bank_read[bank].channel == 1'(channel))) begin
          merged_meta = merged_meta | bank_read[bank].meta;
          merged_data = merged_data | bank_read[bank].data;
        end
      end
    end

    always_ff @(posedge clk) begin
      read_lane[channel].meta <= merged_meta;
      read_lane[channel].data <= merged_data;
    end
  end

endmodule
