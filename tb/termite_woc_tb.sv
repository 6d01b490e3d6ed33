// Self-checking top-level testbench of termite_woc.
module termite_woc_tb;
  import woc_pkg::STREAMS;
  import woc_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ports of the block
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic gpu0_req_valid;
  logic gpu0_req_ready;
  logic [1:0] gpu0_req_attr;
  logic [5:0] gpu0_req_stream;
  logic [40:0] gpu0_req_line;
  logic [1:0] gpu0_req_sector;
  logic [7:0] gpu0_req_mask;
  logic [255:0] gpu0_req_data;
  logic gpu1_req_valid;
  logic gpu1_req_ready;
  logic [1:0] gpu1_req_attr;
  logic [5:0] gpu1_req_stream;
  logic [40:0] gpu1_req_line;
  logic [1:0] gpu1_req_sector;
  logic [7:0] gpu1_req_mask;
  logic [255:0] gpu1_req_data;

  logic fence0_valid;
  logic [5:0] fence0_stream;
  logic fence1_valid;
  logic [5:0] fence1_stream;

  logic link0_valid;
  logic [1:0] link0_opcode;
  logic [8:0] link0_tag;
  logic [40:0] link0_line;
  logic [1:0] link0_sector;
  logic [7:0] link0_mask;
  logic [255:0] link0_data;
  logic link0_credit;
  logic link1_valid;
  logic [1:0] link1_opcode;
  logic [8:0] link1_tag;
  logic [40:0] link1_line;
  logic [1:0] link1_sector;
  logic [7:0] link1_mask;
  logic [255:0] link1_data;
  logic link1_credit;

  logic host0_valid;
  logic host0_grant;
  logic [8:0] host0_tag;
  logic host1_valid;
  logic host1_grant;
  logic [8:0] host1_tag;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  termite_woc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .gpu0_req_valid(gpu0_req_valid),
    .gpu0_req_ready(gpu0_req_ready),
    .gpu0_req_attr(gpu0_req_attr),
    .gpu0_req_stream(gpu0_req_stream),
    .gpu0_req_line(gpu0_req_line),
    .gpu0_req_sector(gpu0_req_sector),
    .gpu0_req_mask(gpu0_req_mask),
    .gpu0_req_data(gpu0_req_data),
    .gpu1_req_valid(gpu1_req_valid),
    .gpu1_req_ready(gpu1_req_ready),
    .gpu1_req_attr(gpu1_req_attr),
    .gpu1_req_stream(gpu1_req_stream),
    .gpu1_req_line(gpu1_req_line),
    .gpu1_req_sector(gpu1_req_sector),
    .gpu1_req_mask(gpu1_req_mask),
    .gpu1_req_data(gpu1_req_data),
    .fence0_valid(fence0_valid),
    .fence0_stream(fence0_stream),
    .fence1_valid(fence1_valid),
    .fence1_stream(fence1_stream),
    .link0_valid(link0_valid),
    .link0_opcode(link0_opcode),
    .link0_tag(link0_tag),
    .link0_line(link0_line),
    .link0_sector(link0_sector),
    .link0_mask(link0_mask),
    .link0_data(link0_data),
    .link0_credit(link0_credit),
    .link1_valid(link1_valid),
    .link1_opcode(link1_opcode),
    .link1_tag(link1_tag),
    .link1_line(link1_line),
    .link1_sector(link1_sector),
    .link1_mask(link1_mask),
    .link1_data(link1_data),
    .link1_credit(link1_credit),
    .host0_valid(host0_valid),
    .host0_grant(host0_grant),
    .host0_tag(host0_tag),
    .host1_valid(host1_valid),
    .host1_grant(host1_grant),
    .host1_tag(host1_tag),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LINK_CREDITS = 12'h004;
  localparam logic [11:0] REG_PARK_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_WRITES_IN = 12'h010;
  localparam logic [11:0] REG_WRITES_OUT = 12'h014;
  localparam logic [11:0] REG_FENCES_IN = 12'h018;
  localparam logic [11:0] REG_FENCES_DONE = 12'h01C;
  localparam logic [11:0] REG_OWN_REQUESTS = 12'h020;
  localparam logic [11:0] REG_GO_COUNT = 12'h024;
  localparam logic [11:0] REG_GRANT_COUNT = 12'h028;
  localparam logic [11:0] REG_HOLD_CYCLES = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h574F_4301;
  localparam logic [31:0] LINK_CREDITS_RESET = 32'h0000_1010;
  localparam logic [31:0] PARK_THRESHOLD_RESET = 32'd48;

  localparam logic [3:0] STATUS_BAD_GO = 4'b0001;
  localparam logic [3:0] STATUS_BAD_GRANT = 4'b0010;
  localparam logic [3:0] STATUS_BAD_ATTR = 4'b0100;
  localparam logic [3:0] STATUS_CREDIT_OVF = 4'b1000;

  // The block is in reset from the third edge after rst_n falls to the third edge after it rises.
  // Ready is low from the first cycle of that, and the valids from the next, because a message can
  // still be leaving in the first cycle. rst_n changes at the falling edge, far from any edge that
  // samples it, so these counts are exact.
  localparam int RESET_READY_CYCLES = 3;
  localparam int RESET_VALID_CYCLES = 4;
  localparam int MINIMUM_RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 10;

  // cycle after acceptance in which an uncontended write can first be picked
  localparam int PICK_CYCLE = 4;

  localparam int ADDRESS_RANDOM = 0;
  localparam int ADDRESS_POOL = 1;
  localparam int ADDRESS_HOT_ALTERNATE = 2;
  localparam int ADDRESS_HOT_RANDOM = 3;
  localparam int ADDRESS_BANK = 4;
  localparam int ADDRESS_HOT_SECTOR = 5;

  class host_item;
    woc_request request;
    logic [8:0] tag;
    bit grant;
    longint due;
    bit released;
  endclass

  typedef struct {
    int gap;
    logic [1:0] attr;
    int stream;
    logic [40:0] line;
    logic [1:0] sector;
    logic [7:0] mask;
    int unsigned id;
  } directed_t;

  typedef struct {
    bit valid;
    bit other;
    bit idle_select;
    bit sequential;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int waits;
    int tag;
  } ahb_transfer_t;

  woc_ref_model model;
  event bench_tick;
  longint tick;
  string test_name;
  int seed;
  longint cycle_limit;

  // own random generator, so that every simulator repeats a run
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [40:0] random_line();
    return {random32(), random32()};
  endfunction

  // reset control and state
  int reset_request;
  bit reset_toggle;
  longint reset_fall;
  longint reset_rise;
  bit block_reset;
  bit judge_ready;
  bit judge_reset;
  bit ignore_outputs;

  // west sources
  directed_t directed[2][$];
  bit source_present[2];
  int source_gap[2];
  directed_t source_current[2];
  bit mix_enable[2];
  int mix_gap_percent[2];
  int mix_gap_max[2];
  int mix_publish_percent[2];
  int mix_fence_percent[2];
  int mix_reserved_percent[2];
  int mix_address[2];
  int mix_withdraw_percent[2];
  int mix_bank[2];
  int stream_list[2][$];
  logic [40:0] pool_line[64];
  logic [1:0] pool_sector[64];
  int pool_size;
  logic [40:0] hot_line;
  int unsigned next_id;
  bit ready_sample[2];
  bit ready_previous;

  // east link
  int credit_limit[2];
  int outstanding[2];
  longint credit_due[2][$];
  int credit_low;
  int credit_high;
  bit credit_toggle;
  bit credit_hold;
  int credit_inject[2];

  // host
  host_item host_pending[$];
  int go_low[64];
  int go_high[64];
  bit go_hold[64];
  bit go_reorder;
  int grant_low;
  int grant_high;
  bit grant_hold[64];
  logic [9:0] host_inject[$];
  logic [19:0] host_pair[$];

  // AHB master
  ahb_transfer_t ahb_queue[$];
  ahb_transfer_t ahb_address_phase;
  ahb_transfer_t ahb_data_phase;
  logic [31:0] ahb_result[int];
  longint ahb_done_cycle[int];
  int ahb_next_tag;
  logic [3:0] expected_status;
  logic [3:0] status_open;
  int expected_link_credits;

  // output fields seen in the last cycle
  logic [317:0] link_fields_last[2];
  logic [5:0] fence_stream_last[2];
  logic [31:0] hrdata_last;
  bit fields_judged_last;

  // statistics
  longint accepted_total;
  longint departed_total;
  longint ready_low_cycles;
  longint hold_count;
  longint ready_transitions;
  longint last_progress;
  longint stream_accepted[64];
  longint stream_departed[64];
  longint stream_max_latency[64];
  longint watch_depart[int unsigned];
  longint watch_accept[int unsigned];
  longint watch_own[int];
  longint last_go_tick[64];
  longint fence_done_tick[64];
  longint fence_done_count[64];

  // writes accepted and not yet sent, by hashed bank
  int bank_unsent[8];

  // every request of one stream ID, kept for the checks of a phase
  int watch_stream;
  woc_request watched[$];

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // clock from the period given on the command line
  real period_ns;

  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Every bench variable is set here, because gate-level runs fill uninitialised ones at random.
  initial begin
    model = new();
    tick = 0;
    cycle_limit = 80000;
    random_state = 64'h2545F4914F6CDD1D;
    reset_request = 0;
    reset_toggle = 0;
    reset_fall = 1;
    reset_rise = 1 + 12;
    block_reset = 1;
    judge_ready = 0;
    judge_reset = 0;
    ignore_outputs = 1;
    for (int port = 0; port < 2; port++) begin
      source_present[port] = 0;
      source_gap[port] = 0;
      mix_enable[port] = 0;
      mix_gap_percent[port] = 0;
      mix_gap_max[port] = 1;
      mix_publish_percent[port] = 0;
      mix_fence_percent[port] = 0;
      mix_reserved_percent[port] = 0;
      mix_address[port] = ADDRESS_RANDOM;
      mix_bank[port] = 0;
      mix_withdraw_percent[port] = 0;
      ready_sample[port] = 0;
      credit_limit[port] = 16;
      outstanding[port] = 0;
      credit_inject[port] = 0;
    end
    for (int stream = 0; stream < 64; stream++) begin
      go_low[stream] = 4;
      go_high[stream] = 4;
      go_hold[stream] = 0;
      grant_hold[stream] = 0;
      stream_accepted[stream] = 0;
      stream_departed[stream] = 0;
      stream_max_latency[stream] = 0;
      last_go_tick[stream] = -1;
      fence_done_tick[stream] = -1;
      fence_done_count[stream] = 0;
    end
    for (int bank = 0; bank < 8; bank++) bank_unsent[bank] = 0;
    watch_stream = -1;
    pool_size = 16;
    hot_line = '0;
    next_id = 1;
    ready_previous = 0;
    credit_low = 1;
    credit_high = 1;
    credit_toggle = 0;
    credit_hold = 0;
    go_reorder = 0;
    grant_low = 2;
    grant_high = 2;
    ahb_address_phase = '{default: 0};
    ahb_data_phase = '{default: 0};
    ahb_next_tag = 1;
    expected_status = 4'b0000;
    status_open = 4'b0000;
    expected_link_credits = LINK_CREDITS_RESET;
    accepted_total = 0;
    departed_total = 0;
    ready_low_cycles = 0;
    hold_count = 0;
    ready_transitions = 0;
    last_progress = 0;
    fields_judged_last = 0;
    hrdata_last = '0;

    rst_n = 1'b0;
    gpu0_req_valid = 1'b0;
    gpu1_req_valid = 1'b0;
    {gpu0_req_attr, gpu0_req_stream, gpu0_req_line, gpu0_req_sector, gpu0_req_mask, gpu0_req_data} = '0;
    {gpu1_req_attr, gpu1_req_stream, gpu1_req_line, gpu1_req_sector, gpu1_req_mask, gpu1_req_data} = '0;
    link0_credit = 1'b0;
    link1_credit = 1'b0;
    {host0_valid, host0_grant, host0_tag} = '0;
    {host1_valid, host1_grant, host1_tag} = '0;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata} = '0;
    ahb_hready = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // Every model runs at the falling edge. It samples the outputs that the block presents in this
  // cycle and drives the inputs for the coming rising edge, so no edge races another.

  function automatic void flush_for_reset();
    model.reset();
    for (int port = 0; port < 2; port++) begin
      directed[port].delete();
      source_present[port] = 0;
      source_gap[port] = 0;
      mix_enable[port] = 0;
      outstanding[port] = 0;
      credit_due[port].delete();
      credit_limit[port] = 16;
      credit_inject[port] = 0;
    end
    host_pending.delete();
    host_inject.delete();
    host_pair.delete();
    for (int bank = 0; bank < 8; bank++) bank_unsent[bank] = 0;
    watched.delete();
    expected_status = 4'b0000;
    status_open = 4'b0000;
    expected_link_credits = LINK_CREDITS_RESET;
    hold_count = 0;
  endfunction

  function automatic void reset_step();
    if (reset_request > 0 && !block_reset) begin
      reset_fall = tick;
      reset_rise = tick + reset_request;
      reset_request = 0;
      flush_for_reset();
    end
    rst_n = (tick >= reset_rise);
    block_reset = (tick >= reset_fall) && (tick <= reset_rise + 2);
    judge_ready = (tick >= reset_fall + RESET_READY_CYCLES) && (tick <= reset_rise + 2);
    judge_reset = (tick >= reset_fall + RESET_VALID_CYCLES) && (tick <= reset_rise + 2);
    ignore_outputs = (tick >= reset_fall) && (tick < reset_fall + RESET_VALID_CYCLES);
  endfunction

  function automatic void check_reset_outputs();
    bit waiting;
    if (judge_ready && (gpu0_req_ready !== 1'b0 || gpu1_req_ready !== 1'b0)) begin
      model.fail($sformatf("ready is %b%b in reset", gpu1_req_ready, gpu0_req_ready));
    end
    if (ignore_outputs) return;
    if (ahb_hresp !== 1'b0) model.fail($sformatf("ahb_hresp is %b", ahb_hresp));

    // hreadyout is high except while a transfer waits on the reset
    waiting = block_reset && ahb_data_phase.valid && !ahb_data_phase.other;
    if (ahb_hreadyout !== !waiting) begin
      model.fail($sformatf("ahb_hreadyout is %b %s", ahb_hreadyout,
                           waiting ? "while a transfer waits on the reset" : "with no transfer waiting on a reset"));
    end
    if (!judge_reset) return;
    if (link0_valid !== 1'b0 || link1_valid !== 1'b0) begin
      model.fail($sformatf("link valid is %b%b in reset", link1_valid, link0_valid));
    end
    if (fence0_valid !== 1'b0 || fence1_valid !== 1'b0) begin
      model.fail($sformatf("fence valid is %b%b in reset", fence1_valid, fence0_valid));
    end
  endfunction

  function automatic void fence_step();
    logic valid[2];
    logic [5:0] stream[2];
    valid[0] = fence0_valid;
    valid[1] = fence1_valid;
    stream[0] = fence0_stream;
    stream[1] = fence1_stream;
    if (ignore_outputs || judge_reset) return;
    for (int lane = 0; lane < 2; lane++) begin
      if (valid[lane] === 1'b1) begin
        model.fence_done(lane, int'(stream[lane]));
        fence_done_tick[stream[lane]] = tick;
        fence_done_count[stream[lane]]++;
        last_progress = tick;
      end else if (valid[lane] !== 1'b0) begin
        model.fail($sformatf("fence%0d_valid is unknown", lane));
      end
    end
  endfunction

  // The host answers with the tag that the message carried.
  function automatic void schedule_host(woc_request request, bit grant, logic [8:0] tag);
    host_item item = new();
    int low = grant ? grant_low : go_low[request.stream];
    int high = grant ? grant_high : go_high[request.stream];
    item.request = request;
    item.tag = tag;
    item.grant = grant;
    item.due = tick + random_range(low, high);
    item.released = 0;
    host_pending.push_back(item);
  endfunction

  function automatic void link_step();
    logic valid[2];
    logic [1:0] opcode[2];
    logic [8:0] tag[2];
    logic [40:0] line[2];
    logic [1:0] sector[2];
    logic [7:0] mask[2];
    logic [255:0] data[2];
    valid[0] = link0_valid;
    valid[1] = link1_valid;
    opcode[0] = link0_opcode;
    opcode[1] = link1_opcode;
    tag[0] = link0_tag;
    tag[1] = link1_tag;
    line[0] = link0_line;
    line[1] = link1_line;
    sector[0] = link0_sector;
    sector[1] = link1_sector;
    mask[0] = link0_mask;
    mask[1] = link1_mask;
    data[0] = link0_data;
    data[1] = link1_data;
    if (ignore_outputs || judge_reset) return;
    for (int channel = 0; channel < 2; channel++) begin
      if (valid[channel] === 1'b0) continue;
      if (valid[channel] !== 1'b1) begin
        model.fail($sformatf("link%0d_valid is unknown", channel));
        continue;
      end
      last_progress = tick;
      outstanding[channel]++;
      if (outstanding[channel] > credit_limit[channel]) begin
        model.fail($sformatf("channel %0d has %0d messages outstanding with %0d credits", channel,
                             outstanding[channel], credit_limit[channel]));
      end
      credit_due[channel].push_back(tick + random_range(credit_low, credit_high));
      if (opcode[channel] == 2'd0 || opcode[channel] == 2'd1) begin
        woc_request request = model.depart_write(channel, opcode[channel], tag[channel], line[channel],
                                                 sector[channel], mask[channel], data[channel], tick);
        if (request != null) begin
          longint latency = tick - request.accept_cycle;
          departed_total++;
          stream_departed[request.stream]++;
          bank_unsent[bank_of(request.line, request.sector)]--;
          if (latency > stream_max_latency[request.stream]) stream_max_latency[request.stream] = latency;
          if (watch_depart.exists(request.id)) watch_depart[request.id] = tick;
          schedule_host(request, 0, tag[channel]);
        end
      end else if (opcode[channel] == 2'd2) begin
        woc_request publish = model.depart_ownership(channel, tag[channel], line[channel], sector[channel],
                                                     mask[channel], data[channel]);
        if (publish != null) begin
          if (watch_own.exists(int'(publish.id))) watch_own[int'(publish.id)] = tick;
          schedule_host(publish, 1, tag[channel]);
        end
      end else begin
        model.fail($sformatf("channel %0d sends opcode 3", channel));
      end
    end
  endfunction

  // The output registers load only with a message, so outside reset every field holds while its
  // valid is low. The registers still load in the reset's last cycles, hence the margin after it.
  function automatic void hold_step();
    logic [317:0] link_fields[2];
    logic link_valid[2];
    logic [5:0] fence_stream[2];
    logic fence_valid[2];
    bit judged = !block_reset && tick > reset_rise + 6;
    bit read_phase = ahb_data_phase.valid && !ahb_data_phase.other && !ahb_data_phase.write;
    link_fields[0] = {link0_opcode, link0_tag, link0_line, link0_sector, link0_mask, link0_data};
    link_fields[1] = {link1_opcode, link1_tag, link1_line, link1_sector, link1_mask, link1_data};
    link_valid[0] = link0_valid;
    link_valid[1] = link1_valid;
    fence_stream[0] = fence0_stream;
    fence_stream[1] = fence1_stream;
    fence_valid[0] = fence0_valid;
    fence_valid[1] = fence1_valid;
    if (judged && fields_judged_last) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (link_valid[channel] === 1'b0 && link_fields[channel] !== link_fields_last[channel]) begin
          model.fail($sformatf("link%0d fields changed while link%0d_valid was low", channel, channel));
        end
        if (fence_valid[channel] === 1'b0 && fence_stream[channel] !== fence_stream_last[channel]) begin
          model.fail($sformatf("fence%0d_stream changed from %0d to %0d while fence%0d_valid was low", channel,
                               fence_stream_last[channel], fence_stream[channel], channel));
        end
      end
    end
    if (tick > 2 && !read_phase && ahb_hrdata !== hrdata_last) begin
      model.fail($sformatf("ahb_hrdata changed from 0x%08h to 0x%08h outside a read data phase", hrdata_last, ahb_hrdata));
    end
    link_fields_last = link_fields;
    fence_stream_last = fence_stream;
    hrdata_last = ahb_hrdata;
    fields_judged_last = judged;
  endfunction

  function automatic void credit_step();
    logic pulse[2];
    for (int channel = 0; channel < 2; channel++) begin
      pulse[channel] = 1'b0;
      if (block_reset) begin
        pulse[channel] = judge_reset && reset_toggle && chance(50);
        continue;
      end
      if (credit_inject[channel] > 0 && outstanding[channel] == 0) begin
        credit_inject[channel]--;
        pulse[channel] = 1'b1;
        expected_status |= STATUS_CREDIT_OVF;
        continue;
      end
      if (credit_hold || credit_due[channel].size() == 0) continue;
      if (credit_due[channel][0] > tick) continue;
      if (credit_toggle && tick[0]) continue;
      void'(credit_due[channel].pop_front());
      outstanding[channel]--;
      pulse[channel] = 1'b1;
    end
    link0_credit = pulse[0];
    link1_credit = pulse[1];
  endfunction

  function automatic void host_step();
    logic valid[2];
    logic grant[2];
    logic [8:0] tag[2];
    int sent = 0;
    for (int lane = 0; lane < 2; lane++) begin
      valid[lane] = 1'b0;
      grant[lane] = 1'b0;
      tag[lane] = random32();
    end
    if (block_reset) begin
      if (judge_reset && reset_toggle) begin
        for (int lane = 0; lane < 2; lane++) begin
          valid[lane] = chance(50);
          grant[lane] = chance(50);
        end
      end
    end else begin
      if (host_pair.size() > 0) begin
        logic [19:0] raw = host_pair.pop_front();
        valid[0] = 1'b1;
        grant[0] = raw[9];
        tag[0] = raw[8:0];
        valid[1] = 1'b1;
        grant[1] = raw[19];
        tag[1] = raw[18:10];
        sent = 2;
      end else if (host_inject.size() > 0) begin
        logic [9:0] raw = host_inject.pop_front();
        valid[0] = 1'b1;
        grant[0] = raw[9];
        tag[0] = raw[8:0];
        sent = 1;
      end
      while (sent < 2) begin
        int choice = -1;
        int candidates = 0;
        foreach (host_pending[position]) begin
          host_item item = host_pending[position];
          bit held = item.grant ? grant_hold[item.request.stream] : go_hold[item.request.stream];
          if (item.due > tick || (held && !item.released)) continue;
          candidates++;
          if (choice < 0) choice = position;
          else if (go_reorder) begin
            if (random_range(1, candidates) == 1) choice = position;
          end else if (item.due < host_pending[choice].due) begin
            choice = position;
          end
        end
        if (choice < 0) break;
        begin
          host_item item = host_pending[choice];
          host_pending.delete(choice);
          valid[sent] = 1'b1;
          grant[sent] = item.grant;
          tag[sent] = item.tag;
          if (item.grant) begin
            model.grant(item.request);
          end else begin
            model.observe(item.request);
            last_go_tick[item.request.tracker] = tick;
          end
          sent++;
        end
      end
      // a single message goes out on either port
      if (go_reorder && sent == 1 && chance(50)) begin
        valid[1] = valid[0];
        grant[1] = grant[0];
        tag[1] = tag[0];
        valid[0] = 1'b0;
      end
    end
    host0_valid = valid[0];
    host0_grant = grant[0];
    host0_tag = tag[0];
    host1_valid = valid[1];
    host1_grant = grant[1];
    host1_tag = tag[1];
  endfunction

  function automatic logic [40:0] line_for_bank(logic [40:0] line, logic [1:0] sector, int bank, output logic [1:0] sector_out);
    logic [2:0] change;
    logic [40:0] line_out;
    change = 3'(bank_of(line, sector)) ^ 3'(bank);
    sector_out = sector ^ change[1:0];
    line_out = line;
    line_out[0] = line[0] ^ change[2];
    return line_out;
  endfunction

  function automatic void generate_request(int port, output directed_t request);
    int roll;
    request.gap = 0;
    request.id = next_id;
    request.mask = random32();
    if (stream_list[port].size() == 0) request.stream = int'(random32() % 64);
    else request.stream = stream_list[port][random32() % stream_list[port].size()];
    roll = int'(random32() % 100);
    if (roll < mix_publish_percent[port]) request.attr = 2'd1;
    else if (roll < mix_publish_percent[port] + mix_fence_percent[port]) request.attr = 2'd2;
    else if (roll < mix_publish_percent[port] + mix_fence_percent[port] + mix_reserved_percent[port]) request.attr = 2'd3;
    else request.attr = 2'd0;
    case (mix_address[port])
      ADDRESS_POOL: begin
        int entry = int'(random32() % pool_size);
        request.line = pool_line[entry];
        request.sector = pool_sector[entry];
      end
      ADDRESS_HOT_ALTERNATE: begin
        // sectors 0 and 1 in even cycles and 2 and 3 in odd ones, so every hot bank is free every other cycle
        request.line = hot_line;
        request.sector = {tick[0], port[0]};
      end
      ADDRESS_HOT_RANDOM: begin
        request.line = hot_line;
        request.sector = random32();
      end
      ADDRESS_HOT_SECTOR: begin
        request.line = hot_line;
        request.sector = 2'd0;
      end
      ADDRESS_BANK: begin
        request.line = line_for_bank(random_line(), random32(), mix_bank[port], request.sector);
      end
      default: begin
        request.line = random_line();
        request.sector = random32();
      end
    endcase
    next_id++;
  endfunction

  function automatic void accept_request(int port, directed_t request);
    woc_request handle;
    handle = model.accept(port, request.attr, request.stream, request.line, request.sector, request.mask, request.id, tick);
    accepted_total++;
    stream_accepted[request.stream]++;
    if (request.attr != 2'd2) bank_unsent[bank_of(request.line, request.sector)]++;
    if (request.stream == watch_stream) watched.push_back(handle);
    last_progress = tick;
    if (request.attr == 2'd3) expected_status |= STATUS_BAD_ATTR;
    if (watch_accept.exists(request.id)) watch_accept[request.id] = tick;
  endfunction

  function automatic void source_step();
    logic ready[2];
    logic valid[2];
    directed_t shown[2];
    ready[0] = gpu0_req_ready;
    ready[1] = gpu1_req_ready;
    for (int port = 0; port < 2; port++) begin
      ready_sample[port] = (ready[port] === 1'b1);
      valid[port] = 1'b0;
      shown[port].attr = random32();
      shown[port].stream = int'(random32() % 64);
      shown[port].line = random_line();
      shown[port].sector = random32();
      shown[port].mask = random32();
      shown[port].id = random32();
      if (block_reset) begin
        source_present[port] = 0;
        if (judge_ready && reset_toggle) valid[port] = chance(50);
        continue;
      end
      if (!source_present[port]) begin
        if (source_gap[port] > 0) begin
          source_gap[port]--;
        end else if (directed[port].size() > 0) begin
          if (directed[port][0].gap > 0) begin
            directed[port][0].gap--;
          end else begin
            source_current[port] = directed[port].pop_front();
            source_present[port] = 1;
          end
        end else if (mix_enable[port]) begin
          generate_request(port, source_current[port]);
          source_present[port] = 1;
        end
      end
      // the fabric need not hold a request while ready is low
      if (source_present[port] && !(ready[port] !== 1'b1 && chance(mix_withdraw_percent[port]))) begin
        valid[port] = 1'b1;
        shown[port] = source_current[port];
      end
    end

    // outside reset both ports show the one ready register
    if (!block_reset) begin
      if (ready[0] !== ready[1]) model.fail($sformatf("gpu0_req_ready %b and gpu1_req_ready %b differ", ready[0], ready[1]));
      if (ready[0] !== 1'b1 && ready[0] !== 1'b0) model.fail("gpu0_req_ready is unknown");
      if (ready[0] !== 1'b1) begin
        ready_low_cycles++;
        hold_count++;
      end
      if (tick > reset_rise + 3 && ready[0] !== ready_previous) ready_transitions++;
      ready_previous = ready[0];
    end

    for (int port = 0; port < 2; port++) begin
      if (!block_reset && valid[port] && ready[port] === 1'b1) begin
        accept_request(port, source_current[port]);
        source_present[port] = 0;
        if (mix_enable[port] && directed[port].size() == 0 && chance(mix_gap_percent[port])) begin
          source_gap[port] = random_range(1, mix_gap_max[port]);
        end
      end
    end

    gpu0_req_valid = valid[0];
    gpu0_req_attr = shown[0].attr;
    gpu0_req_stream = shown[0].stream[5:0];
    gpu0_req_line = shown[0].line;
    gpu0_req_sector = shown[0].sector;
    gpu0_req_mask = shown[0].mask;
    gpu0_req_data = (valid[0] && shown[0].attr != 2'd2) ? data_of(shown[0].id) : {8{random32()}};
    gpu1_req_valid = valid[1];
    gpu1_req_attr = shown[1].attr;
    gpu1_req_stream = shown[1].stream[5:0];
    gpu1_req_line = shown[1].line;
    gpu1_req_sector = shown[1].sector;
    gpu1_req_mask = shown[1].mask;
    gpu1_req_data = (valid[1] && shown[1].attr != 2'd2) ? data_of(shown[1].id) : {8{random32()}};
  endfunction

  function automatic void ahb_complete(ahb_transfer_t transfer);
    if (transfer.other || transfer.idle_select) return;
    ahb_done_cycle[transfer.tag] = tick;
    if (transfer.write) begin
      ahb_result[transfer.tag] = transfer.wdata;
      if (transfer.address == REG_STATUS) expected_status &= ~transfer.wdata[3:0];
      if (transfer.address == REG_LINK_CREDITS) expected_link_credits = transfer.wdata & 32'h3F3F;
    end else begin
      ahb_result[transfer.tag] = ahb_hrdata;
    end
  endfunction

  function automatic void ahb_step();
    bit ready;
    // the bus's ready comes from the slave of the data phase in progress, and is high when idle
    if (!ahb_data_phase.valid) ready = 1'b1;
    else if (ahb_data_phase.other) ready = (ahb_data_phase.waits == 0);
    else ready = (ahb_hreadyout === 1'b1);

    if (!ahb_address_phase.valid && ahb_queue.size() > 0) ahb_address_phase = ahb_queue.pop_front();

    ahb_hready = ready;
    ahb_hsel = ahb_address_phase.valid && !ahb_address_phase.other;
    ahb_htrans = (ahb_address_phase.valid && !ahb_address_phase.idle_select) ? {1'b1, ahb_address_phase.sequential} : 2'b00;
    ahb_haddr = ahb_address_phase.valid ? ahb_address_phase.address : 12'(random32());
    ahb_hwrite = ahb_address_phase.valid ? ahb_address_phase.write : 1'b0;
    ahb_hsize = ahb_address_phase.valid ? ahb_address_phase.size : 3'd2;
    ahb_hwdata = (ahb_data_phase.valid && !ahb_data_phase.other) ? ahb_data_phase.wdata : 32'hFFFF_FFFF;

    if (ahb_data_phase.valid) begin
      if (ahb_data_phase.other && ahb_data_phase.waits > 0) ahb_data_phase.waits--;
      if (ready) begin
        ahb_complete(ahb_data_phase);
        ahb_data_phase.valid = 0;
      end
    end
    if (ready && ahb_address_phase.valid) begin
      if (!ahb_address_phase.idle_select) ahb_data_phase = ahb_address_phase;
      ahb_address_phase.valid = 0;
    end
  endfunction

  always @(negedge clk) begin
    tick++;
    model.now = tick;
    reset_step();
    check_reset_outputs();
    fence_step();
    link_step();
    hold_step();
    credit_step();
    host_step();
    source_step();
    ahb_step();
    if (!block_reset && (model.pending_writes() > 0 || model.pending_fences() > 0) && tick - last_progress > 3000) begin
      model.fail("no request accepted, sent or completed for 3000 cycles with work pending");
      model.dump_pending(8);
      last_progress = tick;
    end
    if (tick > cycle_limit) begin
      model.fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_bench();
    end
    if (model.errors >= ERROR_LIMIT) finish_bench();
    ->bench_tick;
  end

  // ---------------------------------------------------------------------------------------------
  // test tasks

  function automatic void finish_bench();
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(bench_tick);
  endtask

  // holds rst_n low for the given number of cycles and returns in the last cycle of the reset
  task automatic apply_reset(int cycles, bit toggle);
    while (block_reset) @(bench_tick);
    reset_toggle = toggle;
    reset_request = cycles;
    @(bench_tick);
    while (tick < reset_rise + 2) @(bench_tick);
  endtask

  function automatic void stop_sources();
    for (int port = 0; port < 2; port++) mix_enable[port] = 0;
  endfunction

  function automatic void mix_defaults();
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 0;
      mix_gap_percent[port] = 0;
      mix_gap_max[port] = 1;
      mix_publish_percent[port] = 0;
      mix_fence_percent[port] = 0;
      mix_reserved_percent[port] = 0;
      mix_address[port] = ADDRESS_RANDOM;
      stream_list[port].delete();
      mix_withdraw_percent[port] = 0;
    end
  endfunction

  function automatic void set_streams(int port, int first, int last, int step);
    stream_list[port].delete();
    for (int stream = first; stream <= last; stream += step) stream_list[port].push_back(stream);
  endfunction

  function automatic void set_go_delay(int low, int high);
    for (int stream = 0; stream < 64; stream++) begin
      go_low[stream] = low;
      go_high[stream] = high;
    end
  endfunction

  // Bank and bucket both fold every address bit once, so their parities are equal.
  function automatic logic [40:0] line_for_bank_bucket(int bank, int bucket, output logic [1:0] sector);
    logic [40:0] line;
    if (^3'(bank) != ^4'(bucket)) begin
      model.fail($sformatf("bench asks for bank %0d with bucket %0d, which no address has", bank, bucket));
      sector = 2'd0;
      return '0;
    end
    do begin
      line = line_for_bank(random_line(), random32(), bank, sector);
    end while (bucket_of(line, sector) != bucket);
    return line;
  endfunction

  // the k-th bucket, or a random bank, whose parity is given
  function automatic int bucket_of_parity(bit parity, int k);
    int bucket = -1;
    for (int count = 0; count <= k; count++) begin
      do bucket++; while (^4'(bucket) != parity);
    end
    return bucket;
  endfunction

  function automatic int bank_of_parity(bit parity);
    int bank;
    do bank = random_range(0, 7); while (^3'(bank) != parity);
    return bank;
  endfunction

  function automatic void make_bucket_pool();
    pool_size = 16;
    for (int entry = 0; entry < 16; entry++) begin
      pool_line[entry] = line_for_bank_bucket(bank_of_parity(^4'(entry)), entry, pool_sector[entry]);
    end
  endfunction

  function automatic void make_pool(int size);
    pool_size = size;
    for (int entry = 0; entry < 64; entry++) begin
      pool_line[entry] = random_line();
      pool_sector[entry] = random32();
    end
  endfunction

  function automatic bit idle();
    if (model.pending_writes() > 0 || model.pending_fences() > 0) return 0;
    if (host_pending.size() > 0 || host_inject.size() > 0 || host_pair.size() > 0) return 0;
    for (int port = 0; port < 2; port++) begin
      if (outstanding[port] > 0 || directed[port].size() > 0 || source_present[port]) return 0;
      if (mix_enable[port]) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit, string what);
    longint start = tick;
    stop_sources();
    while (!idle()) begin
      if (tick - start > limit) begin
        model.fail($sformatf("%s: work still pending %0d cycles after the sources stopped", what, limit));
        model.dump_pending(8);
        return;
      end
      @(bench_tick);
    end
    wait_cycles(4);
  endtask

  function automatic int ahb_post(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size);
    ahb_transfer_t transfer = '{default: 0};
    transfer.valid = 1;
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.tag = ahb_next_tag;
    ahb_next_tag++;
    ahb_queue.push_back(transfer);
    return transfer.tag;
  endfunction

  task automatic ahb_wait(int tag, output logic [31:0] result, output longint done);
    longint start = tick;
    result = '0;
    done = -1;
    while (!ahb_result.exists(tag)) begin
      if (tick - start > 200) begin
        model.fail($sformatf("AHB transfer %0d never completes", tag));
        return;
      end
      @(bench_tick);
    end
    result = ahb_result[tag];
    done = ahb_done_cycle[tag];
    ahb_result.delete(tag);
    ahb_done_cycle.delete(tag);
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] result);
    longint done;
    ahb_wait(ahb_post(write, address, wdata, size), result, done);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_transfer(0, address, '0, 3'd2, data);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, data, 3'd2, unused);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      model.fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // writes LINK_CREDITS while the link is idle, so that the counters and the link model agree
  task automatic configure_credits(int channel0, int channel1);
    drain(4000, "before a credit change");
    ahb_write(REG_LINK_CREDITS, {18'd0, 6'(channel1), 2'd0, 6'(channel0)});
    credit_limit[0] = channel0;
    credit_limit[1] = channel1;
    wait_cycles(4);
  endtask

  // Credits can rise while writes wait on zero credits, and the link model takes the new limit at once.
  task automatic raise_credits(int channel0, int channel1);
    credit_limit[0] = channel0;
    credit_limit[1] = channel1;
    ahb_write(REG_LINK_CREDITS, {18'd0, 6'(channel1), 2'd0, 6'(channel0)});
  endtask

  // counters and status against the bench's own totals since the last reset
  task automatic audit_registers(string what);
    logic [31:0] value;
    drain(4000, what);
    wait_cycles(16);
    expect_register(REG_WRITES_IN, 32'(model.writes_in), {what, " WRITES_IN"});
    expect_register(REG_WRITES_OUT, 32'(model.writes_out), {what, " WRITES_OUT"});
    expect_register(REG_FENCES_IN, 32'(model.fences_in), {what, " FENCES_IN"});
    expect_register(REG_FENCES_DONE, 32'(model.fences_done), {what, " FENCES_DONE"});
    expect_register(REG_OWN_REQUESTS, 32'(model.own_requests), {what, " OWN_REQUESTS"});
    expect_register(REG_GO_COUNT, 32'(model.gos), {what, " GO_COUNT"});
    expect_register(REG_GRANT_COUNT, 32'(model.grants), {what, " GRANT_COUNT"});
    ahb_read(REG_STATUS, value);
    if ((value & ~{28'd0, status_open}) !== {28'd0, expected_status & ~status_open}) begin
      model.fail($sformatf("%s STATUS reads 0x%08h, expected 0x%08h", what, value, expected_status));
    end
    expect_register(REG_LINK_CREDITS, expected_link_credits, {what, " LINK_CREDITS"});
    ahb_read(REG_HOLD_CYCLES, value);
    if (value != 32'(hold_count)) begin
      model.fail($sformatf("%s HOLD_CYCLES reads %0d, the bench counted %0d cycles with ready low", what, value, hold_count));
    end
  endtask

  function automatic int unsigned push_directed(int port, int gap, logic [1:0] attr, int stream, logic [40:0] line,
                                                logic [1:0] sector);
    directed_t request;
    request.gap = gap;
    request.attr = attr;
    request.stream = stream;
    request.line = line;
    request.sector = sector;
    request.mask = random32();
    request.id = next_id;
    next_id++;
    directed[port].push_back(request);
    return request.id;
  endfunction

  task automatic wait_until_departed(int unsigned id, int limit, string what);
    longint start = tick;
    while (watch_depart[id] < 0) begin
      if (tick - start > limit) begin
        model.fail($sformatf("%s: write id %0d did not leave within %0d cycles", what, id, limit));
        return;
      end
      @(bench_tick);
    end
  endtask

  function automatic void release_go(int unsigned id);
    foreach (host_pending[position]) begin
      if (!host_pending[position].grant && host_pending[position].request.id == id) begin
        host_pending[position].released = 1;
        host_pending[position].due = tick + 1;
      end
    end
  endfunction

  function automatic host_item take_host_item(int unsigned id, bit grant);
    foreach (host_pending[position]) begin
      if (host_pending[position].grant == grant && host_pending[position].request.id == id) begin
        host_item item = host_pending[position];
        host_pending.delete(position);
        return item;
      end
    end
    model.fail($sformatf("the host has no %s pending for id %0d", grant ? "grant" : "GO", id));
    return null;
  endfunction

  // two messages in one cycle, host0 first, with each request answered once in the model
  function automatic void send_pair(int unsigned first_id, bit first_grant, int unsigned second_id, bit second_grant);
    host_item first = take_host_item(first_id, first_grant);
    host_item second = (second_id == first_id && second_grant == first_grant) ? first : take_host_item(second_id, second_grant);
    logic [9:0] raw[2];
    if (first == null || second == null) return;
    foreach (raw[lane]) begin
      host_item item = lane ? second : first;
      raw[lane] = {item.grant, item.tag};
    end
    host_pair.push_back({raw[1], raw[0]});
    if (first.grant) model.grant(first.request);
    else model.observe(first.request);
    if (second != first) begin
      if (second.grant) model.grant(second.request);
      else model.observe(second.request);
    end
  endfunction

  // a grant sent by the host before the block asked for it
  function automatic void early_grant(int unsigned id, int stream, int slot);
    host_inject.push_back({1'b1, 6'(stream), 3'(slot)});
    model.grant(model.by_id[id]);
  endfunction


  // ---------------------------------------------------------------------------------------------
  // runs

  task automatic run_workload();
    longint in_start;
    longint out_start;
    longint in_count;
    longint out_count;
    int warm_up = 500;
    int window = 4000;
    int prefill = 48;
    void'($value$plusargs("warm_up=%d", warm_up));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("prefill=%d", prefill));
    if (prefill > warm_up) model.fail($sformatf("workload: prefill of %0d cycles is longer than the warm-up", prefill));
    mix_defaults();
    credit_low = 1;
    credit_high = 1;
    set_go_delay(24, 24);
    for (int port = 0; port < 2; port++) mix_enable[port] = 1;

    // The link keeps its credits at first, so the window starts with a standing backlog. After
    // that the link returns one credit a cycle per channel, oldest first. Each channel's 16 credits
    // are then overdue and a channel that sends every cycle never catches up, so the window runs
    // with about 15 credits in the link, each returned some 16 cycles after its message.
    credit_hold = 1;
    wait_cycles(prefill);
    credit_hold = 0;
    wait_cycles(warm_up - prefill);

    in_start = accepted_total;
    out_start = departed_total;
    $display("INFO workload window from cycle %0d (%0.1f ns) for %0d cycles, prefill %0d", tick, tick * period_ns,
             window, prefill);
    wait_cycles(window);
    in_count = accepted_total - in_start;
    out_count = departed_total - out_start;
    stop_sources();
    $display("INFO workload sectors in %0d out %0d in %0d cycles", in_count, out_count, window);
    $display("FIGURE in_sectors_per_cycle %0.4f", real'(in_count) / real'(window));
    $display("FIGURE out_sectors_per_cycle %0.4f", real'(out_count) / real'(window));
    if (in_count < 2 * window) model.fail($sformatf("workload accepts %0d sectors in %0d cycles", in_count, window));
    if (out_count < 2 * window) model.fail($sformatf("workload sends %0d sectors in %0d cycles", out_count, window));
    audit_registers("workload");
  endtask

  // The link withholds every credit for a while at full input. The banks take up the backlog, and
  // the GPU ports must never be held.
  task automatic run_link_stall();
    longint in_start;
    longint out_start;
    longint low_start;
    longint first_low = -1;
    int warm_up = 500;
    int stall = 80;
    int window = 4000;
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("window=%d", window));
    mix_defaults();
    credit_low = 1;
    credit_high = 1;
    set_go_delay(24, 24);
    for (int port = 0; port < 2; port++) mix_enable[port] = 1;
    wait_cycles(warm_up);

    low_start = ready_low_cycles;
    in_start = accepted_total;
    out_start = departed_total;
    $display("INFO link stall: no credits from cycle %0d for %0d cycles", tick, stall);
    credit_hold = 1;
    for (int cycle = 0; cycle < stall + window; cycle++) begin
      if (cycle == stall) credit_hold = 0;
      @(bench_tick);
      if (!ready_sample[0] && first_low < 0) first_low = tick;
    end
    stop_sources();
    $display("INFO link stall: sectors in %0d out %0d in %0d cycles (in %0.4f out %0.4f a cycle), ready low %0d cycles",
             accepted_total - in_start, departed_total - out_start, stall + window,
             real'(accepted_total - in_start) / real'(stall + window), real'(departed_total - out_start) / real'(stall + window),
             ready_low_cycles - low_start);
    if (ready_low_cycles > 0) begin
      model.fail($sformatf("link stall: ready was low for %0d cycles, first in cycle %0d", ready_low_cycles,
                           first_low >= 0 ? first_low : tick));
    end
    audit_registers("link stall");
  endtask

  task automatic run_latency();
    int latency[2][8];
    int largest = 0;
    int smallest = 1000;
    mix_defaults();
    set_go_delay(3, 3);
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 8; bank++) begin
        int unsigned id;
        logic [1:0] sector;
        logic [40:0] line = line_for_bank(random_line(), random32(), bank, sector);
        if (bank_of(line, sector) != bank) model.fail("bench bank selection is wrong");
        id = push_directed(port, 0, 2'd0, random_range(0, 63), line, sector);
        watch_accept[id] = -1;
        watch_depart[id] = -1;
        wait_until_departed(id, 100, "latency");
        latency[port][bank] = int'(watch_depart[id] - watch_accept[id]);
        $display("INFO latency port %0d bank %0d: %0d cycles", port, bank, latency[port][bank]);
        if (latency[port][bank] > largest) largest = latency[port][bank];
        if (latency[port][bank] < smallest) smallest = latency[port][bank];
        drain(200, "latency");
        wait_cycles(8);
      end
    end
    // The slower port gives the bank's figure. The pick is not visible at the ports, so pick to east is
    // the edge latency less the four cycles before an uncontended pick and the output register's cycle.
    for (int bank = 0; bank < 8; bank++) begin
      int worst = (latency[0][bank] > latency[1][bank]) ? latency[0][bank] : latency[1][bank];
      $display("LATENCY bank=%0d edge_cycles=%0d pick_to_east_cycles=%0d", bank, worst, worst - PICK_CYCLE - 1);
    end
    $display("FIGURE edge_latency_max_cycles %0d", largest);
    $display("FIGURE bank_latency_spread_cycles %0d", largest - smallest);
    if (largest > 9) model.fail($sformatf("assertion: edge latency %0d cycles is over the limit of 9", largest));
    if (largest != smallest) model.fail($sformatf("assertion: bank latency spread is %0d cycles", largest - smallest));
    audit_registers("latency");
  endtask

  // directed sequences from the test case file, grouped six words a request
  task automatic load_directed(string file);
    logic [43:0] words[0:599];
    int count;
    for (int index = 0; index < 600; index++) words[index] = '1;
    $readmemh(file, words);
    count = 0;
    for (int index = 0; index + 5 < 600; index += 6) begin
      if (&words[index]) break;
      void'(push_directed(int'(words[index + 1]), int'(words[index]), words[index + 2][1:0], int'(words[index + 3]),
                          words[index + 4][40:0], words[index + 5][1:0]));
      count++;
    end
    if (count == 0) model.fail($sformatf("no directed requests read from %s", file));
    $display("INFO %0d directed requests from %s", count, file);
  endtask

  // A fence waits behind a write that is held for a full bank, and nothing behind them may overtake.
  task automatic full_bank_fence(int bank, int write_stream, int fence_stream);
    logic [1:0] sector;
    logic [40:0] line;
    configure_credits(0, 0);
    for (int entry = 0; entry < 64; entry++) begin
      line = line_for_bank(random_line(), random32(), bank, sector);
      void'(push_directed(0, 0, 2'd0, 60, line, sector));
    end
    line = line_for_bank(random_line(), random32(), bank, sector);
    void'(push_directed(0, 0, 2'd0, write_stream, line, sector));
    void'(push_directed(1, 66, 2'd2, fence_stream, '0, 2'd0));
    void'(push_directed(1, 0, 2'd0, fence_stream, random_line(), random32()));
    void'(push_directed(0, 0, 2'd1, fence_stream, random_line(), random32()));
    wait_cycles(200);
    raise_credits(16, 16);
    drain(3000, "full bank");
  endtask

  // Both ports fill one bank with the link closed, each with its own half, so a port that hashed
  // to another bank would leave room there. The next write to the bank must then hold the ports.
  task automatic full_bank_both_ports();
    for (int bank = 0; bank < 8; bank++) begin
      int unsigned last_fill;
      int unsigned probe;
      logic [1:0] sector;
      logic [40:0] line;
      bit fell = 0;

      // one bank filled at one write a cycle, port 0 then port 1
      mix_defaults();
      configure_credits(0, 0);
      for (int entry = 0; entry < 64; entry++) begin
        int port = entry / 32;
        line = line_for_bank(random_line(), random32(), bank, sector);
        last_fill = push_directed(port, (entry == 32) ? 40 : 0, 2'd0, bank, line, sector);
        if (entry == 63) watch_accept[last_fill] = -1;
      end
      while (watch_accept[last_fill] < 0) begin
        if (!ready_sample[0]) begin
          model.fail($sformatf("full bank %0d: ready fell before its 64th entry was taken", bank));
          break;
        end
        @(bench_tick);
      end

      // one more write to the bank, then writes to other banks behind it
      line = line_for_bank(random_line(), random32(), bank, sector);
      probe = push_directed(bank % 2, 2, 2'd0, bank, line, sector);
      for (int extra = 0; extra < 8; extra++) begin
        line = line_for_bank(random_line(), random32(), (bank + 1 + extra % 7) % 8, sector);
        void'(push_directed(bank % 2, 0, 2'd0, bank, line, sector));
      end
      repeat (40) begin
        @(bench_tick);
        if (!ready_sample[0]) fell = 1;
      end
      if (!fell) model.fail($sformatf("full bank %0d: ready stayed high with 64 writes of both ports in the bank and a 65th behind them", bank));
      if (fell && ready_sample[0]) model.fail($sformatf("full bank %0d: ready rose again with no credit returned", bank));
      raise_credits(16, 16);
      drain(3000, $sformatf("full bank %0d from both ports", bank));
    end
    configure_credits(16, 16);
  endtask

  // A write whose earlier same-sector write was already observed is not held. In the first case
  // the signatures clear when the head's count reaches zero, before a publish closes the head. In
  // the second, behind a publish that closed the head, the group's signature clears when the
  // second epoch's count reaches zero with nothing charged early, so the bucket is gone before a
  // second publish closes that epoch, and a later write to the sector parks instead of waiting for
  // the head.
  task automatic signature_clearing();
    logic [1:0] sector;
    logic [1:0] publish_sector;
    logic [1:0] other_sector;
    logic [40:0] line = line_for_bank_bucket(2, 7, sector);
    logic [40:0] publish_line = line_for_bank_bucket(3, 9, publish_sector);
    logic [40:0] other_line = line_for_bank_bucket(4, 1, other_sector);
    int unsigned first;
    int unsigned publish;
    int unsigned held;
    int unsigned probe;
    mix_defaults();
    set_go_delay(2, 2);

    first = push_directed(0, 0, 2'd0, 24, line, sector);
    watch_depart[first] = -1;
    wait_until_departed(first, 60, "head signature");
    wait_cycles(12);
    grant_hold[24] = 1;
    publish = push_directed(0, 0, 2'd1, 24, publish_line, publish_sector);
    watch_own[int'(publish)] = -1;
    while (watch_own[int'(publish)] < 0) wait_cycles(1);
    probe = push_directed(1, 0, 2'd0, 24, line, sector);
    watch_depart[probe] = -1;
    wait_until_departed(probe, 40, "a write behind an observed write of its sector, beside a publish waiting for its grant");
    grant_hold[24] = 0;
    drain(400, "head signature");

    grant_hold[25] = 1;
    publish = push_directed(0, 0, 2'd1, 25, publish_line, publish_sector);
    first = push_directed(0, 0, 2'd0, 25, line, sector);
    watch_own[int'(publish)] = -1;
    watch_depart[first] = -1;
    wait_until_departed(first, 60, "second signature");
    wait_cycles(12);
    go_hold[25] = 1;
    held = push_directed(0, 0, 2'd0, 25, other_line, other_sector);
    watch_depart[held] = -1;
    wait_until_departed(held, 60, "second signature");
    void'(push_directed(0, 0, 2'd1, 25, publish_line, publish_sector));
    probe = push_directed(0, 0, 2'd0, 25, line, sector);
    watch_depart[probe] = -1;
    wait_cycles(20);
    grant_hold[25] = 0;
    watch_depart[publish] = -1;
    wait_until_departed(publish, 60, "second signature");
    release_go(publish);
    wait_until_departed(probe, 40, "a parked write whose sector's earlier write was observed, beside a held GO of the head");
    go_hold[25] = 0;
    drain(400, "second signature");

    // The reverse. A same-sector write behind an unobserved one must wait for its GO, while the
    // earlier write sits in the second epoch for many cycles, and while a retirement moves it from
    // position 2 to the second and then to the head.
    for (int step = 0; step < 2; step++) begin
      int stream = 22 + step;
      int unsigned release_first[$];
      go_hold[stream] = 1;
      grant_hold[stream] = 1;
      if (step == 0) begin
        publish = push_directed(0, 0, 2'd1, stream, publish_line, publish_sector);
        first = push_directed(0, 0, 2'd0, stream, line, sector);
        watch_depart[first] = -1;
        wait_until_departed(first, 60, "held signature");
        wait_cycles(30);
        void'(push_directed(0, 0, 2'd1, stream, random_line(), random32()));
      end else begin
        held = push_directed(0, 0, 2'd0, stream, other_line, other_sector);
        void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
        release_first.push_back(push_directed(0, 0, 2'd0, stream, other_line, other_sector));
        publish = push_directed(0, 0, 2'd1, stream, publish_line, publish_sector);
        first = push_directed(0, 0, 2'd0, stream, line, sector);
        void'(push_directed(0, 0, 2'd1, stream, random_line(), random32()));
        watch_depart[held] = -1;
        watch_depart[first] = -1;
        foreach (release_first[index]) watch_depart[release_first[index]] = -1;
        wait_until_departed(held, 60, "held signature");
        release_go(held);
        wait_until_departed(first, 60, "held signature");
        foreach (release_first[index]) begin
          wait_until_departed(release_first[index], 60, "held signature");
          release_go(release_first[index]);
        end
      end
      probe_after_publish(stream, publish, line, sector);
      release_go(first);
      go_hold[stream] = 0;
      drain(400, "held signature");
    end
  endtask

  // A publish stamped in the cycle in which the head's count falls to zero, or into an empty head,
  // must keep its bucket in sig_old, because the clear of that cycle waits for a cycle without a
  // stamp. The head write's GO is sent from one cycle before the publish's acceptance to six after
  // it, on a tracker each, and on one more tracker the head is empty. A write to the publish's
  // sector follows at once and must wait for the publish's GO, which waits for a held grant.
  task automatic publish_in_clear_cycle();
    logic [1:0] sector;
    logic [1:0] head_sector;
    logic [40:0] line;
    logic [40:0] head_line;
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 2;
    for (int offset = -2; offset <= 6; offset++) begin
      int stream = offset + 2;
      int unsigned head = 0;
      int unsigned publish;
      int unsigned probe;
      line = line_for_bank_bucket(bank_of_parity(1'b1), 13, sector);
      head_line = line_for_bank_bucket(bank_of_parity(1'b0), 5, head_sector);
      go_hold[stream] = 1;
      grant_hold[stream] = 1;
      if (offset >= -1) begin
        head = push_directed(0, 0, 2'd0, stream, head_line, head_sector);
        watch_depart[head] = -1;
        wait_until_departed(head, 60, "publish in a clear cycle");
        wait_cycles(4);
      end
      publish = push_directed(0, 0, 2'd1, stream, line, sector);
      probe = push_directed(0, 0, 2'd0, stream, line, sector);
      watch_accept[publish] = -1;
      watch_depart[publish] = -1;
      watch_depart[probe] = -1;
      if (offset == -1) begin
        host_item item = take_host_item(head, 0);
        if (item != null) begin
          host_inject.push_back({1'b0, item.tag});
          model.observe(item.request);
        end
      end
      while (watch_accept[publish] < 0) @(bench_tick);
      if (offset >= 0) begin
        host_item item;
        wait_cycles(offset);
        item = take_host_item(head, 0);
        if (item != null) begin
          host_inject.push_back({1'b0, item.tag});
          model.observe(item.request);
        end
      end
      wait_cycles(40);
      if (watch_depart[probe] >= 0) begin
        model.fail($sformatf("publish in a clear cycle: tracker %0d, head GO at offset %0d: a write to the publish's sector left in cycle %0d, before the publish",
                             stream, offset, watch_depart[probe]));
      end
      grant_hold[stream] = 0;
      wait_until_departed(publish, 60, "publish in a clear cycle");
      go_hold[stream] = 0;
      release_tracker_gos(stream);
      drain(400, "publish in a clear cycle");
    end
  endtask

  // The group clear takes n, the old depth and the early flag after the cycle's retirement. Behind
  // data D and a publish at n = 1, a write W to sector A joins the second. When the head retires,
  // W is in the new head with its GO held and the old depth falls to 0, so A must stay in
  // sig_group. A publish to another line and a second write to A follow, and the second write must
  // wait for W's GO.
  task automatic group_clear_after_retirement(int stream);
    logic [1:0] sector;
    logic [1:0] data_sector;
    logic [1:0] publish_sector;
    logic [1:0] second_publish_sector;
    logic [40:0] line = line_for_bank_bucket(bank_of_parity(1'b0), 6, sector);
    logic [40:0] data_line = line_for_bank_bucket(bank_of_parity(1'b1), 1, data_sector);
    logic [40:0] publish_line = line_for_bank_bucket(bank_of_parity(1'b0), 9, publish_sector);
    logic [40:0] second_publish_line = line_for_bank_bucket(bank_of_parity(1'b0), 12, second_publish_sector);
    int unsigned data;
    int unsigned publish;
    int unsigned write;
    int unsigned probe;
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 2;
    go_hold[stream] = 1;

    data = push_directed(0, 0, 2'd0, stream, data_line, data_sector);
    publish = push_directed(0, 0, 2'd1, stream, publish_line, publish_sector);
    write = push_directed(0, 0, 2'd0, stream, line, sector);
    watch_depart[data] = -1;
    watch_depart[publish] = -1;
    watch_depart[write] = -1;
    wait_until_departed(write, 60, "group clear after a retirement");
    wait_until_departed(data, 60, "group clear after a retirement");
    release_go(data);
    wait_until_departed(publish, 60, "group clear after a retirement");
    release_go(publish);
    wait_cycles(20);

    void'(push_directed(0, 0, 2'd1, stream, second_publish_line, second_publish_sector));
    probe = push_directed(0, 0, 2'd0, stream, line, sector);
    watch_depart[probe] = -1;
    wait_cycles(40);
    if (watch_depart[probe] >= 0) begin
      model.fail($sformatf("group clear after a retirement: a write to sector A left in cycle %0d, before the GO of the write to A in the head",
                           watch_depart[probe]));
    end
    go_hold[stream] = 0;
    release_tracker_gos(stream);
    drain(400, "group clear after a retirement");
  endtask

  // releases a held publish and its GO, then sends a write to the held write's sector, which must
  // not leave until that write's GO (the model checks it)
  task automatic probe_after_publish(int stream, int unsigned publish, logic [40:0] line, logic [1:0] sector);
    int unsigned probe;
    grant_hold[stream] = 0;
    watch_depart[publish] = -1;
    wait_until_departed(publish, 100, "held signature");
    release_go(publish);
    wait_cycles(12);
    probe = push_directed(1, 0, 2'd0, stream, line, sector);
    watch_depart[probe] = -1;
    wait_cycles(40);
    if (watch_depart[probe] >= 0) model.fail("a write left before the GO of an earlier write to its sector in another epoch");
  endtask

  // The head's signature clears when its count falls from one to zero, on every tracker at once. A
  // probe behind the observed write of its sector leaves while the head waits for its grant.
  task automatic head_signature_every_tracker();
    logic [40:0] line[STREAMS];
    logic [1:0] sector[STREAMS];
    int unsigned first[STREAMS];
    int unsigned publish[STREAMS];
    int unsigned probe[STREAMS];
    logic [1:0] publish_sector;
    longint start;
    mix_defaults();
    set_go_delay(2, 2);
    for (int stream = 0; stream < STREAMS; stream++) begin
      line[stream] = random_line();
      sector[stream] = random32();
      first[stream] = push_directed(stream % 2, 0, 2'd0, stream, line[stream], sector[stream]);
      watch_depart[first[stream]] = -1;
    end
    for (int stream = 0; stream < STREAMS; stream++) wait_until_departed(first[stream], 200, "head signature on every tracker");
    wait_cycles(12);
    for (int stream = 0; stream < STREAMS; stream++) begin
      grant_hold[stream] = 1;
      publish_sector = random32();
      publish[stream] = push_directed(stream % 2, 0, 2'd1, stream,
                                      line_other_bucket(publish_sector, line[stream], sector[stream], line[stream], sector[stream]),
                                      publish_sector);
      watch_own[int'(publish[stream])] = -1;
    end
    start = tick;
    for (int stream = 0; stream < STREAMS; stream++) begin
      while (watch_own[int'(publish[stream])] < 0 && tick - start < 300) wait_cycles(1);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      probe[stream] = push_directed(stream % 2, 0, 2'd0, stream, line[stream], sector[stream]);
      watch_depart[probe[stream]] = -1;
    end
    wait_cycles(80);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (watch_depart[probe[stream]] < 0) begin
        model.fail($sformatf("tracker %0d: a write behind an observed write of its sector waited for the head's grant", stream));
      end
      grant_hold[stream] = 0;
    end
    drain(2000, "head signature on every tracker");
  endtask

  // The head's count falls to zero in the cycle before another write joins the head, so the
  // signature must clear in that one cycle. The GO is sent in the cycle after the second write's
  // acceptance, which puts it one cycle ahead of the write's stamping.
  task automatic head_count_edge_every_tracker();
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 2;
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [40:0] line = random_line();
      logic [1:0] sector = random32();
      logic [1:0] other_sector = random32();
      logic [1:0] publish_sector = random32();
      int unsigned first;
      int unsigned probe;
      go_hold[stream] = 1;
      grant_hold[stream] = 1;
      first = push_directed(0, 0, 2'd0, stream, line, sector);
      watch_depart[first] = -1;
      wait_until_departed(first, 60, "head count edge");
      wait_cycles(4);
      void'(push_directed(0, 0, 2'd0, stream, line_other_bucket(other_sector, line, sector, line, sector), other_sector));
      wait_cycles(1);
      release_go(first);
      void'(push_directed(0, 0, 2'd1, stream, line_other_bucket(publish_sector, line, sector, line, sector), publish_sector));
      probe = push_directed(0, 0, 2'd0, stream, line, sector);
      watch_depart[probe] = -1;
      wait_cycles(40);
      if (watch_depart[probe] < 0) begin
        model.fail($sformatf("tracker %0d: a write behind an observed write of its sector waited for the head", stream));
      end
      go_hold[stream] = 0;
      grant_hold[stream] = 0;
    end
    drain(2000, "head count edge");
  endtask

  // Two writes of the second epoch wait for their GOs, and then a publish closes that epoch and a
  // write to the first one's sector follows. When the head retires, that write's epoch becomes
  // the second, and it must still wait for the GO of the earlier write (the model checks it).
  task automatic second_signature_every_tracker();
    logic [40:0] line[STREAMS];
    logic [1:0] sector[STREAMS];
    int unsigned head[STREAMS];
    int unsigned pair[STREAMS][2];
    logic [40:0] head_line;
    logic [1:0] head_sector;
    logic [1:0] other_sector;
    longint start;
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 4;
    for (int stream = 0; stream < STREAMS; stream++) begin
      int port = stream % 2;
      go_hold[stream] = 1;
      grant_hold[stream] = 1;
      head_line = random_line();
      head_sector = random32();
      sector[stream] = random32();
      other_sector = random32();
      line[stream] = line_other_bucket(sector[stream], head_line, head_sector, head_line, head_sector);
      head[stream] = push_directed(port, 0, 2'd1, stream, head_line, head_sector);
      pair[stream][0] = push_directed(port, 0, 2'd0, stream, line[stream], sector[stream]);
      pair[stream][1] = push_directed(port, 0, 2'd0, stream, line_other_bucket(other_sector, head_line, head_sector, head_line,
                                                                               head_sector), other_sector);
      watch_depart[head[stream]] = -1;
      watch_depart[pair[stream][0]] = -1;
      watch_depart[pair[stream][1]] = -1;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_departed(pair[stream][0], 200, "second signature on every tracker");
      wait_until_departed(pair[stream][1], 200, "second signature on every tracker");
    end
    wait_cycles(10);
    for (int stream = 0; stream < STREAMS; stream++) begin
      void'(push_directed(stream % 2, 0, 2'd1, stream, random_line(), random32()));
      void'(push_directed(stream % 2, 0, 2'd0, stream, line[stream], sector[stream]));
    end
    wait_cycles(40);
    for (int stream = 0; stream < STREAMS; stream++) grant_hold[stream] = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_departed(head[stream], 200, "second signature on every tracker");
      release_go(head[stream]);
    end
    wait_cycles(60);
    for (int stream = 0; stream < STREAMS; stream++) go_hold[stream] = 0;
    drain(2000, "second signature on every tracker");
  endtask

  // A write that joins an empty head on lane 1, beside a write of another tracker on lane 0. Its
  // sector must stay in the head's signature, so a same-sector write behind the publish that
  // follows waits for its GO (the model checks it). Each half of the trackers takes its lane 0
  // writes from the other half, whose heads must be empty again when their turn comes.
  task automatic lane_one_head_every_tracker();
    for (int half = 0; half < 2; half++) begin
      mix_defaults();
      set_go_delay(2, 4);
      for (int index = 0; index < STREAMS / 2; index++) begin
        int stream = half * (STREAMS / 2) + index;
        int partner = (stream + STREAMS / 2) % STREAMS;
        logic [40:0] line = random_line();
        logic [1:0] sector = random32();
        logic [1:0] publish_sector = random32();
        int unsigned write;
        go_hold[stream] = 1;
        void'(push_directed(0, 0, 2'd0, partner, random_line(), random32()));
        write = push_directed(1, 0, 2'd0, stream, line, sector);
        watch_accept[write] = -1;
        while (watch_accept[write] < 0) wait_cycles(1);
        void'(push_directed(1, 0, 2'd1, stream, line_other_bucket(publish_sector, line, sector, line, sector), publish_sector));
        void'(push_directed(1, 0, 2'd0, stream, line, sector));
        while (directed[1].size() > 0 || source_present[1]) wait_cycles(1);
      end
      wait_cycles(60);
      for (int index = 0; index < STREAMS / 2; index++) go_hold[half * (STREAMS / 2) + index] = 0;
      drain(2000, "lane 1 head writes");
    end
  endtask

  // A fence that closes the second epoch (lane 0) and a write of its stream (lane 1) are stamped
  // in one cycle, so the write parks and its bucket joins the group of the head's write. A publish
  // closes that tail and a write to the parked write's sector follows, which must wait for the
  // parked write's GO. With flag_set every parked flag is set before that write, so a write that
  // missed the hit would be charged early and leave at once. Without it the head's GO is sent, and
  // two retirements make the later write's epoch the second while the parked write's GO is still
  // held.
  task automatic lane_one_beside_fence(int stream, bit flag_set);
    logic [1:0] sector_a = random32();
    logic [1:0] sector_b = random32();
    logic [1:0] sector_c = random32();
    logic [40:0] line_c = random_line();
    logic [40:0] line_a;
    logic [40:0] line_b;
    int unsigned head;
    int unsigned fence;
    int unsigned write;
    int unsigned publish;
    int unsigned probe;
    mix_defaults();
    set_go_delay(2, 4);
    grant_low = 2;
    grant_high = 4;
    line_a = line_other_bucket(sector_a, line_c, sector_c, line_c, sector_c);
    line_b = line_other_bucket(sector_b, line_a, sector_a, line_c, sector_c);
    go_hold[stream] = 1;

    // port 1 waits two cycles, so the second fence and the write are accepted together
    head = push_directed(0, 0, 2'd0, stream, line_c, sector_c);
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    fence = push_directed(0, 0, 2'd2, stream, '0, 2'd0);
    write = push_directed(1, 2, 2'd0, stream, line_a, sector_a);
    publish = push_directed(0, 0, 2'd1, stream, line_b, sector_b);
    watch_accept[fence] = -1;
    watch_accept[write] = -1;
    watch_accept[publish] = -1;
    watch_depart[head] = -1;
    watch_depart[write] = -1;
    while (watch_accept[publish] < 0) @(bench_tick);
    if (watch_accept[fence] != watch_accept[write]) begin
      model.fail($sformatf("fence beside a lane 1 write: the fence was accepted in cycle %0d and the write in cycle %0d, so the case was not driven",
                           watch_accept[fence], watch_accept[write]));
    end
    wait_cycles(8);
    if (flag_set) begin
      ahb_write(REG_PARK_THRESHOLD, 0);
      wait_cycles(4);
    end

    probe = push_directed(0, 0, 2'd0, stream, line_a, sector_a);
    watch_depart[probe] = -1;
    if (!flag_set) begin
      wait_until_departed(head, 100, "fence beside a lane 1 write");
      release_go(head);
    end
    wait_cycles(80);
    if (watch_depart[probe] >= 0) begin
      model.fail($sformatf("tracker %0d: a write behind a publish left in cycle %0d, before the GO of the write to its sector stamped beside a fence%s",
                           stream, watch_depart[probe], flag_set ? " (parked flags set)" : ""));
    end
    if (!flag_set && watch_depart[write] < 0) begin
      model.fail($sformatf("tracker %0d: the write stamped beside a fence did not leave after the head's GO", stream));
    end
    if (flag_set) ahb_write(REG_PARK_THRESHOLD, PARK_THRESHOLD_RESET);
    go_hold[stream] = 0;
    release_tracker_gos(tracker_of(stream));
    drain(1000, "fence beside a lane 1 write");
  endtask

  // On every tracker an epoch of exactly 128 writes becomes the second. The head's 16 writes take
  // every bucket and a publish at n = 2 closes the second, so every later write is hit. Behind one
  // publish the 128 writes are counted in go2, which go1 takes when the head retires. With two,
  // the second publish closes go2's epoch, the 128 writes park in the tail (only hit writes park
  // past 64), and go2 takes the tail's count when the head retires. The writes stay unobserved,
  // so their buckets must outlive the retirements. After a publish at n = 1, a write to the
  // sector of one of them must wait for its GO, which is held until all 128 have left and 40
  // cycles more. Sixteen writes go to each bank.
  task automatic tail_of_128_every_tracker(int publishes);
    mix_defaults();
    set_go_delay(2, 6);
    grant_low = 2;
    grant_high = 6;
    for (int stream = 0; stream < STREAMS; stream++) begin
      int unsigned head[16];
      int unsigned publish[2];
      int unsigned tail[128];
      int unsigned probe;
      int target = int'(random32() % 128);
      logic [40:0] line[128];
      logic [1:0] sector[128];
      longint done_start = fence_done_count[stream];
      longint start;

      go_hold[stream] = 1;
      for (int bucket = 0; bucket < 16; bucket++) begin
        logic [1:0] head_sector;
        logic [40:0] head_line = line_for_bank_bucket(bank_of_parity(^4'(bucket)), bucket, head_sector);
        head[bucket] = push_directed(0, 0, 2'd0, stream, head_line, head_sector);
        watch_depart[head[bucket]] = -1;
      end
      void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
      for (int index = 0; index < publishes; index++) begin
        publish[index] = push_directed(0, 0, 2'd1, stream, random_line(), random32());
        watch_depart[publish[index]] = -1;
      end
      watch_accept[publish[publishes - 1]] = -1;
      while (watch_accept[publish[publishes - 1]] < 0) @(bench_tick);
      for (int write = 0; write < 128; write++) begin
        line[write] = line_for_bank(random_line(), random32(), write % 8, sector[write]);
        tail[write] = push_directed(write % 2, 0, 2'd0, stream, line[write], sector[write]);
        watch_depart[tail[write]] = -1;
      end
      watch_accept[tail[126]] = -1;
      watch_accept[tail[127]] = -1;
      while (watch_accept[tail[126]] < 0 || watch_accept[tail[127]] < 0) @(bench_tick);
      wait_cycles(8);

      // the head retires and its fence completes, then the publishes' epochs retire
      foreach (head[write]) begin
        wait_until_departed(head[write], 100, "tail of 128 writes");
        release_go(head[write]);
      end
      start = tick;
      while (fence_done_count[stream] == done_start && tick - start < 100) @(bench_tick);
      if (fence_done_count[stream] - done_start != 1) begin
        model.fail($sformatf("tracker %0d: %0d of 1 fence completed after the head's GOs, in front of a tail of 128 writes", stream,
                             fence_done_count[stream] - done_start));
      end
      for (int index = 0; index < publishes; index++) begin
        wait_until_departed(publish[index], 100, "tail of 128 writes");
        release_go(publish[index]);
      end

      void'(push_directed(0, 0, 2'd1, stream, random_line(), random32()));
      probe = push_directed(0, 0, 2'd0, stream, line[target], sector[target]);
      watch_depart[probe] = -1;
      foreach (tail[write]) wait_until_departed(tail[write], 300, "tail of 128 writes");
      wait_cycles(40);
      if (watch_depart[probe] >= 0) begin
        model.fail($sformatf("tracker %0d: a write behind a publish left before the GO of write %0d of a 128-write epoch behind %0d publishes, to its sector",
                             stream, target + 1, publishes));
      end
      go_hold[stream] = 0;
      release_tracker_gos(stream);
    end
    drain(2000, "tail of 128 writes");
  endtask

  // A write behind two publishes joins the epoch after the second one, which go2 counts, and
  // leaves at once with that epoch's slot, two after the head's. Every parked flag is set, so a
  // write charged early would carry the slot of position 1 instead. When the head retires, go1
  // takes go2's count, and the write's bucket must stay in the group until its GO. A publish at
  // n = 2 and a write to its sector follow on every tracker, and that write must wait for the GO.
  task automatic third_counter_every_tracker();
    int unsigned head[STREAMS];
    int unsigned first_publish[STREAMS];
    int unsigned early[STREAMS];
    int unsigned probe[STREAMS];
    logic [40:0] line[STREAMS];
    logic [1:0] sector[STREAMS];
    mix_defaults();
    set_go_delay(2, 6);
    grant_low = 2;
    grant_high = 6;
    ahb_write(REG_PARK_THRESHOLD, 0);
    for (int stream = 0; stream < STREAMS; stream++) begin
      int port = stream % 2;
      logic [40:0] head_line = random_line();
      logic [1:0] head_sector = random32();
      logic [40:0] flag_line = random_line();
      logic [1:0] flag_sector = random32();
      sector[stream] = random32();
      line[stream] = line_other_bucket(sector[stream], head_line, head_sector, flag_line, flag_sector);
      go_hold[stream] = 1;
      head[stream] = push_directed(port, 0, 2'd0, stream, head_line, head_sector);
      first_publish[stream] = push_directed(port, 0, 2'd1, stream, flag_line, flag_sector);
      void'(push_directed(port, 0, 2'd1, stream, flag_line, flag_sector));
      early[stream] = push_directed(port, 0, 2'd0, stream, line[stream], sector[stream]);
      watch_depart[head[stream]] = -1;
      watch_depart[first_publish[stream]] = -1;
      watch_depart[early[stream]] = -1;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      int head_slot;
      int slot;
      wait_until_departed(head[stream], 200, "write counted in go2");
      wait_until_departed(early[stream], 200, "write counted in go2");
      head_slot = model.by_id.exists(head[stream]) ? model.by_id[head[stream]].slot : -1;
      slot = model.by_id.exists(early[stream]) ? model.by_id[early[stream]].slot : -1;
      if (head_slot < 0 || slot != (head_slot + 2) % SLOT_COUNT) begin
        model.fail($sformatf("tracker %0d: a write behind two publishes left in slot %0d, the head's write in slot %0d", stream, slot,
                             head_slot));
      end
    end

    // the head's write and then its publish are observed, and the head retires
    for (int stream = 0; stream < STREAMS; stream++) release_go(head[stream]);
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_departed(first_publish[stream], 200, "write counted in go2");
      release_go(first_publish[stream]);
    end
    wait_cycles(60);
    for (int stream = 0; stream < STREAMS; stream++) begin
      void'(push_directed(stream % 2, 0, 2'd1, stream, random_line(), random32()));
      probe[stream] = push_directed(stream % 2, 0, 2'd0, stream, line[stream], sector[stream]);
      watch_depart[probe[stream]] = -1;
    end
    wait_cycles(80);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (watch_depart[probe[stream]] >= 0) begin
        model.fail($sformatf("tracker %0d: a write behind a publish left before the GO of a write to its sector counted in go2",
                             stream));
      end
    end
    ahb_write(REG_PARK_THRESHOLD, PARK_THRESHOLD_RESET);
    for (int stream = 0; stream < STREAMS; stream++) begin
      go_hold[stream] = 0;
      release_tracker_gos(stream);
    end
    drain(2000, "write counted in go2");
  endtask

  task automatic run_ordering();
    mix_defaults();
    go_reorder = 1;
    set_go_delay(20, 90);
    grant_low = 1;
    grant_high = 3;
    credit_low = 1;
    credit_high = 6;
    load_directed("tests/cases/ordering_directed.txt");
    drain(6000, "directed ordering");

    // Grants sent before the ownership request, in each cycle around the publish's stamping. Streams
    // 30 to 39 are untouched so far and share their tracker with no other ID, so the head is slot 0.
    // A grant that comes before the stamp is dropped as BAD_GRANT and answered again after the
    // request, so that bit is left open.
    for (int offset = 0; offset < 10; offset++) begin
      int stream = 30 + offset;
      int unsigned id = push_directed(offset % 2, 0, 2'd1, stream, random_line(), random32());
      watch_accept[id] = -1;
      while (watch_accept[id] < 0) wait_cycles(1);
      wait_cycles(offset);
      early_grant(id, stream, 0);
      drain(400, "early grant");
    end
    status_open |= STATUS_BAD_GRANT;

    // same-sector writes across a publish, with the flag write held by a slow GO
    set_go_delay(60, 120);
    begin
      logic [40:0] data_line = random_line();
      logic [40:0] flag_line = random_line();
      for (int round = 0; round < 6; round++) begin
        int stream = 20 + round;
        int port = round % 2;
        void'(push_directed(port, 0, 2'd0, stream, data_line, 2'd1));
        void'(push_directed(port, 0, 2'd1, stream, flag_line, 2'd2));
        void'(push_directed(1 - port, 2, 2'd0, stream, flag_line, 2'd2));
        void'(push_directed(port, 0, 2'd0, stream, data_line, 2'd1));
        void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
        void'(push_directed(1 - port, 3, 2'd0, stream, data_line, 2'd1));
      end
    end
    drain(6000, "same sector across epochs");

    full_bank_fence(3, 12, 12);
    full_bank_fence(6, 13, 14);
    signature_clearing();
    publish_in_clear_cycle();
    for (int stream = 0; stream < STREAMS; stream++) group_clear_after_retirement(stream);
    head_signature_every_tracker();
    head_count_edge_every_tracker();
    second_signature_every_tracker();
    lane_one_head_every_tracker();
    lane_one_beside_fence(11, 1);
    lane_one_beside_fence(14, 0);
    tail_of_128_every_tracker(1);
    tail_of_128_every_tracker(2);
    third_counter_every_tracker();

    // every bucket in play on two streams, with fast and reordered GOs around many closings
    make_bucket_pool();
    mix_defaults();
    set_go_delay(1, 30);
    grant_low = 1;
    grant_high = 20;
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      mix_publish_percent[port] = 20;
      mix_fence_percent[port] = 20;
      mix_address[port] = ADDRESS_POOL;
      set_streams(port, 26, 27, 1);
    end
    wait_cycles(1000);
    drain(4000, "same-sector stress");

    // dense closings with GOs of a few cycles, so that retirements meet stamping on both lanes
    mix_defaults();
    set_go_delay(1, 6);
    grant_low = 1;
    grant_high = 4;
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      mix_publish_percent[port] = 10;
      mix_fence_percent[port] = 30;
      set_streams(port, 26, 29, 1);
    end
    wait_cycles(1500);
    drain(4000, "dense closings");

    // random publish and fence mixes over many streams, with early and then late grants
    make_pool(24);
    for (int phase = 0; phase < 4; phase++) begin
      mix_defaults();
      for (int port = 0; port < 2; port++) begin
        mix_enable[port] = 1;
        mix_gap_percent[port] = 30;
        mix_gap_max[port] = 4;
        mix_publish_percent[port] = 15;
        mix_fence_percent[port] = 15;
        mix_address[port] = (phase % 2 == 0) ? ADDRESS_POOL : ADDRESS_RANDOM;
        set_streams(port, 0, (phase < 2) ? 15 : 3, 1);
      end
      set_go_delay(1, (phase == 3) ? 200 : 120);
      grant_low = (phase % 2 == 0) ? 1 : 60;
      grant_high = (phase % 2 == 0) ? 3 : 200;
      wait_cycles(900);
      drain(8000, "ordering mix");
    end
    audit_registers("ordering");
  endtask

  task automatic fence_beside_relaxed(int park_threshold);
    longint accepted_count;
    longint window;
    longint start;
    longint accepted_start;
    longint departed_start;
    longint low_start;
    ahb_write(REG_PARK_THRESHOLD, park_threshold);
    mix_defaults();
    set_go_delay(150, 150);
    mix_enable[0] = 1;
    mix_gap_percent[0] = 30;
    mix_gap_max[0] = 2;
    mix_fence_percent[0] = 12;
    set_streams(0, 7, 7, 1);
    mix_enable[1] = 1;
    set_streams(1, 8, 8, 1);
    wait_cycles(300);
    start = tick;
    accepted_start = stream_accepted[8];
    departed_start = stream_departed[8];
    low_start = ready_low_cycles;
    stream_max_latency[8] = 0;
    wait_cycles(2000);
    accepted_count = stream_accepted[8] - accepted_start;
    window = tick - start;
    if (ready_low_cycles != low_start) begin
      model.fail($sformatf("ready fell for %0d cycles with no listed back-pressure cause", ready_low_cycles - low_start));
    end
    if (accepted_count < window) model.fail("the relaxed stream lost input rate beside the fence stream");
    stop_sources();
    wait_cycles(100);
    $display("INFO park threshold %0d: relaxed stream %0d accepted in %0d cycles, %0d sent by 100 cycles later, longest latency %0d cycles",
             park_threshold, accepted_count, window, stream_departed[8] - departed_start, stream_max_latency[8]);
    if (stream_departed[8] - departed_start < accepted_count) model.fail("the relaxed stream lost output rate beside the fence stream");
    drain(4000, "fence-heavy stream");
  endtask

  // Eight fresh streams each get a parked tail (two closed epochs with their GOs held), and then
  // tail writes to a bank of their own, one every eight cycles. The first writes share a bucket and
  // park until the bank reaches the threshold. Three more, of fresh buckets, are charged early to
  // the second epoch and leave while the GOs are still held. The setup writes go to the partner
  // bank, whose buckets have the other parity, so they never hit the tail's buckets.
  task automatic early_charge_case(int threshold);
    logic [40:0] tail_line[8][16];
    logic [1:0] tail_sector[8][16];
    int unsigned tail[8][16];
    int unsigned setup[$];
    int writes = threshold + 3;
    int early;
    ahb_write(REG_PARK_THRESHOLD, threshold);
    mix_defaults();
    set_go_delay(2, 2);
    for (int bank = 0; bank < 8; bank++) begin
      int stream = 48 + bank;
      int bucket = 0;
      int first_setup = bucket_of_parity(!(^3'(bank)), 0);
      int second_setup = bucket_of_parity(!(^3'(bank)), 1);
      logic [1:0] sector;
      logic [40:0] line;
      go_hold[stream] = 1;
      line = line_for_bank_bucket(bank ^ 1, first_setup, sector);
      setup.push_back(push_directed(0, 0, 2'd0, stream, line, sector));
      void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
      line = line_for_bank_bucket(bank ^ 1, second_setup, sector);
      setup.push_back(push_directed(0, 0, 2'd0, stream, line, sector));
      void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
      for (int write = 0; write < writes; write++) begin
        bucket = bucket_of_parity(^3'(bank), (write < threshold) ? 0 : write - threshold + 1);
        tail_line[bank][write] = line_for_bank_bucket(bank, bucket, tail_sector[bank][write]);
      end
    end
    foreach (setup[index]) watch_depart[setup[index]] = -1;
    foreach (setup[index]) wait_until_departed(setup[index], 200, "early charging setup");
    wait_cycles(10);
    for (int write = 0; write < writes; write++) begin
      for (int bank = 0; bank < 8; bank++) begin
        tail[bank][write] = push_directed(0, 0, 2'd0, 48 + bank, tail_line[bank][write], tail_sector[bank][write]);
        watch_depart[tail[bank][write]] = -1;
      end
    end
    wait_cycles(8 * writes + 60);
    for (int bank = 0; bank < 8; bank++) begin
      early = 0;
      for (int write = 0; write < writes; write++) begin
        bit left = (watch_depart[tail[bank][write]] >= 0);
        if (left) early++;
        if (left != (write >= threshold)) begin
          model.fail($sformatf("park threshold %0d, bank %0d: tail write %0d %s while its epoch was parked", threshold, bank,
                               write + 1, left ? "left" : "did not leave"));
        end
      end
      $display("INFO park threshold %0d, bank %0d: %0d of %0d tail writes charged early", threshold, bank, early, writes);
    end
    for (int bank = 0; bank < 8; bank++) go_hold[48 + bank] = 0;
    drain(2000, "early charging");
  endtask

  // GOs of one tracker still held or not yet due are sent soon
  function automatic void release_tracker_gos(int tracker);
    foreach (host_pending[position]) begin
      if (!host_pending[position].grant && host_pending[position].request.tracker == tracker) begin
        host_pending[position].released = 1;
        host_pending[position].due = tick + random_range(1, 20);
      end
    end
  endfunction

  // A stream closes two epochs with fences and then writes spread sectors behind them, one request
  // a cycle on port 0, while port 1 sends relaxed writes of other trackers in every cycle. The
  // stream gets no GO in the window, so its parked writes stay in the banks. Once a bank holds
  // PARK_THRESHOLD waiting entries, or the parked tail counts 64 writes, every later write of the
  // stream to that bank must be charged early and leave with the slot of position 1. The stream
  // sends no publish, so none of its writes is hit.
  // With fence_percent above zero the stream mixes fences into its writes, and all but its first
  // two join the parked tail. The window must end before the stream's first GO, because a
  // retirement would activate the parked writes.
  task automatic spread_early_charge(string name, int stream, int fence_percent, int other_first, int other_last,
                                     int other_go_high, int stream_go_delay, int window);
    int unsigned first;
    int unsigned last;
    int head_slot;
    int position_one;
    int fences = 0;
    longint second_fence = -1;
    int due = 0;
    int stayed = 0;
    int wrong_slot = 0;
    int later = 0;
    int charged = 0;
    int held = 0;
    int unexplained = 0;
    int fullest_seen = 0;
    int parked = 0;
    string first_stayed = "";
    string first_wrong = "";
    longint start;
    longint other_start = 0;
    longint other_taken = 0;
    longint go_before = last_go_tick[tracker_of(stream)];

    mix_defaults();
    set_go_delay(1, other_go_high);
    credit_low = 1;
    credit_high = 6;
    watched.delete();
    watch_stream = stream;
    if (stream_go_delay > 0) begin
      go_low[stream] = stream_go_delay;
      go_high[stream] = stream_go_delay;
    end else begin
      go_hold[stream] = 1;
    end
    for (int other = other_first; other <= other_last; other++) other_start += stream_accepted[other];

    first = push_directed(0, 0, 2'd0, stream, random_line(), random32());
    last = first;
    if (fence_percent == 0) begin
      void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
      void'(push_directed(0, 0, 2'd0, stream, random_line(), random32()));
      last = push_directed(0, 0, 2'd2, stream, '0, 2'd0);
    end
    watch_accept[last] = -1;
    mix_enable[0] = 1;
    mix_fence_percent[0] = fence_percent;
    set_streams(0, stream, stream, 1);
    while (watch_accept[last] < 0) @(bench_tick);
    mix_enable[1] = 1;
    set_streams(1, other_first, other_last, 1);

    // A hold is one of the listed causes only while some bank may be full. The bench counts a
    // bank's entries by the hash, and a write of port 1 that the ingress moves to the partner
    // bank is counted in the wrong one, so a bank counts as near full from 54 entries.
    start = tick;
    for (int cycle = 0; cycle < window; cycle++) begin
      int fullest = 0;
      @(bench_tick);
      foreach (bank_unsent[bank]) if (bank_unsent[bank] > fullest) fullest = bank_unsent[bank];
      if (fullest > fullest_seen) fullest_seen = fullest;
      if (!ready_sample[0]) begin
        held++;
        if (fullest < 54) unexplained++;
      end
    end
    stop_sources();
    wait_cycles(40);
    for (int other = other_first; other <= other_last; other++) other_taken += stream_accepted[other];
    other_taken -= other_start;

    // the second fence, which closes the second epoch
    foreach (watched[position]) begin
      if (watched[position].kind == REQUEST_FENCE) fences++;
      if (fences == 2) begin
        second_fence = watched[position].index;
        break;
      end
    end
    if (watched.size() == 0 || !watched[0].departed || second_fence < 0) begin
      model.fail($sformatf("%s: stream %0d has no head write at the link or no second fence, so the case cannot be judged",
                           name, stream));
      head_slot = 0;
    end else begin
      head_slot = watched[0].slot;
    end
    position_one = (head_slot + 1) % SLOT_COUNT;
    if (last_go_tick[tracker_of(stream)] != go_before) begin
      model.fail($sformatf("%s: stream %0d got a GO in cycle %0d, inside the window", name, stream,
                           last_go_tick[tracker_of(stream)]));
    end

    // The flag follows the table two cycles late and the table follows stamping by two more, so
    // only waiting writes accepted eight cycles ahead are counted. The stream's writes come from
    // port 0 alone and keep their hashed bank, so the count is exact. No retirement falls in the
    // window, so the writes that are still unsent are those of the parked tail.
    foreach (watched[position]) begin
      woc_request request = watched[position];
      int bank;
      int waiting = 0;
      if (request.kind == REQUEST_FENCE || request.index <= second_fence) continue;
      later++;
      if (request.departed) charged++;
      if (request.departed && request.slot != position_one) begin
        wrong_slot++;
        if (first_wrong == "") first_wrong = $sformatf("id %0d left in slot %0d", request.id, request.slot);
      end
      bank = bank_of(request.line, request.sector);
      for (int earlier = 0; earlier < position; earlier++) begin
        woc_request other = watched[earlier];
        if (other.kind == REQUEST_FENCE || other.departed || other.accept_cycle > request.accept_cycle - 8) continue;
        if (bank_of(other.line, other.sector) == bank) waiting++;
      end
      if (!request.departed) parked++;
      if (waiting < int'(PARK_THRESHOLD_RESET) && parked - !request.departed < 64) continue;
      due++;
      if (!request.departed || request.depart_cycle > request.accept_cycle + 40) begin
        stayed++;
        if (first_stayed == "") begin
          first_stayed = $sformatf("first id %0d to bank %0d, accepted in cycle %0d behind %0d waiting writes of the stream in the bank and %0d in the tail",
                                   request.id, bank, request.accept_cycle, waiting, parked - !request.departed);
        end
      end
    end
    $display("INFO %s: stream %0d wrote %0d times behind its second fence, %0d left early (slot %0d), %0d due early, %0d parked; other trackers took %0d writes in %0d cycles, ready low %0d cycles, fullest bank %0d entries",
             name, stream, later, charged, position_one, due, parked, other_taken, window, held, fullest_seen);
    if (due == 0) model.fail($sformatf("%s: no write of stream %0d reached a bank past the park threshold or a tail of 64", name, stream));
    if (parked != 64) model.fail($sformatf("%s: stream %0d parked %0d writes behind its fences, not 64", name, stream, parked));
    if (stayed > 0) begin
      model.fail($sformatf("%s: %0d of %0d writes of stream %0d into banks past the park threshold were not charged early (%s)",
                           name, stayed, due, stream, first_stayed));
    end
    if (wrong_slot > 0) begin
      model.fail($sformatf("%s: %0d writes of stream %0d left in a slot other than position 1 (%0d) while its GOs were held (%s)",
                           name, wrong_slot, stream, position_one, first_wrong));
    end
    if (unexplained > 0) begin
      model.fail($sformatf("%s: ready low for %0d of %0d cycles with no bank near full (%0d cycles in all), other trackers took %0d writes",
                           name, unexplained, window, held, other_taken));
    end

    watch_stream = -1;
    go_hold[stream] = 0;
    set_go_delay(1, other_go_high);
    release_tracker_gos(tracker_of(stream));
    drain(4000, name);
  endtask

  // Two fences of one stream close its first two epochs behind a slow GO, and the stream then
  // writes random sectors on port 0 (in about 70% of the cycles with a gap percent of 43, in every
  // cycle with 0), while port 1 writes other trackers in every cycle. The first nine writes take
  // buckets 0 to 8 on either side of the first fence. A fence orders no same-sector writes, so no
  // later write of the stream is hit, and its parked tail stops at 64 writes while the rest are
  // charged early. The ports must then never be held, as with the same traffic without the fences.
  task automatic fences_behind_slow_go(int window, int gap_percent);
    int stream = random_range(0, STREAMS - 1);
    int unsigned second_write;
    int second_slot = -1;
    int held = 0;
    int charged = 0;
    int waited = 0;
    int writes = 0;

    mix_defaults();
    set_go_delay(1, 20);
    go_low[stream] = 700;
    go_high[stream] = 700;
    credit_low = 1;
    credit_high = 6;

    // buckets 0 to 7, a fence, bucket 8, a fence
    for (int bucket = 0; bucket < 9; bucket++) begin
      logic [1:0] sector;
      logic [40:0] line = line_for_bank_bucket(bank_of_parity(^4'(bucket)), bucket, sector);
      if (bucket == 8) void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
      second_write = push_directed(0, 0, 2'd0, stream, line, sector);
    end
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));

    // Random writes follow on port 0, and port 1 sends the other trackers from the same cycle. A
    // one-cycle gap after 43% of the requests makes port 0 offer one in 70% of the cycles.
    mix_enable[0] = 1;
    mix_gap_percent[0] = gap_percent;
    mix_gap_max[0] = 1;
    set_streams(0, stream, stream, 1);
    mix_enable[1] = 1;
    for (int other = 0; other < STREAMS; other++) if (other != stream) stream_list[1].push_back(other);
    watched.delete();
    watch_stream = stream;

    for (int cycle = 0; cycle < window; cycle++) begin
      @(bench_tick);
      if ((gpu0_req_valid || gpu1_req_valid) && !ready_sample[0]) held++;
    end
    stop_sources();
    drain(4000, "fences behind a slow GO");
    watch_stream = -1;

    // Writes charged early carry the slot of position 1, which the write between the fences holds.
    foreach (watched[position]) begin
      woc_request request = watched[position];
      if (request.id == second_write) second_slot = request.slot;
    end
    foreach (watched[position]) begin
      woc_request request = watched[position];
      if (request.kind == REQUEST_FENCE || !request.departed || position <= 10) continue;
      writes++;
      if (request.slot == second_slot) charged++;
      if (request.depart_cycle - request.accept_cycle > 600) waited++;
    end
    $display("INFO fences behind a slow GO: stream %0d wrote %0d times behind its two fences (gap percent %0d), %0d charged early, %0d waited over 600 cycles; ports held %0d of %0d cycles",
             stream, writes, gap_percent, charged, waited, held, window);
    if (second_slot < 0) model.fail($sformatf("fences behind a slow GO: the write of stream %0d between its fences never left", stream));
    if (held > 0) begin
      model.fail($sformatf("fences behind a slow GO: ports held for %0d of %0d cycles behind two fences of stream %0d", held, window,
                           stream));
    end
  endtask

  // A publish at n = 1 behind a slow GO and grant, with a fence after it, leaves the old depth at 1
  // while the stream has three epochs. Its later writes are then charged early into the second,
  // those hit by buckets 0 and 3 as HOLDHEAD, and none parks behind the fence. The stream writes
  // random sectors in about 70% of the cycles on port 0 and now and then the publish's own sector,
  // port 1 writes other trackers in every cycle, and the ports must never be held. A write to the
  // publish's sector must leave after the publish's GO.
  task automatic publish_behind_slow_go(int window);
    int stream = random_range(0, STREAMS - 1);
    int unsigned publish;
    int unsigned same_sector[$];
    woc_request publish_request;
    longint publish_go = -1;
    longint start;
    logic [1:0] sector;
    logic [1:0] publish_sector;
    logic [40:0] line = line_for_bank_bucket(bank_of_parity(1'b0), 0, sector);
    logic [40:0] publish_line = line_for_bank_bucket(bank_of_parity(1'b0), 3, publish_sector);
    int held = 0;
    int writes = 0;
    int hit = 0;
    int early = 0;

    mix_defaults();
    set_go_delay(1, 20);
    go_low[stream] = 700;
    go_high[stream] = 700;
    grant_low = 700;
    grant_high = 700;
    credit_low = 1;
    credit_high = 6;
    watched.delete();
    watch_stream = stream;

    // bucket 0, the publish's sector, the publish and a fence
    void'(push_directed(0, 0, 2'd0, stream, line, sector));
    void'(push_directed(0, 0, 2'd0, stream, publish_line, publish_sector));
    publish = push_directed(0, 0, 2'd1, stream, publish_line, publish_sector);
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    same_sector.push_back(push_directed(0, 0, 2'd0, stream, publish_line, publish_sector));

    mix_enable[0] = 1;
    mix_gap_percent[0] = 43;
    mix_gap_max[0] = 1;
    set_streams(0, stream, stream, 1);
    mix_enable[1] = 1;
    for (int other = 0; other < STREAMS; other++) if (other != stream) stream_list[1].push_back(other);

    start = tick;
    for (int cycle = 0; cycle < window; cycle++) begin
      @(bench_tick);
      if ((gpu0_req_valid || gpu1_req_valid) && !ready_sample[0]) held++;
      if (publish_request == null) begin
        foreach (watched[position]) if (watched[position].id == publish) publish_request = watched[position];
      end else if (publish_go < 0 && publish_request.observed) begin
        publish_go = tick;
      end
      if (cycle % 250 == 125) same_sector.push_back(push_directed(0, 0, 2'd0, stream, publish_line, publish_sector));
    end
    stop_sources();
    drain(4000, "publish behind a slow GO");
    watch_stream = -1;
    grant_low = 2;
    grant_high = 2;

    // writes behind the fence, by bucket and by how long they waited
    foreach (watched[position]) begin
      woc_request request = watched[position];
      int bucket;
      if (request.kind != REQUEST_WRITE || request.index <= publish_request.index) continue;
      writes++;
      bucket = bucket_of(request.line, request.sector);
      if (bucket == 0 || bucket == 3) hit++;
      else if (request.depart_cycle - request.accept_cycle <= 40) early++;
    end
    $display("INFO publish behind a slow GO: stream %0d wrote %0d times behind its publish and fence, %0d in buckets 0 and 3, %0d of the others left within 40 cycles; publish GO in cycle %0d of %0d; ports held %0d of %0d cycles",
             stream, writes, hit, early, publish_go - start, window, held, window);
    if (publish_go < 0) model.fail($sformatf("publish behind a slow GO: the publish of stream %0d got no GO in the window", stream));
    foreach (same_sector[index]) begin
      foreach (watched[position]) begin
        if (watched[position].id != same_sector[index]) continue;
        if (publish_go < 0 || !watched[position].departed || watched[position].depart_cycle <= publish_go) begin
          model.fail($sformatf("publish behind a slow GO: %s left in cycle %0d, before the GO of the publish to its sector (cycle %0d)",
                               watched[position].describe(), watched[position].depart_cycle, publish_go));
        end
      end
    end
    if (held > 0) begin
      model.fail($sformatf("publish behind a slow GO: ports held for %0d of %0d cycles behind a publish and a fence of stream %0d",
                           held, window, stream));
    end
  endtask

  // figures of one run of the publish behind two fences
  typedef struct {
    int held;
    longint own;
    longint depart;
    longint go;
    int writes;
    int queued;
    int slow;
    longint longest;
    int same_sector;
    int same_sector_early;
    string first_slow;
  } publish_run_t;

  // One run of a publish behind a slow GO, with or without two fences ahead of it. Port 0 sends
  // eight writes to buckets 0 to 7, a write to bucket 8 and the publish to bucket 9, with a fence
  // ahead of each of the last two or an idle cycle in its place, so every request is accepted in
  // the same cycle in both runs. The later traffic of both ports is drawn in advance from
  // traffic_state, so the two runs offer the same requests and differ only by what the fences do.
  task automatic publish_fence_run(int stream, bit fences, logic [40:0] line[10], logic [1:0] sector[10],
                                   longint unsigned traffic_state, int window, int depart_limit,
                                   output publish_run_t result);
    int unsigned publish;
    int unsigned same_sector[$];
    woc_request publish_request;
    longint start;
    longint cycles = 12;
    bit ready_low[longint];

    result = '{held: 0, own: -1, depart: -1, go: -1, writes: 0, queued: 0, slow: 0, longest: 0, same_sector: 0,
               same_sector_early: 0, first_slow: ""};
    mix_defaults();
    set_go_delay(1, 20);
    go_low[stream] = 700;
    go_high[stream] = 700;
    grant_low = 1;
    grant_high = 30;
    credit_low = 1;
    credit_high = 6;
    watched.delete();
    watch_stream = stream;

    // directed requests of cycles 0 to 11
    for (int bucket = 0; bucket < 8; bucket++) void'(push_directed(0, 0, 2'd0, stream, line[bucket], sector[bucket]));
    if (fences) void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    void'(push_directed(0, !fences, 2'd0, stream, line[8], sector[8]));
    if (fences) void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    publish = push_directed(0, !fences, 2'd1, stream, line[9], sector[9]);
    watch_own[int'(publish)] = -1;
    watch_depart[publish] = -1;

    // Port 0 writes the stream at random in about 70% of the cycles (a one-cycle gap after 43% of
    // its requests) and the publish's sector every 300 requests, port 1 writes the other trackers
    // in every cycle.
    random_state = traffic_state;
    for (int request = 0; cycles < window; request++) begin
      int gap = chance(43);
      if (request % 300 == 0) begin
        same_sector.push_back(push_directed(0, gap, 2'd0, stream, line[9], sector[9]));
      end else begin
        void'(push_directed(0, gap, 2'd0, stream, random_line(), random32()));
      end
      cycles += 1 + gap;
    end
    for (int cycle = 0; cycle < window; cycle++) begin
      int other = random_range(0, STREAMS - 2);
      void'(push_directed(1, 0, 2'd0, (other >= stream) ? other + 1 : other, random_line(), random32()));
    end

    start = tick;
    for (int cycle = 0; cycle < window; cycle++) begin
      @(bench_tick);
      if ((gpu0_req_valid || gpu1_req_valid) && !ready_sample[0]) result.held++;
      if (!ready_sample[0]) ready_low[tick] = 1;
      if (publish_request == null) begin
        foreach (watched[position]) if (watched[position].id == publish) publish_request = watched[position];
      end else if (result.go < 0 && publish_request.observed) begin
        result.go = tick - start;
      end
    end
    for (int port = 0; port < 2; port++) directed[port].delete();

    // The stream's GOs are no longer needed late, so the drain takes a few cycles instead of 700.
    set_go_delay(1, 20);
    release_tracker_gos(stream);
    drain(2000, fences ? "publish behind two fences" : "publish behind two fences, control");
    watch_stream = -1;
    grant_low = 2;
    grant_high = 2;
    if (watch_own[int'(publish)] >= 0) result.own = watch_own[int'(publish)] - start;
    if (watch_depart[publish] >= 0) result.depart = watch_depart[publish] - start;
    if (publish_request == null) return;

    // Later writes outside the publish's old buckets, and those to its own sector. Ready falls
    // when the joint queue holds more than four requests, so a write accepted up to four cycles
    // before a held cycle may still wait in the queue for an entry of a full bank. Such writes are
    // left to the count of held cycles.
    foreach (watched[position]) begin
      woc_request request = watched[position];
      longint waited;
      bit queued = 0;
      if (request.kind != REQUEST_WRITE || request.index <= publish_request.index) continue;
      if (request.line == line[9] && request.sector == sector[9]) begin
        result.same_sector++;
        if (result.go < 0 || !request.departed || request.depart_cycle <= result.go + start) result.same_sector_early++;
        continue;
      end
      if (bucket_of(request.line, request.sector) <= 9 || request.accept_cycle >= start + window) continue;
      for (longint cycle = request.accept_cycle + 1; cycle <= request.accept_cycle + 4; cycle++) begin
        if (ready_low.exists(cycle)) queued = 1;
      end
      if (queued) begin
        result.queued++;
        continue;
      end
      result.writes++;
      waited = request.departed ? request.depart_cycle - request.accept_cycle : tick - request.accept_cycle;
      if (waited > result.longest) result.longest = waited;
      if (waited > depart_limit) begin
        result.slow++;
        if (result.first_slow == "") result.first_slow = $sformatf("first id %0d, accepted in cycle %0d, waited %0d cycles", request.id,
                                                                 request.accept_cycle - start, waited);
      end
    end
  endtask

  // A publish stamped at n = 3 behind two fences and a slow GO, against the same traffic without
  // the fences. The publish's ownership request waits until its epoch is the head, and that is
  // the only cost the fences may have: the writes after the publish that it does not hit must
  // leave at once, as in the control, and the ports may be held for no more cycles than in the
  // control plus the publish's extra delay.
  task automatic publish_behind_fences(int window);
    int stream = random_range(0, STREAMS - 1);
    logic [40:0] line[10];
    logic [1:0] sector[10];
    longint unsigned traffic_state;
    publish_run_t control;
    publish_run_t fenced;
    longint later;

    // A write that is eligible at once waits only for picks. When the publish's epoch retires,
    // the hit writes wake and can fill every bank with eligible entries. A bank then gets about one
    // of the two picks a cycle in four cycles, so a write behind the other 63 entries of its bank
    // waits about 256 cycles. A write that parks waits for the 700-cycle GOs of the epochs ahead of
    // it. The limit lies between the two.
    int depart_limit = 400;

    // After the last GO ahead of the publish, the fence case adds to the control's path:
    //   two retirements, two cycles apart, registered one cycle after the count falls     5
    //   the retirement broadcast that turns PUBWAIT into PUBOWN                           2
    //   the ownership request's pick and its path to the east pins                        6
    //   the host's grant                                                                 30
    //   the grant's host register ahead of the release                                    2
    // and picks in both runs may wait for up to 8 entries ahead of them in a busy bank.
    int extra_limit = 5 + 2 + 6 + 30 + 2 + 8;

    for (int bucket = 0; bucket < 10; bucket++) begin
      line[bucket] = line_for_bank_bucket(bank_of_parity(^4'(bucket)), bucket, sector[bucket]);
    end
    traffic_state = random_state;
    publish_fence_run(stream, 0, line, sector, traffic_state, window, depart_limit, control);
    publish_fence_run(stream, 1, line, sector, traffic_state, window, depart_limit, fenced);
    later = fenced.depart - control.depart;

    $display("INFO publish behind two fences: stream %0d, control held %0d of %0d cycles, ownership request %0d, publish left %0d, GO %0d, %0d later writes outside its buckets (longest %0d cycles, %0d more beside a hold); with fences held %0d, ownership request %0d, publish left %0d, GO %0d, %0d later writes outside its buckets (longest %0d cycles, %0d over %0d, %0d more beside a hold)",
             stream, control.held, window, control.own, control.depart, control.go, control.writes, control.longest, control.queued,
             fenced.held, fenced.own, fenced.depart, fenced.go, fenced.writes, fenced.longest, fenced.slow, depart_limit, fenced.queued);
    if (control.depart < 0 || fenced.depart < 0 || control.go < 0 || fenced.go < 0) begin
      model.fail($sformatf("publish behind two fences: stream %0d's publish left in cycle %0d and %0d and got its GO in cycle %0d and %0d (control, fences), so the case cannot be judged",
                           stream, control.depart, fenced.depart, control.go, fenced.go));
      return;
    end
    if (fenced.held > control.held + ((later > 0) ? later : 0)) begin
      model.fail($sformatf("publish behind two fences: ports held for %0d cycles with the fences and %0d without, more than the %0d cycles by which the publish left later",
                           fenced.held, control.held, later));
    end
    if (later > extra_limit) begin
      model.fail($sformatf("publish behind two fences: the publish left in cycle %0d with the fences and %0d without, %0d cycles later (limit %0d)",
                           fenced.depart, control.depart, later, extra_limit));
    end
    if (fenced.slow > 0) begin
      model.fail($sformatf("publish behind two fences: %0d of %0d later writes of stream %0d outside buckets 0 to 9 waited more than %0d cycles (%s)",
                           fenced.slow, fenced.writes, stream, depart_limit, fenced.first_slow));
    end
    if (control.same_sector_early > 0 || fenced.same_sector_early > 0) begin
      model.fail($sformatf("publish behind two fences: %0d and %0d of %0d writes to the publish's sector left before its GO (control, fences)",
                           control.same_sector_early, fenced.same_sector_early, fenced.same_sector));
    end
  endtask

  // figures of one run of two publishes behind a fence
  typedef struct {
    int held;
    longint last_held;
    longint own;
    longint depart;
    int writes;
    int slow;
    longint longest;
    int same_sector;
    int same_sector_early;
    string first_slow;
  } publish_pair_t;

  // One run of two publishes to bucket 1 behind a slow GO: eight writes to bucket 0, a fence (an
  // idle cycle in the control), P1, eight writes to bucket 2 and P2 from port 0, one a cycle, then
  // the later traffic drawn from traffic_state as in publish_fence_run.
  task automatic publish_pair_run(int stream, bit fence, logic [40:0] line[2], logic [1:0] sector[2],
                                  longint unsigned traffic_state, int window, int depart_limit,
                                  output publish_pair_t result);
    int unsigned first_publish;
    int unsigned second_publish;
    woc_request second_request;
    longint start;
    longint cycles = 19;
    longint second_go = -1;

    result = '{held: 0, last_held: -1, own: -1, depart: -1, writes: 0, slow: 0, longest: 0, same_sector: 0,
               same_sector_early: 0, first_slow: ""};
    mix_defaults();
    set_go_delay(1, 20);
    go_low[stream] = 700;
    go_high[stream] = 700;
    grant_low = 1;
    grant_high = 30;
    credit_low = 1;
    credit_high = 6;
    watched.delete();
    watch_stream = stream;

    // directed requests of cycles 0 to 18
    for (int write = 0; write < 8; write++) begin
      logic [1:0] write_sector;
      logic [40:0] write_line;
      write_line = line_for_bank_bucket(bank_of_parity(1'b0), 0, write_sector);
      void'(push_directed(0, 0, 2'd0, stream, write_line, write_sector));
    end
    if (fence) void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    first_publish = push_directed(0, !fence, 2'd1, stream, line[0], sector[0]);
    for (int write = 0; write < 8; write++) begin
      logic [1:0] write_sector;
      logic [40:0] write_line;
      write_line = line_for_bank_bucket(bank_of_parity(1'b1), 2, write_sector);
      void'(push_directed(0, 0, 2'd0, stream, write_line, write_sector));
    end
    second_publish = push_directed(0, 0, 2'd1, stream, line[1], sector[1]);
    watch_own[int'(first_publish)] = -1;
    watch_depart[first_publish] = -1;

    // later traffic, with a write to P2's sector every 300 requests
    random_state = traffic_state;
    for (int request = 0; cycles < window; request++) begin
      int gap = chance(43);
      if (request % 300 == 0) begin
        void'(push_directed(0, gap, 2'd0, stream, line[1], sector[1]));
      end else begin
        void'(push_directed(0, gap, 2'd0, stream, random_line(), random32()));
      end
      cycles += 1 + gap;
    end
    for (int cycle = 0; cycle < window; cycle++) begin
      int other = random_range(0, STREAMS - 2);
      void'(push_directed(1, 0, 2'd0, (other >= stream) ? other + 1 : other, random_line(), random32()));
    end

    start = tick;
    for (int cycle = 0; cycle < window; cycle++) begin
      @(bench_tick);
      if ((gpu0_req_valid || gpu1_req_valid) && !ready_sample[0]) begin
        result.held++;
        result.last_held = tick - start;
      end
      if (second_request == null) begin
        foreach (watched[position]) if (watched[position].id == second_publish) second_request = watched[position];

        // P2's GO may come in the drain
        if (second_request != null) begin
          fork
            while (!second_request.observed && tick < start + 4 * window) @(bench_tick);
            second_go = tick;
          join_none
        end
      end
    end
    for (int port = 0; port < 2; port++) directed[port].delete();

    set_go_delay(1, 20);
    release_tracker_gos(stream);
    drain(2000, fence ? "two publishes behind a fence" : "two publishes behind a fence, control");
    watch_stream = -1;
    grant_low = 2;
    grant_high = 2;
    if (watch_own[int'(first_publish)] >= 0) result.own = watch_own[int'(first_publish)] - start;
    if (watch_depart[first_publish] >= 0) result.depart = watch_depart[first_publish] - start;
    if (second_request == null) return;

    // later writes that no publish hits, and those to P2's sector
    foreach (watched[position]) begin
      woc_request request = watched[position];
      longint waited;
      if (request.kind != REQUEST_WRITE || request.index <= second_request.index) continue;
      if (request.line == line[1] && request.sector == sector[1]) begin
        result.same_sector++;
        if (!second_request.observed || !request.departed || request.depart_cycle <= second_go) result.same_sector_early++;
        continue;
      end
      if (bucket_of(request.line, request.sector) <= 2 || request.accept_cycle >= start + window) continue;
      result.writes++;
      waited = (request.departed ? request.depart_cycle : tick) - request.accept_cycle;
      if (waited > result.longest) result.longest = waited;
      if (waited > depart_limit) begin
        result.slow++;
        if (result.first_slow == "") result.first_slow = $sformatf("first id %0d, accepted in cycle %0d, left in cycle %0d", request.id,
                                                                 request.accept_cycle - start,
                                                                 request.departed ? request.depart_cycle - start : -1);
      end
    end
  endtask

  // Two publishes behind a fence and a slow GO, against the same traffic without the fence. P1 is
  // stamped at n = 2 and its new tail is counted, and P2 closes that tail at n = 3 and opens
  // another counted tail, so the later writes are counted at once as in the control. The fence
  // may cost only P1's later departure: the later writes outside buckets 0 to 2 must leave as in
  // the control, the ports may be held for no more cycles than in the control plus that delay
  // (at most extra_limit), and no write to P2's sector may pass P2.
  task automatic publish_pair_behind_fence(int window);
    int stream = random_range(0, STREAMS - 1);
    logic [40:0] line[2];
    logic [1:0] sector[2];
    longint unsigned traffic_state;
    publish_pair_t control;
    publish_pair_t fenced;
    longint later;
    int depart_limit = 300;

    // In the control P1 joins the head and every later write that is not hit is counted at once.
    int control_limit = 10;

    // After the last head GO, the fence adds to P1's path in the control:
    //   the head's retirement, registered one cycle after the count falls                 3
    //   the retirement broadcast that turns PUBWAIT into PUBOWN                           2
    //   the ownership request's pick and its path to the east pins                        6
    //   the host's grant                                                                 30
    //   the grant's host register ahead of the release                                    2
    //   picks behind up to 8 entries in a busy bank                                       8
    int extra_limit = 3 + 2 + 6 + 30 + 2 + 8;

    // The runs differ in the window only by the cycles of the publishes' ownership requests and
    // writes. When every bank is busy a bank gets a pick about every four cycles, so each of those
    // four messages can delay a later write by about four cycles.
    int wait_margin = 4 * 4;

    foreach (line[publish]) line[publish] = line_for_bank_bucket(bank_of_parity(1'b1), 1, sector[publish]);
    traffic_state = random_state;
    publish_pair_run(stream, 0, line, sector, traffic_state, window, depart_limit, control);
    publish_pair_run(stream, 1, line, sector, traffic_state, window, depart_limit, fenced);
    later = fenced.depart - control.depart;

    $display("INFO two publishes behind a fence: stream %0d, %0d later writes outside buckets 0 to 2; control held %0d of %0d cycles, %0d later writes waited over %0d cycles (longest %0d), P1 ownership request %0d, P1 left %0d; with the fence held %0d (last %0d), %0d waited over %0d (longest %0d), P1 ownership request %0d, P1 left %0d; %0d writes to P2's sector",
             stream, fenced.writes, control.held, window, control.slow, depart_limit, control.longest, control.own, control.depart,
             fenced.held, fenced.last_held, fenced.slow, depart_limit, fenced.longest, fenced.own, fenced.depart, fenced.same_sector);
    if (control.depart < 0 || fenced.depart < 0) begin
      model.fail($sformatf("two publishes behind a fence: stream %0d's P1 left in cycle %0d and %0d (control, fence), so the case cannot be judged",
                           stream, control.depart, fenced.depart));
      return;
    end
    if (control.held > control_limit) begin
      model.fail($sformatf("two publishes behind a fence: the control held the ports for %0d cycles (limit %0d)", control.held, control_limit));
    end
    if (fenced.held > control.held + ((later < 0) ? 0 : (later > extra_limit) ? extra_limit : later)) begin
      model.fail($sformatf("two publishes behind a fence: ports held for %0d cycles with the fence and %0d without, more than the %0d cycles by which P1 left later (at most %0d)",
                           fenced.held, control.held, later, extra_limit));
    end
    if (later > extra_limit) begin
      model.fail($sformatf("two publishes behind a fence: P1 left in cycle %0d with the fence and %0d without, %0d cycles later (limit %0d)",
                           fenced.depart, control.depart, later, extra_limit));
    end
    if (fenced.slow > control.slow || fenced.longest > control.longest + wait_margin) begin
      model.fail($sformatf("two publishes behind a fence: with the fence %0d of %0d later writes of stream %0d outside buckets 0 to 2 waited more than %0d cycles and the longest %0d, against %0d and %0d in the control (limit %0d) (%s)",
                           fenced.slow, fenced.writes, stream, depart_limit, fenced.longest, control.slow, control.longest,
                           control.longest + wait_margin, fenced.first_slow));
    end
    if (control.same_sector_early > 0 || fenced.same_sector_early > 0) begin
      model.fail($sformatf("two publishes behind a fence: %0d and %0d of %0d writes to P2's sector left before its GO (control, fence)",
                           control.same_sector_early, fenced.same_sector_early, fenced.same_sector));
    end
  endtask

  // figures of one run of a fence ahead of one or two publishes
  typedef struct {
    int held;
    longint publish_depart;
    int writes;
    int slow;
    longint longest;
    string first_slow;
  } fence_case_t;

  // One run of a stream behind a slow GO, with a fence in cycle 8 or an idle cycle in its place.
  // Port 0 sends eight writes to bucket 0, the fence, P1 to bucket 0, and then either P2 to bucket
  // 0 or 256 fences of the stream, and from the next cycle up to cycle 999 a write of the stream in
  // about 70% of the cycles. Port 1 writes the other trackers in every cycle from cycle 0. The
  // random traffic is drawn from traffic_state, so both runs offer the same requests.
  task automatic fence_case_run(int stream, bit fence, bit full_count, logic [40:0] line[10], logic [1:0] sector[10],
                                longint unsigned traffic_state, int window, int wait_limit, output fence_case_t result);
    int unsigned last_publish;
    int unsigned first_random;
    int unsigned last_random;
    int first_cycle = full_count ? 266 : 11;
    int gap = 0;
    longint start;

    result = '{held: 0, publish_depart: -1, writes: 0, slow: 0, longest: 0, first_slow: ""};
    mix_defaults();
    set_go_delay(1, 20);
    go_low[stream] = 1000;
    go_high[stream] = 1000;
    grant_low = 1;
    grant_high = 30;
    credit_low = 1;
    credit_high = 6;
    watched.delete();
    watch_stream = stream;

    // directed requests
    for (int write = 0; write < 8; write++) void'(push_directed(0, 0, 2'd0, stream, line[write], sector[write]));
    if (fence) void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    last_publish = push_directed(0, !fence, 2'd1, stream, line[8], sector[8]);
    if (full_count) begin
      for (int count = 0; count < 256; count++) void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    end else begin
      last_publish = push_directed(0, 0, 2'd1, stream, line[9], sector[9]);
    end
    watch_depart[last_publish] = -1;

    // random writes of the stream on port 0, every cycle of another tracker on port 1
    random_state = traffic_state;
    first_random = next_id;
    for (int cycle = first_cycle; cycle < 1000; cycle++) begin
      if (chance(70)) begin
        void'(push_directed(0, gap, 2'd0, stream, random_line(), random32()));
        gap = 0;
      end else begin
        gap++;
      end
    end
    last_random = next_id - 1;
    for (int cycle = 0; cycle < window; cycle++) begin
      int other = random_range(0, STREAMS - 2);
      void'(push_directed(1, 0, 2'd0, (other >= stream) ? other + 1 : other, random_line(), random32()));
    end

    start = tick;
    for (int cycle = 0; cycle < window; cycle++) begin
      @(bench_tick);
      if ((gpu0_req_valid || gpu1_req_valid) && !ready_sample[0]) result.held++;
    end
    for (int port = 0; port < 2; port++) directed[port].delete();

    set_go_delay(1, 20);
    release_tracker_gos(stream);
    drain(2000, $sformatf("%s%s", full_count ? "fence at a full count" : "two publishes behind one fence",
                          fence ? "" : ", control"));
    watch_stream = -1;
    grant_low = 2;
    grant_high = 2;
    if (watch_depart[last_publish] >= 0) result.publish_depart = watch_depart[last_publish] - start;

    // later writes, outside bucket 0
    foreach (watched[position]) begin
      woc_request request = watched[position];
      longint waited;
      if (request.id < first_random || request.id > last_random || bucket_of(request.line, request.sector) == 0) continue;
      result.writes++;
      waited = (request.departed ? request.depart_cycle : tick) - request.accept_cycle;
      if (waited > result.longest) result.longest = waited;
      if (waited > wait_limit) begin
        result.slow++;
        if (result.first_slow == "") result.first_slow = $sformatf("first id %0d, accepted in cycle %0d, waited %0d cycles", request.id,
                                                                 request.accept_cycle - start, waited);
      end
    end
  endtask

  // A fence ahead of publishes of its stream, against the same traffic without the fence. In the
  // first case two publishes follow the fence, so the second is stamped into the counted epoch
  // after the first. In the second one publish follows, and then 256 fences of one ID, of which the
  // last finds the count full and closes the counted tail. The stream's GOs come 1,000 cycles after
  // each write leaves. The fence may cost only the later departure of the last publish, whose GO
  // releases the hit writes: the later writes outside bucket 0 must leave as in the control, and
  // the ports may be held for no more cycles than in the control plus that delay (at most
  // extra_limit).
  task automatic fence_ahead_of_publishes(bit full_count, int window);
    string name = full_count ? "fence at a full count" : "two publishes behind one fence";
    int stream = random_range(0, STREAMS - 1);
    logic [40:0] line[10];
    logic [1:0] sector[10];
    longint unsigned traffic_state;
    fence_case_t control;
    fence_case_t fenced;
    longint later;
    int wait_margin;
    int report_limit = 300;

    // After the last head GO, the fence adds to P1's path in the control:
    //   the head's retirement, registered one cycle after the count falls                 3
    //   the retirement broadcast that turns PUBWAIT into PUBOWN                           2
    //   the ownership request's pick and its path to the east pins                        6
    //   the host's grant                                                                 30
    //   the grant's host register ahead of the release                                    2
    //   picks behind up to 8 entries in a busy bank                                       8
    // P2 follows P1's GO by the same steps in both runs, but its own grant and pick can come
    // up to 29 and 8 cycles later than in the control.
    int extra_limit = full_count ? 3 + 2 + 6 + 30 + 2 + 8 : 3 + 2 + 6 + 30 + 2 + 8 + 29 + 8;

    // Before the random writes stop, the runs differ only by the ownership requests and publish
    // writes that one of them sends earlier. When every bank is busy a bank gets a pick about every
    // four cycles, so each such message can delay a write by about four cycles.
    wait_margin = 4 * 2 * (full_count ? 1 : 2);

    for (int write = 0; write < 10; write++) begin
      line[write] = line_for_bank_bucket(bank_of_parity(1'b0), 0, sector[write]);
    end
    traffic_state = random_state;
    fence_case_run(stream, 0, full_count, line, sector, traffic_state, window, report_limit, control);
    fence_case_run(stream, 1, full_count, line, sector, traffic_state, window, report_limit, fenced);
    later = fenced.publish_depart - control.publish_depart;

    $display("INFO %s: stream %0d, %0d later writes outside bucket 0; control held %0d of %0d cycles, %0d later writes waited over %0d cycles (longest %0d), last publish left in cycle %0d; with the fence held %0d, %0d waited over %0d (longest %0d), last publish left in cycle %0d",
             name, stream, fenced.writes, control.held, window, control.slow, report_limit, control.longest, control.publish_depart,
             fenced.held, fenced.slow, report_limit, fenced.longest, fenced.publish_depart);
    if (control.publish_depart < 0 || fenced.publish_depart < 0) begin
      model.fail($sformatf("%s: stream %0d's last publish left in cycle %0d and %0d (control, fence), so the case cannot be judged",
                           name, stream, control.publish_depart, fenced.publish_depart));
      return;
    end
    if (fenced.held > control.held + ((later < 0) ? 0 : (later > extra_limit) ? extra_limit : later)) begin
      model.fail($sformatf("%s: ports held for %0d cycles with the fence and %0d without, more than the %0d cycles by which the last publish left later (at most %0d)",
                           name, fenced.held, control.held, later, extra_limit));
    end
    if (later > extra_limit) begin
      model.fail($sformatf("%s: the last publish left in cycle %0d with the fence and %0d without, %0d cycles later (limit %0d)",
                           name, fenced.publish_depart, control.publish_depart, later, extra_limit));
    end
    if (fenced.slow > control.slow || fenced.longest > control.longest + wait_margin) begin
      model.fail($sformatf("%s: with the fence %0d of %0d later writes of stream %0d waited more than %0d cycles and the longest %0d, against %0d and %0d in the control (limit %0d) (%s)",
                           name, fenced.slow, fenced.writes, stream, report_limit, fenced.longest, control.slow, control.longest,
                           control.longest + wait_margin, fenced.first_slow));
    end
  endtask

  task automatic run_fences();
    mix_defaults();
    set_go_delay(300, 300);
    credit_low = 1;
    credit_high = 2;

    // more fences than the ring holds, interleaved with writes and then alone
    for (int round = 0; round < 12; round++) begin
      void'(push_directed(round % 2, 0, 2'd0, 3, random_line(), random32()));
      void'(push_directed(round % 2, 0, 2'd2, 3, '0, 2'd0));
    end
    for (int round = 0; round < 10; round++) void'(push_directed(0, 0, 2'd2, 3, '0, 2'd0));
    for (int round = 0; round < 24; round++) void'(push_directed(round % 2, 0, 2'd2, 4, '0, 2'd0));
    drain(3000, "fence burst");

    // IDs that share a tracker, each with its own fences, complete under their own IDs
    if (STREAMS < 64) begin
      set_go_delay(20, 60);
      for (int round = 0; round < 16; round++) begin
        int stream = (round % 2) ? 21 : 21 + STREAMS;
        void'(push_directed(round % 2, 0, 2'd0, stream, random_line(), random32()));
        void'(push_directed(round % 2, 0, 2'd2, stream, '0, 2'd0));
        if (round % 4 == 3) void'(push_directed(round % 2, 0, 2'd1, stream, random_line(), random32()));
      end
      drain(3000, "aliased IDs");
    end else begin
      $display("INFO every stream ID has its own tracker, so no IDs alias");
    end

    // early charging at three thresholds
    early_charge_case(10);
    early_charge_case(5);
    early_charge_case(0);

    // a fence-heavy stream under slow GO beside a relaxed stream, with the reset threshold and
    // with every bank's parked flag set
    fence_beside_relaxed(48);
    fence_beside_relaxed(0);
    ahb_write(REG_PARK_THRESHOLD, PARK_THRESHOLD_RESET);

    // early charging behind two closing fences, with the reset registers: relaxed writes only,
    // then a mix with fences and a slow GO
    spread_early_charge("spread sectors", 26, 0, 27, 27, 30, 0, 600);
    spread_early_charge("spread sectors with fences", 31, 30, 0, 29, 20, 700, 650);

    // the ports beside a stream whose first two epochs are closed by fences behind a slow GO, at
    // 70% and at every cycle, beside a publish and a fence behind a slow GO and grant, and beside
    // publishes behind fences
    fences_behind_slow_go(6000, 43);
    fences_behind_slow_go(2000, 0);
    publish_behind_slow_go(2500);
    publish_behind_fences(6000);
    publish_pair_behind_fence(1200);
    fence_ahead_of_publishes(0, 4000);
    fence_ahead_of_publishes(1, 4000);
    audit_registers("fences");
  endtask

  // Right after reset every bank allocates from entry 0 up, so a publish behind 31 writes in each
  // bank takes entry 31 there. Its ownership request and its publish write must both leave once
  // the credits come back.
  task automatic deep_entry_publish();
    int unsigned publish[8];
    logic [1:0] sector;
    logic [40:0] line;
    configure_credits(0, 0);
    for (int round = 0; round < 31; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        line = line_for_bank(random_line(), random32(), bank, sector);
        void'(push_directed(0, 0, 2'd0, 20, line, sector));
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      line = line_for_bank(random_line(), random32(), bank, sector);
      publish[bank] = push_directed(0, 0, 2'd1, bank, line, sector);
      watch_own[int'(publish[bank])] = -1;
    end
    wait_cycles(300);
    raise_credits(16, 16);
    drain(3000, "publishes deep in the banks");
    foreach (publish[bank]) begin
      if (watch_own[int'(publish[bank])] < 0) begin
        model.fail($sformatf("the publish at entry 31 of bank %0d sent no ownership request", bank));
      end
    end
  endtask

  // A head and a second publish, then a parked tail of one write and 20 fences, on every tracker.
  // The tail's fence count becomes the second's when the head retires, with bit 4 in use.
  task automatic tail_fences_every_tracker();
    mix_defaults();
    grant_low = 2;
    grant_high = 10;
    for (int stream = 0; stream < STREAMS; stream++) begin
      int port = stream % 2;
      grant_hold[stream] = 1;
      void'(push_directed(port, 0, 2'd1, stream, random_line(), random32()));
      void'(push_directed(port, 0, 2'd1, stream, random_line(), random32()));
      void'(push_directed(port, 0, 2'd0, stream, random_line(), random32()));
      for (int fence = 0; fence < 20; fence++) void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
    end
    wait_cycles(600);
    for (int stream = 0; stream < STREAMS; stream++) grant_hold[stream] = 0;
    drain(6000, "parked tail fences on every tracker");
  endtask

  // Ring reads beside relaxed traffic of the same parity. A tracker holds seven closed epochs, four
  // of them in the ring, and retires them while both ports send relaxed writes of even streams. The
  // relaxed writes push nothing into the ring, so ready must stay high throughout.
  task automatic ring_reads_beside_relaxed();
    int ring_stream = STREAMS - 4;
    longint low_start;
    mix_defaults();
    set_go_delay(24, 24);
    grant_low = 2;
    grant_high = 6;
    grant_hold[ring_stream] = 1;
    for (int epoch = 0; epoch < 7; epoch++) begin
      void'(push_directed(0, 0, 2'd0, ring_stream, random_line(), random32()));
      void'(push_directed(0, 0, 2'd1, ring_stream, random_line(), random32()));
    end
    wait_cycles(40);
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      set_streams(port, 2 + 6 * port, 2 + 6 * port, 1);
    end
    mix_gap_percent[1] = 30;
    mix_gap_max[1] = 2;
    wait_cycles(200);
    low_start = ready_low_cycles;
    grant_hold[ring_stream] = 0;
    wait_cycles(400);
    if (ready_low_cycles != low_start) begin
      model.fail($sformatf("ready fell for %0d cycles while a tracker retired epochs from the ring", ready_low_cycles - low_start));
    end
    drain(4000, "ring reads beside relaxed traffic");
    set_go_delay(10, 40);
  endtask

  // Five epochs on every tracker with every GO and grant held: the head, an empty epoch closed by
  // a fence at n = 2, a publish epoch in the next record, and a publish epoch in the ring with more
  // writes and a merged fence. The heads' GOs then come back one tracker at a time. The retirement
  // at five epochs reads the ring, and the empty epoch behind it may retire only once the read has
  // returned, because the record that it moves into the second differs from the one the engine
  // already holds. Both fences must complete soon after each GO, and everything must drain once
  // the grants and GOs come back.
  task automatic ring_record_every_tracker();
    int unsigned head[STREAMS];
    int unsigned last[STREAMS];
    mix_defaults();
    set_go_delay(2, 6);
    grant_low = 2;
    grant_high = 6;
    for (int stream = 0; stream < STREAMS; stream++) begin
      int port = stream % 2;
      logic [1:0] attr[10] = '{2'd0, 2'd2, 2'd2, 2'd0, 2'd1, 2'd0, 2'd0, 2'd2, 2'd0, 2'd1};
      int write = 0;
      go_hold[stream] = 1;
      grant_hold[stream] = 1;
      foreach (attr[index]) begin
        logic [1:0] sector = '0;
        logic [40:0] line = '0;
        if (attr[index] != 2'd2) begin
          line = line_for_bank(random_line(), random32(), (stream + write) % 8, sector);
          write++;
        end
        last[stream] = push_directed(port, 0, attr[index], stream, line, sector);
        if (index == 0) head[stream] = last[stream];
      end
      watch_depart[head[stream]] = -1;
      watch_accept[last[stream]] = -1;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      while (watch_accept[last[stream]] < 0) @(bench_tick);
    end
    wait_cycles(20);

    for (int stream = 0; stream < STREAMS; stream++) begin
      longint done_start = fence_done_count[stream];
      longint start;
      wait_until_departed(head[stream], 100, "ring record");
      release_go(head[stream]);
      start = tick;
      while (fence_done_count[stream] - done_start < 2 && tick - start < 40) @(bench_tick);
      wait_cycles(4);
      if (fence_done_count[stream] - done_start != 2) begin
        model.fail($sformatf("tracker %0d: %0d of 2 fences completed after the head's GO at five epochs", stream,
                             fence_done_count[stream] - done_start));
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      grant_hold[stream] = 0;
      go_hold[stream] = 0;
      release_tracker_gos(stream);
    end
    drain(4000, "ring record");
  endtask

  // A fence that finds its ID's count at 255 in a parked tail closes that tail and starts the next
  // one, so below eight epochs it holds nobody. The stream keeps two closed epochs with its GOs
  // held and takes 300 fences, one a cycle, while port 1 offers a relaxed write of another stream
  // in every cycle. No listed cause applies (the fences take no entry, and the closed tail is at
  // position 2, so its record needs no ring queue), so ready must stay high. The GOs then come
  // back one epoch at a time: the head's completes the first fence alone, and the second's
  // completes the other 301, those of the full tail and of the one after it.
  task automatic full_fence_count(int stream, int other);
    int unsigned head_write;
    int unsigned second_write;
    int unsigned first_fence;
    longint low_start;
    longint other_start;
    longint done_start;
    longint start;
    int window = 600;
    mix_defaults();
    set_go_delay(10, 40);
    go_hold[stream] = 1;
    head_write = push_directed(0, 0, 2'd0, stream, random_line(), random32());
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    second_write = push_directed(0, 0, 2'd0, stream, random_line(), random32());
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    for (int fence = 0; fence < 300; fence++) begin
      int unsigned id = push_directed(0, 0, 2'd2, stream, '0, 2'd0);
      if (fence == 0) first_fence = id;
    end
    watch_accept[first_fence] = -1;
    watch_depart[head_write] = -1;
    watch_depart[second_write] = -1;
    done_start = fence_done_count[stream];
    while (watch_accept[first_fence] < 0) @(bench_tick);

    mix_enable[1] = 1;
    set_streams(1, other, other, 1);
    low_start = ready_low_cycles;
    other_start = stream_accepted[other];
    wait_cycles(window);
    stop_sources();
    $display("INFO full fence count: ready low for %0d of %0d cycles, stream %0d took %0d writes", ready_low_cycles - low_start,
             window, other, stream_accepted[other] - other_start);
    if (ready_low_cycles != low_start || stream_accepted[other] - other_start != window) begin
      model.fail($sformatf("full fence count: ready low for %0d of %0d cycles while stream %0d took 300 fences in a parked tail, stream %0d took %0d writes",
                           ready_low_cycles - low_start, window, stream, other, stream_accepted[other] - other_start));
    end
    if (fence_done_count[stream] != done_start) begin
      model.fail($sformatf("full fence count: %0d fences of stream %0d completed with every GO held", fence_done_count[stream] - done_start,
                           stream));
    end

    // the GOs of each epoch in turn
    wait_until_departed(head_write, 100, "full fence count");
    release_go(head_write);
    wait_cycles(40);
    if (fence_done_count[stream] - done_start != 1) begin
      model.fail($sformatf("full fence count: the head's GO completed %0d fences of stream %0d, expected 1",
                           fence_done_count[stream] - done_start, stream));
    end
    wait_until_departed(second_write, 100, "full fence count");
    release_go(second_write);
    start = tick;
    while (fence_done_count[stream] - done_start < 302 && tick - start < 600) @(bench_tick);
    wait_cycles(20);
    if (fence_done_count[stream] - done_start != 302) begin
      model.fail($sformatf("full fence count: %0d of 302 fences of stream %0d completed after its GOs", fence_done_count[stream] - done_start,
                           stream));
    end
    go_hold[stream] = 0;
    drain(2000, "full fence count");
  endtask

  // At eight epochs a fence that finds its ID's count at 255 in the parked tail would need a
  // ninth epoch, so it is held with every later request of both ports until the head retires.
  // Seven publishes wait for their grants, and the tail then takes 300 fences, one a cycle.
  task automatic ninth_epoch_fence(int stream);
    int unsigned first_fence;
    int unsigned full_fence;
    int early_low = 0;
    int high_cycles = 0;
    longint fall;
    longint start;
    mix_defaults();
    grant_hold[stream] = 1;
    for (int epoch = 0; epoch < 7; epoch++) begin
      void'(push_directed(0, 0, 2'd0, stream, random_line(), random32()));
      void'(push_directed(0, 0, 2'd1, stream, random_line(), random32()));
    end
    void'(push_directed(0, 0, 2'd0, stream, random_line(), random32()));
    for (int fence = 0; fence < 300; fence++) begin
      int unsigned id = push_directed(0, (fence == 0) ? 10 : 0, 2'd2, stream, '0, 2'd0);
      if (fence == 0) first_fence = id;
      if (fence == 255) full_fence = id;
    end
    watch_accept[first_fence] = -1;
    watch_accept[full_fence] = -1;
    while (watch_accept[first_fence] < 0) @(bench_tick);
    while (watch_accept[full_fence] < 0) begin
      @(bench_tick);
      if (!ready_sample[0]) early_low++;
    end

    // the held fence fills the queues within a few cycles, and ready then stays low
    start = tick;
    while (ready_sample[0] && tick - start < 20) @(bench_tick);
    fall = tick - start;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(bench_tick);
      if (ready_sample[0]) high_cycles++;
    end
    $display("INFO ninth epoch fence: ready low for %0d cycles before the 256th fence, fell %0d cycles after it, high for %0d of the next 200 cycles",
             early_low, fall, high_cycles);
    if (early_low > 0) model.fail($sformatf("ninth epoch fence: ready low for %0d cycles before the 256th fence of the tail", early_low));
    if (fall >= 20) model.fail("ninth epoch fence: ready stayed high with a fence that needs a ninth epoch");
    else if (high_cycles > 0) model.fail($sformatf("ninth epoch fence: ready high for %0d cycles while the head waited for its grant", high_cycles));
    grant_low = 2;
    grant_high = 10;
    grant_hold[stream] = 0;
    drain(6000, "ninth epoch fence");
  endtask

  task automatic run_limits();
    longint low_start;
    mix_defaults();
    set_go_delay(10, 40);
    credit_low = 1;
    credit_high = 3;
    deep_entry_publish();
    go_reorder = 1;

    // zero credits until every bank is full, then credits back
    configure_credits(0, 0);
    for (int port = 0; port < 2; port++) mix_enable[port] = 1;
    wait_cycles(600);
    if (ready_sample[0]) model.fail("ready is still high with every bank full and no credits");
    stop_sources();
    raise_credits(16, 16);
    drain(4000, "full banks");

    // one channel without credits
    configure_credits(0, 16);
    for (int port = 0; port < 2; port++) mix_enable[port] = 1;
    wait_cycles(400);
    drain(4000, "one channel without credits");
    configure_credits(1, 1);
    credit_high = 10;
    for (int port = 0; port < 2; port++) mix_enable[port] = 1;
    wait_cycles(300);
    drain(4000, "one credit a channel");
    configure_credits(16, 16);
    credit_high = 3;

    // closings on both ports every cycle for streams of one parity, against slow grants
    mix_defaults();
    grant_low = 40;
    grant_high = 120;
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      mix_publish_percent[port] = (port == 0) ? 100 : 60;
      mix_fence_percent[port] = (port == 0) ? 0 : 40;
      set_streams(port, 8 * port, 8 * port + 6, 2);
    end
    wait_cycles(800);
    drain(8000, "same-parity closings");
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      set_streams(port, 25 + 8 * port, 31 + 8 * port, 2);
    end
    wait_cycles(400);
    drain(8000, "odd closings");

    // Closed epochs with fence counts that use every bit go through the next record and the ring
    // on the top three trackers, behind a head that waits for its grant.
    mix_defaults();
    grant_low = 2;
    grant_high = 10;
    for (int stream = STREAMS - 3; stream < STREAMS; stream++) begin
      int fences[5] = '{17, 3, 130, 1, 40};
      int port = stream % 2;
      grant_hold[stream] = 1;
      for (int epoch = 0; epoch < 2; epoch++) begin
        void'(push_directed(port, 0, 2'd0, stream, random_line(), random32()));
        void'(push_directed(port, 0, 2'd1, stream, random_line(), random32()));
      end
      foreach (fences[epoch]) begin
        void'(push_directed(port, 0, 2'd0, stream, random_line(), random32()));
        for (int fence = 0; fence < fences[epoch]; fence++) void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
        void'(push_directed(port, 0, 2'd1, stream, random_line(), random32()));
      end
      void'(push_directed(port, 0, 2'd0, stream, random_line(), random32()));
      for (int fence = 0; fence < 20; fence++) void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
    end
    wait_cycles(500);
    for (int stream = STREAMS - 3; stream < STREAMS; stream++) grant_hold[stream] = 0;
    drain(6000, "fence counts through the ring");

    // an epoch of 95 fences becomes the second with three to seven epochs in the stream
    for (int closed = 1; closed <= 5; closed++) begin
      int stream = 31 + closed;
      int port = closed % 2;
      grant_hold[stream] = 1;
      for (int epoch = 0; epoch < 2; epoch++) begin
        void'(push_directed(port, 0, 2'd0, stream, random_line(), random32()));
        void'(push_directed(port, 0, 2'd1, stream, random_line(), random32()));
      end
      for (int epoch = 0; epoch < closed; epoch++) begin
        void'(push_directed(port, 0, 2'd0, stream, random_line(), random32()));
        for (int fence = 0; fence < ((epoch == 0) ? 95 : 2); fence++) void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
        void'(push_directed(port, 0, 2'd1, stream, random_line(), random32()));
      end
      void'(push_directed(port, 0, 2'd0, stream, random_line(), random32()));
    end
    wait_cycles(400);
    for (int closed = 1; closed <= 5; closed++) grant_hold[31 + closed] = 0;
    drain(6000, "fence counts at each epoch count");
    tail_fences_every_tracker();
    ring_reads_beside_relaxed();
    ring_record_every_tracker();

    // back-pressure toggling: credits come back only in every other cycle, so the banks fill and
    // ready follows the freed entries, while port 1 withdraws its request in half the cycles it waits
    mix_defaults();
    grant_low = 2;
    grant_high = 10;
    credit_toggle = 1;
    credit_low = 1;
    credit_high = 1;
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      mix_publish_percent[port] = 5;
      mix_fence_percent[port] = 5;
      set_streams(port, 0, 31, 1);
    end
    mix_withdraw_percent[1] = 50;
    low_start = ready_transitions;
    wait_cycles(1500);
    $display("INFO back-pressure: ready changed %0d times in 1500 cycles", ready_transitions - low_start);
    drain(8000, "back-pressure toggling");
    credit_toggle = 0;

    // hot spot on one line, sectors laid out so that no bank is written two cycles running
    mix_defaults();
    set_go_delay(20, 20);
    hot_line = random_line();
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      mix_address[port] = ADDRESS_HOT_ALTERNATE;
    end
    wait_cycles(100);
    low_start = ready_low_cycles;
    wait_cycles(1000);
    if (ready_low_cycles != low_start) model.fail($sformatf("the hot spot stalls for %0d cycles", ready_low_cycles - low_start));
    drain(4000, "hot spot");

    // one sector from both ports fills its two banks, which is a listed back-pressure cause
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      mix_address[port] = ADDRESS_HOT_SECTOR;
    end
    wait_cycles(300);
    drain(4000, "hot sector");

    // more than 255 fences into one parked tail, below eight epochs and at eight, and below
    // eight for an ID that shares its tracker with the ID 40 below it (the upper fence count)
    full_fence_count(28, 29);
    full_fence_count(44, 29);
    ninth_epoch_fence(30);
    full_bank_both_ports();
    audit_registers("limits");
  endtask

  task automatic traffic_mix(int streams, int publish_percent, int fence_percent);
    mix_defaults();
    for (int port = 0; port < 2; port++) begin
      mix_enable[port] = 1;
      mix_gap_percent[port] = 20;
      mix_gap_max[port] = 3;
      mix_publish_percent[port] = publish_percent;
      mix_fence_percent[port] = fence_percent;
      mix_address[port] = ADDRESS_POOL;
      set_streams(port, 0, streams - 1, 1);
    end
  endtask

  // an access on both west ports and the AHB in the first cycle after the reset ends
  task automatic first_cycle_access(string what, logic [31:0] park_threshold);
    logic [31:0] value;
    int unsigned first = push_directed(0, 0, 2'd0, 5, random_line(), random32());
    int unsigned second = push_directed(1, 0, 2'd1, 6, random_line(), random32());
    watch_accept[first] = -1;
    watch_accept[second] = -1;
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE) model.fail($sformatf("%s: ID reads 0x%08h in the first transfer after reset", what, value));
    expect_register(REG_STATUS, 32'd0, {what, " STATUS after reset"});
    expect_register(REG_LINK_CREDITS, LINK_CREDITS_RESET, {what, " LINK_CREDITS after reset"});
    expect_register(REG_PARK_THRESHOLD, park_threshold, {what, " PARK_THRESHOLD after reset"});
    wait_cycles(20);
    if (watch_accept[first] < 0 || watch_accept[second] < 0) model.fail($sformatf("%s: the first requests after reset were not taken", what));
  endtask

  task automatic run_reset();
    logic [31:0] value;
    mix_defaults();
    set_go_delay(30, 150);
    go_reorder = 1;
    grant_low = 5;
    grant_high = 60;
    credit_low = 1;
    credit_high = 8;

    // reset at the minimum length in mid-traffic, inputs toggled, registers changed beforehand
    ahb_write(REG_LINK_CREDITS, 32'h0000_0C0C);
    credit_limit[0] = 12;
    credit_limit[1] = 12;
    ahb_write(REG_PARK_THRESHOLD, 32'd20);
    traffic_mix(16, 10, 10);
    wait_cycles(400);
    apply_reset(MINIMUM_RESET_CYCLES, 1);
    first_cycle_access("reset in traffic", PARK_THRESHOLD_RESET);
    traffic_mix(16, 10, 10);
    wait_cycles(300);
    drain(6000, "after the first reset");

    // resets while both channels send every cycle
    for (int round = 0; round < 3; round++) begin
      mix_defaults();
      set_go_delay(20, 20);
      for (int port = 0; port < 2; port++) mix_enable[port] = 1;
      wait_cycles(60 + 17 * round);
      apply_reset(MINIMUM_RESET_CYCLES, round % 2);
      first_cycle_access("reset at full rate", PARK_THRESHOLD_RESET);
      drain(400, "reset at full rate");
    end
    set_go_delay(30, 150);

    // the reset in each cycle of a request's pipeline, two writes in one cycle and a fence after them
    for (int offset = 1; offset <= 12; offset++) begin
      int unsigned id = push_directed(offset % 2, 0, (offset % 3 == 0) ? 2'd1 : 2'd0, 7, random_line(), random32());
      void'(push_directed(1 - offset % 2, 0, 2'd0, 8, random_line(), random32()));
      void'(push_directed(1 - offset % 2, 0, 2'd2, 7, '0, 2'd0));
      watch_accept[id] = -1;
      while (watch_accept[id] < 0) wait_cycles(1);
      wait_cycles(offset - 1);
      apply_reset(MINIMUM_RESET_CYCLES, 0);
      first_cycle_access($sformatf("reset %0d cycles after a request", offset), PARK_THRESHOLD_RESET);
      drain(400, "reset in a request's pipeline");
    end

    // Transfers started while the block is in reset wait and complete in the first cycle out of
    // it, against the reset values. The read finds the reset credits and the write lands after.
    ahb_write(REG_LINK_CREDITS, 32'h0000_0C0C);
    credit_limit[0] = 12;
    credit_limit[1] = 12;
    traffic_mix(8, 20, 20);
    wait_cycles(150);
    fork
      apply_reset(12, 1);
      begin
        int read_tag;
        int write_tag;
        longint done;
        wait_cycles(7);
        read_tag = ahb_post(0, REG_LINK_CREDITS, '0, 3'd2);
        write_tag = ahb_post(1, REG_PARK_THRESHOLD, 32'h0000_0022, 3'd2);
        ahb_wait(read_tag, value, done);
        if (value !== LINK_CREDITS_RESET) model.fail($sformatf("AHB read held over reset returns 0x%08h", value));
        if (done != reset_rise + 3) begin
          model.fail($sformatf("AHB read held over reset completes in cycle %0d, the first cycle out of reset is %0d",
                               done, reset_rise + 3));
        end
        ahb_wait(write_tag, value, done);
      end
    join
    first_cycle_access("reset with held AHB transfers", 32'h0000_0022);
    ahb_write(REG_PARK_THRESHOLD, PARK_THRESHOLD_RESET);

    // repeated resets at random points, one right after another
    for (int round = 0; round < 5; round++) begin
      traffic_mix(random_range(1, 32), random_range(0, 25), random_range(0, 25));
      if (round == 2) configure_credits(0, 0);
      if (round == 2) traffic_mix(32, 0, 0);
      wait_cycles(random_range(20, 250));
      apply_reset(random_range(MINIMUM_RESET_CYCLES, 16), round % 2);
      if (round == 3) begin
        wait_cycles(1);
        apply_reset(MINIMUM_RESET_CYCLES, 0);
      end
      first_cycle_access($sformatf("repeated reset %0d", round), PARK_THRESHOLD_RESET);
    end
    traffic_mix(16, 10, 10);
    wait_cycles(400);
    audit_registers("reset");
  endtask

  task automatic inject_host(bit grant, int stream, int slot);
    host_inject.push_back({grant, 6'(stream), 3'(slot)});
    wait_cycles(8);
  endtask

  // The link keeps every credit, and writes to other banks use them all up, so that a bank filled
  // afterwards stays full. LINK_CREDITS is left alone, because it may be written only while idle.
  task automatic use_up_credits();
    longint start = tick;
    credit_hold = 1;
    for (int write = 0; write < credit_limit[0] + credit_limit[1]; write++) begin
      void'(push_directed(0, 0, 2'd0, 3, random_line(), random32()));
    end
    while ((outstanding[0] < credit_limit[0] || outstanding[1] < credit_limit[1]) && tick - start < 200) @(bench_tick);
    if (outstanding[0] < credit_limit[0] || outstanding[1] < credit_limit[1]) begin
      model.fail($sformatf("credits in use: %0d and %0d of %0d and %0d after 200 cycles", outstanding[0], outstanding[1],
                           credit_limit[0], credit_limit[1]));
    end
  endtask

  // Requests that wait in the joint queue behind a write held for a full bank are counted, and a
  // reserved attribute among them sets BAD_ATTR, within the counters' lag of acceptance, while the
  // hold lasts.
  task automatic counters_behind_hold(int bank);
    int unsigned held;
    int unsigned reserved;
    longint start;
    longint reserved_accept;
    logic [31:0] value;
    logic [1:0] sector;
    logic [40:0] line;

    // writes to one bank, one a cycle, until ready falls, then nothing
    mix_defaults();
    drain(2000, "before the counters behind a hold");
    use_up_credits();
    mix_enable[0] = 1;
    mix_address[0] = ADDRESS_BANK;
    mix_bank[0] = bank;
    set_streams(0, 3, 3, 1);
    start = tick;
    while (ready_sample[0] && tick - start < 200) @(bench_tick);
    mix_enable[0] = 0;
    source_present[0] = 0;
    wait_cycles(40);
    ahb_read(REG_WRITES_IN, value);
    if (value !== 32'(model.writes_in)) begin
      model.fail($sformatf("WRITES_IN reads %0d with %0d writes accepted, 40 cycles after the last, while a write is held for bank %0d",
                           value, model.writes_in, bank));
    end
    credit_hold = 0;
    drain(2000, "writes behind a held write");

    // the bank filled exactly, one more write held, then an attribute 3 and fences until ready falls
    ahb_write(REG_STATUS, {28'd0, STATUS_BAD_ATTR});
    use_up_credits();
    for (int entry = 0; entry < 64; entry++) begin
      line = line_for_bank(random_line(), random32(), bank, sector);
      void'(push_directed(0, 0, 2'd0, 3, line, sector));
    end
    line = line_for_bank(random_line(), random32(), bank, sector);
    held = push_directed(0, 0, 2'd0, 3, line, sector);
    watch_accept[held] = -1;
    while (watch_accept[held] < 0) @(bench_tick);
    wait_cycles(4);
    if (!ready_sample[0]) model.fail("counters behind a hold: ready fell with one write held");
    reserved = push_directed(1, 0, 2'd3, 4, random_line(), random32());
    for (int fence = 0; fence < 8; fence++) void'(push_directed(1, 0, 2'd2, 4, '0, 2'd0));
    watch_accept[reserved] = -1;
    while (watch_accept[reserved] < 0) @(bench_tick);
    reserved_accept = tick;
    start = tick;
    while (ready_sample[1] && tick - start < 20) @(bench_tick);
    directed[1].delete();
    source_present[1] = 0;
    wait_cycles(33 - int'(tick - reserved_accept));
    ahb_read(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      model.fail($sformatf("STATUS reads 0x%08h 33 cycles after a request with attribute 3 was taken behind a held write", value));
    end
    wait_cycles(8);
    ahb_read(REG_FENCES_IN, value);
    if (value !== 32'(model.fences_in)) begin
      model.fail($sformatf("FENCES_IN reads %0d with %0d fences accepted, 40 cycles after the last, while a write is held", value,
                           model.fences_in));
    end
    ahb_read(REG_WRITES_IN, value);
    if (value !== 32'(model.writes_in)) begin
      model.fail($sformatf("WRITES_IN reads %0d with %0d writes accepted, 40 cycles after the last, while a write is held", value,
                           model.writes_in));
    end
    credit_hold = 0;
    drain(2000, "requests behind a held write");
    ahb_write(REG_STATUS, {28'd0, STATUS_BAD_ATTR});
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [11:0] unmapped[6];
    int unsigned id;
    mix_defaults();
    set_go_delay(5, 20);
    grant_low = 2;
    grant_high = 10;

    // reset values and unmapped addresses
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_register(REG_LINK_CREDITS, LINK_CREDITS_RESET, "reset value");
    expect_register(REG_PARK_THRESHOLD, PARK_THRESHOLD_RESET, "reset value");
    expect_register(REG_STATUS, 32'd0, "reset value");
    for (logic [11:0] address = REG_WRITES_IN; address <= REG_GRANT_COUNT; address += 4) begin
      expect_register(address, 32'd0, "reset value");
    end
    ahb_read(REG_HOLD_CYCLES, value);
    if (value != 32'(hold_count)) model.fail($sformatf("HOLD_CYCLES reads %0d after reset, the bench counted %0d", value, hold_count));
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h100, 12'h400, 12'hFFC};
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'd0, "unmapped address");
    end

    // read-write fields, read-only registers and transfer sizes
    ahb_write(REG_LINK_CREDITS, 32'hFFFF_FFFF);
    expect_register(REG_LINK_CREDITS, 32'h0000_3F3F, "LINK_CREDITS fields");
    ahb_write(REG_PARK_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(REG_PARK_THRESHOLD, 32'h0000_007F, "PARK_THRESHOLD field");
    ahb_transfer(1, REG_PARK_THRESHOLD, 32'h0000_0021, 3'd0, value);
    expect_register(REG_PARK_THRESHOLD, 32'h0000_0021, "byte write acts on the word");
    ahb_transfer(0, REG_PARK_THRESHOLD, 32'd0, 3'd1, value);
    if (value !== 32'h0000_0021) model.fail($sformatf("halfword read returns 0x%08h", value));
    ahb_write(REG_PARK_THRESHOLD, PARK_THRESHOLD_RESET);
    begin
      ahb_transfer_t transfer = '{default: 0};
      longint done;
      transfer.valid = 1;
      transfer.sequential = 1;
      transfer.address = REG_ID | 12'h003;
      transfer.size = 3'd0;
      transfer.tag = ahb_next_tag;
      ahb_next_tag++;
      ahb_queue.push_back(transfer);
      ahb_wait(transfer.tag, value, done);
      if (value !== ID_VALUE) model.fail($sformatf("a SEQ byte read at 0x003 returns 0x%08h", value));
    end
    ahb_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID is read-only");
    ahb_write(REG_WRITES_IN, 32'h1234);
    expect_register(REG_WRITES_IN, 32'd0, "counters are read-only");
    configure_credits(16, 16);
    expect_register(REG_LINK_CREDITS, LINK_CREDITS_RESET, "LINK_CREDITS restored");

    // back-to-back write and read of one register
    begin
      int write_tag = ahb_post(1, REG_PARK_THRESHOLD, 32'd55, 3'd2);
      int read_tag = ahb_post(0, REG_PARK_THRESHOLD, '0, 3'd2);
      longint write_done;
      longint read_done;
      ahb_wait(write_tag, value, write_done);
      ahb_wait(read_tag, value, read_done);
      if (value !== 32'd55) model.fail($sformatf("a read right after a write returns 0x%08h", value));
      if (read_done != write_done + 1) model.fail("back-to-back AHB transfers take a wait state");
    end

    // Wait states from another slave while our next address phase is on the bus. The other slave's
    // write data is all ones, so a status write sampled too early clears BAD_ATTR.
    void'(push_directed(0, 0, 2'd3, 1, random_line(), random32()));
    drain(200, "reserved attribute");
    begin
      ahb_transfer_t transfer = '{default: 0};
      transfer.valid = 1;
      transfer.other = 1;
      transfer.write = 1;
      transfer.address = 12'h800;
      transfer.size = 3'd2;
      transfer.waits = 3;
      ahb_queue.push_back(transfer);
      ahb_write(REG_STATUS, 32'h0000_0000);
      expect_register(REG_STATUS, {28'd0, STATUS_BAD_ATTR}, "status write behind wait states");
      transfer.waits = 5;
      ahb_queue.push_back(transfer);
      ahb_write(REG_PARK_THRESHOLD, 32'd40);
      transfer.write = 0;
      ahb_queue.push_back(transfer);
      expect_register(REG_PARK_THRESHOLD, 32'd40, "write behind wait states");
      transfer = '{default: 0};
      transfer.valid = 1;
      transfer.idle_select = 1;
      transfer.address = REG_STATUS;
      transfer.write = 1;
      ahb_queue.push_back(transfer);
      ahb_write(REG_PARK_THRESHOLD, PARK_THRESHOLD_RESET);
      expect_register(REG_PARK_THRESHOLD, PARK_THRESHOLD_RESET, "idle transfer with select");
      expect_register(REG_STATUS, {28'd0, STATUS_BAD_ATTR}, "idle transfer with select");
      ahb_write(REG_STATUS, 32'h0000_0004);
    end

    // error status bits, each alone, and write-one-to-clear
    id = push_directed(0, 0, 2'd3, 1, random_line(), random32());
    drain(200, "reserved attribute");
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_ATTR}, "BAD_ATTR");
    ahb_write(REG_STATUS, 32'h0000_0000);
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_ATTR}, "a zero write keeps the status");
    ahb_write(REG_STATUS, 32'h0000_000B);
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_ATTR}, "write-one-to-clear of other bits");
    ahb_write(REG_STATUS, 32'h0000_0004);
    expect_register(REG_STATUS, 32'd0, "BAD_ATTR cleared");

    inject_host(0, 40, 0);
    inject_host(0, 40, 1);
    expected_status |= STATUS_BAD_GO;
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_GO}, "BAD_GO");
    ahb_write(REG_STATUS, 32'h0000_0001);
    expect_register(REG_STATUS, 32'd0, "BAD_GO cleared");
    inject_host(1, 41, 0);
    expected_status |= STATUS_BAD_GRANT;
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_GRANT}, "BAD_GRANT");
    ahb_write(REG_STATUS, 32'h0000_0002);
    expect_register(REG_STATUS, 32'd0, "BAD_GRANT cleared");

    // a GO for a slot that is not active is dropped too
    go_hold[42] = 1;
    void'(push_directed(0, 0, 2'd0, 42, random_line(), random32()));
    void'(push_directed(0, 0, 2'd2, 42, '0, 2'd0));
    wait_cycles(20);
    inject_host(0, 42, 3);
    expected_status |= STATUS_BAD_GO;
    go_hold[42] = 0;
    void'(push_directed(1, 0, 2'd1, 40, random_line(), random32()));
    void'(push_directed(1, 0, 2'd0, 41, random_line(), random32()));
    drain(400, "streams after bad messages");
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_GO}, "BAD_GO for an idle slot");
    ahb_write(REG_STATUS, 32'h0000_0001);

    // two GOs for one counter in one cycle with one count left, of which host0 counts
    go_hold[45] = 1;
    id = push_directed(0, 0, 2'd0, 45, random_line(), random32());
    watch_depart[id] = -1;
    wait_until_departed(id, 60, "double GO");
    wait_cycles(2);
    send_pair(id, 0, id, 0);
    go_hold[45] = 0;
    expected_status |= STATUS_BAD_GO;
    wait_cycles(8);
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_GO}, "two GOs with one count left");
    ahb_write(REG_STATUS, 32'h0000_0001);

    // two grants for one head in one cycle, of which host0 is taken
    grant_hold[46] = 1;
    id = push_directed(1, 0, 2'd1, 46, random_line(), random32());
    watch_own[int'(id)] = -1;
    while (watch_own[int'(id)] < 0) wait_cycles(1);
    wait_cycles(2);
    send_pair(id, 1, id, 1);
    grant_hold[46] = 0;
    expected_status |= STATUS_BAD_GRANT;
    drain(200, "two grants");
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_GRANT}, "two grants for one head");
    ahb_write(REG_STATUS, 32'h0000_0002);

    // a GO and a grant for one stream in one cycle are both applied
    go_hold[47] = 1;
    grant_hold[47] = 1;
    id = push_directed(0, 0, 2'd0, 47, random_line(), random32());
    watch_depart[id] = -1;
    begin
      int unsigned publish = push_directed(0, 0, 2'd1, 47, random_line(), random32());
      watch_own[int'(publish)] = -1;
      wait_until_departed(id, 60, "GO and grant");
      while (watch_own[int'(publish)] < 0) wait_cycles(1);
      wait_cycles(2);
      send_pair(id, 0, publish, 1);
    end
    go_hold[47] = 0;
    grant_hold[47] = 0;
    drain(200, "GO and grant in one cycle");
    expect_register(REG_STATUS, 32'd0, "GO and grant in one cycle");

    // a credit beyond the loaded value is dropped, so the limit stays
    credit_inject[0] = 1;
    credit_inject[1] = 1;
    wait_cycles(6);
    expect_register(REG_STATUS, {28'd0, STATUS_CREDIT_OVF}, "CREDIT_OVF");
    credit_hold = 1;
    for (int count = 0; count < 40; count++) begin
      void'(push_directed(count % 2, 0, 2'd0, 44, random_line(), random32()));
    end
    wait_cycles(80);
    if (outstanding[0] != 16 || outstanding[1] != 16) begin
      model.fail($sformatf("credit probe: %0d and %0d messages outstanding, expected the 16 credits of each channel in use",
                           outstanding[0], outstanding[1]));
    end
    credit_hold = 0;
    drain(400, "credit probe");
    ahb_write(REG_STATUS, 32'h0000_0008);
    expect_register(REG_STATUS, 32'd0, "CREDIT_OVF cleared");

    counters_behind_hold(5);

    // counters after mixed traffic and a stall on zero credits
    traffic_mix(12, 15, 15);
    wait_cycles(600);
    drain(6000, "counter traffic");
    configure_credits(0, 0);
    for (int port = 0; port < 2; port++) mix_enable[port] = 1;
    wait_cycles(500);
    stop_sources();
    raise_credits(16, 16);
    audit_registers("ahb");
  endtask

  // a line whose given sector differs in signature bucket from two other sectors, so that a write
  // to it is parked rather than held for the head
  function automatic logic [40:0] line_other_bucket(logic [1:0] sector, logic [40:0] line_a, logic [1:0] sector_a,
                                                    logic [40:0] line_b, logic [1:0] sector_b);
    logic [40:0] line;
    do begin
      line = random_line();
    end while (bucket_of(line, sector) == bucket_of(line_a, sector_a) || bucket_of(line, sector) == bucket_of(line_b, sector_b));
    return line;
  endfunction

  // A write is stamped parked in the cycle that its epoch is activated. The activation is moved
  // over every cycle of the write's pipeline, and the write must leave while its epoch is active.
  // A GO counts against its epoch from the cycle in which its write is stamped, cycle 3 for an
  // uncontended write, before the write has left. Each tracker gets a second epoch whose count is
  // back at zero, and then a write to it whose GO the host sends in that cycle. The write's own
  // GO is withheld, so the fence behind it completes only if the early one counted.
  task automatic stamp_cycle_go();
    int unsigned head[STREAMS];
    int unsigned first[STREAMS];
    logic [2:0] slot[STREAMS];
    logic [40:0] head_line[STREAMS];
    logic [1:0] head_sector[STREAMS];
    logic [1:0] sector;
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 2;
    for (int stream = 0; stream < STREAMS; stream++) begin
      go_hold[stream] = 1;
      grant_hold[stream] = 1;
      head_line[stream] = random_line();
      head_sector[stream] = random32();
      sector = random32();
      head[stream] = push_directed(stream % 2, 0, 2'd1, stream, head_line[stream], head_sector[stream]);
      first[stream] = push_directed(stream % 2, 0, 2'd0, stream, line_other_bucket(sector, head_line[stream], head_sector[stream],
                                                                                  head_line[stream], head_sector[stream]), sector);
      watch_depart[head[stream]] = -1;
      watch_depart[first[stream]] = -1;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_departed(first[stream], 200, "GO in the stamping cycle");
      release_go(first[stream]);
      foreach (host_pending[position]) begin
        if (!host_pending[position].grant && host_pending[position].request.id == first[stream]) begin
          slot[stream] = host_pending[position].tag[2:0];
        end
      end
    end
    wait_cycles(20);
    for (int stream = 0; stream < STREAMS; stream++) begin
      int unsigned write;
      host_item item;
      sector = random32();
      write = push_directed(0, 0, 2'd0, stream, line_other_bucket(sector, head_line[stream], head_sector[stream],
                                                                  head_line[stream], head_sector[stream]), sector);
      watch_accept[write] = -1;
      watch_depart[write] = -1;
      while (watch_accept[write] < 0) wait_cycles(1);
      wait_cycles(2);
      host_inject.push_back({1'b0, 6'(stream), slot[stream]});
      void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
      wait_until_departed(write, 40, "GO in the stamping cycle");
      item = take_host_item(write, 0);
      if (item != null) model.observe(item.request);
      wait_cycles(2);
    end
    for (int stream = 0; stream < STREAMS; stream++) grant_hold[stream] = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_departed(head[stream], 200, "GO in the stamping cycle");
      release_go(head[stream]);
    end
    for (int stream = 0; stream < STREAMS; stream++) go_hold[stream] = 0;
    drain(2000, "GO in the stamping cycle");
  endtask

  // P2 and a write W of one stream are accepted together around the retirement that makes the
  // counted epoch after P1 the second at an old depth of 1. From offset 0 on they are stamped in
  // that retirement's cycle or later, so P2 closes the second at n = 2. At offset -1 P2 is stamped
  // at n = 3 and joins the counted tail. Either way P2's new tail is counted and W joins it as
  // READY. Its bank and the link are otherwise idle, so W must leave 9 cycles after acceptance at
  // every offset, as in the latency budget.
  task automatic publish_in_promotion(int stream, int offset);
    int unsigned head;
    int unsigned write;
    logic [40:0] head_line = random_line();
    logic [1:0] head_sector = random32();
    logic [1:0] first_sector = random32();
    logic [40:0] first_line = line_other_bucket(first_sector, head_line, head_sector, head_line, head_sector);
    logic [1:0] second_sector;
    logic [40:0] second_line;
    logic [1:0] write_sector;
    logic [40:0] write_line;
    longint go_cycle;

    // W in a bucket that no publish hits and in a bank of its own
    do begin
      second_sector = random32();
      second_line = line_other_bucket(second_sector, head_line, head_sector, first_line, first_sector);
    end while (bank_of(second_line, second_sector) == bank_of(first_line, first_sector));
    do begin
      write_sector = random32();
      write_line = line_other_bucket(write_sector, head_line, head_sector, first_line, first_sector);
    end while (bucket_of(write_line, write_sector) == bucket_of(second_line, second_sector)
               || bank_of(write_line, write_sector) == bank_of(second_line, second_sector)
               || bank_of(write_line, write_sector) == bank_of(first_line, first_sector));

    go_hold[stream] = 1;
    head = push_directed(0, 0, 2'd0, stream, head_line, head_sector);
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    void'(push_directed(0, 0, 2'd1, stream, first_line, first_sector));
    watch_depart[head] = -1;
    wait_until_departed(head, 40, "publish in a promotion");
    wait_cycles(4);

    for (int step = -3; step <= 3; step++) begin
      if (step == 0) release_go(head);
      if (step == offset) begin
        void'(push_directed(0, 0, 2'd1, stream, second_line, second_sector));
        write = push_directed(1, 0, 2'd0, stream, write_line, write_sector);
        watch_accept[write] = -1;
        watch_depart[write] = -1;
      end
      wait_cycles(1);
    end
    wait_until_departed(write, 30, $sformatf("publish in a promotion, tracker %0d offset %0d", stream, offset));
    go_cycle = last_go_tick[tracker_of(stream)];
    if (watch_depart[write] >= 0 && watch_depart[write] - watch_accept[write] != 9) begin
      model.fail($sformatf("publish in a promotion, tracker %0d offset %0d: a write accepted with P2 in cycle %0d, head GO in cycle %0d, left %0d cycles later instead of 9",
                           stream, offset, watch_accept[write], go_cycle, watch_depart[write] - watch_accept[write]));
    end
    go_hold[stream] = 0;
    release_tracker_gos(stream);
  endtask

  task automatic publish_in_promotion_every_tracker();
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 2;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        publish_in_promotion(stream, offset);
        drain(200, "publish in a promotion");
      end
    end
  endtask

  // a line whose sector falls in a bucket not yet taken, which it then takes
  function automatic logic [40:0] line_in_new_bucket(inout logic [15:0] taken, output logic [1:0] sector);
    logic [40:0] line;
    do begin
      line = random_line();
      sector = random32();
    end while (taken[bucket_of(line, sector)]);
    taken[bucket_of(line, sector)] = 1'b1;
    return line;
  endfunction

  // A head write and a fence put n at 2, so a publish P1 opens a counted tail, which takes writes
  // A and B to fresh buckets. Their GOs are held, so when the head's GO comes back the retirement
  // makes that tail the second with a count of two and no change in that cycle. A publish P2 then
  // closes it, and a write to A's sector behind P2 must wait for A's GO. Every tracker runs at once.
  task automatic counted_second_every_tracker();
    int unsigned head[STREAMS];
    int unsigned first[STREAMS];
    int unsigned second[STREAMS];
    int unsigned probe[STREAMS];
    logic [40:0] line[STREAMS];
    logic [1:0] sector[STREAMS];
    logic [15:0] taken[STREAMS];
    mix_defaults();
    set_go_delay(2, 6);
    grant_low = 2;
    grant_high = 6;
    for (int stream = 0; stream < STREAMS; stream++) begin
      int port = stream % 2;
      logic [40:0] other_line;
      logic [1:0] other_sector;
      logic [15:0] used;

      // The bucket set goes through a scalar, because sign-off's simulator copied an array element
      // passed as inout from a stale temporary and the bucket search never ended.
      used = '0;
      go_hold[stream] = 1;
      other_line = line_in_new_bucket(used, other_sector);
      head[stream] = push_directed(port, 0, 2'd0, stream, other_line, other_sector);
      void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
      other_line = line_in_new_bucket(used, other_sector);
      void'(push_directed(port, 0, 2'd1, stream, other_line, other_sector));
      line[stream] = line_in_new_bucket(used, sector[stream]);
      first[stream] = push_directed(port, 0, 2'd0, stream, line[stream], sector[stream]);
      other_line = line_in_new_bucket(used, other_sector);
      second[stream] = push_directed(port, 0, 2'd0, stream, other_line, other_sector);
      taken[stream] = used;
      watch_depart[head[stream]] = -1;
      watch_depart[first[stream]] = -1;
      watch_depart[second[stream]] = -1;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_departed(head[stream], 200, "counted tail made the second");
      wait_until_departed(first[stream], 200, "counted tail made the second");
      wait_until_departed(second[stream], 200, "counted tail made the second");
    end

    // The heads retire one stream a cycle, so P2 waits until every one has.
    for (int stream = 0; stream < STREAMS; stream++) release_go(head[stream]);
    wait_cycles(80);
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [40:0] publish_line;
      logic [1:0] publish_sector;
      logic [15:0] used;
      used = taken[stream];
      publish_line = line_in_new_bucket(used, publish_sector);
      void'(push_directed(stream % 2, 0, 2'd1, stream, publish_line, publish_sector));
      probe[stream] = push_directed(stream % 2, 0, 2'd0, stream, line[stream], sector[stream]);
      watch_depart[probe[stream]] = -1;
    end
    wait_cycles(80);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (watch_depart[probe[stream]] >= 0) begin
        model.fail($sformatf("tracker %0d: a write behind P2 left in cycle %0d before the GO of a write to its sector in the counted second",
                             stream, watch_depart[probe[stream]]));
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      go_hold[stream] = 0;
      release_tracker_gos(stream);
    end
    drain(2000, "counted tail made the second");
  endtask

  // As above with one write A behind P1, accepted from eight cycles before the head's GO to eight
  // after it, so that on some offset its increment of the counted tail is still pending in the
  // cycle of the retirement that makes the tail the second.
  task automatic counted_second_pending_write(int stream, int offset);
    int unsigned head;
    int unsigned write;
    int unsigned probe;
    logic [15:0] taken;
    logic [40:0] other_line;
    logic [1:0] other_sector;
    logic [40:0] line;
    logic [1:0] sector;
    taken = '0;
    go_hold[stream] = 1;
    other_line = line_in_new_bucket(taken, other_sector);
    head = push_directed(0, 0, 2'd0, stream, other_line, other_sector);
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    other_line = line_in_new_bucket(taken, other_sector);
    void'(push_directed(0, 0, 2'd1, stream, other_line, other_sector));
    line = line_in_new_bucket(taken, sector);
    watch_depart[head] = -1;
    wait_until_departed(head, 40, "write pending as the counted tail becomes the second");
    wait_cycles(4);

    for (int step = -8; step <= 8; step++) begin
      if (step == 0) release_go(head);
      if (step == offset) begin
        write = push_directed(0, 0, 2'd0, stream, line, sector);
        watch_depart[write] = -1;
      end
      wait_cycles(1);
    end
    wait_cycles(20);
    other_line = line_in_new_bucket(taken, other_sector);
    void'(push_directed(0, 0, 2'd1, stream, other_line, other_sector));
    probe = push_directed(0, 0, 2'd0, stream, line, sector);
    watch_depart[probe] = -1;
    wait_cycles(60);
    if (watch_depart[probe] >= 0) begin
      model.fail($sformatf("tracker %0d offset %0d: a write behind P2 left in cycle %0d before the GO of a write to its sector in the counted second",
                           stream, offset, watch_depart[probe]));
    end
    go_hold[stream] = 0;
    release_tracker_gos(stream);
  endtask

  // A's increment is pending in the retirement cycle at one offset only (-1), so every tracker
  // runs it with a cycle of margin on either side, plus one offset of its own from the whole range.
  task automatic counted_second_pending_every_tracker();
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 2;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int offset = -2; offset <= 0; offset++) begin
        counted_second_pending_write(stream, offset);
        drain(300, "write pending as the counted tail becomes the second");
      end
      if (stream % 17 - 8 < -2 || stream % 17 - 8 > 0) begin
        counted_second_pending_write(stream, stream % 17 - 8);
        drain(300, "write pending as the counted tail becomes the second");
      end
    end
  endtask

  // A publish at n = 2 on port 0 and a write W of its stream on port 1 are stamped together, so W
  // is the first write of the counted tail that the publish opens. Both hosts carry a GO with W's
  // tag, from the cycle of W's stamping at the pins to two cycles later. With one count left
  // host0's GO counts for W and host1's is dropped with BAD_GO. A fence behind W must complete.
  task automatic new_tail_double_go(int stream, int offset);
    int unsigned head;
    int unsigned write;
    logic [2:0] slot;
    host_item item;
    logic [15:0] taken;
    logic [40:0] head_line;
    logic [1:0] head_sector;
    logic [40:0] publish_line;
    logic [1:0] publish_sector;
    logic [40:0] write_line;
    logic [1:0] write_sector;
    taken = '0;
    head_line = line_in_new_bucket(taken, head_sector);
    publish_line = line_in_new_bucket(taken, publish_sector);
    do begin
      write_line = random_line();
      write_sector = random32();
    end while (taken[bucket_of(write_line, write_sector)] || bank_of(write_line, write_sector) == bank_of(publish_line, publish_sector));

    go_hold[stream] = 1;
    head = push_directed(0, 0, 2'd0, stream, head_line, head_sector);
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    watch_depart[head] = -1;
    wait_until_departed(head, 40, "two GOs for the first write of a counted tail");
    wait_cycles(4);
    slot = 3'(model.by_id[head].slot + 2);

    void'(push_directed(0, 0, 2'd1, stream, publish_line, publish_sector));
    write = push_directed(1, 0, 2'd0, stream, write_line, write_sector);
    watch_accept[write] = -1;
    watch_depart[write] = -1;
    while (watch_accept[write] < 0) wait_cycles(1);
    wait_cycles(2 + offset);
    host_pair.push_back({1'b0, 6'(stream), slot, 1'b0, 6'(stream), slot});
    expected_status |= STATUS_BAD_GO;
    void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
    wait_until_departed(write, 40, "two GOs for the first write of a counted tail");
    item = take_host_item(write, 0);
    if (item != null) model.observe(item.request);
    wait_cycles(4);
    expect_register(REG_STATUS, {28'd0, STATUS_BAD_GO}, $sformatf("two GOs for the first write of a counted tail, tracker %0d offset %0d",
                                                                  stream, offset));
    ahb_write(REG_STATUS, 32'h0000_0001);
    go_hold[stream] = 0;
    release_tracker_gos(stream);
  endtask

  // Only one offset puts the pair on the new tail's own path, before the tail counter holds W, so
  // every tracker runs every offset. An earlier pair would name an epoch that does not exist yet,
  // and both GOs would be dropped.
  task automatic new_tail_double_go_every_tracker();
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 2;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int offset = 0; offset <= 2; offset++) begin
        new_tail_double_go(stream, offset);
        drain(300, "two GOs for the first write of a counted tail");
      end
    end
  endtask

  task automatic run_window();
    int stream = 0;
    mix_defaults();
    set_go_delay(2, 2);
    grant_low = 2;
    grant_high = 2;
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        int port = (offset + 8 + variant) % 2;
        int unsigned first;
        int unsigned second;
        int unsigned closing;
        int unsigned probe;
        logic [40:0] first_line = random_line();
        logic [40:0] shared_line = line_other_bucket(2'd1, first_line, 2'd0, first_line, 2'd0);
        logic [40:0] probe_line = line_other_bucket(2'd0, first_line, 2'd0, shared_line, 2'd1);
        stream = (stream + 1) % 64;
        go_hold[stream] = 1;
        first = push_directed(port, 0, 2'd0, stream, first_line, 2'd0);
        void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
        second = push_directed(port, 0, 2'd0, stream, shared_line, 2'd1);
        closing = push_directed(port, 0, (variant == 1) ? 2'd1 : 2'd2, stream, (variant == 1) ? probe_line : '0, 2'd0);
        watch_depart[first] = -1;
        watch_depart[second] = -1;
        watch_depart[closing] = -1;
        wait_until_departed(first, 60, "window setup");
        wait_until_departed(second, 60, "window setup");
        wait_cycles(4);

        // Variant 0 parks the probe in the epoch that becomes the second, variant 1 holds a
        // same-sector probe for the head, and variant 2 makes the probe a publish that waits for the head.
        // In variant 1 a publish closes the second epoch, and its GO activates the probe's epoch.
        if (variant > 0) begin
          release_go(first);
          wait_cycles(20);
        end
        if (variant == 1) begin
          release_go(second);
          wait_until_departed(closing, 60, "window setup");
          wait_cycles(4);
        end
        for (int step = -10; step <= 10; step++) begin
          if (step == 0) release_go((variant == 0) ? first : (variant == 1) ? closing : second);
          if (step == offset) begin
            case (variant)
              0: probe = push_directed(1 - port, 0, 2'd0, stream, probe_line, 2'd0);
              1: probe = push_directed(1 - port, 0, 2'd0, stream, shared_line, 2'd1);
              default: probe = push_directed(1 - port, 0, 2'd1, stream, probe_line, 2'd0);
            endcase
            watch_depart[probe] = -1;
            watch_own[int'(probe)] = -1;
          end
          wait_cycles(1);
        end
        if (variant == 2) begin
          longint start = tick;
          while (watch_own[int'(probe)] < 0 && tick - start < 150) wait_cycles(1);
          if (watch_own[int'(probe)] < 0) model.fail($sformatf("window offset %0d: a publish reaching the head never asks for ownership", offset));
        end else begin
          wait_until_departed(probe, 150, $sformatf("window variant %0d offset %0d", variant, offset));
        end
        go_hold[stream] = 0;
        release_go(first);
        release_go(second);
        drain(600, "window");
      end
    end
    publish_in_promotion_every_tracker();
    stamp_cycle_go();
    counted_second_every_tracker();
    counted_second_pending_every_tracker();
    new_tail_double_go_every_tracker();
    audit_registers("window");
  endtask

  // A write or publish that would join an epoch whose GO counter stood at the threshold in the
  // cycle before is held at stamping. While both lanes stamp the epoch every cycle, the counter
  // that the hold sees lags by four stamps, so the epoch stops at exactly 1,022 writes from an even
  // count and at 1,023 from an odd one.
  localparam int GO_HOLD_COUNT = 1018;

  function automatic logic [40:0] line_outside_bucket(int bucket, output logic [1:0] sector);
    logic [40:0] line;
    do begin
      line = random_line();
      sector = random32();
    end while (bucket_of(line, sector) == bucket);
    return line;
  endfunction

  // One epoch of a tracker takes writes from both ports in every cycle while its GOs are held. With
  // second set, a write held for GO and a fence keep the head active, so the writes count in the
  // second epoch's counter. With counted set as well, two publishes to the head write's bucket
  // follow the fence, so the writes join the counted tail at position 3 and count in go2. With
  // go_at_limit, a few GOs of the epoch come back around the cycle in which the counter reaches
  // the threshold, and the stopping count is only bounded.
  task automatic go_limit_phase(string name, int first_stream, int second_stream, bit odd, bit second,
                                bit go_at_limit, int writes, bit counted = 0);
    int tracker = tracker_of(first_stream);
    int pairs = (writes - int'(odd)) / 2;
    int total = int'(odd) + 2 * pairs;
    int expected = odd ? GO_HOLD_COUNT + 5 : GO_HOLD_COUNT + 4;
    int head_bucket = -1;
    int setup_requests = second ? 2 + 2 * int'(counted) : 0;
    int setup_writes = second ? 1 + 2 * int'(counted) : 0;
    int unsigned epoch_ids[$];
    int held = 0;
    int released = 0;
    int waiting = 0;
    int departed;
    int low_cycles = 0;
    bit early_hold = 0;
    longint limit_seen = -1;
    longint accepted_phase = accepted_total;
    longint departed_phase = departed_total;
    longint accepted_start;
    longint departed_start;
    longint gos_start;
    longint start;

    if (tracker_of(second_stream) != tracker) model.fail($sformatf("go limit %s: streams on two trackers", name));
    if (expected > total) expected = total;
    mix_defaults();
    set_go_delay(4, 4);
    go_hold[first_stream] = 1;
    go_hold[second_stream] = 1;
    fence_done_tick[first_stream] = -1;
    fence_done_tick[second_stream] = -1;

    // head kept active for the second epoch
    if (second) begin
      logic [1:0] sector;
      logic [40:0] line = random_line();
      sector = random32();
      head_bucket = bucket_of(line, sector);
      void'(push_directed(0, 0, 2'd0, first_stream, line, sector));
      void'(push_directed(0, 0, 2'd2, first_stream, '0, 2'd0));
      if (counted) begin
        for (int publish = 0; publish < 2; publish++) begin
          line = line_for_bank_bucket(bank_of_parity(^4'(head_bucket)), head_bucket, sector);
          void'(push_directed(0, 0, 2'd1, first_stream, line, sector));
        end
      end
      while (directed[0].size() > 0 || source_present[0]) @(bench_tick);
      wait_cycles(16);
    end

    // epoch writes, with no write hit by the head's signature
    accepted_start = accepted_total;
    departed_start = departed_total;
    gos_start = model.gos;
    for (int write = 0; write < total; write++) begin
      int port = odd ? int'(write > 0 && write % 2 == 0) : write % 2;
      int gap = (odd && write == 2) ? 1 : 0;
      logic [1:0] sector;
      logic [40:0] line = line_outside_bucket(head_bucket, sector);
      epoch_ids.push_back(push_directed(port, gap, 2'd0, port ? second_stream : first_stream, line, sector));
    end
    void'(push_directed(1, 0, 2'd2, second_stream, '0, 2'd0));

    start = tick;
    while ((directed[0].size() > 0 || directed[1].size() > 0 || source_present[0] || source_present[1]) && held < 64) begin
      if (tick - start > 4 * total) begin
        model.fail($sformatf("go limit %s: %0d writes still wait at the ports after %0d cycles", name,
                             directed[0].size() + directed[1].size(), tick - start));
        break;
      end
      @(bench_tick);
      waiting = int'(accepted_total - accepted_start);
      if (waiting > total) waiting = total;
      waiting -= int'(model.gos - gos_start);
      if (ready_sample[0]) begin
        held = 0;
      end else begin
        held++;
        low_cycles++;
        if (!early_hold && waiting < GO_HOLD_COUNT) begin
          model.fail($sformatf("go limit %s: ready fell with %0d writes of the epoch waiting for GO", name, waiting));
          early_hold = 1;
        end
      end

      // GOs around the stamping cycle at the threshold, one a cycle
      if (go_at_limit) begin
        if (limit_seen < 0 && waiting >= GO_HOLD_COUNT - 6) limit_seen = tick;
        if (limit_seen >= 0 && tick >= limit_seen + 5 && released < 8) begin
          release_go(epoch_ids[released]);
          released++;
        end
      end
    end
    wait_cycles(40);

    departed = int'(departed_total - departed_start);
    $display("INFO go limit %s: tracker %0d, %0d of %0d writes in, %0d sent, %0d GOs back, ready low for %0d cycles",
             name, tracker, waiting + int'(model.gos - gos_start), total, departed, model.gos - gos_start, low_cycles);
    if (!go_at_limit && departed != expected) begin
      model.fail($sformatf("go limit %s: %0d writes of the epoch left with every GO held, expected %0d", name, departed, expected));
    end
    if (go_at_limit && departed - int'(model.gos - gos_start) < GO_HOLD_COUNT) begin
      model.fail($sformatf("go limit %s: only %0d writes of the epoch left waiting for GO before the writes stopped", name,
                           departed - int'(model.gos - gos_start)));
    end
    if (fence_done_tick[first_stream] >= 0 || fence_done_tick[second_stream] >= 0) begin
      model.fail($sformatf("go limit %s: a fence completed while GOs of its epoch were withheld", name));
    end

    go_hold[first_stream] = 0;
    go_hold[second_stream] = 0;
    drain(8 * total, $sformatf("go limit %s", name));
    if (accepted_total - accepted_phase != total + 1 + setup_requests || departed_total - departed_phase != total + setup_writes) begin
      model.fail($sformatf("go limit %s: %0d requests accepted and %0d writes sent, expected %0d and %0d", name,
                           accepted_total - accepted_phase, departed_total - departed_phase, total + 1 + setup_requests,
                           total + setup_writes));
    end
    if (fence_done_tick[second_stream] < 0) begin
      model.fail($sformatf("go limit %s: the fence never completed", name));
    end else if (fence_done_tick[second_stream] <= last_go_tick[tracker]) begin
      model.fail($sformatf("go limit %s: the fence completed in cycle %0d, before the last GO of its epoch in cycle %0d",
                           name, fence_done_tick[second_stream], last_go_tick[tracker]));
    end
    $display("INFO go limit %s: last GO in cycle %0d, fence completed in cycle %0d", name, last_go_tick[tracker],
             fence_done_tick[second_stream]);
  endtask

  // A second epoch of more than 512 writes becomes the head on every tracker. Two trackers fill at
  // a time, one on each port, while the pair before them gets its GOs back: the head's GO first,
  // and the second epoch's only after the retirement has moved its count into go0.
  task automatic second_count_every_tracker();
    int second_writes = 520;
    int unsigned head_id[STREAMS];
    int unsigned last_id[STREAMS];
    mix_defaults();
    set_go_delay(4, 8);
    for (int pair = 0; pair <= STREAMS / 2; pair++) begin
      if (pair < STREAMS / 2) begin
        for (int port = 0; port < 2; port++) begin
          int stream = 2 * pair + port;
          logic [1:0] sector;
          logic [40:0] line = random_line();
          int head_bucket;
          go_hold[stream] = 1;
          fence_done_tick[stream] = -1;
          sector = random32();
          head_bucket = bucket_of(line, sector);
          head_id[stream] = push_directed(port, 0, 2'd0, stream, line, sector);
          void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));

          // no write hit by the head's signature, which would wait for the held GO
          for (int write = 0; write < second_writes; write++) begin
            line = line_outside_bucket(head_bucket, sector);
            last_id[stream] = push_directed(port, 0, 2'd0, stream, line, sector);
          end
          void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
          watch_depart[last_id[stream]] = -1;
        end
      end
      if (pair > 0) begin
        for (int port = 0; port < 2; port++) begin
          int stream = 2 * (pair - 1) + port;
          wait_until_departed(last_id[stream], 4 * second_writes, $sformatf("second count, tracker %0d", stream));
          if (fence_done_tick[stream] >= 0) model.fail($sformatf("second count: tracker %0d completed a fence with its GOs held", stream));
          release_go(head_id[stream]);
          foreach (host_pending[position]) if (host_pending[position].request.id == head_id[stream]) host_pending[position].due = 0;
        end

        // The head's GO goes ahead of the GOs still draining, and the second epoch's GOs follow only
        // once the head has retired, which its fence's completion shows.
        for (int port = 0; port < 2; port++) begin
          int stream = 2 * (pair - 1) + port;
          longint start = tick;
          while (fence_done_tick[stream] < 0 && tick - start < 200) @(bench_tick);
          if (fence_done_tick[stream] < 0) model.fail($sformatf("second count: tracker %0d did not retire its head after the head's GO", stream));
          go_hold[stream] = 0;
        end
      end
    end
    drain(8000, "second count on every tracker");
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (fence_done_tick[stream] <= last_go_tick[stream]) begin
        model.fail($sformatf("second count: tracker %0d completed its fences in cycle %0d, last GO in cycle %0d", stream,
                             fence_done_tick[stream], last_go_tick[stream]));
      end
    end
  endtask

  // A second epoch at the GO counter's limit, closed by a fence, makes the writes behind it park
  // past the cap of 64, because an early charge would join the full second. Once the second's GOs
  // are back, the head's GO makes that tail of exactly 128 writes the second while the new head
  // counts none. The 128 writes are still unobserved, so their buckets must stay in the group, and
  // a write behind a later publish to the sector of one of them must wait for its GO. Each tracker
  // sends from one port only, so its requests are stamped in program order.
  typedef struct {
    int unsigned head;
    int unsigned second[GO_HOLD_COUNT];
    int unsigned tail[128];
    logic [40:0] line[128];
    logic [1:0] sector[128];
    longint done_start;
  } full_second_t;

  full_second_t full_second[STREAMS];

  function automatic void full_second_fill(int stream);
    int port = stream % 2;
    full_second[stream].done_start = fence_done_count[stream];
    go_hold[stream] = 1;
    full_second[stream].head = push_directed(port, 0, 2'd0, stream, random_line(), random32());
    void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
    foreach (full_second[stream].second[write]) begin
      full_second[stream].second[write] = push_directed(port, 0, 2'd0, stream, random_line(), random32());
      watch_depart[full_second[stream].second[write]] = -1;
    end
    void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
    foreach (full_second[stream].tail[write]) begin
      logic [1:0] sector;
      full_second[stream].line[write] = line_for_bank(random_line(), random32(), write % 8, sector);
      full_second[stream].sector[write] = sector;
      full_second[stream].tail[write] = push_directed(port, 0, 2'd0, stream, full_second[stream].line[write], full_second[stream].sector[write]);
      watch_depart[full_second[stream].tail[write]] = -1;
      watch_accept[full_second[stream].tail[write]] = -1;
    end
  endfunction

  // no tail write may leave before the head's GO, and the second's GOs come back first
  task automatic full_second_release(int stream);
    foreach (full_second[stream].tail[write]) begin
      if (watch_depart[full_second[stream].tail[write]] >= 0) begin
        model.fail($sformatf("full second, tracker %0d: write %0d behind a second epoch at the GO limit left while the head was active",
                             stream, write + 1));
        break;
      end
    end
    foreach (full_second[stream].second[write]) begin
      wait_until_departed(full_second[stream].second[write], 100, $sformatf("full second, tracker %0d", stream));
      release_go(full_second[stream].second[write]);
    end
  endtask

  // the head's GO once the second's are out, then a publish and the probe
  task automatic full_second_finish(int stream, int unsigned next_last);
    int target = int'(random32() % 128);
    int unsigned probe;
    logic [40:0] publish_line;
    logic [1:0] publish_sector = random32();
    longint start;

    // The host sends two messages a cycle, so the queue is read only every 16 cycles.
    start = tick;
    while (tick - start < 2 * GO_HOLD_COUNT) begin
      bit pending = 0;
      foreach (host_pending[position]) if (host_pending[position].request.tracker == stream && host_pending[position].released) pending = 1;
      if (!pending) break;
      wait_cycles(16);
    end
    release_go(full_second[stream].head);
    start = tick;
    while (fence_done_count[stream] - full_second[stream].done_start < 2 && tick - start < 200) @(bench_tick);
    if (fence_done_count[stream] - full_second[stream].done_start != 2) begin
      model.fail($sformatf("full second, tracker %0d: %0d of 2 fences completed after the GOs ahead of the tail", stream,
                           fence_done_count[stream] - full_second[stream].done_start));
    end

    // The probe is judged once the next fill has been accepted, so that it does not wait behind
    // a bank full of that fill's writes.
    do publish_line = random_line(); while (bucket_of(publish_line, publish_sector) == bucket_of(full_second[stream].line[target], full_second[stream].sector[target]));
    void'(push_directed(stream % 2, 0, 2'd1, stream, publish_line, publish_sector));
    probe = push_directed(stream % 2, 0, 2'd0, stream, full_second[stream].line[target], full_second[stream].sector[target]);
    watch_accept[probe] = -1;
    watch_depart[probe] = -1;
    while (watch_accept[probe] < 0 || (next_last != 0 && watch_accept[next_last] < 0)) @(bench_tick);
    foreach (full_second[stream].tail[write]) wait_until_departed(full_second[stream].tail[write], 400, $sformatf("full second, tracker %0d", stream));
    wait_cycles(60);
    if (watch_depart[probe] >= 0) begin
      model.fail($sformatf("full second, tracker %0d: a write behind a publish left before the GO of write %0d of a 128-write tail, to its sector",
                           stream, target + 1));
    end
    go_hold[stream] = 0;
    release_tracker_gos(stream);
  endtask

  // Two trackers fill at a time, one on each port, while the pair before them gets its GOs back.
  task automatic full_second_every_tracker();
    mix_defaults();
    set_go_delay(1, 4);
    grant_low = 2;
    grant_high = 6;
    for (int pair = 0; pair <= STREAMS / 2; pair++) begin
      if (pair < STREAMS / 2) begin
        for (int port = 0; port < 2; port++) full_second_fill(2 * pair + port);
      end
      if (pair > 0) begin
        for (int port = 0; port < 2; port++) full_second_release(2 * (pair - 1) + port);
        for (int port = 0; port < 2; port++) begin
          full_second_finish(2 * (pair - 1) + port, (pair < STREAMS / 2) ? full_second[2 * pair + port].tail[127] : 0);
        end
      end
      if (pair < STREAMS / 2) begin
        for (int port = 0; port < 2; port++) begin
          while (watch_accept[full_second[2 * pair + port].tail[127]] < 0) @(bench_tick);
        end
        wait_cycles(8);
      end
    end
    drain(4000, "full second on every tracker");
  endtask

  // Each phase fills one epoch past the counter's limit and then returns the GOs.
  task automatic run_go_limit();
    int writes = 1040;
    void'($value$plusargs("go_writes=%d", writes));
    go_limit_phase("even head, IDs 9 and 49", 9, 49, 0, 0, 0, writes);
    go_limit_phase("odd head", 30, 30, 1, 0, 0, writes);
    go_limit_phase("even second, IDs 17 and 57", 17, 57, 0, 1, 0, writes);
    go_limit_phase("odd second", 33, 33, 1, 1, 0, writes);
    go_limit_phase("GO at the limit, IDs 5 and 45", 5, 45, 0, 0, 1, writes + 24);
    go_limit_phase("counted tail behind two publishes, IDs 12 and 52", 12, 52, 0, 1, 0, writes, 1);
    second_count_every_tracker();
    full_second_every_tracker();
    audit_registers("go limit");
  endtask

  task automatic run_random();
    int phases = 8;
    int park_threshold;
    mix_defaults();
    for (int phase = 0; phase < phases; phase++) begin
      int streams = random_range(1, 64);
      int first = random_range(0, 64 - streams);
      int credits = chance(30) ? random_range(1, 15) : 16;
      int go_slow = random_range(1, 300);
      configure_credits(credits, chance(80) ? credits : random_range(1, 16));
      mix_defaults();
      go_reorder = chance(70);
      set_go_delay(random_range(1, 20), random_range(20, go_slow + 20));
      grant_low = random_range(1, 50);
      grant_high = grant_low + random_range(0, 250);
      credit_low = random_range(1, 4);
      credit_high = credit_low + random_range(0, 12);
      credit_toggle = chance(20);
      hot_line = random_line();
      make_pool(random_range(2, 64));
      for (int port = 0; port < 2; port++) begin
        mix_enable[port] = 1;
        mix_gap_percent[port] = random_range(0, 70);
        mix_gap_max[port] = random_range(1, 8);
        mix_publish_percent[port] = random_range(0, 30);
        mix_fence_percent[port] = random_range(0, 30);
        mix_reserved_percent[port] = chance(20) ? 2 : 0;
        mix_address[port] = random_range(ADDRESS_RANDOM, ADDRESS_BANK);
        mix_bank[port] = random_range(0, 7);
        mix_withdraw_percent[port] = chance(30) ? 50 : 0;
        set_streams(port, first, first + streams - 1, 1);
      end
      begin
        int thresholds[6] = '{0, 1, 8, 48, 64, 100};
        park_threshold = thresholds[random_range(0, 5)];
        ahb_write(REG_PARK_THRESHOLD, park_threshold);
      end
      $display("INFO random phase %0d at cycle %0d: streams %0d..%0d credits %0d/%0d park threshold %0d", phase, tick,
               first, first + streams - 1, credit_limit[0], credit_limit[1], park_threshold);
      if (chance(25)) begin
        wait_cycles(random_range(50, 400));
        apply_reset(random_range(MINIMUM_RESET_CYCLES, 14), chance(50));
        configure_credits(16, 16);
        for (int port = 0; port < 2; port++) mix_enable[port] = 1;
      end
      wait_cycles(random_range(300, 800));
      drain(10000, $sformatf("random phase %0d", phase));
      credit_toggle = 0;
    end
    audit_registers("random");
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    test_name = "workload";
    seed = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    @(bench_tick);
    random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15) ^ 64'(test_name.len());
    for (int round = 0; round < 4; round++) void'(random32());
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    make_pool(16);

    // power-on reset, with no output judged before it has acted
    while (tick < reset_rise + 2) @(bench_tick);
    wait_cycles(2);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "ordering": run_ordering();
      "fences": run_fences();
      "limits": run_limits();
      "reset": run_reset();
      "ahb": run_ahb();
      "window": run_window();
      "random": run_random();
      "go_limit": run_go_limit();
      "link_stall": run_link_stall();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    drain(4000, "end of run");
    $display("INFO %0d requests accepted, %0d writes sent, %0d cycles", accepted_total, departed_total, tick);
    finish_bench();
  end

endmodule
