// AHB-Lite register slave: configuration, sticky status and event counters.
// Transfers take no wait states, so the read word is loaded into the output
// register at the end of the address phase, from the values the registers take at
// that edge; a read right behind a write thus returns the written value. A data
// phase that falls in reset is held with hreadyout low and completes once the
// reset ends.
module woc_ahb
  import woc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  woc_events_t events,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output woc_config_t cfg
);

  localparam logic [31:0] ID_VALUE = 32'h574F_4301;
  localparam logic [5:0] CREDITS_RESET = 6'd16;
  localparam logic [6:0] PARK_RESET = 7'd48;

  // word index of each register
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_LINK_CREDITS = 10'd1;
  localparam logic [9:0] INDEX_PARK_THRESHOLD = 10'd2;
  localparam logic [9:0] INDEX_STATUS = 10'd3;
  localparam logic [9:0] INDEX_COUNTER = 10'd4;
  localparam int COUNTERS = 8;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // address phase
  logic       address_accept;
  logic       phase_valid_q;
  logic       phase_write_q;
  logic [9:0] phase_index_q;
  logic       phase_valid_next;

  assign address_accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign phase_valid_next = ahb_hready ? address_accept : phase_valid_q;

  // The phase registers keep a pending transfer through the reset, so they have
  // no reset of their own. After power-up they become known on the first edge
  // with ahb_hready high, so the bus must hold it high while idle; a bus that
  // feeds ahb_hreadyout straight back leaves them unknown through the reset.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid_q <= address_accept;
      phase_write_q <= ahb_hwrite;
      phase_index_q <= ahb_haddr[11:2];
    end
  end

  // The data phase of the next cycle is stretched if that cycle is in reset, so
  // this register looks at rst rather than at its registered copy.
  logic hreadyout_q;

  always_ff @(posedge clk) begin
    hreadyout_q <= !(rst && phase_valid_next);
  end

  // data phase
  logic write_done;
  logic write_credits;
  logic write_park;
  logic write_status;

  assign write_done = phase_valid_q && phase_write_q && hreadyout_q;
  assign write_credits = write_done && (phase_index_q == INDEX_LINK_CREDITS);
  assign write_park = write_done && (phase_index_q == INDEX_PARK_THRESHOLD);
  assign write_status = write_done && (phase_index_q == INDEX_STATUS);

  // event port registers
  woc_events_t events_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  // LINK_CREDITS
  logic [5:0] credits0_q;
  logic [5:0] credits1_q;
  logic [5:0] credits0_next;
  logic [5:0] credits1_next;
  logic       credits_clk;

  assign credits0_next = rst_q ? CREDITS_RESET : (write_credits ? ahb_hwdata[5:0] : credits0_q);
  assign credits1_next = rst_q ? CREDITS_RESET : (write_credits ? ahb_hwdata[13:8] : credits1_q);

  woc_clock_gate u_credits_gate (
    .clk         (clk),
    .enable      (write_credits || rst_q),
    .test_enable (scan_en),
    .gated_clk   (credits_clk)
  );

  always_ff @(posedge credits_clk) begin
    credits0_q <= credits0_next;
    credits1_q <= credits1_next;
  end

  // The scheduler reloads its credit counters on this pulse, after a write and
  // in the first cycle out of reset.
  logic credits_load_q;

  always_ff @(posedge clk) begin
    credits_load_q <= (rst_q && !rst) || (!rst_q && write_credits);
  end

  // PARK_THRESHOLD
  logic [6:0] park_q;
  logic [6:0] park_next;
  logic       park_clk;

  assign park_next = rst_q ? PARK_RESET : (write_park ? ahb_hwdata[6:0] : park_q);

  woc_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (write_park || rst_q),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_q <= park_next;
  end

  // STATUS, write one to clear; a new event wins over a clear
  logic [3:0] status_q;
  logic [3:0] status_set;
  logic [3:0] status_clear;
  logic [3:0] status_next;
  logic       status_clk;

  assign status_set = {events_q.credit_ovf, events_q.bad_attr, events_q.bad_grant, events_q.bad_go};
  assign status_clear = write_status ? ahb_hwdata[3:0] : 4'd0;
  assign status_next = rst_q ? 4'd0 : ((status_q & ~status_clear) | status_set);

  woc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (write_status || (|status_set) || rst_q),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= status_next;
  end

  // event counters, in register order from WRITES_IN to HOLD_CYCLES
  logic [1:0]  counter_step [COUNTERS];
  logic [31:0] counter [COUNTERS];

  assign counter_step[0] = 2'(events_q.writes_in[0]) + 2'(events_q.writes_in[1]);
  assign counter_step[1] = 2'(events_q.writes_out[0]) + 2'(events_q.writes_out[1]);
  assign counter_step[2] = 2'(events_q.fences_in[0]) + 2'(events_q.fences_in[1]);
  assign counter_step[3] = 2'(events_q.fences_done[0]) + 2'(events_q.fences_done[1]);
  assign counter_step[4] = 2'(events_q.own_requests[0]) + 2'(events_q.own_requests[1]);
  assign counter_step[5] = 2'(events_q.go_accepted[0]) + 2'(events_q.go_accepted[1]);
  assign counter_step[6] = 2'(events_q.grant_accepted[0]) + 2'(events_q.grant_accepted[1]);
  assign counter_step[7] = 2'(events_q.hold_cycle);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    woc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((counter_step[index] != 2'd0) || rst_q),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst_q) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(counter_step[index]);
      end
    end

    assign counter[index] = count_q;
  end

  // read data
  logic [9:0]  read_index;
  logic        read_load;
  logic [31:0] read_word;
  logic [31:0] hrdata_q;

  assign read_index = ahb_hready ? ahb_haddr[11:2] : phase_index_q;
  assign read_load = ahb_hready ? (address_accept && !ahb_hwrite) : (phase_valid_q && !phase_write_q);

  always_comb begin
    case (read_index)
      INDEX_ID: read_word = ID_VALUE;
      INDEX_LINK_CREDITS: read_word = {18'd0, credits1_next, 2'd0, credits0_next};
      INDEX_PARK_THRESHOLD: read_word = {25'd0, park_next};
      INDEX_STATUS: read_word = {28'd0, status_next};
      INDEX_COUNTER + 10'd0: read_word = counter[0];
      INDEX_COUNTER + 10'd1: read_word = counter[1];
      INDEX_COUNTER + 10'd2: read_word = counter[2];
      INDEX_COUNTER + 10'd3: read_word = counter[3];
      INDEX_COUNTER + 10'd4: read_word = counter[4];
      INDEX_COUNTER + 10'd5: read_word = counter[5];
      INDEX_COUNTER + 10'd6: read_word = counter[6];
      INDEX_COUNTER + 10'd7: read_word = counter[7];
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      hrdata_q <= read_word;
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = 1'b0;

  assign cfg.credits0 = credits0_q;
  assign cfg.credits1 = credits1_q;
  assign cfg.credits_load = credits_load_q;
  assign cfg.park_threshold = park_q;

  // byte lanes, transfer size and the sequential hint do not matter to word registers
  logic unused_bus;

  assign unused_bus = ^{ahb_hsize, ahb_htrans[0], ahb_haddr[1:0], ahb_hwdata[31:14], ahb_hwdata[7]};

endmodule
