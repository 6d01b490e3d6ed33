// One pending-write bank: a 64x256 data SRAM and a 64x64 register file that holds
// each entry's line, sector, mask and stream. A write waits one cycle in the write
// register and then goes into both macros. A pick for this bank addresses both
// macros straight from the pick bus, and the words reach the read-data register
// one cycle later.
module woc_bank
  import woc_pkg::*;
#(
  parameter logic [2:0] BANK_ID = 3'd0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic [5:0]         write_entry,
  input  logic [META_W-1:0]  write_meta,
  input  logic [DATA_W-1:0]  write_data,
  input  pick_t              pick [2],
  output bank_read_t         bank_read
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // write register
  logic              write_valid_q;
  logic [5:0]        write_entry_q;
  logic [META_W-1:0] write_meta_q;
  logic [DATA_W-1:0] write_data_q;
  logic              write_clk;

  woc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid || rst_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_entry_q <= write_entry;
    write_meta_q <= write_meta;
    write_data_q <= write_data;
  end

  // read decode from the two pick buses
  logic       read_hit0;
  logic       read_hit1;
  logic       read_valid;
  logic       read_channel;
  logic [5:0] read_entry;

  assign read_hit0 = pick[0].valid && (pick[0].bank == BANK_ID);
  assign read_hit1 = pick[1].valid && (pick[1].bank == BANK_ID);
  assign read_valid = read_hit0 || read_hit1;
  assign read_channel = read_hit1;
  assign read_entry = read_hit1 ? pick[1].entry : pick[0].entry;

  // data SRAM, write has priority
  logic [5:0]        sram_addr;
  logic [DATA_W-1:0] sram_rdata;

  assign sram_addr = write_valid_q ? write_entry_q : read_entry;

  woc_sram_64x256 u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_valid_q || read_valid),
    .we      (write_valid_q),
    .addr    (sram_addr),
    .wdata   (write_data_q),
    .rdata   (sram_rdata)
  );

  // entry metadata
  logic [META_W-1:0] rf_rdata;

  woc_rf_64x64 u_meta (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_valid_q),
    .write_addr   (write_entry_q),
    .write_data   (write_meta_q),
    .read_enable  (read_valid),
    .read_addr    (read_entry),
    .read_data    (rf_rdata)
  );

  // read-command register
  logic read_cmd_valid_q;
  logic read_cmd_channel_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_cmd_valid_q <= 1'b0;
    end else begin
      read_cmd_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_cmd_channel_q <= read_channel;
  end

  // read-data register
  logic read_clk;

  woc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_cmd_valid_q || rst_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  logic              read_valid_q;
  logic              read_channel_q;
  logic [META_W-1:0] read_meta_q;
  logic [DATA_W-1:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_cmd_valid_q;
    end
  end

  always_ff @(posedge read_clk) begin
    read_channel_q <= read_cmd_channel_q;
    read_meta_q <= rf_rdata;
    read_data_q <= sram_rdata;
  end

  assign bank_read.valid = read_valid_q;
  assign bank_read.channel = read_channel_q;
  assign bank_read.meta = read_meta_q;
  assign bank_read.data = read_data_q;

`ifndef SYNTHESIS
  // The reservation keeps reads off a bank whose write samples the SRAM.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(write_valid_q && (read_hit0 || read_hit1)))
        else $error("bank %0d: write and read meet at the SRAM", BANK_ID);
      assert (!(read_hit0 && read_hit1))
        else $error("bank %0d: both channels picked this bank", BANK_ID);
    end
  end
`endif

endmodule
