// West ingress. Both GPU ports feed one in-order queue (port 0 first on a tie),
// and every cycle the two oldest requests get a bank and a free entry and leave
// through the output register. The younger of two writes that hash to one bank
// takes the partner bank, and a request that cannot go holds every younger one.
// The queue is circular and the port registers write into it on every cycle, so
// the hold decision only moves the read pointer.
module woc_ingress
  import woc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              gpu0_req_valid,
  input  logic [1:0]        gpu0_req_attr,
  input  logic [5:0]        gpu0_req_stream,
  input  logic [LINE_W-1:0] gpu0_req_line,
  input  logic [1:0]        gpu0_req_sector,
  input  logic [7:0]        gpu0_req_mask,
  input  logic [DATA_W-1:0] gpu0_req_data,
  input  logic              gpu1_req_valid,
  input  logic [1:0]        gpu1_req_attr,
  input  logic [5:0]        gpu1_req_stream,
  input  logic [LINE_W-1:0] gpu1_req_line,
  input  logic [1:0]        gpu1_req_sector,
  input  logic [7:0]        gpu1_req_mask,
  input  logic [DATA_W-1:0] gpu1_req_data,
  input  entry_free_t       entry_free [2],
  input  logic              order_hold,
  input  fence_done_t       fence_done [2],
  output logic              gpu0_req_ready,
  output logic              gpu1_req_ready,
  output logic              fence0_valid,
  output logic [5:0]        fence0_stream,
  output logic              fence1_valid,
  output logic [5:0]        fence1_stream,
  output write_lane_t       write_lane [2],
  output order_req_t        order_req [2],
  output logic [1:0]        ev_writes_in,
  output logic [1:0]        ev_fences_in,
  output logic              ev_hold_cycle,
  output logic              ev_bad_attr
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic [1:0]        kind;
    logic              bad_attr;
    logic [5:0]        stream;
    logic [3:0]        bucket;
    logic [2:0]        bank;
    logic [7:0]        mask;
    logic [1:0]        sector;
    logic [LINE_W-1:0] line;
    logic [DATA_W-1:0] data;
  } request_t;

  function automatic logic [2:0] wrap(input logic [3:0] position);
    return (position >= 4'(DEPTH)) ? 3'(position - 4'(DEPTH)) : position[2:0];
  endfunction

  function automatic logic [5:0] lowest_set(input logic [ENTRIES-1:0] vector);
    logic [5:0] index;
    index = '0;
    for (int bit_index = ENTRIES - 1; bit_index >= 0; bit_index--) begin
      if (vector[bit_index]) begin
        index = 6'(bit_index);
      end
    end
    return index;
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // port registers
  logic              ready_q;
  logic              accept_q;
  logic              port_raw_valid_q [2];
  logic [1:0]        port_attr_q [2];
  logic [5:0]        port_stream_q [2];
  logic [LINE_W-1:0] port_line_q [2];
  logic [1:0]        port_sector_q [2];
  logic [7:0]        port_mask_q [2];
  logic [DATA_W-1:0] port_data_q [2];

  always_ff @(posedge clk) begin
    accept_q <= ready_q;
    port_raw_valid_q[0] <= gpu0_req_valid;
    port_attr_q[0] <= gpu0_req_attr;
    port_stream_q[0] <= gpu0_req_stream;
    port_line_q[0] <= gpu0_req_line;
    port_sector_q[0] <= gpu0_req_sector;
    port_mask_q[0] <= gpu0_req_mask;
    port_data_q[0] <= gpu0_req_data;
    port_raw_valid_q[1] <= gpu1_req_valid;
    port_attr_q[1] <= gpu1_req_attr;
    port_stream_q[1] <= gpu1_req_stream;
    port_line_q[1] <= gpu1_req_line;
    port_sector_q[1] <= gpu1_req_sector;
    port_mask_q[1] <= gpu1_req_mask;
    port_data_q[1] <= gpu1_req_data;
  end

  // port requests with their hashes
  logic     port_valid [2];
  request_t port_request [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign port_valid[port] = port_raw_valid_q[port] && accept_q;

    always_comb begin
      port_request[port].kind = KIND_WRITE;
      if (port_attr_q[port] == ATTR_RELEASE) begin
        port_request[port].kind = KIND_PUBLISH;
      end
      if (port_attr_q[port] == ATTR_FENCE) begin
        port_request[port].kind = KIND_FENCE;
      end
      port_request[port].bad_attr = !(port_attr_q[port] inside {ATTR_RELAXED, ATTR_RELEASE, ATTR_FENCE});
      port_request[port].stream = port_stream_q[port];
      port_request[port].bucket = bucket_hash(port_line_q[port], port_sector_q[port]);
      port_request[port].bank = bank_hash(port_line_q[port], port_sector_q[port]);
      port_request[port].mask = port_mask_q[port];
      port_request[port].sector = port_sector_q[port];
      port_request[port].line = port_line_q[port];
      port_request[port].data = port_data_q[port];
    end
  end

  // joint queue storage
  request_t   slot_q [DEPTH];
  logic [2:0] read_pointer_q;
  logic [2:0] count_q;
  logic [1:0] incoming;
  logic [2:0] write_pointer0;
  logic [2:0] write_pointer1;

  assign incoming = 2'(port_valid[0]) + 2'(port_valid[1]);
  assign write_pointer0 = wrap(4'(read_pointer_q) + 4'(count_q));
  assign write_pointer1 = wrap(4'(write_pointer0) + 4'(port_valid[0]));

  // Both port requests are written on every cycle, even when they also leave
  // at once; the read pointer then steps past them.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (port_valid[0] && (write_pointer0 == 3'(slot))) begin
        slot_q[slot] <= port_request[0];
      end else if (port_valid[1] && (write_pointer1 == 3'(slot))) begin
        slot_q[slot] <= port_request[1];
      end
    end
  end

  // two oldest requests
  request_t first_incoming;
  request_t candidate [2];
  logic     candidate_valid [2];
  logic [3:0] pending;

  assign first_incoming = port_valid[0] ? port_request[0] : port_request[1];
  assign pending = 4'(count_q) + 4'(incoming);
  assign candidate_valid[0] = (pending >= 4'd1);
  assign candidate_valid[1] = (pending >= 4'd2);

  request_t oldest_slot;
  request_t second_slot;

  // The pointers never reach 6 or 7; the default keeps the mux to six inputs.
  always_comb begin
    case (read_pointer_q)
      3'd1: oldest_slot = slot_q[1];
      3'd2: oldest_slot = slot_q[2];
      3'd3: oldest_slot = slot_q[3];
      3'd4: oldest_slot = slot_q[4];
      3'd5: oldest_slot = slot_q[5];
      default: oldest_slot = slot_q[0];
    endcase
    case (read_pointer_q)
      3'd0: second_slot = slot_q[1];
      3'd1: second_slot = slot_q[2];
      3'd2: second_slot = slot_q[3];
      3'd3: second_slot = slot_q[4];
      3'd4: second_slot = slot_q[5];
      default: second_slot = slot_q[0];
    endcase
  end

  always_comb begin
    if (count_q >= 3'd1) begin
      candidate[0] = oldest_slot;
    end else begin
      candidate[0] = first_incoming;
    end
    if (count_q >= 3'd2) begin
      candidate[1] = second_slot;
    end else if (count_q == 3'd1) begin
      candidate[1] = first_incoming;
    end else begin
      candidate[1] = port_request[1];
    end
  end

  // bank choice and entry check
  logic              next_valid_q [BANKS];
  logic [5:0]        next_entry_q [BANKS];
  logic              needs_entry [2];
  logic [2:0]        lane_bank [2];
  logic [5:0]        lane_entry [2];
  logic              go [2];
  logic [1:0]        consumed;

  assign needs_entry[0] = (candidate[0].kind != KIND_FENCE);
  assign needs_entry[1] = (candidate[1].kind != KIND_FENCE);
  assign lane_bank[0] = candidate[0].bank;
  assign lane_bank[1] = (needs_entry[0] && needs_entry[1] && (candidate[1].bank == candidate[0].bank))
                        ? (candidate[0].bank ^ 3'd1) : candidate[1].bank;
  assign lane_entry[0] = next_entry_q[lane_bank[0]];
  assign lane_entry[1] = next_entry_q[lane_bank[1]];

  assign go[0] = !rst_q && !order_hold && candidate_valid[0] && (!needs_entry[0] || next_valid_q[lane_bank[0]]);
  assign go[1] = go[0] && candidate_valid[1] && (!needs_entry[1] || next_valid_q[lane_bank[1]]);
  assign consumed = 2'(go[0]) + 2'(go[1]);

  // queue pointers and ready
  logic [2:0] count_next;
  logic [1:0] accepted_now;
  logic [3:0] occupancy_next;

  assign count_next = rst_q ? 3'd0 : 3'(pending - 4'(consumed));
  assign accepted_now = 2'(gpu0_req_valid && ready_q) + 2'(gpu1_req_valid && ready_q);
  assign occupancy_next = 4'(count_next) + 4'(accepted_now);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_pointer_q <= 3'd0;
    end else begin
      read_pointer_q <= wrap(4'(read_pointer_q) + 4'(consumed));
    end
    count_q <= count_next;
  end

  // Ready looks at rst, one cycle ahead of rst_q, so that it is low in exactly
  // the cycles of the reset.
  always_ff @(posedge clk) begin
    ready_q <= !rst && (occupancy_next <= 4'(DEPTH - 2));
  end

  assign gpu0_req_ready = ready_q;
  assign gpu1_req_ready = ready_q;

  // entry releases from the scheduler
  entry_free_t release_q [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_q) begin
        release_q[lane] <= '0;
      end else begin
        release_q[lane] <= entry_free[lane];
      end
    end
  end

  // free lists, with the next free entry of each bank kept ready
  logic [ENTRIES-1:0] free_q [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic               allocate;
    logic               release0;
    logic               release1;
    logic               released;
    logic [5:0]         release_entry;
    logic [ENTRIES-1:0] release_mask;
    logic [ENTRIES-1:0] others;
    logic               second_valid;
    logic [5:0]         second_entry;

    assign allocate = (go[0] && needs_entry[0] && (lane_bank[0] == 3'(bank)))
                   || (go[1] && needs_entry[1] && (lane_bank[1] == 3'(bank)));
    assign release0 = release_q[0].valid && (release_q[0].bank == 3'(bank));
    assign release1 = release_q[1].valid && (release_q[1].bank == 3'(bank));
    assign released = release0 || release1;
    assign release_entry = release0 ? release_q[0].entry : release_q[1].entry;
    assign release_mask = ({ENTRIES{release0}} & (ENTRIES'(1) << release_q[0].entry))
                        | ({ENTRIES{release1}} & (ENTRIES'(1) << release_q[1].entry));

    // The second free entry depends on registers only, so it is ready long
    // before the allocation decision picks between the two.
    assign others = free_q[bank] & ~(ENTRIES'(1) << next_entry_q[bank]);
    assign second_valid = |others;
    assign second_entry = lowest_set(others);

    always_ff @(posedge clk) begin
      if (rst_q) begin
        free_q[bank] <= '1;
        next_valid_q[bank] <= 1'b1;
        next_entry_q[bank] <= 6'd0;
      end else begin
        if (allocate) begin
          free_q[bank] <= others | release_mask;
        end else begin
          free_q[bank] <= free_q[bank] | release_mask;
        end
        if (allocate && second_valid) begin
          next_entry_q[bank] <= second_entry;
        end else if ((allocate || !next_valid_q[bank]) && released) begin
          next_entry_q[bank] <= release_entry;
        end
        if (allocate) begin
          next_valid_q[bank] <= second_valid || released;
        end else if (released) begin
          next_valid_q[bank] <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        assert (!(release0 && release1))
          else $error("ingress: two releases for bank %0d in one cycle", bank);
        assert ((release_mask & free_q[bank]) == '0)
          else $error("ingress: bank %0d released an entry that is already free", bank);
      end
    end
`endif
  end

  // output register, end of cycle 1
  logic              out_order_valid_q [2];
  logic              out_write_valid_q [2];
  logic [1:0]        out_kind_q [2];
  logic [5:0]        out_stream_q [2];
  logic [2:0]        out_bank_q [2];
  logic [5:0]        out_entry_q [2];
  logic [3:0]        out_bucket_q [2];
  logic [57:0]       out_meta_q [2];
  logic [DATA_W-1:0] out_data_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst_q) begin
        out_order_valid_q[lane] <= 1'b0;
        out_write_valid_q[lane] <= 1'b0;
      end else begin
        out_order_valid_q[lane] <= go[lane];
        out_write_valid_q[lane] <= go[lane] && needs_entry[lane];
      end
    end

    always_ff @(posedge clk) begin
      out_kind_q[lane] <= candidate[lane].kind;
      out_stream_q[lane] <= candidate[lane].stream;
      out_bank_q[lane] <= lane_bank[lane];
      out_entry_q[lane] <= lane_entry[lane];
      out_bucket_q[lane] <= candidate[lane].bucket;
      // entry metadata, read back by the egress
      out_meta_q[lane] <= {(candidate[lane].kind == KIND_PUBLISH), candidate[lane].stream,
                           candidate[lane].mask, candidate[lane].sector, candidate[lane].line};
      out_data_q[lane] <= candidate[lane].data;
    end

    assign order_req[lane].valid = out_order_valid_q[lane];
    assign order_req[lane].kind = out_kind_q[lane];
    assign order_req[lane].stream = out_stream_q[lane];
    assign order_req[lane].bank = out_bank_q[lane];
    assign order_req[lane].entry = out_entry_q[lane];
    assign order_req[lane].bucket = out_bucket_q[lane];

    assign write_lane[lane].valid = out_write_valid_q[lane];
    assign write_lane[lane].bank = out_bank_q[lane];
    assign write_lane[lane].entry = out_entry_q[lane];
    assign write_lane[lane].meta = {6'd0, out_meta_q[lane]};
    assign write_lane[lane].data = out_data_q[lane];
  end

  // event pulses, counted at acceptance so that a request waiting in the queue is included
  logic [1:0] writes_in_q;
  logic [1:0] fences_in_q;
  logic       hold_cycle_q;
  logic       bad_attr_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      writes_in_q <= 2'd0;
      fences_in_q <= 2'd0;
      hold_cycle_q <= 1'b0;
      bad_attr_q <= 1'b0;
    end else begin
      writes_in_q <= {port_valid[1] && (port_request[1].kind != KIND_FENCE), port_valid[0] && (port_request[0].kind != KIND_FENCE)};
      fences_in_q <= {port_valid[1] && (port_request[1].kind == KIND_FENCE), port_valid[0] && (port_request[0].kind == KIND_FENCE)};
      hold_cycle_q <= !ready_q;
      bad_attr_q <= (port_valid[0] && port_request[0].bad_attr) || (port_valid[1] && port_request[1].bad_attr);
    end
  end

  assign ev_writes_in = writes_in_q;
  assign ev_fences_in = fences_in_q;
  assign ev_hold_cycle = hold_cycle_q;
  assign ev_bad_attr = bad_attr_q;

  // fence completion output registers
  logic       fence_valid_q [2];
  logic [5:0] fence_stream_q [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_q) begin
        fence_valid_q[lane] <= 1'b0;
        fence_stream_q[lane] <= '0;
      end else begin
        fence_valid_q[lane] <= fence_done[lane].valid;
        if (fence_done[lane].valid) begin
          fence_stream_q[lane] <= fence_done[lane].stream;
        end
      end
    end
  end

  assign fence0_valid = fence_valid_q[0];
  assign fence0_stream = fence_stream_q[0];
  assign fence1_valid = fence_valid_q[1];
  assign fence1_stream = fence_stream_q[1];

endmodule
