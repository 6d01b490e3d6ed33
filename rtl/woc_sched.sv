// The scheduler holds the state of all 512 pending-write entries and picks up to two of them a cycle
// for the link channels. An entry event is written into the table and, once the broadcasts of the same
// cycle are applied to it, can be picked in the cycle it arrives. Each bank offers one entry round-robin,
// and the two channels take the two unreserved banks with the longest registered backlog, ties going
// round-robin after the last bank picked, each with a link credit. A pick changes its entry's state one
// cycle later, and the entry is masked from the grant until then, so the late bank choice never reaches
// the table.
module woc_sched
  import woc_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  entry_event_t   entry_event [2],
  input  retire_bcast_t  retire_bcast,
  input  release_bcast_t release_bcast,
  input  logic           reserve_valid [2],
  input  logic [2:0]     reserve_bank [2],
  input  logic           credit_return [2],
  input  woc_config_t    cfg,
  output pick_t          pick [2],
  output link_head_t     link_head [2],
  output entry_free_t    entry_free [2],
  output logic [7:0]     bank_parked,
  output logic [1:0]     ev_writes_out,
  output logic [1:0]     ev_own_requests,
  output logic           ev_credit_ovf
);

  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int BANK_W = $clog2(BANKS);
  localparam int COUNT_W = $clog2(ENTRIES) + 1;
  localparam int QUARTER = ENTRIES / 4;
  localparam int QUARTER_W = $clog2(QUARTER) + 1;
  localparam int PASS_W = 4;
  localparam int LEVEL_W = 4;
  localparam int LEVEL_MAX = (1 << LEVEL_W) - 1;

  function automatic logic is_eligible(input logic [2:0] state);
    return state == ST_READY || state == ST_PUBOWN || state == ST_PUBREADY;
  endfunction

  function automatic logic is_waiting(input logic [2:0] state);
    return state == ST_PARKED || state == ST_HOLDHEAD || state == ST_PUBWAIT;
  endfunction

  // broadcast rules
  function automatic logic [2:0] apply_broadcasts(
    input logic [2:0]     state,
    input logic [5:0]     stream,
    input logic [2:0]     slot,
    input retire_bcast_t  retire_msg,
    input release_bcast_t release_msg
  );
    logic retire_hit;
    logic head_hit;
    logic second_hit;
    logic release_hit;
    logic [2:0] result;
    retire_hit = retire_msg.valid && stream == retire_msg.stream;
    head_hit = retire_hit && slot == retire_msg.head_slot;
    second_hit = retire_hit && retire_msg.second_valid && slot == retire_msg.second_slot;
    // A release is for its stream's head epoch, which holds at most one publish, and only that
    // publish can be in PUBOWN or PUBGRANT. So the stream alone names the entry.
    release_hit = release_msg.valid && stream == release_msg.stream;
    result = state;
    case (state)
      ST_PARKED: begin
        if (head_hit || second_hit) begin
          result = ST_READY;
        end
      end
      ST_HOLDHEAD: begin
        if (head_hit) begin
          result = ST_READY;
        end
      end
      ST_PUBWAIT: begin
        if (head_hit) begin
          result = ST_PUBOWN;
        end
      end
      ST_PUBOWN,
      ST_PUBGRANT: begin
        if (release_hit) begin
          result = ST_PUBREADY;
        end
      end
      default: begin
        result = state;
      end
    endcase
    return result;
  endfunction

  // Lowest set bit of a request vector as an index, with the own and publish flags of that entry.
  // The halves are compared in a tree of six levels, and each level adds one index bit, so the
  // index comes out without a one-hot grant and an encoder behind it.
  typedef struct packed {
    logic               found;
    logic [ENTRY_W-1:0] index;
    logic               own;
    logic               publish;
  } first_t;

  function automatic first_t first_request(
    input logic [ENTRIES-1:0] request,
    input logic [ENTRIES-1:0] own,
    input logic [ENTRIES-1:0] publish
  );
    first_t node [ENTRIES];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      node[entry] = '{found: request[entry], index: '0, own: own[entry], publish: publish[entry]};
    end
    for (int level = 0; level < ENTRY_W; level++) begin
      for (int pair = 0; pair < (ENTRIES >> (level + 1)); pair++) begin
        if (node[2*pair].found) begin
          node[pair] = node[2*pair];
        end else begin
          node[pair] = node[2*pair+1];
          node[pair].index[level] = 1'b1;
        end
        node[pair].found = node[2*pair].found || node[2*pair+1].found;
      end
    end
    return node[0];
  endfunction

  function automatic logic [BANK_W-1:0] encode_bank(input logic [BANKS-1:0] onehot);
    logic [BANK_W-1:0] result;
    result = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      result = result | (onehot[bank] ? BANK_W'(bank) : '0);
    end
    return result;
  endfunction

  // reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

