// Write spine: both ingress lanes are registered at mid die, then each bank
// takes the lane addressed to it. The partner-bank rule means at most one lane
// matches a bank, so the select is an AND-OR.
module woc_write_xbar
  import woc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  write_lane_t       write_lane [2],
  output logic              bank_write_valid [BANKS],
  output logic [5:0]        bank_write_entry [BANKS],
  output logic [META_W-1:0] bank_write_meta [BANKS],
  output logic [DATA_W-1:0] bank_write_data [BANKS]
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // spine stage 1
  logic              lane_valid_q [2];
  logic [2:0]        lane_bank_q [2];
  logic [5:0]        lane_entry_q [2];
  logic [META_W-1:0] lane_meta_q [2];
  logic [DATA_W-1:0] lane_data_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst_q) begin
        lane_valid_q[lane] <= 1'b0;
      end else begin
        lane_valid_q[lane] <= write_lane[lane].valid;
      end
    end

    always_ff @(posedge clk) begin
      lane_bank_q[lane] <= write_lane[lane].bank;
      lane_entry_q[lane] <= write_lane[lane].entry;
      lane_meta_q[lane] <= write_lane[lane].meta;
      lane_data_q[lane] <= write_lane[lane].data;
    end
  end

  // per-bank select
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic select0;
    logic select1;

    assign select0 = lane_valid_q[0] && (lane_bank_q[0] == 3'(bank));
    assign select1 = lane_valid_q[1] && (lane_bank_q[1] == 3'(bank));

    assign bank_write_valid[bank] = select0 || select1;
    assign bank_write_entry[bank] = ({6{select0}} & lane_entry_q[0]) | ({6{select1}} & lane_entry_q[1]);
    assign bank_write_meta[bank] = ({META_W{select0}} & lane_meta_q[0]) | ({META_W{select1}} & lane_meta_q[1]);
    assign bank_write_data[bank] = ({DATA_W{select0}} & lane_data_q[0]) | ({DATA_W{select1}} & lane_data_q[1]);
  end

endmodule
