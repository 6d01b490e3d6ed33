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
    cycle_limit = 60000;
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
    end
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

  // A write whose earlier same-sector write was already observed is not held. In the first case
  // the head's signature clears when its count reaches zero, before a publish closes the head. In
  // the second, the second epoch's signature clears when its count reaches zero with two epochs,
  // so a later write to that sector parks instead of waiting for the head.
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
    void'(push_directed(0, 0, 2'd2, 25, '0, 2'd0));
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
        void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
      end else begin
        held = push_directed(0, 0, 2'd0, stream, other_line, other_sector);
        void'(push_directed(0, 0, 2'd2, stream, '0, 2'd0));
        release_first.push_back(push_directed(0, 0, 2'd0, stream, other_line, other_sector));
        publish = push_directed(0, 0, 2'd1, stream, publish_line, publish_sector);
        first = push_directed(0, 0, 2'd0, stream, line, sector);
        void'(push_directed(0, 0, 2'd1, stream, random_line(), random32()));
        watch_depart[held] = -1;
        watch_depart[first] = -1;
        wait_until_departed(held, 60, "held signature");
        release_go(held);
        wait_until_departed(first, 60, "held signature");
        foreach (release_first[index]) begin
          watch_depart[release_first[index]] = -1;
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
    head_signature_every_tracker();
    head_count_edge_every_tracker();
    second_signature_every_tracker();
    lane_one_head_every_tracker();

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
  // park (the later ones are held for the head, which counts as parked too) until the bank reaches
  // the threshold. Three more, of fresh buckets, are charged early to the second epoch and leave
  // while the GOs are still held. The setup writes go to the partner bank, whose buckets have the
  // other parity, so they never hit the tail's buckets.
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

    // more than 255 fences into one parked tail while the head waits for its grant
    mix_defaults();
    grant_hold[30] = 1;
    void'(push_directed(0, 0, 2'd0, 30, random_line(), random32()));
    void'(push_directed(0, 0, 2'd1, 30, random_line(), random32()));
    void'(push_directed(0, 0, 2'd0, 30, random_line(), random32()));
    void'(push_directed(0, 0, 2'd1, 30, random_line(), random32()));
    void'(push_directed(0, 0, 2'd0, 30, random_line(), random32()));
    for (int fence = 0; fence < 300; fence++) void'(push_directed(fence % 2, (fence < 2) ? 6 : 0, 2'd2, 30, '0, 2'd0));
    low_start = ready_low_cycles;
    wait_cycles(400);
    $display("INFO fence count limit: ready low for %0d cycles", ready_low_cycles - low_start);
    grant_hold[30] = 0;
    drain(6000, "fence count limit");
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
        int unsigned probe;
        logic [40:0] first_line = random_line();
        logic [40:0] shared_line = line_other_bucket(2'd1, first_line, 2'd0, first_line, 2'd0);
        logic [40:0] probe_line = line_other_bucket(2'd0, first_line, 2'd0, shared_line, 2'd1);
        stream = (stream + 1) % 64;
        go_hold[stream] = 1;
        first = push_directed(port, 0, 2'd0, stream, first_line, 2'd0);
        void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
        second = push_directed(port, 0, 2'd0, stream, shared_line, 2'd1);
        void'(push_directed(port, 0, 2'd2, stream, '0, 2'd0));
        watch_depart[first] = -1;
        watch_depart[second] = -1;
        wait_until_departed(first, 60, "window setup");
        wait_until_departed(second, 60, "window setup");
        wait_cycles(4);

        // Variant 0 parks the probe in the epoch that becomes the second, variant 1 holds a
        // same-sector probe for the head, and variant 2 makes the probe a publish that waits for the head.
        if (variant > 0) begin
          release_go(first);
          wait_cycles(20);
        end
        for (int step = -10; step <= 10; step++) begin
          if (step == 0) release_go((variant == 0) ? first : second);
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
    stamp_cycle_go();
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
  // second epoch's counter. With go_at_limit, a few GOs of the epoch come back around the cycle in
  // which the counter reaches the threshold, and the stopping count is only bounded.
  task automatic go_limit_phase(string name, int first_stream, int second_stream, bit odd, bit second,
                                bit go_at_limit, int writes);
    int tracker = tracker_of(first_stream);
    int pairs = (writes - int'(odd)) / 2;
    int total = int'(odd) + 2 * pairs;
    int expected = odd ? GO_HOLD_COUNT + 5 : GO_HOLD_COUNT + 4;
    int head_bucket = -1;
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
    if (accepted_total - accepted_phase != total + (second ? 3 : 1) || departed_total - departed_phase != total + int'(second)) begin
      model.fail($sformatf("go limit %s: %0d requests accepted and %0d writes sent, expected %0d and %0d", name,
                           accepted_total - accepted_phase, departed_total - departed_phase, total + (second ? 3 : 1),
                           total + int'(second)));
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

  // Each phase fills one epoch past the counter's limit and then returns the GOs.
  task automatic run_go_limit();
    int writes = 1040;
    void'($value$plusargs("go_writes=%d", writes));
    go_limit_phase("even head, IDs 9 and 49", 9, 49, 0, 0, 0, writes);
    go_limit_phase("odd head", 30, 30, 1, 0, 0, writes);
    go_limit_phase("even second, IDs 17 and 57", 17, 57, 0, 1, 0, writes);
    go_limit_phase("odd second", 33, 33, 1, 1, 0, writes);
    go_limit_phase("GO at the limit, IDs 5 and 45", 5, 45, 0, 0, 1, writes + 24);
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