`ifndef SYNTHESIS
  // Checks start after the first reset, so that a random start state does not trip them.
  /* verilator lint_off PROCASSINIT */
  bit checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst_q) begin
      assert (!reserve_valid[0] || !reserve_valid[1] || reserve_bank[0] != reserve_bank[1])
        else $error("woc_sched: two reservations for one bank");
    end
  end
`endif

  // arriving events after the broadcasts of this cycle
  logic [2:0] lane_state [2];
  logic       lane_eligible [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_state[lane] = apply_broadcasts(entry_event[lane].state, entry_event[lane].stream,
                                          entry_event[lane].slot, retire_bcast, release_bcast);
      lane_eligible[lane] = is_eligible(lane_state[lane]);
    end
  end

  // bank reservations
  logic [BANKS-1:0] reserved_next;
  logic [BANKS-1:0] reserved_q;

  assign reserved_next = (reserve_valid[0] ? BANKS'(1) << reserve_bank[0] : '0)
                       | (reserve_valid[1] ? BANKS'(1) << reserve_bank[1] : '0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_next;
    end
  end

  // per-bank results
  logic [BANKS-1:0]   has_eligible;
  logic [BANKS-1:0]   bank_taken;
  logic [ENTRY_W-1:0] grant_entry [BANKS];
  logic [1:0]         grant_opcode [BANKS];
  logic [2:0]         picked_slot [BANKS];
  logic [LEVEL_W-1:0] backlog [BANKS];
  logic [BANKS-1:0]   picked_last;
  logic [ENTRY_W-1:0] last_entry [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_table
    logic               table_clk;
    logic               table_enable;
    logic [2:0]         state_q [ENTRIES];
    logic [5:0]         stream_q [ENTRIES];
    logic [2:0]         slot_q [ENTRIES];
    logic [2:0]         state_d [ENTRIES];
    logic [2:0]         table_post [ENTRIES];
    logic               lane_in_bank [2];
    logic               bank_event;
    logic [ENTRY_W-1:0] event_entry;
    logic [5:0]         event_stream;
    logic [2:0]         event_slot;
    logic [2:0]         event_state;
    logic               event_eligible;
    logic [ENTRIES-1:0] arrive;
    logic               taken_q;
    logic               taken_own_q;
    logic [ENTRIES-1:0] taken;
    logic [ENTRIES-1:0] table_eligible;
    logic [ENTRIES-1:0] bypass;
    logic [ENTRIES-1:0] eligible;
    logic [ENTRIES-1:0] source_own;
    logic [ENTRIES-1:0] source_publish;
    logic [ENTRIES-1:0] waiting;
    logic [ENTRIES-1:0] after_last;
    logic [ENTRIES-1:0] upper;
    first_t             upper_first;
    // has_eligible is formed apart, so this tree's found flag is left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    first_t             any_first;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ENTRY_W-1:0] grant;
    logic               grant_own;
    logic               grant_publish;
    logic [ENTRY_W-1:0] last_q;
    logic [COUNT_W-1:0] table_count;
    logic [LEVEL_W-1:0] table_level;
    logic [LEVEL_W:0]   backlog_sum;
    logic [LEVEL_W-1:0] backlog_q;
    logic [QUARTER_W-1:0] quarter_count_q [4];
    logic [COUNT_W-1:0] waiting_count;
    logic               parked_q;

    // Event of this bank
    // The ordering engine stamps at most one entry event a bank in a cycle, so the lanes are
    // merged here and every entry has one write path.
    always_comb begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_in_bank[lane] = entry_event[lane].valid && entry_event[lane].bank == BANK_W'(bank);
      end
      bank_event = lane_in_bank[0] || lane_in_bank[1];
      if (lane_in_bank[1]) begin
        event_entry = entry_event[1].entry;
        event_stream = entry_event[1].stream;
        event_slot = entry_event[1].slot;
        event_state = lane_state[1];
        event_eligible = lane_eligible[1];
      end else begin
        event_entry = entry_event[0].entry;
        event_stream = entry_event[0].stream;
        event_slot = entry_event[0].slot;
        event_state = lane_state[0];
        event_eligible = lane_eligible[0];
      end
      arrive = bank_event ? ENTRIES'(1) << event_entry : '0;
      bypass = event_eligible ? arrive : '0;
    end

    // The entry picked in the last cycle is the one last_q points at. Decoding it from last_q
    // rather than from the pick register keeps it off the start of the long path.
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        taken[entry] = taken_q && last_q == ENTRY_W'(entry);
      end
    end

    // next state of every entry
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        table_post[entry] = apply_broadcasts(state_q[entry], stream_q[entry], slot_q[entry],
                                             retire_bcast, release_bcast);
        table_eligible[entry] = is_eligible(state_q[entry]) && !taken[entry];
        waiting[entry] = is_waiting(state_q[entry]);

        if (arrive[entry]) begin
          source_own[entry] = event_state == ST_PUBOWN;
          source_publish[entry] = event_state == ST_PUBREADY;
        end else begin
          source_own[entry] = state_q[entry] == ST_PUBOWN;
          source_publish[entry] = state_q[entry] == ST_PUBREADY;
        end

        // An ownership request taken while the release arrives keeps the release, so the
        // publish write still follows.
        if (rst_q) begin
          state_d[entry] = ST_FREE;
        end else if (taken[entry] && !taken_own_q) begin
          state_d[entry] = ST_FREE;
        end else if (taken[entry] && table_post[entry] != ST_PUBREADY) begin
          state_d[entry] = ST_PUBGRANT;
        end else if (arrive[entry]) begin
          state_d[entry] = event_state;
        end else begin
          state_d[entry] = table_post[entry];
        end
      end
    end

    // The gate opens on any broadcast rather than on a matching entry, because a compare over
    // the bank would be too late for the gate's enable.
    assign table_enable = rst_q || bank_event || taken_q
                       || retire_bcast.valid || release_bcast.valid;

    woc_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (table_enable),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state_q[entry] <= state_d[entry];
        if (arrive[entry]) begin
          stream_q[entry] <= event_stream;
          slot_q[entry] <= event_slot;
        end
      end
    end

    // round-robin grant from the last pick
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        after_last[entry] = ENTRY_W'(entry) > last_q;
      end
    end

    // Long path: the masked table state and an arriving event's broadcast check feed has_eligible,
    // then the bank choice, the pick register and the credit counters (about 22 cells at SS).
    // has_eligible is written apart from the grant so that the bank choice does not wait for the
    // priority tree.
    assign eligible = table_eligible | bypass;
    assign upper = eligible & after_last;
    assign upper_first = first_request(upper, source_own, source_publish);
    assign any_first = first_request(eligible, source_own, source_publish);
    assign grant = upper_first.found ? upper_first.index : any_first.index;
    assign grant_own = upper_first.found ? upper_first.own : any_first.own;
    assign grant_publish = upper_first.found ? upper_first.publish : any_first.publish;
    assign has_eligible[bank] = (|table_eligible) || (bank_event && event_eligible);
    assign grant_entry[bank] = grant;

    always_comb begin
      if (grant_own) begin
        grant_opcode[bank] = OP_OWNERSHIP;
      end else if (grant_publish) begin
        grant_opcode[bank] = OP_PUBLISH;
      end else begin
        grant_opcode[bank] = OP_WRITE;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        last_q <= '1;
      end else if (bank_taken[bank]) begin
        last_q <= grant_entry[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        taken_q <= 1'b0;
        taken_own_q <= 1'b0;
      end else begin
        taken_q <= bank_taken[bank];
        taken_own_q <= bank_taken[bank] && grant_opcode[bank] == OP_OWNERSHIP;
      end
    end

    // Backlog level, saturated at fifteen. It estimates what the bank offers in the next cycle: the table's
    // eligible entries, this cycle's arrivals in any state and the write that reserved_q announces. This
    // cycle's pick is not taken off, to keep the bank choice out of the register's input. The table's
    // count saturates first, so the late arrival bits join after the adder tree.
    assign table_count = COUNT_W'($countones(table_eligible));
    assign table_level = table_count >= COUNT_W'(LEVEL_MAX) ? LEVEL_W'(LEVEL_MAX) : table_count[LEVEL_W-1:0];
    assign backlog_sum = (LEVEL_W+1)'(table_level) + (LEVEL_W+1)'(bank_event) + (LEVEL_W+1)'(reserved_q[bank]);

    always_ff @(posedge clk) begin
      if (rst_q) begin
        backlog_q <= '0;
      end else if (backlog_sum >= (LEVEL_W+1)'(LEVEL_MAX)) begin
        backlog_q <= LEVEL_W'(LEVEL_MAX);
      end else begin
        backlog_q <= backlog_sum[LEVEL_W-1:0];
      end
    end

    assign backlog[bank] = backlog_q;
    assign picked_last[bank] = taken_q;
    assign last_entry[bank] = last_q;

    // Read back in the cycle after the pick, when last_q holds the picked entry and its slot is in
    // the table even if the entry arrived by bypass.
    assign picked_slot[bank] = slot_q[last_q];

    // Parked flag. Quarter counts are registered first, so the flag lags the table by two cycles.
    always_ff @(posedge clk) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (rst_q) begin
          quarter_count_q[quarter] <= '0;
        end else begin
          quarter_count_q[quarter] <= QUARTER_W'($countones(waiting[quarter*QUARTER +: QUARTER]));
        end
      end
    end

    assign waiting_count = COUNT_W'(quarter_count_q[0]) + COUNT_W'(quarter_count_q[1])
                         + COUNT_W'(quarter_count_q[2]) + COUNT_W'(quarter_count_q[3]);

    always_ff @(posedge clk) begin
      if (rst_q) begin
        parked_q <= 1'b0;
      end else begin
        parked_q <= waiting_count >= COUNT_W'(cfg.park_threshold);
      end
    end

    assign bank_parked[bank] = parked_q;

`ifndef SYNTHESIS
    logic [ENTRIES-1:0] free_vector;

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        free_vector[entry] = state_q[entry] == ST_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_on && !rst_q) begin
        assert ((arrive & ~free_vector) == '0)
          else $error("woc_sched: event on a busy entry in bank %0d", bank);
        assert (!(lane_in_bank[0] && lane_in_bank[1]))
          else $error("woc_sched: two entry events in bank %0d", bank);
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (taken[entry]) begin
            assert (taken_own_q ? state_q[entry] == ST_PUBOWN || state_q[entry] == ST_PUBREADY
                              : state_q[entry] == ST_READY || state_q[entry] == ST_PUBREADY)
              else $error("woc_sched: bank %0d entry %0d changed before its pick was written", bank, entry);
          end
        end
      end
    end
`endif
  end

  // credit state
  logic [5:0] credit_count_q [2];
  logic [5:0] credit_limit_q [2];
  logic [5:0] credit_config [2];
  logic       load_q;
  logic       credit_overflow [2];
  logic [5:0] credit_after_return [2];
  logic [5:0] credit_after_pick [2];

  // bank choice
  logic [BANKS-1:0]   bank_after_last;
  logic [PASS_W-1:0]  passed_q [BANKS];
  logic [BANKS-1:0]   urgent;
  logic [LEVEL_W:0]   rank [BANKS];
  logic [BANKS-1:0]   ahead [BANKS];
  logic [BANKS-1:0]   available;
  logic [BANKS-1:0]   remaining;
  logic [BANKS-1:0]   first_bank;
  logic [BANKS-1:0]   second_bank;
  logic [BANKS-1:0]   bank_select [2];
  logic [BANKS-1:0]   last_bank_taken;
  logic [BANK_W-1:0]  bank_last_q;
  logic               first_channel_q;
  logic               credit_ok [2];
  logic               both_ok;

  // Bank order. ahead[bank][other] is set when other goes first: urgent banks, then the higher rank, then
  // circular order after the last pick. A bank reserved in the next cycle ranks one above its backlog,
  // because it cannot be picked then and is refilled in the cycle after, so draining it now costs nothing.
  // The order comes from flops and the reservation inputs only, so it is ready before has_eligible.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_after_last[bank] = BANK_W'(bank) > bank_last_q;
      urgent[bank] = passed_q[bank] == '1;
      rank[bank] = {1'b0, backlog[bank]} + (LEVEL_W+1)'(reserved_next[bank]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      ahead[bank][bank] = 1'b0;
      for (int other = bank + 1; other < BANKS; other++) begin
        if (urgent[other] != urgent[bank]) begin
          ahead[bank][other] = urgent[other];
        end else if (rank[other] != rank[bank]) begin
          ahead[bank][other] = rank[other] > rank[bank];
        end else begin
          ahead[bank][other] = bank_after_last[other] && !bank_after_last[bank];
        end
        ahead[other][bank] = !ahead[bank][other];
      end
    end
  end

  // first two available banks in that order
  assign available = has_eligible & ~reserved_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first_bank[bank] = available[bank] && !(|(available & ahead[bank]));
    end
    remaining = available & ~first_bank;
    for (int bank = 0; bank < BANKS; bank++) begin
      second_bank[bank] = remaining[bank] && !(|(remaining & ahead[bank]));
    end
  end

  // A bank passed over for fifteen cycles in which it could have been picked becomes urgent, so that
  // banks that keep refilling cannot hold a short backlog back for good. The count restarts on the
  // registered pick to keep the bank choice off this path.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst_q || picked_last[bank]) begin
        passed_q[bank] <= '0;
      end else if (available[bank] && !urgent[bank]) begin
        passed_q[bank] <= passed_q[bank] + 1'b1;
      end
    end
  end

  // first_channel_q names the channel that takes the first bank. It alternates after every pick,
  // so a single busy bank serves both channels in turn.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      credit_ok[channel] = credit_count_q[channel] != '0 && !load_q && !rst_q;
    end
    both_ok = credit_ok[0] && credit_ok[1];
    if (both_ok) begin
      bank_select[0] = first_channel_q ? second_bank : first_bank;
      bank_select[1] = first_channel_q ? first_bank : second_bank;
    end else begin
      bank_select[0] = credit_ok[0] ? first_bank : '0;
      bank_select[1] = credit_ok[1] ? first_bank : '0;
    end
    bank_taken = bank_select[0] | bank_select[1];
    last_bank_taken = (both_ok && (|second_bank)) ? second_bank : first_bank;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bank_last_q <= BANK_W'(BANKS - 1);
      first_channel_q <= 1'b0;
    end else if (|bank_taken) begin
      bank_last_q <= encode_bank(last_bank_taken);
      first_channel_q <= !first_channel_q;
    end
  end

  // pick register
  pick_t      pick_d [2];
  logic [1:0] opcode_d [2];
  pick_t      pick_q [2];
  logic [1:0] opcode_q [2];
  logic       free_valid_q [2];

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      pick_d[channel].valid = |bank_select[channel];
      pick_d[channel].bank = encode_bank(bank_select[channel]);
      pick_d[channel].entry = '0;
      opcode_d[channel] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        pick_d[channel].entry = pick_d[channel].entry | (bank_select[channel][bank] ? grant_entry[bank] : '0);
        opcode_d[channel] = opcode_d[channel] | (bank_select[channel][bank] ? grant_opcode[bank] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (rst_q) begin
        pick_q[channel] <= '0;
        opcode_q[channel] <= OP_WRITE;
        free_valid_q[channel] <= 1'b0;
      end else begin
        pick_q[channel] <= pick_d[channel];
        opcode_q[channel] <= opcode_d[channel];
        free_valid_q[channel] <= pick_d[channel].valid && opcode_d[channel] != OP_OWNERSHIP;
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      pick[channel] = pick_q[channel];
      entry_free[channel].valid = free_valid_q[channel];
      entry_free[channel].bank = pick_q[channel].bank;
      entry_free[channel].entry = pick_q[channel].entry;
      ev_writes_out[channel] = free_valid_q[channel];
      ev_own_requests[channel] = pick_q[channel].valid && opcode_q[channel] == OP_OWNERSHIP;
    end
  end

  // delay line to the east output register
  link_head_t head_stage1 [2];
  link_head_t head_stage2 [2];
  link_head_t head_stage3 [2];

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (rst_q) begin
        head_stage1[channel] <= '0;
        head_stage2[channel] <= '0;
        head_stage3[channel] <= '0;
      end else begin
        head_stage1[channel].valid <= pick_q[channel].valid;
        head_stage1[channel].opcode <= opcode_q[channel];
        head_stage1[channel].slot <= pick_q[channel].valid ? picked_slot[pick_q[channel].bank] : '0;
        head_stage2[channel] <= head_stage1[channel];
        head_stage3[channel] <= head_stage2[channel];
      end
    end
  end

  assign link_head = head_stage3;

  // Link credits. A load is registered first and applied in the next cycle, in which no pick is
  // made and returns are ignored, so the count restarts exactly at the new value.
  assign credit_config[0] = cfg.credits0;
  assign credit_config[1] = cfg.credits1;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      credit_overflow[channel] = credit_return[channel] && credit_count_q[channel] == credit_limit_q[channel]
                              && !rst_q && !load_q;
      credit_after_return[channel] = credit_count_q[channel]
                                   + 6'(credit_return[channel] && !credit_overflow[channel]);
      credit_after_pick[channel] = credit_after_return[channel] - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      load_q <= 1'b0;
      ev_credit_ovf <= 1'b0;
    end else begin
      load_q <= cfg.credits_load;
      ev_credit_ovf <= credit_overflow[0] || credit_overflow[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (rst_q || load_q) begin
        credit_count_q[channel] <= credit_config[channel];
        credit_limit_q[channel] <= credit_config[channel];
      end else if (pick_d[channel].valid) begin
        credit_count_q[channel] <= credit_after_pick[channel];
      end else begin
        credit_count_q[channel] <= credit_after_return[channel];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (checks_on && !rst_q) begin
      assert ((bank_select[0] & bank_select[1]) == '0)
        else $error("woc_sched: both channels picked one bank");
      assert ((bank_taken & reserved_q) == '0)
        else $error("woc_sched: pick in a reserved bank");
      assert (!both_ok || $countones(available) < 2 || $countones(bank_taken) == 2)
        else $error("woc_sched: fewer than two picks with two banks available");
      for (int channel = 0; channel < 2; channel++) begin
        assert (!pick_d[channel].valid || credit_count_q[channel] != '0)
          else $error("woc_sched: pick on channel %0d without a credit", channel);
        assert (credit_count_q[channel] <= credit_limit_q[channel])
          else $error("woc_sched: channel %0d holds more credits than loaded", channel);
        assert (!pick_q[channel].valid || last_entry[pick_q[channel].bank] == pick_q[channel].entry)
          else $error("woc_sched: tag read does not follow the pick on channel %0d", channel);
      end
    end
  end
`endif

endmodule
