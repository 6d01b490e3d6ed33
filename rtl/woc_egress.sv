// East output registers of the two link channels and the credit port registers
module woc_egress
  import woc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  read_lane_t        read_lane [2],
  input  link_head_t        link_head [2],
  input  logic              link0_credit,
  input  logic              link1_credit,
  output logic              link0_valid,
  output logic [1:0]        link0_opcode,
  output logic [8:0]        link0_tag,
  output logic [LINE_W-1:0] link0_line,
  output logic [1:0]        link0_sector,
  output logic [7:0]        link0_mask,
  output logic [DATA_W-1:0] link0_data,
  output logic              link1_valid,
  output logic [1:0]        link1_opcode,
  output logic [8:0]        link1_tag,
  output logic [LINE_W-1:0] link1_line,
  output logic [1:0]        link1_sector,
  output logic [7:0]        link1_mask,
  output logic [DATA_W-1:0] link1_data,
  output logic              credit_return [2]
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // east output registers
  logic              out_valid_q [2];
  logic [1:0]        out_opcode [2];
  logic [8:0]        out_tag [2];
  logic [LINE_W-1:0] out_line [2];
  logic [1:0]        out_sector [2];
  logic [7:0]        out_mask [2];
  logic [DATA_W-1:0] out_data [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic              out_clk;
    logic              ownership;
    logic [1:0]        opcode_q;
    logic [8:0]        tag_q;
    logic [LINE_W-1:0] line_q;
    logic [1:0]        sector_q;
    logic [7:0]        mask_q;
    logic [DATA_W-1:0] data_q;

    woc_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (link_head[channel].valid || rst_q),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge clk) begin
      if (rst_q) begin
        out_valid_q[channel] <= 1'b0;
      end else begin
        out_valid_q[channel] <= link_head[channel].valid;
      end
    end

    // An ownership request carries the publish's line only.
    assign ownership = (link_head[channel].opcode == OP_OWNERSHIP);

    always_ff @(posedge out_clk) begin
      opcode_q <= link_head[channel].opcode;
      tag_q <= {tracked_stream(read_lane[channel].meta[56:51]), link_head[channel].slot};
      line_q <= read_lane[channel].meta[40:0];
      sector_q <= read_lane[channel].meta[42:41];
      mask_q <= ownership ? 8'd0 : read_lane[channel].meta[50:43];
      data_q <= ownership ? '0 : read_lane[channel].data;
    end

    assign out_opcode[channel] = opcode_q;
    assign out_tag[channel] = tag_q;
    assign out_line[channel] = line_q;
    assign out_sector[channel] = sector_q;
    assign out_mask[channel] = mask_q;
    assign out_data[channel] = data_q;
  end

  // kind bits of the metadata are not sent
  logic unused_meta;

  assign unused_meta = ^{read_lane[0].meta[META_W-1:57], read_lane[1].meta[META_W-1:57]};

  assign link0_valid = out_valid_q[0];
  assign link0_opcode = out_opcode[0];
  assign link0_tag = out_tag[0];
  assign link0_line = out_line[0];
  assign link0_sector = out_sector[0];
  assign link0_mask = out_mask[0];
  assign link0_data = out_data[0];

  assign link1_valid = out_valid_q[1];
  assign link1_opcode = out_opcode[1];
  assign link1_tag = out_tag[1];
  assign link1_line = out_line[1];
  assign link1_sector = out_sector[1];
  assign link1_mask = out_mask[1];
  assign link1_data = out_data[1];

  // credit port registers, ignored in reset
  logic credit_q [2];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credit_q[0] <= 1'b0;
      credit_q[1] <= 1'b0;
    end else begin
      credit_q[0] <= link0_credit;
      credit_q[1] <= link1_credit;
    end
  end

  assign credit_return = credit_q;

endmodule
