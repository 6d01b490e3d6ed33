// Termite-WOC top: pins and unit wiring
module termite_woc
  import woc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out,

  // west: GPU write requests
  input  logic              gpu0_req_valid,
  output logic              gpu0_req_ready,
  input  logic [1:0]        gpu0_req_attr,
  input  logic [5:0]        gpu0_req_stream,
  input  logic [LINE_W-1:0] gpu0_req_line,
  input  logic [1:0]        gpu0_req_sector,
  input  logic [7:0]        gpu0_req_mask,
  input  logic [DATA_W-1:0] gpu0_req_data,
  input  logic              gpu1_req_valid,
  output logic              gpu1_req_ready,
  input  logic [1:0]        gpu1_req_attr,
  input  logic [5:0]        gpu1_req_stream,
  input  logic [LINE_W-1:0] gpu1_req_line,
  input  logic [1:0]        gpu1_req_sector,
  input  logic [7:0]        gpu1_req_mask,
  input  logic [DATA_W-1:0] gpu1_req_data,

  // west: fence completions
  output logic              fence0_valid,
  output logic [5:0]        fence0_stream,
  output logic              fence1_valid,
  output logic [5:0]        fence1_stream,

  // east: link request channels
  output logic              link0_valid,
  output logic [1:0]        link0_opcode,
  output logic [8:0]        link0_tag,
  output logic [LINE_W-1:0] link0_line,
  output logic [1:0]        link0_sector,
  output logic [7:0]        link0_mask,
  output logic [DATA_W-1:0] link0_data,
  input  logic              link0_credit,
  output logic              link1_valid,
  output logic [1:0]        link1_opcode,
  output logic [8:0]        link1_tag,
  output logic [LINE_W-1:0] link1_line,
  output logic [1:0]        link1_sector,
  output logic [7:0]        link1_mask,
  output logic [DATA_W-1:0] link1_data,
  input  logic              link1_credit,

  // east: host grants and GO
  input  logic              host0_valid,
  input  logic              host0_grant,
  input  logic [8:0]        host0_tag,
  input  logic              host1_valid,
  input  logic              host1_grant,
  input  logic [8:0]        host1_tag,

  // north: AHB-Lite slave
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp
);

  // The chains are stitched in layout, which replaces this tie.
  assign scan_out = '0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;

  // reset
  logic rst;

  woc_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // unit nets
  write_lane_t       write_lane [2];
  order_req_t        order_req [2];
  entry_free_t       entry_free [2];
  fence_done_t       fence_done [2];
  logic              order_hold;
  logic              reserve_valid [2];
  logic [2:0]        reserve_bank [2];
  logic              bank_write_valid [BANKS];
  logic [5:0]        bank_write_entry [BANKS];
  logic [META_W-1:0] bank_write_meta [BANKS];
  logic [DATA_W-1:0] bank_write_data [BANKS];
  bank_read_t        bank_read [BANKS];
  read_lane_t        read_lane [2];
  pick_t             pick [2];
  link_head_t        link_head [2];
  logic              credit_return [2];
  entry_event_t      entry_event [2];
  retire_bcast_t     retire_bcast;
  release_bcast_t    release_bcast;
  host_msg_t         host_msg [2];
  logic [7:0]        bank_parked;
  woc_config_t       cfg;
  woc_events_t       events;

  // events of the ingress
  logic [1:0] ev_writes_in;
  logic [1:0] ev_fences_in;
  logic       ev_hold_cycle;
  logic       ev_bad_attr;

  // events of the scheduler
  logic [1:0] ev_writes_out;
  logic [1:0] ev_own_requests;
  logic       ev_credit_ovf;

  // events of the ordering engine
  logic [1:0] ev_fences_done;
  logic [1:0] ev_go_accepted;
  logic [1:0] ev_grant_accepted;
  logic       ev_bad_go;
  logic       ev_bad_grant;

  // west
  woc_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .gpu0_req_valid  (gpu0_req_valid),
    .gpu0_req_attr   (gpu0_req_attr),
    .gpu0_req_stream (gpu0_req_stream),
    .gpu0_req_line   (gpu0_req_line),
    .gpu0_req_sector (gpu0_req_sector),
    .gpu0_req_mask   (gpu0_req_mask),
    .gpu0_req_data   (gpu0_req_data),
    .gpu1_req_valid  (gpu1_req_valid),
    .gpu1_req_attr   (gpu1_req_attr),
    .gpu1_req_stream (gpu1_req_stream),
    .gpu1_req_line   (gpu1_req_line),
    .gpu1_req_sector (gpu1_req_sector),
    .gpu1_req_mask   (gpu1_req_mask),
    .gpu1_req_data   (gpu1_req_data),
    .entry_free      (entry_free),
    .order_hold      (order_hold),
    .fence_done      (fence_done),
    .gpu0_req_ready  (gpu0_req_ready),
    .gpu1_req_ready  (gpu1_req_ready),
    .fence0_valid    (fence0_valid),
    .fence0_stream   (fence0_stream),
    .fence1_valid    (fence1_valid),
    .fence1_stream   (fence1_stream),
    .write_lane      (write_lane),
    .order_req       (order_req),
    .ev_writes_in    (ev_writes_in),
    .ev_fences_in    (ev_fences_in),
    .ev_hold_cycle   (ev_hold_cycle),
    .ev_bad_attr     (ev_bad_attr)
  );

  // spine and banks
  woc_write_xbar u_write_xbar (
    .clk              (clk),
    .rst              (rst),
    .write_lane       (write_lane),
    .bank_write_valid (bank_write_valid),
    .bank_write_entry (bank_write_entry),
    .bank_write_meta  (bank_write_meta),
    .bank_write_data  (bank_write_data)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    woc_bank #(
      .BANK_ID (3'(bank))
    ) u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .write_valid (bank_write_valid[bank]),
      .write_entry (bank_write_entry[bank]),
      .write_meta  (bank_write_meta[bank]),
      .write_data  (bank_write_data[bank]),
      .pick        (pick),
      .bank_read   (bank_read[bank])
    );
  end

  woc_read_xbar u_read_xbar (
    .clk       (clk),
    .rst       (rst),
    .bank_read (bank_read),
    .read_lane (read_lane)
  );

  // east
  assign reserve_valid[0] = write_lane[0].valid;
  assign reserve_valid[1] = write_lane[1].valid;
  assign reserve_bank[0] = write_lane[0].bank;
  assign reserve_bank[1] = write_lane[1].bank;

  woc_sched u_sched (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .entry_event     (entry_event),
    .retire_bcast    (retire_bcast),
    .release_bcast   (release_bcast),
    .reserve_valid   (reserve_valid),
    .reserve_bank    (reserve_bank),
    .credit_return   (credit_return),
    .cfg             (cfg),
    .pick            (pick),
    .link_head       (link_head),
    .entry_free      (entry_free),
    .bank_parked     (bank_parked),
    .ev_writes_out   (ev_writes_out),
    .ev_own_requests (ev_own_requests),
    .ev_credit_ovf   (ev_credit_ovf)
  );

  assign host_msg[0].valid = host0_valid;
  assign host_msg[0].grant = host0_grant;
  assign host_msg[0].tag = host0_tag;
  assign host_msg[1].valid = host1_valid;
  assign host_msg[1].grant = host1_grant;
  assign host_msg[1].tag = host1_tag;

  woc_order u_order (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .order_req         (order_req),
    .host_msg          (host_msg),
    .bank_parked       (bank_parked),
    .entry_event       (entry_event),
    .retire_bcast      (retire_bcast),
    .release_bcast     (release_bcast),
    .order_hold        (order_hold),
    .fence_done        (fence_done),
    .ev_fences_done    (ev_fences_done),
    .ev_go_accepted    (ev_go_accepted),
    .ev_grant_accepted (ev_grant_accepted),
    .ev_bad_go         (ev_bad_go),
    .ev_bad_grant      (ev_bad_grant)
  );

  woc_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_lane     (read_lane),
    .link_head     (link_head),
    .link0_credit  (link0_credit),
    .link1_credit  (link1_credit),
    .link0_valid   (link0_valid),
    .link0_opcode  (link0_opcode),
    .link0_tag     (link0_tag),
    .link0_line    (link0_line),
    .link0_sector  (link0_sector),
    .link0_mask    (link0_mask),
    .link0_data    (link0_data),
    .link1_valid   (link1_valid),
    .link1_opcode  (link1_opcode),
    .link1_tag     (link1_tag),
    .link1_line    (link1_line),
    .link1_sector  (link1_sector),
    .link1_mask    (link1_mask),
    .link1_data    (link1_data),
    .credit_return (credit_return)
  );

  // north
  assign events.writes_in = ev_writes_in;
  assign events.fences_in = ev_fences_in;
  assign events.hold_cycle = ev_hold_cycle;
  assign events.bad_attr = ev_bad_attr;
  assign events.writes_out = ev_writes_out;
  assign events.own_requests = ev_own_requests;
  assign events.credit_ovf = ev_credit_ovf;
  assign events.fences_done = ev_fences_done;
  assign events.go_accepted = ev_go_accepted;
  assign events.grant_accepted = ev_grant_accepted;
  assign events.bad_go = ev_bad_go;
  assign events.bad_grant = ev_bad_grant;

  woc_ahb u_ahb (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .events        (events),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cfg           (cfg)
  );

endmodule
