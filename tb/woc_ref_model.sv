// Reference model of the per-stream ordering rules, judged at the block's ports.
package woc_ref_pkg;
  import woc_pkg::STREAMS;

  localparam int STREAM_COUNT = 64;
  localparam int SLOT_COUNT = 8;

  // most writes of one epoch that its 10-bit GO counter can hold
  localparam int GO_COUNT_MAX = 1023;

  typedef enum int {
    REQUEST_WRITE,
    REQUEST_PUBLISH,
    REQUEST_FENCE
  } request_kind_e;

  // bank of a sector address
  function automatic int bank_of(logic [40:0] line, logic [1:0] sector);
    logic [42:0] address;
    logic [2:0] bank;
    address = {line, sector};
    bank = {2'b00, address[42]};
    for (int group = 0; group < 14; group++) begin
      bank = bank ^ address[group*3 +: 3];
    end
    return int'(bank);
  endfunction

  // Below 64 tracked streams an ID at or above STREAMS shares the tracker STREAMS below it. A
  // tracker is one ordering domain, and its number is the stream field of every tag.
  function automatic int tracker_of(int stream);
    return (stream >= STREAMS) ? stream - STREAMS : stream;
  endfunction

  // same-sector signature bucket of a sector address
  function automatic int bucket_of(logic [40:0] line, logic [1:0] sector);
    logic [42:0] address;
    logic [3:0] bucket;
    address = {line, sector};
    bucket = {1'b0, address[42:40]};
    for (int group = 0; group < 10; group++) begin
      bucket = bucket ^ address[group*4 +: 4];
    end
    return int'(bucket);
  endfunction

  // data of a write, rebuilt from its identifier so that every bit is checked
  function automatic logic [255:0] data_of(int unsigned id);
    logic [255:0] data;
    logic [63:0] mix;
    mix = {32'h9E3779B9, id};
    for (int word = 0; word < 4; word++) begin
      mix = mix + 64'h9E3779B97F4A7C15;
      mix = (mix ^ (mix >> 30)) * 64'hBF58476D1CE4E5B9;
      mix = (mix ^ (mix >> 27)) * 64'h94D049BB133111EB;
      mix = mix ^ (mix >> 31);
      data[word*64 +: 64] = mix;
    end
    data[31:0] = id;
    return data;
  endfunction

  class woc_request;
    int unsigned id;
    request_kind_e kind;
    bit reserved_attr;
    int stream;
    int tracker;
    longint index;
    int port;
    logic [40:0] line;
    logic [1:0] sector;
    logic [7:0] mask;
    logic [255:0] data;
    longint accept_cycle;

    // at the link
    bit departed;
    longint depart_cycle;
    int slot;
    int group;

    // from the host
    bit observed;
    bit granted;

    // publishes
    longint previous_publish_index;
    bit own_seen;
    int own_slot;

    // publishes of the stream accepted before this one, which number the request's order group
    longint publishes_before;

    function new();
      departed = 0;
      observed = 0;
      granted = 0;
      own_seen = 0;
      slot = -1;
      group = -1;
    endfunction

    function string describe();
      string text;
      case (kind)
        REQUEST_WRITE: text = reserved_attr ? "write(attr 3)" : "write";
        REQUEST_PUBLISH: text = "publish";
        default: text = "fence";
      endcase
      return $sformatf("%s id %0d stream %0d #%0d port %0d line 0x%011h sector %0d accepted %0d", text, id, stream,
                       index, port, line, sector, accept_cycle);
    endfunction
  endclass

  class woc_stream_state;
    longint next_index;
    woc_request open_writes[$];
    woc_request open_fences[$];
    woc_request waiting_publishes[$];
    woc_request open_publishes[$];
    longint last_publish_index;
    longint publishes;

    // epoch groups by slot, of writes at the link that are not yet observed
    int slot_live[SLOT_COUNT];
    int slot_group[SLOT_COUNT];
    longint slot_min_index[SLOT_COUNT];
    longint slot_max_index[SLOT_COUNT];
    int next_group;

    // head slot known from a publish between its ownership request and its GO, or -1
    int known_head;
    woc_request head_publish;

    function new();
      known_head = -1;
      head_publish = null;
      next_index = 0;
      last_publish_index = -1;
      publishes = 0;
      next_group = 1;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        slot_live[slot] = 0;
        slot_group[slot] = 0;
        slot_min_index[slot] = 0;
        slot_max_index[slot] = 0;
      end
    endfunction

    // index of the oldest write that the host has not observed
    function longint oldest_open_write();
      while (open_writes.size() > 0 && open_writes[0].observed) begin
        void'(open_writes.pop_front());
      end
      if (open_writes.size() == 0) return next_index;
      return open_writes[0].index;
    endfunction
  endclass

  // The model sees only the ports, so it cannot know when a fence merged into a parked tail or a
  // write was charged early. It accepts every order that some legal choice explains, and it learns
  // the epochs from the tags: two writes that carry one slot while both wait for GO are in one epoch.
  // Same-sector order is judged by order group alone, which the tags need not show.
  class woc_ref_model;
    woc_stream_state streams[STREAM_COUNT];
    woc_request by_id[int unsigned];
    woc_request sector_writes[longint unsigned][$];

    int errors;
    longint now;

    // totals since the last reset, for the register audit
    longint writes_in;
    longint fences_in;
    longint writes_out;
    longint own_requests;
    longint fences_done;
    longint gos;
    longint grants;

    function new();
      errors = 0;
      now = 0;
      reset();
    endfunction

    // Everything in flight is lost at a reset, by the reset contract, so the model starts afresh.
    function void reset();
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        streams[stream] = new();
      end
      by_id.delete();
      sector_writes.delete();
      writes_in = 0;
      fences_in = 0;
      writes_out = 0;
      own_requests = 0;
      fences_done = 0;
      gos = 0;
      grants = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR cycle %0d: %s", now, message);
    endfunction

    function longint unsigned sector_key(int stream, logic [40:0] line, logic [1:0] sector);
      return {15'd0, stream[5:0], line, sector};
    endfunction

    // request accepted at a west port
    function woc_request accept(int port, logic [1:0] attr, int stream, logic [40:0] line, logic [1:0] sector,
                                logic [7:0] mask, int unsigned id, longint cycle);
      woc_stream_state state = streams[tracker_of(stream)];
      woc_request request = new();
      request.id = id;
      request.stream = stream;
      request.tracker = tracker_of(stream);
      request.port = port;
      request.index = state.next_index;
      request.accept_cycle = cycle;
      request.line = line;
      request.sector = sector;
      request.mask = mask;
      request.reserved_attr = (attr == 2'd3);
      state.next_index++;
      case (attr)
        2'd1: request.kind = REQUEST_PUBLISH;
        2'd2: request.kind = REQUEST_FENCE;
        default: request.kind = REQUEST_WRITE;
      endcase
      request.publishes_before = state.publishes;

      if (request.kind == REQUEST_FENCE) begin
        state.open_fences.push_back(request);
        fences_in++;
        return request;
      end

      request.data = data_of(id);
      writes_in++;
      state.open_writes.push_back(request);
      sector_writes[sector_key(stream, line, sector)].push_back(request);
      by_id[id] = request;
      if (request.kind == REQUEST_PUBLISH) begin
        request.previous_publish_index = state.last_publish_index;
        state.last_publish_index = request.index;
        state.waiting_publishes.push_back(request);
        state.open_publishes.push_back(request);
        state.publishes++;
      end
      return request;
    endfunction

    // Every epoch that a publish stamped behind an older epoch opens, and every epoch that a fence
    // at a full count opens behind such an epoch, counts its writes in a GO counter of its own
    // while it is parked, so they may leave before the publish. At the link such epochs show as slots whose
    // writes all follow a publish that the host has not observed, while every other slot holds
    // only writes up to that publish. A counted epoch opened by a full count can still be at
    // position 2 after the publish has left. Returns those slots as a mask, or 0.
    function bit [SLOT_COUNT-1:0] slots_beyond_publish(woc_stream_state state);
      foreach (state.open_publishes[position]) begin
        longint index = state.open_publishes[position].index;
        bit [SLOT_COUNT-1:0] beyond = '0;
        bit split = 1;
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (state.slot_live[slot] == 0) continue;
          if (state.slot_min_index[slot] > index) beyond[slot] = 1'b1;
          else if (state.slot_max_index[slot] > index) split = 0;
        end
        if (split && beyond != '0) return beyond;
      end
      return '0;
    endfunction

    // At most two epochs of a stream are active, with consecutive slots, and counted epochs behind
    // a publish that the host has not observed may be at the link besides them.
    function void check_active_slots(int tracker, string where);
      woc_stream_state state = streams[tracker];
      bit [SLOT_COUNT-1:0] beyond = slots_beyond_publish(state);
      int first = -1;
      int second = -1;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (state.slot_live[slot] > 0 && !beyond[slot]) begin
          if (first < 0) first = slot;
          else if (second < 0) second = slot;
          else begin
            fail($sformatf("%s: tracker %0d has writes of three epochs at the link at once", where, tracker));
            return;
          end
        end
      end
      if (second >= 0 && second != first + 1 && !(first == 0 && second == SLOT_COUNT - 1)) begin
        fail($sformatf("%s: tracker %0d has writes of slots %0d and %0d at the link, which are not both active",
                       where, tracker, first, second));
      end
    endfunction

    // write or publish on an east channel
    function woc_request depart_write(int channel, logic [1:0] opcode, logic [8:0] tag, logic [40:0] line,
                                      logic [1:0] sector, logic [7:0] mask, logic [255:0] data, longint cycle);
      woc_request request;
      woc_stream_state state;
      int unsigned id = data[31:0];
      int slot = int'(tag[2:0]);
      int stream = int'(tag[8:3]);
      string where = $sformatf("channel %0d opcode %0d tag {%0d,%0d} line 0x%011h sector %0d mask 0x%02h",
                               channel, opcode, stream, slot, line, sector, mask);

      if (!by_id.exists(id)) begin
        fail($sformatf("%s carries id %0d, which no pending write has (lost, duplicated or corrupted)", where, id));
        return null;
      end
      request = by_id[id];
      if (request.departed) begin
        fail($sformatf("%s duplicates %s, which left in cycle %0d", where, request.describe(), request.depart_cycle));
        return null;
      end
      if (line !== request.line || sector !== request.sector || mask !== request.mask || data !== request.data) begin
        fail($sformatf("%s does not match the fields of %s", where, request.describe()));
      end
      if (stream != request.tracker) begin
        fail($sformatf("%s has the tag of stream %0d for %s", where, stream, request.describe()));
      end
      if (opcode != ((request.kind == REQUEST_PUBLISH) ? 2'd1 : 2'd0)) begin
        fail($sformatf("%s has the wrong opcode for %s", where, request.describe()));
      end

      state = streams[request.tracker];
      request.departed = 1;
      request.depart_cycle = cycle;
      request.slot = slot;
      writes_out++;

      // join the epoch group of its slot
      if (state.slot_live[slot] == 0) begin
        state.slot_group[slot] = state.next_group;
        state.next_group++;
        state.slot_min_index[slot] = request.index;
        state.slot_max_index[slot] = request.index;
      end else if (request.index < state.slot_min_index[slot]) begin
        state.slot_min_index[slot] = request.index;
      end else if (request.index > state.slot_max_index[slot]) begin
        state.slot_max_index[slot] = request.index;
      end
      state.slot_live[slot]++;
      request.group = state.slot_group[slot];
      if (state.slot_live[slot] == GO_COUNT_MAX + 1) begin
        fail($sformatf("%s: tracker %0d has %0d writes of slot %0d at the link waiting for GO, more than its GO counter holds",
                       where, request.tracker, state.slot_live[slot], slot));
      end
      check_active_slots(request.tracker, where);

      if (request.kind == REQUEST_PUBLISH) begin
        check_publish(request, where);
      end else if (state.known_head >= 0) begin
        check_known_head(state, request, where);
      end
      check_same_sector(request, where);
      return request;
    endfunction

    function void check_publish(woc_request publish, string where);
      woc_stream_state state = streams[publish.tracker];
      bit [SLOT_COUNT-1:0] beyond = slots_beyond_publish(state);
      if (state.oldest_open_write() < publish.index) begin
        woc_request oldest = state.open_writes[0];
        fail($sformatf("%s: publish left before the host observed %s", where, oldest.describe()));
      end
      if (!publish.own_seen && !publish.granted) begin
        fail($sformatf("%s: publish left with neither an ownership request nor a grant", where));
      end else if (publish.own_seen && publish.own_slot != publish.slot) begin
        fail($sformatf("%s: publish left in slot %0d but its ownership request had slot %0d", where, publish.slot,
                       publish.own_slot));
      end
      if (!publish.granted) begin
        fail($sformatf("%s: publish left before the host granted its line", where));
      end

      // a publish granted before its ownership request went out needs no request
      if (!publish.own_seen) begin
        foreach (state.waiting_publishes[position]) begin
          if (state.waiting_publishes[position] == publish) begin
            state.waiting_publishes.delete(position);
            break;
          end
        end
        state.known_head = publish.slot;
        state.head_publish = publish;
      end
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        int others = state.slot_live[slot] - ((slot == publish.slot) ? 1 : 0);
        if (others <= 0) continue;
        if (slot == publish.slot) begin
          fail($sformatf("%s: publish left while another write of its epoch was not yet observed", where));
        end else if (state.slot_min_index[slot] < publish.index) begin
          fail($sformatf("%s: publish left while an older epoch (slot %0d) still had writes not observed", where, slot));
        end else if (slot != (publish.slot + 1) % SLOT_COUNT && !beyond[slot]) begin
          fail($sformatf("%s: publish left from slot %0d while writes of slot %0d are at the link", where,
                         publish.slot, slot));
        end
      end
    endfunction

    // While a publish's epoch is known to be the head, only it and the next epoch may be at the link,
    // besides counted epochs behind an unobserved publish, and after the publish left nothing more
    // of its epoch may follow.
    function void check_known_head(woc_stream_state state, woc_request request, string where);
      int head = state.known_head;
      bit [SLOT_COUNT-1:0] beyond = slots_beyond_publish(state);
      if (request.slot == head && state.head_publish.departed) begin
        fail($sformatf("%s is in the epoch of %s, which already left in cycle %0d", where,
                       state.head_publish.describe(), state.head_publish.depart_cycle));
      end else if (request.slot != head && request.slot != (head + 1) % SLOT_COUNT &&
                   !beyond[request.slot]) begin
        fail($sformatf("%s: slot %0d is not active while %s holds the head in slot %0d", where, request.slot,
                       state.head_publish.describe(), head));
      end
    endfunction

    // Writes to one sector keep their order across a publish. A later write leaves only after the
    // host observed the earlier one when the earlier one is a publish or a publish lies between
    // them. Fences do not order them, so the writes of one order group may be observed in either
    // order even when the engine put them into different epochs.
    function void check_same_sector(woc_request later, string where);
      longint unsigned key = sector_key(later.stream, later.line, later.sector);
      woc_request same_sector[$];
      if (!sector_writes.exists(key)) return;
      same_sector = sector_writes[key];
      foreach (same_sector[position]) begin
        woc_request earlier = same_sector[position];
        if (earlier.index >= later.index || earlier.observed) continue;
        if (later.publishes_before != earlier.publishes_before) begin
          fail($sformatf("%s left before the host observed %s, from an earlier order group of the same sector", where,
                         earlier.describe()));
        end
      end
    endfunction

    // ownership request on an east channel, matched to its publish
    function woc_request depart_ownership(int channel, logic [8:0] tag, logic [40:0] line, logic [1:0] sector,
                                          logic [7:0] mask, logic [255:0] data);
      int stream = int'(tag[8:3]);
      int slot = int'(tag[2:0]);
      woc_stream_state state = streams[stream];
      woc_request publish;
      bit [SLOT_COUNT-1:0] beyond = slots_beyond_publish(state);
      string where = $sformatf("channel %0d ownership request tag {%0d,%0d} line 0x%011h", channel, stream, slot, line);

      own_requests++;
      if (state.waiting_publishes.size() == 0) begin
        fail($sformatf("%s: tracker %0d has no publish waiting for ownership", where, stream));
        return null;
      end
      publish = state.waiting_publishes.pop_front();
      if (line !== publish.line || sector !== publish.sector) begin
        fail($sformatf("%s sector %0d does not carry the line and sector of %s", where, sector, publish.describe()));
      end
      if (mask !== 8'h00 || data !== '0) begin
        fail($sformatf("%s carries mask 0x%02h and nonzero data", where, mask));
      end
      if (publish.departed) begin
        fail($sformatf("%s comes after %s already left", where, publish.describe()));
      end
      if (state.oldest_open_write() <= publish.previous_publish_index) begin
        fail($sformatf("%s: an older epoch of %s has %s not yet observed", where, publish.describe(),
                       state.open_writes[0].describe()));
      end
      for (int other = 0; other < SLOT_COUNT; other++) begin
        if (state.slot_live[other] > 0 && other != slot && other != (slot + 1) % SLOT_COUNT && !beyond[other]) begin
          fail($sformatf("%s: its epoch is not the head, writes of slot %0d are still at the link", where, other));
        end
      end
      publish.own_seen = 1;
      publish.own_slot = slot;
      state.known_head = slot;
      state.head_publish = publish;
      return publish;
    endfunction

    // GO sent by the host for a write that left
    function void observe(woc_request request);
      woc_stream_state state = streams[request.tracker];
      longint unsigned key = sector_key(request.stream, request.line, request.sector);
      request.observed = 1;
      gos++;
      if (state.slot_group[request.slot] == request.group && state.slot_live[request.slot] > 0) begin
        state.slot_live[request.slot]--;
      end
      if (state.head_publish == request) begin
        state.known_head = -1;
        state.head_publish = null;
      end
      foreach (state.open_publishes[position]) begin
        if (state.open_publishes[position] == request) begin
          state.open_publishes.delete(position);
          break;
        end
      end
      if (sector_writes.exists(key)) begin
        woc_request same_sector[$] = sector_writes[key];
        foreach (same_sector[position]) begin
          if (same_sector[position] == request) begin
            same_sector.delete(position);
            break;
          end
        end
        if (same_sector.size() == 0) sector_writes.delete(key);
        else sector_writes[key] = same_sector;
      end
      by_id.delete(request.id);
    endfunction

    // The block accepts one grant for each publish, so a second one sent after an early grant is not counted.
    function void grant(woc_request publish);
      if (!publish.granted) grants++;
      publish.granted = 1;
    endfunction

    // fence completion at the west port
    // A fence completes under its own ID, in the order of that ID's fences. Two IDs that share a
    // tracker can complete in either order when their fences retire together.
    function void fence_done(int lane, int stream);
      woc_stream_state state = streams[tracker_of(stream)];
      woc_request fence = null;
      fences_done++;
      foreach (state.open_fences[position]) begin
        if (state.open_fences[position].stream == stream) begin
          fence = state.open_fences[position];
          state.open_fences.delete(position);
          break;
        end
      end
      if (fence == null) begin
        fail($sformatf("fence lane %0d completes stream %0d, which has no fence pending", lane, stream));
        return;
      end
      if (state.oldest_open_write() < fence.index) begin
        fail($sformatf("fence lane %0d completes %s before the host observed %s", lane, fence.describe(),
                       state.open_writes[0].describe()));
      end
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (state.slot_live[slot] > 0 && state.slot_min_index[slot] < fence.index) begin
          fail($sformatf("fence lane %0d completes %s while its epoch or an older one (slot %0d) has writes not observed",
                         lane, fence.describe(), slot));
        end
      end
    endfunction

    // work that the block still owes
    function int pending_writes();
      return by_id.size();
    endfunction

    function int pending_fences();
      int count = 0;
      foreach (streams[stream]) count += streams[stream].open_fences.size();
      return count;
    endfunction

    function void dump_pending(int limit);
      int shown = 0;
      foreach (by_id[id]) begin
        woc_request request = by_id[id];
        if (shown >= limit) break;
        $display("  pending %s departed %0d slot %0d observed %0d own %0d granted %0d", request.describe(),
                 request.departed, request.slot, request.observed, request.own_seen, request.granted);
        shown++;
      end
      foreach (streams[stream]) begin
        foreach (streams[stream].open_fences[position]) begin
          if (shown >= 2 * limit) break;
          $display("  pending %s", streams[stream].open_fences[position].describe());
          shown++;
        end
      end
    endfunction
  endclass

endpackage
