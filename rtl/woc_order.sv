// Ordering engine: epoch stamping, GO counting, retirement, publish release and fence completion.
// Requests are stamped two a cycle against per-stream records in flops, and closed epochs at
// position 3 and beyond are kept in two ring macros (even and odd streams). GO counters cover the
// head and second epochs. Epochs at position 2 and up that follow a publish are counted too, so
// their writes can leave at once: the open tail in an up-down counter, and closed ones in
// down-only counters by position. The retiring stream is
// picked a cycle ahead, so a request stamped in the cycle its stream retires sees the stream as
// it stands after the retirement. Below 64 trackers an ID s >= STREAMS is ordered on tracker
// s - STREAMS, and every record keeps a second fence count for that upper ID.
module woc_order
  import woc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  order_req_t order_req [2],
  input  host_msg_t host_msg [2],
  input  logic [BANKS-1:0] bank_parked,
  output entry_event_t entry_event [2],
  output retire_bcast_t retire_bcast,
  output release_bcast_t release_bcast,
  output logic order_hold,
  output fence_done_t fence_done [2],
  output logic [1:0] ev_fences_done,
  output logic [1:0] ev_go_accepted,
  output logic [1:0] ev_grant_accepted,
  output logic ev_bad_go,
  output logic ev_bad_grant
);

  // The arrival register and the four-entry queue form one six-entry queue. Holding at three
  // entries leaves room for the two rows that can still arrive after order_hold rises.
  localparam int QUEUE_DEPTH = 6;
  localparam int HOLD_LEVEL = 3;
  localparam int FENCE_DEPTH = 4;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (STREAMS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int UPPER_TRACKERS = 64 - STREAMS;
  localparam int RECORD_W = 1 + 2 * FCOUNT_W + WCOUNT_W;
  // A full flag lags its counter by up to six increments, so it is raised six short of the top.
  localparam int GO_FULL = (1 << WCOUNT_W) - 6;
  // closed counted epochs sit at positions 2 to 6
  localparam int CLOSED = 5;

  // IDs are six bits, so at most two share a tracker
  if (STREAMS < 32 || STREAMS > 64) begin : g_streams_range
    $fatal(1, "woc_order: STREAMS must lie from 32 to 64");
  end

  // stream is the tracker; upper is set for the ID STREAMS above it
  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] stream;
    logic upper;
    logic [2:0] bank;
    logic [5:0] entry;
    logic [3:0] bucket;
  } request_t;

  // fields a lane reads and writes back
  typedef struct packed {
    logic [8:2] epochs;
    logic [2:0] head_slot;
    logic [2:0] tail_slot;
    logic [2:0] old_depth;
    logic [BUCKETS-1:0] sig_old;
    logic [BUCKETS-1:0] sig_group;
    logic [WCOUNT_W-1:0] tail_writes;
    logic [FCOUNT_W-1:0] tail_fences;
    logic [FCOUNT_W-1:0] tail_upper_fences;
    logic tail_counted;
    logic head_full;
    logic second_full;
    logic tail_full;
  } stream_view_t;

  typedef struct packed {
    logic [2:0] head_slot;
    logic [2:0] tail_slot;
    logic [8:2] epochs;
    logic [WCOUNT_W-1:0] go_head;
    logic [WCOUNT_W-1:0] go_second;
    logic [FCOUNT_W-1:0] head_fences;
    logic head_publish;
    logic head_granted;
    logic head_released;
    logic [FCOUNT_W-1:0] second_fences;
    logic second_publish;
    logic [WCOUNT_W-1:0] next_writes;
    logic [FCOUNT_W-1:0] next_fences;
    logic next_publish;
    logic next_valid;
    logic [WCOUNT_W-1:0] tail_writes;
    logic [FCOUNT_W-1:0] tail_fences;
    logic tail_counted;
    logic [2:0] old_depth;
    logic [BUCKETS-1:0] sig_old;
    logic [BUCKETS-1:0] sig_group;
  } stream_state_t;

  // fence counts of the upper ID, one per record
  typedef struct packed {
    logic [FCOUNT_W-1:0] head_fences;
    logic [FCOUNT_W-1:0] second_fences;
    logic [FCOUNT_W-1:0] next_fences;
    logic [FCOUNT_W-1:0] tail_fences;
  } upper_state_t;

  // A lane's view, with the incremented counts ready so no adder follows the lane 0 decision.
  // The fence count and its flag are those of the request's own ID.
  typedef struct packed {
    stream_view_t base;
    logic [2:0] tail_slot_up;
    logic hit;
    logic [WCOUNT_W-1:0] tail_writes_up;
    logic [FCOUNT_W-1:0] tail_fences_up;
    logic tail_fences_full;
  } lane_view_t;

  typedef struct packed {
    logic hold;
    logic is_fence;
    logic join_head;
    logic join_second;
    logic join_counted;
    logic open_counted;
    logic order_point;
    logic fence_close;
    logic join_tail;
    logic fence_tail;
    logic close;
    logic load_next;
    logic push_ring;
    logic head_fence;
    logic head_publish;
    logic second_fence;
    logic second_publish;
    logic [2:0] slot;
    logic [2:0] state;
    stream_view_t after;
    logic [WCOUNT_W-1:0] record_writes;
    logic [FCOUNT_W-1:0] record_fences;
    logic [FCOUNT_W-1:0] record_upper_fences;
    logic record_publish;
  } lane_result_t;

  // bit k is set when any bit below k is set; log depth
  function automatic logic [STREAMS-1:0] below_any(input logic [STREAMS-1:0] bits);
    logic [STREAMS-1:0] span;
    span = bits << 1;
    for (int shift = 1; shift < STREAMS; shift = shift * 2) begin
      span = span | (span << shift);
    end
    return span;
  endfunction

  function automatic logic [STREAMS-1:0] decode_stream(input logic [5:0] stream);
    logic [STREAMS-1:0] onehot;
    for (int s = 0; s < STREAMS; s++) begin
      onehot[s] = stream == 6'(s);
    end
    return onehot;
  endfunction

  function automatic logic [5:0] encode_stream(input logic [STREAMS-1:0] onehot);
    logic [5:0] stream;
    stream = '0;
    for (int s = 0; s < STREAMS; s++) begin
      stream = stream | (onehot[s] ? 6'(s) : 6'd0);
    end
    return stream;
  endfunction

  // n of a stream below eight epochs, from its count flags
  function automatic logic [2:0] depth_of(input logic [8:2] epochs);
    return {epochs[4], (epochs[2] && !epochs[4]) || epochs[6], !epochs[2] || (epochs[3] && !epochs[4]) || (epochs[5] && !epochs[6]) || epochs[7]};
  endfunction

  // Count less 0, 1 or 2, for the closed GO counters. Only the two low bits see the step, so
  // the rest is a plain borrow chain rather than an adder.
  function automatic logic [WCOUNT_W-1:0] count_less(input logic [WCOUNT_W-1:0] count, input logic [1:0] step);
    logic [WCOUNT_W-1:0] result;
    logic borrow;
    borrow = step[1] || (!count[0] && step[0]);
    result[0] = count[0] ^ step[0];
    result[1] = count[1] ^ borrow;
    borrow = borrow && !count[1];
    for (int i = 2; i < WCOUNT_W; i++) begin
      result[i] = count[i] ^ borrow;
      borrow = borrow && !count[i];
    end
    return result;
  endfunction

  // stamping rules for one request against one stream
  function automatic lane_result_t stamp_request(input lane_view_t view, input logic [1:0] kind,
                                                 input logic upper, input logic [3:0] bucket,
                                                 input logic parked, input logic ring_room);
    lane_result_t result;
    logic is_fence;
    logic is_publish;
    logic is_write;
    logic one;
    logic two;
    logic three;
    logic three_up;
    logic four_up;
    logic eight;
    logic charge_early;
    logic into_counted;
    logic open_counted;
    logic old_head_only;
    logic old_none;
    logic tail_long;
    logic fence_close;
    logic [BUCKETS-1:0] bucket_bit;

    is_fence = kind == KIND_FENCE;
    is_publish = kind == KIND_PUBLISH;
    is_write = !is_fence && !is_publish;
    one = !view.base.epochs[2];
    two = view.base.epochs[2] && !view.base.epochs[3];
    three = view.base.epochs[3] && !view.base.epochs[4];
    three_up = view.base.epochs[3];
    four_up = view.base.epochs[4];
    eight = view.base.epochs[8];
    bucket_bit = BUCKETS'(1) << bucket;

    // Writes into a counted tail are eligible at once, at any old depth. The old depth is never 2
    // or more with an uncounted tail, so early charging and parking only see depths 0 and 1. An
    // early charge to a full second parks. A fence whose count is full in the tail closes that
    // tail and opens the next one, so only a ninth epoch holds it.
    into_counted = !is_fence && three_up && view.base.tail_counted;
    old_head_only = view.base.old_depth == 3'd1;
    old_none = view.base.old_depth == 3'd0;
    tail_long = view.base.tail_writes[WCOUNT_W-1:6] != '0;
    charge_early = is_write && three_up && !view.base.tail_counted && !view.base.second_full
                && (old_head_only || (old_none && (parked || eight || tail_long) && !view.hit));
    fence_close = is_fence && three_up && view.tail_fences_full;
    open_counted = !eight && ((is_publish && !one) || (fence_close && view.base.tail_counted));

    result.is_fence = is_fence;
    result.join_head = !is_fence && one;
    result.join_second = (!is_fence && two) || charge_early;
    result.join_counted = into_counted;
    result.open_counted = open_counted;
    result.join_tail = is_write && three_up && !charge_early && !into_counted;
    result.fence_tail = is_fence && three_up && !view.tail_fences_full;
    result.fence_close = fence_close;
    result.order_point = is_publish && !eight;
    result.close = result.order_point || (is_fence && !three_up) || (fence_close && !eight);
    result.load_next = (is_publish || fence_close) && three;
    result.push_ring = (is_publish || fence_close) && four_up && !eight;
    result.head_fence = is_fence && one;
    result.head_publish = is_publish && one;
    result.second_fence = is_fence && two;
    result.second_publish = is_publish && two;
    result.hold = ((is_publish || fence_close) && eight) || (result.push_ring && !ring_room)
                || (result.join_head && view.base.head_full) || (!is_fence && two && view.base.second_full)
                || (into_counted && view.base.tail_full);

    // slot and scheduler state
    result.slot = charge_early ? view.base.head_slot + 3'd1 : view.base.tail_slot;
    if (is_publish) begin
      result.state = one ? ST_PUBOWN : ST_PUBWAIT;
    end else if (one) begin
      result.state = ST_READY;
    end else if (two || charge_early || into_counted) begin
      result.state = view.hit ? ST_HOLDHEAD : ST_READY;
    end else begin
      result.state = view.hit ? ST_HOLDHEAD : ST_PARKED;
    end

    // stream after the request
    result.after = view.base;
    if (result.close) begin
      result.after.epochs = {view.base.epochs[7:2], 1'b1};
      result.after.tail_slot = view.tail_slot_up;
      result.after.tail_writes = '0;
      result.after.tail_fences = '0;
      result.after.tail_upper_fences = '0;
      result.after.tail_counted = open_counted;
      result.after.tail_full = 1'b0;
    end
    if (result.join_tail) begin
      result.after.tail_writes = view.tail_writes_up;
    end
    if (result.fence_tail && !upper) begin
      result.after.tail_fences = view.tail_fences_up;
    end
    if (result.fence_tail && upper) begin
      result.after.tail_upper_fences = view.tail_fences_up;
    end
    if (fence_close && !upper) begin
      result.after.tail_fences = 8'd1;
    end
    if (fence_close && upper) begin
      result.after.tail_upper_fences = 8'd1;
    end

    // An ordering point moves the group's buckets to the old signature, which then covers the
    // epochs up to the one just closed.
    if (!is_fence) begin
      result.after.sig_group = view.base.sig_group | bucket_bit;
    end
    if (result.order_point) begin
      result.after.sig_old = view.base.sig_old | view.base.sig_group | (is_publish ? bucket_bit : '0);
      result.after.sig_group = '0;
      result.after.old_depth = depth_of(view.base.epochs);
    end

    // Record of the tail that a publish or a full fence count closes at position 2 or beyond.
    // A counted epoch keeps a write count of zero.
    result.record_writes = (is_publish && !into_counted) ? view.tail_writes_up : view.base.tail_writes;
    result.record_fences = view.base.tail_fences;
    result.record_upper_fences = view.base.tail_upper_fences;
    result.record_publish = is_publish;
    return result;
  endfunction

  // reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // host port registers
  host_msg_t host_q [2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (rst_q) begin
        host_q[m].valid <= 1'b0;
      end else begin
        host_q[m].valid <= host_msg[m].valid;
      end
      host_q[m].grant <= host_msg[m].grant;
      host_q[m].tag <= host_msg[m].tag;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // state declarations
  // ---------------------------------------------------------------------------------------------

  // arrival queue, entry 0 oldest; the valid bits are a thermometer
  request_t queue_entry_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid_q;

  // per-stream state; epochs[k] is set when the stream has k or more epochs
  stream_state_t stream_q [STREAMS];
  stream_state_t stream_next [STREAMS];
  upper_state_t upper_q [STREAMS];
  upper_state_t upper_next [STREAMS];

  // Tail counter. Its slot is the tail's as the last clocked cycle began, so it stays on a tail
  // closed in that cycle until the count moves to a closed counter in the next.
  logic [WCOUNT_W-1:0] tail_count_q [STREAMS];
  logic [WCOUNT_W-1:0] tail_count_next [STREAMS];
  logic [2:0] tail_count_slot_q [STREAMS];
  logic [STREAMS-1:0] tail_count_valid_q;
  logic [STREAMS-1:0] tail_count_valid_next;

  // closed counters, entry k at position k + 2
  logic [WCOUNT_W-1:0] closed_count_q [STREAMS][CLOSED];
  logic [WCOUNT_W-1:0] closed_count_next [STREAMS][CLOSED];
  logic [CLOSED-1:0] closed_valid_q [STREAMS];
  logic [CLOSED-1:0] closed_valid_next [STREAMS];

  // GO counters at GO_FULL or above in the cycle before, after that cycle's retirement
  logic go_head_full_q [STREAMS];
  logic go_second_full_q [STREAMS];
  logic go_tail_full_q [STREAMS];

  // GO counter increments of the last stamp, applied one cycle late
  logic pending_valid_q [2];
  logic [5:0] pending_stream_q [2];
  logic pending_head_q [2];
  logic pending_second_q [2];
  logic pending_counted_q [2];
  logic pending_new_tail_q;
  logic [2:0] pending_new_slot_q;

  // retirement picked one cycle ahead, with the completion-queue entries it will push
  logic retire_valid_q;
  logic [5:0] retire_stream_q;
  logic retire_push_own_q;
  logic retire_push_upper_q;
  logic [STREAMS-1:0] retire_select_q;
  logic [STREAMS-1:0] retire_after_q;
  logic [STREAMS-1:0] release_after_q;

  // fence completion queue, entry 0 oldest; fence_pop_q is set when entry 0 leaves this cycle
  logic [FENCE_DEPTH-1:0] fence_valid_q;
  logic fence_pop_q;
  logic [5:0] fence_stream_q [FENCE_DEPTH];
  logic [FCOUNT_W-1:0] fence_count_q [FENCE_DEPTH];

  // ring write queues (two entries per macro), command registers and read return pipeline
  logic [1:0] ring_queue_valid_q [2];
  logic [7:0] ring_queue_address_q [2][2];
  logic [RECORD_W-1:0] ring_queue_record_q [2][2];
  logic ring_enable_q [2];
  logic ring_write_q [2];
  logic [7:0] ring_address_q [2];
  logic [RECORD_W-1:0] ring_record_q [2];
  logic [31:0] ring_read_data [2];
  logic return_valid_q [2];
  logic [5:0] return_stream_q [2];
  logic return_forward_q [2];
  logic [RECORD_W-1:0] return_record_q [2];

  // ---------------------------------------------------------------------------------------------
  // retirement of the stream picked last cycle
  // ---------------------------------------------------------------------------------------------

  logic [8:2] retire_epochs;
  logic [2:0] retire_head_slot;
  logic [FCOUNT_W-1:0] retire_head_fences;
  logic [FCOUNT_W-1:0] retire_head_upper_fences;

  always_comb begin
    retire_epochs = '0;
    retire_head_slot = '0;
    retire_head_fences = '0;
    retire_head_upper_fences = '0;
    for (int s = 0; s < STREAMS; s++) begin
      retire_epochs = retire_epochs | (retire_select_q[s] ? stream_q[s].epochs : 7'd0);
      retire_head_slot = retire_head_slot | (retire_select_q[s] ? stream_q[s].head_slot : 3'd0);
      retire_head_fences = retire_head_fences | (retire_select_q[s] ? stream_q[s].head_fences : 8'd0);
      retire_head_upper_fences = retire_head_upper_fences | (retire_select_q[s] ? upper_q[s].head_fences : 8'd0);
    end
  end

  // effective state: every stream after this cycle's retirement, before stamping
  stream_view_t view_eff [STREAMS];
  logic [STREAMS-1:0] tail_tracked;
  logic [STREAMS-1:0] tail_moving;
  logic [STREAMS-1:0] tail_count_third;
  logic [STREAMS-1:0] new_tail_third;
  logic [STREAMS-1:0] third_counted;
  logic [STREAMS-1:0] closed_third_full;
  logic [STREAMS-1:0] activate_closes;
  logic [FCOUNT_W-1:0] head_fences_eff [STREAMS];
  logic [FCOUNT_W-1:0] head_upper_fences_eff [STREAMS];
  logic [STREAMS-1:0] head_publish_eff;
  logic [FCOUNT_W-1:0] second_fences_eff [STREAMS];
  logic [FCOUNT_W-1:0] second_upper_fences_eff [STREAMS];
  logic [STREAMS-1:0] second_publish_eff;
  logic [STREAMS-1:0] next_valid_eff;
  logic [WCOUNT_W-1:0] new_second_writes [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      // The tail counter follows the tail, or holds a closed tail for one cycle. A tail that was
      // counted from an uncounted one has no counter until its stream is next clocked, and counts
      // only its pending increment until then.
      tail_tracked[s] = tail_count_valid_q[s] && (tail_count_slot_q[s] == stream_q[s].tail_slot);
      tail_moving[s] = tail_count_valid_q[s] && !tail_tracked[s];

      // A counted epoch at position 2 becomes the second with this cycle's retirement. Only one
      // counted tail closes a cycle, so a moving count is on the epoch just before the tail.
      tail_count_third[s] = tail_count_valid_q[s] && stream_q[s].epochs[3] && (tail_tracked[s] ? !stream_q[s].epochs[4] : !stream_q[s].epochs[5]);
      new_tail_third[s] = stream_q[s].tail_counted && !tail_tracked[s] && stream_q[s].epochs[3] && !stream_q[s].epochs[4];
      third_counted[s] = closed_valid_q[s][0] || tail_count_third[s] || new_tail_third[s];
      closed_third_full[s] = closed_count_q[s][0] >= WCOUNT_W'(GO_FULL);
      activate_closes[s] = stream_q[s].epochs[3] && !stream_q[s].epochs[4] && ((stream_q[s].tail_fences != '0) || (upper_q[s].tail_fences != '0));
      if (stream_q[s].epochs[4]) begin
        new_second_writes[s] = stream_q[s].next_writes;
      end else if (stream_q[s].epochs[3]) begin
        new_second_writes[s] = stream_q[s].tail_writes;
      end else begin
        new_second_writes[s] = '0;
      end

      view_eff[s].epochs = stream_q[s].epochs;
      view_eff[s].head_slot = stream_q[s].head_slot;
      view_eff[s].tail_slot = stream_q[s].tail_slot;
      view_eff[s].old_depth = stream_q[s].old_depth;
      view_eff[s].sig_old = stream_q[s].sig_old;
      view_eff[s].sig_group = stream_q[s].sig_group;
      view_eff[s].tail_writes = stream_q[s].tail_writes;
      view_eff[s].tail_fences = stream_q[s].tail_fences;
      view_eff[s].tail_upper_fences = upper_q[s].tail_fences;
      view_eff[s].tail_counted = stream_q[s].tail_counted;
      view_eff[s].head_full = go_head_full_q[s];
      view_eff[s].second_full = go_second_full_q[s];
      view_eff[s].tail_full = tail_tracked[s] && go_tail_full_q[s];
      head_fences_eff[s] = stream_q[s].head_fences;
      head_upper_fences_eff[s] = upper_q[s].head_fences;
      head_publish_eff[s] = stream_q[s].head_publish;
      second_fences_eff[s] = stream_q[s].second_fences;
      second_upper_fences_eff[s] = upper_q[s].second_fences;
      second_publish_eff[s] = stream_q[s].second_publish;
      next_valid_eff[s] = stream_q[s].next_valid;

      if (retire_select_q[s]) begin
        // shift: second to head, next or parked tail to second
        view_eff[s].head_slot = stream_q[s].head_slot + 3'd1;
        view_eff[s].old_depth = stream_q[s].old_depth - {2'b0, stream_q[s].old_depth != 3'd0};
        if (stream_q[s].old_depth[2:1] == 2'd0) begin
          view_eff[s].sig_old = '0;
        end
        view_eff[s].head_full = go_second_full_q[s];
        view_eff[s].second_full = closed_valid_q[s][0] ? closed_third_full[s] : (tail_count_third[s] && go_tail_full_q[s]);
        head_fences_eff[s] = stream_q[s].second_fences;
        head_upper_fences_eff[s] = upper_q[s].second_fences;
        head_publish_eff[s] = stream_q[s].second_publish;
        next_valid_eff[s] = 1'b0;
        if (stream_q[s].epochs[4]) begin
          second_fences_eff[s] = stream_q[s].next_fences;
          second_upper_fences_eff[s] = upper_q[s].next_fences;
          second_publish_eff[s] = stream_q[s].next_publish;
        end else if (stream_q[s].epochs[3]) begin
          second_fences_eff[s] = stream_q[s].tail_fences;
          second_upper_fences_eff[s] = upper_q[s].tail_fences;
          second_publish_eff[s] = 1'b0;
        end else begin
          second_fences_eff[s] = '0;
          second_upper_fences_eff[s] = '0;
          second_publish_eff[s] = 1'b0;
        end
        if (stream_q[s].epochs[3] && !stream_q[s].epochs[4]) begin
          view_eff[s].tail_writes = '0;
          view_eff[s].tail_fences = '0;
          view_eff[s].tail_upper_fences = '0;
          view_eff[s].tail_counted = 1'b0;
          view_eff[s].tail_full = 1'b0;
        end
        // a parked tail with fences closes as it becomes the second
        if (activate_closes[s]) begin
          view_eff[s].tail_slot = stream_q[s].tail_slot + 3'd1;
        end else begin
          view_eff[s].epochs = {1'b0, stream_q[s].epochs[8:3]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // stamping, two lanes in order
  // ---------------------------------------------------------------------------------------------

  logic [STREAMS-1:0] lane_onehot [2];
  logic [STREAMS-1:0] lane_target [2];
  stream_view_t lane_read [2];
  lane_view_t lane_view [2];
  lane_result_t lane_result [2];
  stream_view_t lane_final [2];
  logic same_stream;
  logic bank_clash;
  logic counted_pair;
  logic [1:0] ring_room_one;
  logic [1:0] ring_room_two;
  logic ring_room_lane [2];
  logic stamp [2];
  logic [FCOUNT_W-1:0] read_fences [2];
  logic [WCOUNT_W-1:0] read_writes_up [2];
  logic [FCOUNT_W-1:0] read_fences_up [2];
  logic [2:0] read_slot_up [2];
  logic [WCOUNT_W-1:0] read_writes_up2;
  logic [FCOUNT_W-1:0] read_fences_up2;
  logic [2:0] read_slot_up2;
  logic same_count;

  // 64-way AND-OR read of the effective state, one per lane. The unit's longest path starts
  // here: retire select, effective state, read, lane 0, lane 1, then the per-stream write-back
  // and the ring-queue push (about 21 gate levels).
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lane_onehot[i] = decode_stream(queue_entry_q[i].stream);
      lane_target[i] = queue_valid_q[i] ? lane_onehot[i] : '0;
      lane_read[i] = '0;
      for (int s = 0; s < STREAMS; s++) begin
        lane_read[i] = lane_read[i] | (lane_onehot[i][s] ? view_eff[s] : '0);
      end
      read_fences[i] = queue_entry_q[i].upper ? lane_read[i].tail_upper_fences : lane_read[i].tail_fences;
      read_writes_up[i] = lane_read[i].tail_writes + 10'd1;
      read_fences_up[i] = read_fences[i] + 8'd1;
      read_slot_up[i] = lane_read[i].tail_slot + 3'd1;
    end
    // lane 1 also needs two steps when both lanes hit one stream
    read_writes_up2 = lane_read[1].tail_writes + 10'd2;
    read_fences_up2 = read_fences[1] + 8'd2;
    read_slot_up2 = lane_read[1].tail_slot + 3'd2;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ring_room_one[p] = !ring_queue_valid_q[p][1];
      ring_room_two[p] = !ring_queue_valid_q[p][0];
    end
    same_stream = queue_entry_q[1].stream == queue_entry_q[0].stream;
    same_count = queue_entry_q[1].upper == queue_entry_q[0].upper;

    // lane 0
    lane_view[0].base = lane_read[0];
    lane_view[0].tail_slot_up = read_slot_up[0];
    lane_view[0].hit = lane_read[0].sig_old[queue_entry_q[0].bucket];
    lane_view[0].tail_writes_up = read_writes_up[0];
    lane_view[0].tail_fences_up = read_fences_up[0];
    lane_view[0].tail_fences_full = &read_fences[0];
    ring_room_lane[0] = ring_room_one[queue_entry_q[0].stream[0]];
    lane_result[0] = stamp_request(lane_view[0], queue_entry_q[0].kind, queue_entry_q[0].upper, queue_entry_q[0].bucket, bank_parked[queue_entry_q[0].bank], ring_room_lane[0]);

    // Lane 1 on the same stream sees lane 0's result. The view is built from its own read (equal
    // to lane 0's) and lane 0's decision bits, so lane 0 only drives selects here.
    if (same_stream) begin
      lane_view[1].base = lane_result[0].after;
      if (lane_result[0].close) begin
        lane_view[1].tail_slot_up = read_slot_up2;
        lane_view[1].tail_writes_up = 10'd1;
        lane_view[1].tail_fences_up = (lane_result[0].fence_close && same_count) ? 8'd2 : 8'd1;
        lane_view[1].tail_fences_full = 1'b0;
      end else begin
        lane_view[1].tail_slot_up = read_slot_up[1];
        lane_view[1].tail_writes_up = lane_result[0].join_tail ? read_writes_up2 : read_writes_up[1];
        lane_view[1].tail_fences_up = (lane_result[0].fence_tail && same_count) ? read_fences_up2 : read_fences_up[1];
        lane_view[1].tail_fences_full = (lane_result[0].fence_tail && same_count) ? (read_fences[1] == 8'd254) : (&read_fences[1]);
      end
    end else begin
      lane_view[1].base = lane_read[1];
      lane_view[1].tail_slot_up = read_slot_up[1];
      lane_view[1].tail_writes_up = read_writes_up[1];
      lane_view[1].tail_fences_up = read_fences_up[1];
      lane_view[1].tail_fences_full = &read_fences[1];
    end
    lane_view[1].hit = lane_read[1].sig_old[queue_entry_q[1].bucket]
                    || (same_stream && lane_result[0].order_point && (lane_read[1].sig_group[queue_entry_q[1].bucket]
                        || (queue_entry_q[0].bucket == queue_entry_q[1].bucket)));
    if (lane_result[0].push_ring && (queue_entry_q[0].stream[0] == queue_entry_q[1].stream[0])) begin
      ring_room_lane[1] = ring_room_two[queue_entry_q[1].stream[0]];
    end else begin
      ring_room_lane[1] = ring_room_one[queue_entry_q[1].stream[0]];
    end
    lane_result[1] = stamp_request(lane_view[1], queue_entry_q[1].kind, queue_entry_q[1].upper, queue_entry_q[1].bucket, bank_parked[queue_entry_q[1].bank], ring_room_lane[1]);

    // A held request holds every later one. Two entry events never go to one bank in a cycle, so
    // the younger of two writes to one bank waits a cycle and the scheduler needs one write path
    // an entry.
    bank_clash = !lane_result[0].is_fence && !lane_result[1].is_fence
              && queue_entry_q[0].bank == queue_entry_q[1].bank;

    // A publish behind lane 0's closing of a counted tail would close a second counted tail of
    // the stream in the cycle. It waits a cycle instead, so at most one tail count moves to a
    // closed counter a cycle.
    counted_pair = same_stream && lane_result[0].open_counted && (queue_entry_q[1].kind == KIND_PUBLISH);
    stamp[0] = queue_valid_q[0] && !lane_result[0].hold;
    stamp[1] = queue_valid_q[1] && stamp[0] && !lane_result[1].hold && !bank_clash && !counted_pair;

    // values written back to the lanes' streams
    lane_final[0] = stamp[0] ? lane_result[0].after : lane_read[0];
    if (stamp[1]) begin
      lane_final[1] = lane_result[1].after;
    end else if (same_stream) begin
      lane_final[1] = lane_final[0];
    end else begin
      lane_final[1] = lane_read[1];
    end
  end

  // lane actions, qualified by the stamp
  logic lane_join_head [2];
  logic lane_join_second [2];
  logic lane_join_counted [2];
  logic lane_fence_close [2];
  logic lane_load_next [2];
  logic lane_push_ring [2];
  logic lane_head_fence [2];
  logic lane_head_upper_fence [2];
  logic lane_head_publish [2];
  logic lane_second_fence [2];
  logic lane_second_upper_fence [2];
  logic lane_second_publish [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lane_join_head[i] = stamp[i] && lane_result[i].join_head;
      lane_join_second[i] = stamp[i] && lane_result[i].join_second;
      lane_join_counted[i] = stamp[i] && lane_result[i].join_counted;
      lane_fence_close[i] = stamp[i] && lane_result[i].fence_close;
      lane_load_next[i] = stamp[i] && lane_result[i].load_next;
      lane_push_ring[i] = stamp[i] && lane_result[i].push_ring;
      lane_head_fence[i] = stamp[i] && lane_result[i].head_fence && !queue_entry_q[i].upper;
      lane_head_upper_fence[i] = stamp[i] && lane_result[i].head_fence && queue_entry_q[i].upper;
      lane_head_publish[i] = stamp[i] && lane_result[i].head_publish;
      lane_second_fence[i] = stamp[i] && lane_result[i].second_fence && !queue_entry_q[i].upper;
      lane_second_upper_fence[i] = stamp[i] && lane_result[i].second_fence && queue_entry_q[i].upper;
      lane_second_publish[i] = stamp[i] && lane_result[i].second_publish;
    end
  end

  // event register to the scheduler
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst_q) begin
        entry_event[i].valid <= 1'b0;
      end else begin
        entry_event[i].valid <= stamp[i] && !lane_result[i].is_fence;
      end
      entry_event[i].bank <= queue_entry_q[i].bank;
      entry_event[i].entry <= queue_entry_q[i].entry;
      entry_event[i].stream <= queue_entry_q[i].stream;
      entry_event[i].slot <= lane_result[i].slot;
      entry_event[i].state <= lane_result[i].state;
    end
  end

  // Pending GO counter increments. A full fence count also marks its stream, with no increment,
  // so that the closed tail's count moves in the next cycle with the group clock running.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst_q) begin
        pending_valid_q[i] <= 1'b0;
      end else begin
        pending_valid_q[i] <= lane_join_head[i] || lane_join_second[i] || lane_join_counted[i] || lane_fence_close[i];
      end
      pending_stream_q[i] <= queue_entry_q[i].stream;
      pending_head_q[i] <= lane_result[i].join_head;
      pending_second_q[i] <= lane_result[i].join_second;
      pending_counted_q[i] <= lane_result[i].join_counted;
    end
    // lane 1 joined the tail that lane 0 opened
    pending_new_tail_q <= same_stream && lane_result[0].close;
    pending_new_slot_q <= lane_result[1].slot;
  end

  // ---------------------------------------------------------------------------------------------
  // arrival queue
  // ---------------------------------------------------------------------------------------------

  // Arrivals are written behind the queued entries, giving a merged list that the stamp then
  // shifts by 0, 1 or 2. Only that last shift waits for the stamp decision.
  request_t arrival [2];
  logic [1:0] arrival_valid;
  logic [QUEUE_DEPTH+1:0] merged_valid;
  request_t merged_entry [QUEUE_DEPTH+2];
  logic [QUEUE_DEPTH+1:0] at_count;
  logic [1:0] pop_count;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  request_t queue_entry_next [QUEUE_DEPTH];
  logic hold_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      arrival[i].kind = order_req[i].kind;
      arrival[i].stream = tracked_stream(order_req[i].stream);
      arrival[i].upper = upper_stream(order_req[i].stream);
      arrival[i].bank = order_req[i].bank;
      arrival[i].entry = order_req[i].entry;
      arrival[i].bucket = order_req[i].bucket;
    end
    if (!order_req[0].valid) begin
      arrival[0] = arrival[1];
    end
    arrival_valid[0] = order_req[0].valid || order_req[1].valid;
    arrival_valid[1] = order_req[0].valid && order_req[1].valid;

    for (int j = 0; j < QUEUE_DEPTH + 2; j++) begin
      if (j < QUEUE_DEPTH) begin
        at_count[j] = !queue_valid_q[j] && ((j == 0) || queue_valid_q[(j == 0) ? 0 : j - 1]);
      end else begin
        at_count[j] = (j == QUEUE_DEPTH) && queue_valid_q[QUEUE_DEPTH-1];
      end
    end
    for (int j = 0; j < QUEUE_DEPTH + 2; j++) begin
      if (j < QUEUE_DEPTH && queue_valid_q[(j < QUEUE_DEPTH) ? j : 0]) begin
        merged_valid[j] = 1'b1;
        merged_entry[j] = queue_entry_q[(j < QUEUE_DEPTH) ? j : 0];
      end else if (at_count[j]) begin
        merged_valid[j] = arrival_valid[0];
        merged_entry[j] = arrival[0];
      end else begin
        merged_valid[j] = (j > 0) && at_count[(j > 0) ? j - 1 : 0] && arrival_valid[1];
        merged_entry[j] = arrival[1];
      end
    end

    pop_count = {1'b0, stamp[0]} + {1'b0, stamp[1]};
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      case (pop_count)
        2'd1: begin
          queue_valid_next[k] = merged_valid[k+1];
          queue_entry_next[k] = merged_entry[k+1];
        end
        2'd2: begin
          queue_valid_next[k] = merged_valid[k+2];
          queue_entry_next[k] = merged_entry[k+2];
        end
        default: begin
          queue_valid_next[k] = merged_valid[k];
          queue_entry_next[k] = merged_entry[k];
        end
      endcase
    end
    hold_next = queue_valid_next[HOLD_LEVEL-1];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_valid_q <= '0;
      order_hold <= 1'b0;
    end else begin
      queue_valid_q <= queue_valid_next;
      order_hold <= hold_next;
    end
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_entry_q[k] <= queue_entry_next[k];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // GO and grant messages
  // ---------------------------------------------------------------------------------------------

  logic host_go [2];
  logic host_grant [2];
  logic [2:0] host_epoch [2];
  logic [2:0] host_epoch_before [2];
  logic [STREAMS-1:0] host_onehot [2];
  logic [STREAMS-1:0] at_head [2];
  logic [STREAMS-1:0] at_second [2];
  logic [STREAMS-1:0] at_tail_count [2];
  logic [STREAMS-1:0] at_new_tail [2];
  logic [CLOSED-1:0] at_closed [2][STREAMS];
  logic [2:0] host_head_slot [2];
  logic [2:0] host_position [2];
  logic [CLOSED-1:0] host_closed [2];
  logic [STREAMS-1:0] go_head_accept [2];
  logic [STREAMS-1:0] go_second_accept [2];
  logic [STREAMS-1:0] go_tail_accept [2];
  logic [STREAMS-1:0] go_new_tail_accept [2];
  logic [CLOSED-1:0] go_closed_accept [2][STREAMS];
  logic [STREAMS-1:0] go_slot_accept [2];
  logic [STREAMS-1:0] grant_accept [2];
  logic [STREAMS-1:0] pending_onehot [2];
  logic [1:0] pending_head_count [STREAMS];
  logic [1:0] pending_second_count [STREAMS];
  logic [1:0] pending_tail_count [STREAMS];
  logic [STREAMS-1:0] pending_new_tail;
  logic [STREAMS-1:0] head_nonzero;
  logic [STREAMS-1:0] head_two;
  logic [STREAMS-1:0] second_nonzero;
  logic [STREAMS-1:0] second_two;
  logic [STREAMS-1:0] tail_nonzero;
  logic [STREAMS-1:0] tail_two;
  logic [CLOSED-1:0] closed_nonzero [STREAMS];
  logic [CLOSED-1:0] closed_two [STREAMS];
  logic go_ok [2];
  logic grant_ok [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      host_go[m] = host_q[m].valid && !host_q[m].grant;
      host_grant[m] = host_q[m].valid && host_q[m].grant;
      host_epoch[m] = host_q[m].tag[2:0];
      host_epoch_before[m] = host_q[m].tag[2:0] - 3'd1;
      host_onehot[m] = host_q[m].valid ? decode_stream(host_q[m].tag[8:3]) : '0;
    end
    for (int i = 0; i < 2; i++) begin
      pending_onehot[i] = pending_valid_q[i] ? decode_stream(pending_stream_q[i]) : '0;
    end

    // position of each GO's epoch in its stream, for the closed counters
    for (int m = 0; m < 2; m++) begin
      host_head_slot[m] = '0;
      for (int s = 0; s < STREAMS; s++) begin
        host_head_slot[m] = host_head_slot[m] | (host_onehot[m][s] ? stream_q[s].head_slot : 3'd0);
      end
      host_position[m] = host_epoch[m] - host_head_slot[m];
      for (int k = 0; k < CLOSED; k++) begin
        host_closed[m][k] = host_go[m] && (host_position[m] == 3'(k + 2));
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      pending_head_count[s] = {1'b0, pending_onehot[0][s] && pending_head_q[0]} + {1'b0, pending_onehot[1][s] && pending_head_q[1]};
      pending_second_count[s] = {1'b0, pending_onehot[0][s] && pending_second_q[0]} + {1'b0, pending_onehot[1][s] && pending_second_q[1]};
      pending_tail_count[s] = {1'b0, pending_onehot[0][s] && pending_counted_q[0]}
                            + {1'b0, pending_onehot[1][s] && pending_counted_q[1] && !pending_new_tail_q};
      pending_new_tail[s] = pending_onehot[1][s] && pending_counted_q[1] && pending_new_tail_q;

      // counts checked include the increments still pending
      head_nonzero[s] = (stream_q[s].go_head != '0) || (pending_head_count[s] != 2'd0);
      head_two[s] = (stream_q[s].go_head > 10'd1) || ((stream_q[s].go_head == 10'd1) && (pending_head_count[s] != 2'd0)) || (pending_head_count[s] == 2'd2);
      second_nonzero[s] = (stream_q[s].go_second != '0) || (pending_second_count[s] != 2'd0);
      second_two[s] = (stream_q[s].go_second > 10'd1) || ((stream_q[s].go_second == 10'd1) && (pending_second_count[s] != 2'd0)) || (pending_second_count[s] == 2'd2);
      tail_nonzero[s] = (tail_count_q[s] != '0) || (pending_tail_count[s] != 2'd0);
      tail_two[s] = (tail_count_q[s] > 10'd1) || ((tail_count_q[s] == 10'd1) && (pending_tail_count[s] != 2'd0)) || (pending_tail_count[s] == 2'd2);
      for (int k = 0; k < CLOSED; k++) begin
        closed_nonzero[s][k] = closed_count_q[s][k] != '0;
        closed_two[s][k] = closed_count_q[s][k][WCOUNT_W-1:1] != '0;
      end

      for (int m = 0; m < 2; m++) begin
        at_head[m][s] = host_onehot[m][s] && (stream_q[s].head_slot == host_epoch[m]);
        at_second[m][s] = host_onehot[m][s] && (stream_q[s].head_slot == host_epoch_before[m]) && stream_q[s].epochs[2];
        at_tail_count[m][s] = host_onehot[m][s] && tail_count_valid_q[s] && (tail_count_slot_q[s] == host_epoch[m]);
        at_new_tail[m][s] = host_onehot[m][s] && pending_new_tail[s] && (pending_new_slot_q == host_epoch[m]);
        at_closed[m][s] = host_onehot[m][s] ? (host_closed[m] & closed_valid_q[s]) : '0;
      end

      // host 1 is applied after host 0
      go_head_accept[0][s] = host_go[0] && at_head[0][s] && head_nonzero[s];
      go_second_accept[0][s] = host_go[0] && at_second[0][s] && second_nonzero[s];
      go_head_accept[1][s] = host_go[1] && at_head[1][s] && (go_head_accept[0][s] ? head_two[s] : head_nonzero[s]);
      go_second_accept[1][s] = host_go[1] && at_second[1][s] && (go_second_accept[0][s] ? second_two[s] : second_nonzero[s]);
      go_tail_accept[0][s] = host_go[0] && at_tail_count[0][s] && tail_nonzero[s];
      go_tail_accept[1][s] = host_go[1] && at_tail_count[1][s] && (go_tail_accept[0][s] ? tail_two[s] : tail_nonzero[s]);
      go_new_tail_accept[0][s] = host_go[0] && at_new_tail[0][s];
      go_new_tail_accept[1][s] = host_go[1] && at_new_tail[1][s] && !go_new_tail_accept[0][s];
      go_closed_accept[0][s] = at_closed[0][s] & closed_nonzero[s];
      go_closed_accept[1][s] = at_closed[1][s] & ((go_closed_accept[0][s] & closed_two[s]) | (~go_closed_accept[0][s] & closed_nonzero[s]));
      for (int m = 0; m < 2; m++) begin
        go_slot_accept[m][s] = go_tail_accept[m][s] || go_new_tail_accept[m][s] || (go_closed_accept[m][s] != '0);
      end
      grant_accept[0][s] = host_grant[0] && at_head[0][s] && stream_q[s].head_publish && !stream_q[s].head_granted;
      grant_accept[1][s] = host_grant[1] && at_head[1][s] && stream_q[s].head_publish && !stream_q[s].head_granted && !grant_accept[0][s];
    end

    for (int m = 0; m < 2; m++) begin
      go_ok[m] = |(go_head_accept[m] | go_second_accept[m] | go_slot_accept[m]);
      grant_ok[m] = |grant_accept[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ev_go_accepted <= '0;
      ev_grant_accepted <= '0;
      ev_bad_go <= 1'b0;
      ev_bad_grant <= 1'b0;
    end else begin
      ev_go_accepted <= {go_ok[1], go_ok[0]};
      ev_grant_accepted <= {grant_ok[1], grant_ok[0]};
      ev_bad_go <= (host_go[0] && !go_ok[0]) || (host_go[1] && !go_ok[1]);
      ev_bad_grant <= (host_grant[0] && !grant_ok[0]) || (host_grant[1] && !grant_ok[1]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // release, one stream a cycle, round-robin
  // ---------------------------------------------------------------------------------------------

  logic [STREAMS-1:0] release_request;
  logic [STREAMS-1:0] release_pool;
  logic [STREAMS-1:0] release_pick;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      release_request[s] = stream_q[s].head_publish && stream_q[s].head_granted && !stream_q[s].head_released && (stream_q[s].go_head == 10'd1);
    end
    release_pool = ((release_request & release_after_q) != '0) ? (release_request & release_after_q) : release_request;
    release_pick = release_pool & ~below_any(release_pool);
  end

  // The round-robin pointer follows the pick of the cycle before, to keep the prefix network
  // off the pick path.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      release_bcast.valid <= 1'b0;
      release_after_q <= '0;
    end else begin
      release_bcast.valid <= release_request != '0;
      if (release_bcast.valid) begin
        release_after_q <= below_any(decode_stream(release_bcast.stream));
      end
    end
    release_bcast.stream <= encode_stream(release_pick);
  end

  // ---------------------------------------------------------------------------------------------
  // fence completion queue
  // ---------------------------------------------------------------------------------------------

  logic fence_push_first;
  logic fence_push_second;
  logic [5:0] upper_stream_id;
  logic [5:0] fence_first_stream;
  logic [FCOUNT_W-1:0] fence_first_count;
  logic [FENCE_DEPTH-1:0] fence_shift_valid;
  logic [5:0] fence_shift_stream [FENCE_DEPTH];
  logic [FCOUNT_W-1:0] fence_shift_count [FENCE_DEPTH];
  logic [FENCE_DEPTH-1:0] fence_free_first;
  logic [FENCE_DEPTH-1:0] fence_free_second;
  logic [FENCE_DEPTH-1:0] fence_valid_next;
  logic [5:0] fence_stream_next [FENCE_DEPTH];
  logic [FCOUNT_W-1:0] fence_count_next [FENCE_DEPTH];
  logic fence_room_one;
  logic fence_room_two;

  always_comb begin
    // A retirement pushes one entry for each ID of its tracker whose count is not zero, the own
    // ID first. The two IDs are different, so their order does not matter.
    upper_stream_id = 6'({1'b0, retire_stream_q} + 7'(STREAMS));
    fence_push_first = retire_push_own_q || retire_push_upper_q;
    fence_push_second = retire_push_own_q && retire_push_upper_q;
    fence_first_stream = retire_push_own_q ? retire_stream_q : upper_stream_id;
    fence_first_count = retire_push_own_q ? retire_head_fences : retire_head_upper_fences;

    for (int k = 0; k < FENCE_DEPTH; k++) begin
      if (fence_pop_q) begin
        fence_shift_valid[k] = (k < FENCE_DEPTH - 1) && fence_valid_q[(k < FENCE_DEPTH - 1) ? k + 1 : k];
        fence_shift_stream[k] = fence_stream_q[(k < FENCE_DEPTH - 1) ? k + 1 : k];
        fence_shift_count[k] = fence_count_q[(k < FENCE_DEPTH - 1) ? k + 1 : k];
      end else begin
        fence_shift_valid[k] = fence_valid_q[k];
        fence_shift_stream[k] = fence_stream_q[k];
        fence_shift_count[k] = (k == 0) ? fence_count_q[k] - 8'd2 : fence_count_q[k];
      end
    end
    for (int k = 0; k < FENCE_DEPTH; k++) begin
      fence_free_first[k] = !fence_shift_valid[k] && ((k == 0) || fence_shift_valid[(k == 0) ? 0 : k - 1]);
      fence_free_second[k] = (k > 0) && fence_free_first[(k > 0) ? k - 1 : 0];
    end
    for (int k = 0; k < FENCE_DEPTH; k++) begin
      fence_valid_next[k] = fence_shift_valid[k];
      fence_stream_next[k] = fence_shift_stream[k];
      fence_count_next[k] = fence_shift_count[k];
      if (fence_push_first && fence_free_first[k]) begin
        fence_valid_next[k] = 1'b1;
        fence_stream_next[k] = fence_first_stream;
        fence_count_next[k] = fence_first_count;
      end
      if (fence_push_second && fence_free_second[k]) begin
        fence_valid_next[k] = 1'b1;
        fence_stream_next[k] = upper_stream_id;
        fence_count_next[k] = retire_head_upper_fences;
      end
    end

    // Room for a retirement next cycle that pushes one or two entries, not counting next cycle's
    // completions. This cycle's pushes and pop were registered a cycle ahead, which keeps the
    // retiring stream's fence counts and the count compare off the pick path.
    fence_room_one = !fence_valid_next[FENCE_DEPTH-1];
    fence_room_two = !fence_valid_next[FENCE_DEPTH-2];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fence_valid_q <= '0;
      fence_pop_q <= 1'b0;
      fence_done[0].valid <= 1'b0;
      fence_done[1].valid <= 1'b0;
      ev_fences_done <= '0;
    end else begin
      fence_valid_q <= fence_valid_next;
      fence_pop_q <= fence_valid_next[0] && (fence_count_next[0] <= 8'd2);
      fence_done[0].valid <= fence_valid_q[0];
      fence_done[1].valid <= fence_valid_q[0] && (fence_count_q[0] >= 8'd2);
      ev_fences_done <= {fence_valid_q[0] && (fence_count_q[0] >= 8'd2), fence_valid_q[0]};
    end
    fence_done[0].stream <= fence_stream_q[0];
    fence_done[1].stream <= fence_stream_q[0];
    for (int k = 0; k < FENCE_DEPTH; k++) begin
      fence_stream_q[k] <= fence_stream_next[k];
      fence_count_q[k] <= fence_count_next[k];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // retirement pick for the next cycle
  // ---------------------------------------------------------------------------------------------

  // Eligibility is read from the registers now and used next cycle. It holds until the stream
  // retires, since a closed head takes no writes; the stream retiring now is left out.
  logic [STREAMS-1:0] own_fenced;
  logic [STREAMS-1:0] upper_fenced;
  logic [STREAMS-1:0] fence_room;
  logic [STREAMS-1:0] retire_request;
  logic [STREAMS-1:0] retire_pool;
  logic [STREAMS-1:0] retire_pick;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      own_fenced[s] = stream_q[s].head_fences != '0;
      upper_fenced[s] = upper_q[s].head_fences != '0;
      if (own_fenced[s] && upper_fenced[s]) begin
        fence_room[s] = fence_room_two;
      end else if (own_fenced[s] || upper_fenced[s]) begin
        fence_room[s] = fence_room_one;
      end else begin
        fence_room[s] = 1'b1;
      end
      retire_request[s] = stream_q[s].epochs[2] && (stream_q[s].go_head == '0) && (pending_head_count[s] == 2'd0) && (!stream_q[s].head_publish || stream_q[s].head_released) && (!stream_q[s].epochs[4] || stream_q[s].next_valid) && !retire_select_q[s] && fence_room[s];
    end
    retire_pool = ((retire_request & retire_after_q) != '0) ? (retire_request & retire_after_q) : retire_request;
    retire_pick = retire_pool & ~below_any(retire_pool);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      retire_valid_q <= 1'b0;
      retire_select_q <= '0;
      retire_after_q <= '0;
      retire_push_own_q <= 1'b0;
      retire_push_upper_q <= 1'b0;
    end else begin
      retire_valid_q <= retire_request != '0;
      retire_select_q <= retire_pick;
      if (retire_valid_q) begin
        retire_after_q <= below_any(retire_select_q);
      end
      retire_push_own_q <= (retire_pick & own_fenced) != '0;
      retire_push_upper_q <= (retire_pick & upper_fenced) != '0;
    end
    retire_stream_q <= encode_stream(retire_pick);
  end

  // retire broadcast
  always_ff @(posedge clk) begin
    if (rst_q) begin
      retire_bcast.valid <= 1'b0;
    end else begin
      retire_bcast.valid <= retire_valid_q;
    end
    retire_bcast.stream <= retire_stream_q;
    retire_bcast.head_slot <= retire_head_slot + 3'd1;
    retire_bcast.second_valid <= retire_epochs[3];
    retire_bcast.second_slot <= retire_head_slot + 3'd2;
  end

  // ---------------------------------------------------------------------------------------------
  // ring macros: write queues, prefetch of the new position 2, read return
  // ---------------------------------------------------------------------------------------------

  logic ring_read_need;
  logic [7:0] ring_read_address;
  logic ring_forward [2];
  logic [RECORD_W-1:0] ring_forward_record [2];
  logic ring_read_start [2];
  logic ring_write_start [2];
  logic [1:0] ring_queue_valid_next [2];
  logic [7:0] ring_queue_address_next [2][2];
  logic [RECORD_W-1:0] ring_queue_record_next [2][2];
  logic [1:0] ring_push_count [2];
  logic [7:0] lane_ring_address [2];
  logic [RECORD_W-1:0] lane_ring_record [2];

  always_comb begin
    // retiring with five or more epochs: the new position 2 is read from the ring
    ring_read_need = retire_valid_q && retire_epochs[5];
    ring_read_address = {retire_stream_q[5:1], retire_head_slot + 3'd3};
    for (int i = 0; i < 2; i++) begin
      lane_ring_address[i] = {queue_entry_q[i].stream[5:1], lane_view[i].base.tail_slot};
      lane_ring_record[i] = {lane_result[i].record_upper_fences, lane_result[i].record_publish, lane_result[i].record_fences, lane_result[i].record_writes};
    end

    for (int p = 0; p < 2; p++) begin
      ring_forward[p] = 1'b0;
      ring_forward_record[p] = ring_queue_record_q[p][0];
      for (int k = 0; k < 2; k++) begin
        if (ring_queue_valid_q[p][k] && (ring_queue_address_q[p][k] == ring_read_address)) begin
          ring_forward[p] = 1'b1;
          ring_forward_record[p] = ring_queue_record_q[p][k];
        end
      end
      ring_forward[p] = ring_forward[p] && ring_read_need && (retire_stream_q[0] == p[0]);
      // reads have priority over queued writes
      ring_read_start[p] = ring_read_need && (retire_stream_q[0] == p[0]) && !ring_forward[p];
      ring_write_start[p] = !ring_read_start[p] && ring_queue_valid_q[p][0];

      // after the write leaves, lane 0's push then lane 1's
      if (ring_write_start[p]) begin
        ring_queue_valid_next[p] = {1'b0, ring_queue_valid_q[p][1]};
        ring_queue_address_next[p][0] = ring_queue_address_q[p][1];
        ring_queue_record_next[p][0] = ring_queue_record_q[p][1];
      end else begin
        ring_queue_valid_next[p] = ring_queue_valid_q[p];
        ring_queue_address_next[p][0] = ring_queue_address_q[p][0];
        ring_queue_record_next[p][0] = ring_queue_record_q[p][0];
      end
      ring_queue_address_next[p][1] = ring_queue_address_q[p][1];
      ring_queue_record_next[p][1] = ring_queue_record_q[p][1];
      ring_push_count[p] = '0;
      for (int i = 0; i < 2; i++) begin
        if (lane_push_ring[i] && (queue_entry_q[i].stream[0] == p[0])) begin
          ring_push_count[p] = ring_push_count[p] + 2'd1;
          if (!ring_queue_valid_next[p][0]) begin
            ring_queue_valid_next[p][0] = 1'b1;
            ring_queue_address_next[p][0] = lane_ring_address[i];
            ring_queue_record_next[p][0] = lane_ring_record[i];
          end else begin
            ring_queue_valid_next[p][1] = 1'b1;
            ring_queue_address_next[p][1] = lane_ring_address[i];
            ring_queue_record_next[p][1] = lane_ring_record[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_q) begin
        ring_queue_valid_q[p] <= '0;
        ring_enable_q[p] <= 1'b0;
        ring_write_q[p] <= 1'b0;
      end else begin
        ring_queue_valid_q[p] <= ring_queue_valid_next[p];
        ring_enable_q[p] <= ring_read_start[p] || ring_write_start[p];
        ring_write_q[p] <= ring_write_start[p];
      end
      for (int k = 0; k < 2; k++) begin
        ring_queue_address_q[p][k] <= ring_queue_address_next[p][k];
        ring_queue_record_q[p][k] <= ring_queue_record_next[p][k];
      end
      ring_address_q[p] <= ring_read_start[p] ? ring_read_address : ring_queue_address_q[p][0];
      ring_record_q[p] <= ring_queue_record_q[p][0];
    end
    // two-stage return: stage 0 covers the command cycle, stage 1 the data cycle
    if (rst_q) begin
      return_valid_q[0] <= 1'b0;
      return_valid_q[1] <= 1'b0;
    end else begin
      return_valid_q[0] <= ring_read_need;
      return_valid_q[1] <= return_valid_q[0];
    end
    return_stream_q[0] <= retire_stream_q;
    return_forward_q[0] <= ring_forward[0] || ring_forward[1];
    return_record_q[0] <= retire_stream_q[0] ? ring_forward_record[1] : ring_forward_record[0];
    return_stream_q[1] <= return_stream_q[0];
    return_forward_q[1] <= return_forward_q[0];
    return_record_q[1] <= return_record_q[0];
  end

  // A ring word is {5'b0, upper fence count[7:0], has_pub, fence count[7:0], write count[9:0]}.
  woc_sram_256x32 u_ring_even (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ring_enable_q[0]),
    .we(ring_write_q[0]),
    .addr(ring_address_q[0]),
    .wdata({{(32 - RECORD_W){1'b0}}, ring_record_q[0]}),
    .rdata(ring_read_data[0])
  );

  woc_sram_256x32 u_ring_odd (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ring_enable_q[1]),
    .we(ring_write_q[1]),
    .addr(ring_address_q[1]),
    .wdata({{(32 - RECORD_W){1'b0}}, ring_record_q[1]}),
    .rdata(ring_read_data[1])
  );

  // record returned to the next record of its stream
  logic [RECORD_W-1:0] return_record [2];
  logic [STREAMS-1:0] ring_load;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      return_record[p] = return_forward_q[1] ? return_record_q[1] : ring_read_data[p][RECORD_W-1:0];
    end
    ring_load = return_valid_q[1] ? decode_stream(return_stream_q[1]) : '0;
  end

  // ---------------------------------------------------------------------------------------------
  // per-stream next state
  // ---------------------------------------------------------------------------------------------

  stream_view_t lane_after [STREAMS];
  logic [1:0] go_head_dec [STREAMS];
  logic [1:0] go_second_dec [STREAMS];
  logic [1:0] go_tail_dec [STREAMS];
  logic [1:0] go_closed_dec [STREAMS][CLOSED];
  logic [2:0] head_delta [STREAMS];
  logic [2:0] second_delta [STREAMS];
  logic [2:0] tail_delta [STREAMS];
  logic [WCOUNT_W-1:0] head_sum [STREAMS];
  logic [WCOUNT_W-1:0] second_sum [STREAMS];
  logic [WCOUNT_W-1:0] tail_sum [STREAMS];
  logic [WCOUNT_W-1:0] new_tail_sum [STREAMS];
  logic [WCOUNT_W-1:0] closed_sum [STREAMS][CLOSED];
  logic [CLOSED:0] move_here [STREAMS];
  logic [CLOSED:0] closed_present [STREAMS];
  logic [CLOSED-1:0] take_own [STREAMS];
  logic [CLOSED-1:0] take_above [STREAMS];
  logic [CLOSED-1:0] take_move [STREAMS];
  logic [STREAMS-1:0] head_sum_zero;
  logic [STREAMS-1:0] second_sum_zero;
  logic [STREAMS-1:0] tail_sum_zero;
  logic [STREAMS-1:0] closed_third_zero;
  logic [STREAMS-1:0] third_sum_zero;
  logic [STREAMS-1:0] stream_stamped;
  logic [STREAMS-1:0] head_observed;
  logic [STREAMS-1:0] second_observed;
  logic [STREAMS-1:0] clear_group;
  logic [STREAMS-1:0] clear_old;
  logic [RECORD_W-1:0] stream_return_record [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      // lane fields: lane 1 already carries lane 0's effect when both hit one stream
      if (lane_target[1][s]) begin
        lane_after[s] = lane_final[1];
      end else if (lane_target[0][s]) begin
        lane_after[s] = lane_final[0];
      end else begin
        lane_after[s] = view_eff[s];
      end

      stream_next[s].head_slot = view_eff[s].head_slot;
      stream_next[s].tail_slot = lane_after[s].tail_slot;
      stream_next[s].epochs = lane_after[s].epochs;
      stream_next[s].tail_writes = lane_after[s].tail_writes;
      stream_next[s].tail_fences = lane_after[s].tail_fences;
      upper_next[s].tail_fences = lane_after[s].tail_upper_fences;

      stream_next[s].tail_counted = lane_after[s].tail_counted;

      // GO counters: pending increments and accepted GOs; a retirement moves the second down.
      // Long path: pending decode, delta and the 10-bit add (about 20 gate levels).
      go_head_dec[s] = {1'b0, go_head_accept[0][s]} + {1'b0, go_head_accept[1][s]};
      go_second_dec[s] = {1'b0, go_second_accept[0][s]} + {1'b0, go_second_accept[1][s]};
      go_tail_dec[s] = {1'b0, go_tail_accept[0][s]} + {1'b0, go_tail_accept[1][s]};
      head_delta[s] = {1'b0, pending_head_count[s]} - {1'b0, go_head_dec[s]};
      second_delta[s] = {1'b0, pending_second_count[s]} - {1'b0, go_second_dec[s]};
      tail_delta[s] = {1'b0, pending_tail_count[s]} - {1'b0, go_tail_dec[s]};
      head_sum[s] = stream_q[s].go_head + {{(WCOUNT_W - 3){head_delta[s][2]}}, head_delta[s]};
      second_sum[s] = stream_q[s].go_second + {{(WCOUNT_W - 3){second_delta[s][2]}}, second_delta[s]};
      tail_sum[s] = tail_count_q[s] + {{(WCOUNT_W - 3){tail_delta[s][2]}}, tail_delta[s]};
      new_tail_sum[s] = WCOUNT_W'(pending_new_tail[s] && !go_new_tail_accept[0][s] && !go_new_tail_accept[1][s]);

      // closed counters only fall
      for (int k = 0; k < CLOSED; k++) begin
        go_closed_dec[s][k] = {1'b0, go_closed_accept[0][s][k]} + {1'b0, go_closed_accept[1][s][k]};
        closed_sum[s][k] = count_less(closed_count_q[s][k], go_closed_dec[s][k]);
      end

      // A tail closed in the last cycle moves to the closed counter of its position, or to the
      // second when it retires into it. A retirement shifts every closed counter down one. The
      // selects come from registers, so each bit is one AND-OR of three. A free counter keeps
      // whatever it held.
      for (int k = 0; k <= CLOSED; k++) begin
        move_here[s][k] = (k < CLOSED) && tail_moving[s] && stream_q[s].epochs[(k < CLOSED) ? k + 4 : 2]
                        && ((k == CLOSED - 1) || !stream_q[s].epochs[(k < CLOSED - 1) ? k + 5 : 2]);
        closed_present[s][k] = (k < CLOSED) && (closed_valid_q[s][(k < CLOSED) ? k : 0] || move_here[s][k]);
      end
      for (int k = 0; k < CLOSED; k++) begin
        take_move[s][k] = retire_select_q[s] ? move_here[s][k+1] : move_here[s][k];
        take_own[s][k] = !retire_select_q[s] && !move_here[s][k];
        take_above[s][k] = retire_select_q[s] && !move_here[s][k+1] && (k + 1 < CLOSED);
        closed_valid_next[s][k] = retire_select_q[s] ? closed_present[s][k+1] : closed_present[s][k];
        closed_count_next[s][k] = ({WCOUNT_W{take_own[s][k]}} & closed_sum[s][k])
                                | ({WCOUNT_W{take_above[s][k]}} & closed_sum[s][(k + 1 < CLOSED) ? k + 1 : k])
                                | ({WCOUNT_W{take_move[s][k]}} & tail_sum[s]);
      end

      // The tail counter restarts on the tail when it closed one or had none.
      tail_count_next[s] = tail_tracked[s] ? tail_sum[s] : new_tail_sum[s];
      tail_count_valid_next[s] = view_eff[s].tail_counted;

      // zero after the sum, found from the counter and the delta without waiting for the adder
      head_sum_zero[s] = ((stream_q[s].go_head == 10'd0) && (head_delta[s] == 3'd0)) || ((stream_q[s].go_head == 10'd1) && (head_delta[s] == 3'b111)) || ((stream_q[s].go_head == 10'd2) && (head_delta[s] == 3'b110));
      second_sum_zero[s] = ((stream_q[s].go_second == 10'd0) && (second_delta[s] == 3'd0)) || ((stream_q[s].go_second == 10'd1) && (second_delta[s] == 3'b111)) || ((stream_q[s].go_second == 10'd2) && (second_delta[s] == 3'b110));
      tail_sum_zero[s] = ((tail_count_q[s] == 10'd0) && (tail_delta[s] == 3'd0)) || ((tail_count_q[s] == 10'd1) && (tail_delta[s] == 3'b111)) || ((tail_count_q[s] == 10'd2) && (tail_delta[s] == 3'b110));
      closed_third_zero[s] = (closed_count_q[s][0] == WCOUNT_W'(go_closed_dec[s][0]));
      if (closed_valid_q[s][0]) begin
        third_sum_zero[s] = closed_third_zero[s];
      end else if (tail_count_third[s]) begin
        third_sum_zero[s] = tail_sum_zero[s];
      end else begin
        third_sum_zero[s] = new_tail_sum[s] == '0;
      end
      if (retire_select_q[s]) begin
        stream_next[s].go_head = second_sum[s];
      end else begin
        stream_next[s].go_head = head_sum[s];
      end

      // one AND-OR level with selects from registers
      stream_next[s].go_second = ({WCOUNT_W{!retire_select_q[s]}} & second_sum[s])
                               | ({WCOUNT_W{retire_select_q[s] && !third_counted[s]}} & new_second_writes[s])
                               | ({WCOUNT_W{retire_select_q[s] && closed_valid_q[s][0]}} & closed_sum[s][0])
                               | ({WCOUNT_W{retire_select_q[s] && tail_count_third[s]}} & tail_sum[s])
                               | ({WCOUNT_W{retire_select_q[s] && new_tail_third[s]}} & new_tail_sum[s]);

      // Signatures are cleared once the writes they stand for are observed, in a cycle without
      // a stamp of the stream. That keeps the terms on the state before stamping and off the
      // lane 1 decision, and a clear missed for a stamp comes a cycle later. The group's writes
      // are all in the second when the head is the only older epoch.
      stream_stamped[s] = (lane_target[0][s] && stamp[0]) || (lane_target[1][s] && stamp[1]);
      head_observed[s] = retire_select_q[s] ? second_sum_zero[s] : head_sum_zero[s];
      if (retire_select_q[s] && third_counted[s]) begin
        second_observed[s] = third_sum_zero[s];
      end else if (retire_select_q[s]) begin
        second_observed[s] = new_second_writes[s] == '0;
      end else begin
        second_observed[s] = second_sum_zero[s];
      end
      clear_old[s] = head_observed[s] && (view_eff[s].old_depth[2:1] == 2'd0) && !stream_stamped[s];
      clear_group[s] = second_observed[s] && !view_eff[s].epochs[3] && !stream_stamped[s]
                    && (head_observed[s] || (view_eff[s].old_depth == 3'd1));
      stream_next[s].old_depth = lane_after[s].old_depth;
      stream_next[s].sig_old = clear_old[s] ? '0 : lane_after[s].sig_old;
      stream_next[s].sig_group = clear_group[s] ? '0 : lane_after[s].sig_group;

      // head and second records
      if ((lane_target[0][s] && lane_head_fence[0]) || (lane_target[1][s] && lane_head_fence[1])) begin
        stream_next[s].head_fences = 8'd1;
      end else begin
        stream_next[s].head_fences = head_fences_eff[s];
      end
      if ((lane_target[0][s] && lane_head_upper_fence[0]) || (lane_target[1][s] && lane_head_upper_fence[1])) begin
        upper_next[s].head_fences = 8'd1;
      end else begin
        upper_next[s].head_fences = head_upper_fences_eff[s];
      end
      stream_next[s].head_publish = head_publish_eff[s] || (lane_target[0][s] && lane_head_publish[0]) || (lane_target[1][s] && lane_head_publish[1]);
      stream_next[s].head_granted = !retire_select_q[s] && (stream_q[s].head_granted || grant_accept[0][s] || grant_accept[1][s]);
      stream_next[s].head_released = !retire_select_q[s] && (stream_q[s].head_released || release_pick[s]);
      if ((lane_target[0][s] && lane_second_fence[0]) || (lane_target[1][s] && lane_second_fence[1])) begin
        stream_next[s].second_fences = 8'd1;
      end else begin
        stream_next[s].second_fences = second_fences_eff[s];
      end
      if ((lane_target[0][s] && lane_second_upper_fence[0]) || (lane_target[1][s] && lane_second_upper_fence[1])) begin
        upper_next[s].second_fences = 8'd1;
      end else begin
        upper_next[s].second_fences = second_upper_fences_eff[s];
      end
      stream_next[s].second_publish = second_publish_eff[s] || (lane_target[0][s] && lane_second_publish[0]) || (lane_target[1][s] && lane_second_publish[1]);

      // next record: ring return, or a publish closing the tail at position 2
      stream_return_record[s] = return_record[s % 2];
      if (ring_load[s]) begin
        stream_next[s].next_valid = 1'b1;
        {upper_next[s].next_fences, stream_next[s].next_publish, stream_next[s].next_fences, stream_next[s].next_writes} = stream_return_record[s];
      end else if (lane_target[1][s] && lane_load_next[1]) begin
        stream_next[s].next_valid = 1'b1;
        {upper_next[s].next_fences, stream_next[s].next_publish, stream_next[s].next_fences, stream_next[s].next_writes} = lane_ring_record[1];
      end else if (lane_target[0][s] && lane_load_next[0]) begin
        stream_next[s].next_valid = 1'b1;
        {upper_next[s].next_fences, stream_next[s].next_publish, stream_next[s].next_fences, stream_next[s].next_writes} = lane_ring_record[0];
      end else begin
        stream_next[s].next_valid = next_valid_eff[s];
        stream_next[s].next_publish = stream_q[s].next_publish;
        stream_next[s].next_fences = stream_q[s].next_fences;
        stream_next[s].next_writes = stream_q[s].next_writes;
        upper_next[s].next_fences = upper_q[s].next_fences;
      end
    end
  end

  // clock gates by groups of eight streams; the enable is a superset of the cycles with an update
  logic [STREAMS-1:0] stream_active;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_active[s] = lane_target[0][s] || lane_target[1][s] || host_onehot[0][s] || host_onehot[1][s] || pending_onehot[0][s] || pending_onehot[1][s] || retire_select_q[s] || release_request[s] || ring_load[s];
    end
    group_enable = {GROUPS{rst_q}};
    for (int s = 0; s < STREAMS; s++) begin
      group_enable[s / GROUP_SIZE] = group_enable[s / GROUP_SIZE] || stream_active[s];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    woc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    stream_state_t state_q;

    always_ff @(posedge group_clk[s / GROUP_SIZE]) begin
      if (rst_q) begin
        state_q <= '0;
      end else begin
        state_q <= stream_next[s];
      end
    end

    assign stream_q[s] = state_q;

    // tail and closed counters
    logic [WCOUNT_W-1:0] tail_q;
    logic [2:0] tail_slot_q;
    logic tail_valid_q;
    logic [WCOUNT_W-1:0] closed_q [CLOSED];
    logic [CLOSED-1:0] closed_valid_bits_q;

    always_ff @(posedge group_clk[s / GROUP_SIZE]) begin
      if (rst_q) begin
        tail_valid_q <= 1'b0;
        closed_valid_bits_q <= '0;
      end else begin
        tail_valid_q <= tail_count_valid_next[s];
        closed_valid_bits_q <= closed_valid_next[s];
      end
      tail_q <= tail_count_next[s];
      tail_slot_q <= state_q.tail_slot;
      for (int k = 0; k < CLOSED; k++) begin
        closed_q[k] <= closed_count_next[s][k];
      end
    end

    assign tail_count_q[s] = tail_q;
    assign tail_count_slot_q[s] = tail_slot_q;
    assign tail_count_valid_q[s] = tail_valid_q;
    assign closed_count_q[s] = closed_q;
    assign closed_valid_q[s] = closed_valid_bits_q;

    // Full flags, from registers only to keep the compare off the stamp path. They share the
    // group's gate. Its enable covers every cycle with a stamp or a pending increment of the
    // stream, so a flag goes stale only while its counter cannot rise, with at most four
    // increments in flight, which is inside the margin of six. Closed counters need no flag,
    // since they only fall, and the second's flag is formed from the one that moves into it.
    logic head_full_q;
    logic second_full_q;
    logic tail_full_q;

    always_ff @(posedge group_clk[s / GROUP_SIZE]) begin
      if (rst_q) begin
        head_full_q <= 1'b0;
        second_full_q <= 1'b0;
        tail_full_q <= 1'b0;
      end else begin
        head_full_q <= (retire_select_q[s] ? state_q.go_second : state_q.go_head) >= WCOUNT_W'(GO_FULL);
        if (retire_select_q[s]) begin
          second_full_q <= closed_valid_q[s][0] ? closed_third_full[s] : (tail_count_third[s] && (tail_q >= WCOUNT_W'(GO_FULL)));
        end else begin
          second_full_q <= state_q.go_second >= WCOUNT_W'(GO_FULL);
        end
        tail_full_q <= tail_tracked[s] && (tail_q >= WCOUNT_W'(GO_FULL));
      end
    end

    assign go_head_full_q[s] = head_full_q;
    assign go_second_full_q[s] = second_full_q;
    assign go_tail_full_q[s] = tail_full_q;

    // Only trackers below 64 - STREAMS have an upper ID. The others get no registers for its
    // counts, because synthesis keeps constant registers.
    if (s < UPPER_TRACKERS) begin : g_upper
      upper_state_t upper_state_q;

      always_ff @(posedge group_clk[s / GROUP_SIZE]) begin
        if (rst_q) begin
          upper_state_q <= '0;
        end else begin
          upper_state_q <= upper_next[s];
        end
      end

      assign upper_q[s] = upper_state_q;
    end else begin : g_single
      assign upper_q[s] = '0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // invariants
  // ---------------------------------------------------------------------------------------------

  // Checks start after the first reset, so a random power-up state does not trip them. Only the
  // assertions read this logic, so synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic hold_seen_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_on <= 1'b1;
    end
    hold_seen_q <= order_hold && !rst_q;
  end

  // shadow of the ring: every prefetch must return the record that was closed into that slot
  logic [RECORD_W-1:0] shadow_record [2][256];
  logic shadow_valid [2][256];
  logic [RECORD_W-1:0] shadow_expect_q [2];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int p = 0; p < 2; p++) begin
        for (int a = 0; a < 256; a++) begin
          shadow_valid[p][a] <= 1'b0;
        end
      end
    end else begin
      if (ring_read_need) begin
        assert (!checks_on || shadow_valid[retire_stream_q[0]][ring_read_address])
          else $error("woc_order: prefetch of a ring slot that holds no record");
        shadow_valid[retire_stream_q[0]][ring_read_address] <= 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        if (lane_push_ring[i]) begin
          assert (!checks_on || !shadow_valid[queue_entry_q[i].stream[0]][lane_ring_address[i]])
            else $error("woc_order: ring slot written twice");
          shadow_valid[queue_entry_q[i].stream[0]][lane_ring_address[i]] <= 1'b1;
          shadow_record[queue_entry_q[i].stream[0]][lane_ring_address[i]] <= lane_ring_record[i];
        end
      end
    end
    shadow_expect_q[0] <= shadow_record[retire_stream_q[0]][ring_read_address];
    shadow_expect_q[1] <= shadow_expect_q[0];
  end

  logic [2:0] tail_position [STREAMS];
  logic [2:0] tail_count_position [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      tail_position[s] = stream_q[s].tail_slot - stream_q[s].head_slot;
      tail_count_position[s] = tail_count_slot_q[s] - stream_q[s].head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst_q) begin
      // younger event waiting for its bank
      cover (stamp[0] && queue_valid_q[1] && !lane_result[1].hold && bank_clash);
      cover (stamp[0] && queue_valid_q[1] && !lane_result[1].hold && bank_clash
             && queue_entry_q[1].kind == KIND_PUBLISH);
      cover (stamp[0] && queue_valid_q[1] && !lane_result[1].hold && bank_clash && retire_valid_q);
      cover (stamp[0] && queue_valid_q[1] && !lane_result[1].hold && bank_clash && release_request != '0);

      // the ingress sends nothing in the cycle after it saw order_hold
      assert (!(hold_seen_q && (order_req[0].valid || order_req[1].valid)))
        else $error("woc_order: request arrived after order_hold");
      assert (!(((pop_count == 2'd0) && merged_valid[QUEUE_DEPTH]) || ((pop_count != 2'd2) && merged_valid[QUEUE_DEPTH+1])))
        else $error("woc_order: arrival queue overflow");
      if (retire_valid_q) begin
        assert (retire_select_q == decode_stream(retire_stream_q))
          else $error("woc_order: retire select and stream disagree");
        assert (stream_q[retire_stream_q].epochs[2] && (stream_q[retire_stream_q].go_head == '0) && (pending_head_count[retire_stream_q] == 2'd0))
          else $error("woc_order: retired an epoch that is open or has writes");
        assert (!stream_q[retire_stream_q].head_publish || stream_q[retire_stream_q].head_released)
          else $error("woc_order: retired a publish that was never released");
        assert (!stream_q[retire_stream_q].epochs[4] || stream_q[retire_stream_q].next_valid)
          else $error("woc_order: retired without the next record");
      end
      for (int s = 0; s < STREAMS; s++) begin
        assert (!release_request[s] || (pending_head_count[s] == 2'd0))
          else $error("woc_order: release with a head increment pending");
        assert ((pending_second_count[s] == 2'd0) || stream_q[s].epochs[2])
          else $error("woc_order: increment to a second epoch that does not exist");
        assert (({1'b0, stream_q[s].go_head} + {{(WCOUNT_W - 2){head_delta[s][2]}}, head_delta[s]}) <= 11'h3FF)
          else $error("woc_order: head GO counter wrapped");
        assert (({1'b0, stream_q[s].go_second} + {{(WCOUNT_W - 2){second_delta[s][2]}}, second_delta[s]}) <= 11'h3FF)
          else $error("woc_order: second GO counter wrapped");
        assert (({1'b0, tail_count_q[s]} + {{(WCOUNT_W - 2){tail_delta[s][2]}}, tail_delta[s]}) <= 11'h3FF)
          else $error("woc_order: tail GO counter wrapped");
        assert (tail_count_valid_q[s] || (pending_tail_count[s] == 2'd0))
          else $error("woc_order: increment to a tail GO counter that is free");
        for (int k = 0; k < CLOSED; k++) begin
          assert (!closed_valid_q[s][k] || (closed_count_q[s][k] >= WCOUNT_W'(go_closed_dec[s][k])))
            else $error("woc_order: closed GO counter wrapped");
          assert (!closed_valid_q[s][k] || (stream_q[s].tail_counted && (3'(k + 2) < tail_position[s])))
            else $error("woc_order: closed GO counter at or beyond the tail");
          assert (!(closed_valid_q[s][k] && move_here[s][k]))
            else $error("woc_order: tail count moved onto a closed GO counter in use");
        end
        // The tail counter is on the counted tail, or on the tail closed in the last cycle and
        // moving now. A tail counted from an uncounted one may have none until it is clocked.
        assert (!tail_count_valid_q[s] || ((tail_count_position[s] >= 3'd2) && stream_q[s].tail_counted
                                           && (tail_tracked[s] || group_enable[s / GROUP_SIZE])))
          else $error("woc_order: tail GO counter off the counted tail");
        assert (!tail_moving[s] || (tail_count_slot_q[s] + 3'd1 == stream_q[s].tail_slot))
          else $error("woc_order: tail GO counter moving from other than the epoch before the tail");
        assert (!stream_q[s].tail_counted || (tail_position[s] >= 3'd2))
          else $error("woc_order: counted tail at the head or second");
        assert (!pending_new_tail[s] || (stream_q[s].tail_counted && !tail_tracked[s] && (pending_new_slot_q == stream_q[s].tail_slot)))
          else $error("woc_order: increment to a new tail that has a counter");
        assert ((stream_q[s].old_depth[2:1] == 2'd0) || stream_q[s].tail_counted)
          else $error("woc_order: uncounted tail at an old depth of 2 or more");
        assert (!(stream_q[s].epochs[3] && stream_q[s].tail_counted) || (stream_q[s].tail_writes == '0))
          else $error("woc_order: writes counted in a counted tail record");
        assert (!(stream_q[s].next_valid && (closed_valid_q[s][0] || tail_count_third[s])) || (stream_q[s].next_writes == '0))
          else $error("woc_order: writes counted in a counted next record");
        for (int m = 0; m < 2; m++) begin
          if (go_head_accept[m][s] || go_second_accept[m][s] || go_slot_accept[m][s]) begin
            assert ((host_epoch[m] == stream_q[s].head_slot)
                    || (stream_q[s].epochs[2] && (host_epoch[m] == stream_q[s].head_slot + 3'd1))
                    || (host_position[m] >= 3'd2))
              else $error("woc_order: GO accepted for an epoch without a counter");
            assert ($onehot({go_head_accept[m][s], go_second_accept[m][s], go_tail_accept[m][s], go_new_tail_accept[m][s],
                             go_closed_accept[m][s]}))
              else $error("woc_order: GO accepted by two counters");
          end
        end
        if (ring_load[s]) begin
          assert (!stream_q[s].next_valid && stream_q[s].epochs[4])
            else $error("woc_order: ring return into a valid next record");
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (stamp[i] && (lane_result[i].join_tail || lane_result[i].load_next || lane_result[i].push_ring)) begin
          assert (lane_view[i].base.tail_writes != '1)
            else $error("woc_order: tail write count wrapped");
        end
      end
      for (int p = 0; p < 2; p++) begin
        assert ({2'b0, ring_queue_valid_q[p][0]} + {2'b0, ring_queue_valid_q[p][1]} - {2'b0, ring_write_start[p]} + {1'b0, ring_push_count[p]} <= 3'd2)
          else $error("woc_order: ring write queue overflow");
      end
      if (return_valid_q[1]) begin
        assert (return_record[return_stream_q[1][0]] == shadow_expect_q[1])
          else $error("woc_order: prefetch returned the wrong record");
      end
      assert (!(fence_push_first && (fence_free_first == '0)) && !(fence_push_second && (fence_free_second == '0)))
        else $error("woc_order: fence completion queue overflow");
      assert (fence_pop_q == (fence_valid_q[0] && (fence_count_q[0] <= 8'd2)))
        else $error("woc_order: fence pop disagrees with the oldest entry");
      assert ((retire_push_own_q == (retire_valid_q && (retire_head_fences != '0))) && (retire_push_upper_q == (retire_valid_q && (retire_head_upper_fences != '0))))
        else $error("woc_order: completion pushes disagree with the retiring head");
      for (int i = 0; i < 2; i++) begin
        assert (!queue_valid_q[i] || !queue_entry_q[i].upper || (int'(queue_entry_q[i].stream) < UPPER_TRACKERS))
          else $error("woc_order: upper ID on a tracker that has none");
      end
    end
  end

endmodule
