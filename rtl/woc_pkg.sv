package woc_pkg;

  // sizes
  localparam int STREAMS = 40;
  localparam int BANKS = 8;
  localparam int ENTRIES = 64;
  localparam int EPOCHS = 8;
  localparam int DATA_W = 256;
  localparam int LINE_W = 41;
  localparam int META_W = 64;
  localparam int WCOUNT_W = 10;
  localparam int FCOUNT_W = 8;
  localparam int BUCKETS = 16;

  // request kinds after the ingress
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_PUBLISH = 2'd1;
  localparam logic [1:0] KIND_FENCE = 2'd2;

  // port attribute codes
  localparam logic [1:0] ATTR_RELAXED = 2'd0;
  localparam logic [1:0] ATTR_RELEASE = 2'd1;
  localparam logic [1:0] ATTR_FENCE = 2'd2;

  // link opcodes
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_PUBLISH = 2'd1;
  localparam logic [1:0] OP_OWNERSHIP = 2'd2;

  // scheduler entry states
  localparam logic [2:0] ST_FREE = 3'd0;
  localparam logic [2:0] ST_READY = 3'd1;
  localparam logic [2:0] ST_PARKED = 3'd2;
  localparam logic [2:0] ST_HOLDHEAD = 3'd3;
  localparam logic [2:0] ST_PUBWAIT = 3'd4;
  localparam logic [2:0] ST_PUBOWN = 3'd5;
  localparam logic [2:0] ST_PUBGRANT = 3'd6;
  localparam logic [2:0] ST_PUBREADY = 3'd7;

  // ingress to ordering engine, one lane
  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [5:0] stream;
    logic [2:0] bank;
    logic [5:0] entry;
    logic [3:0] bucket;
  } order_req_t;

  // ingress to write crossbar, one lane
  typedef struct packed {
    logic valid;
    logic [2:0] bank;
    logic [5:0] entry;
    logic [META_W-1:0] meta;
    logic [DATA_W-1:0] data;
  } write_lane_t;

  // ordering engine to scheduler, one stamped write
  typedef struct packed {
    logic valid;
    logic [2:0] bank;
    logic [5:0] entry;
    logic [5:0] stream;
    logic [2:0] slot;
    logic [2:0] state;
  } entry_event_t;

  // epoch retirement: new head and second slots of one stream
  typedef struct packed {
    logic valid;
    logic [5:0] stream;
    logic [2:0] head_slot;
    logic second_valid;
    logic [2:0] second_slot;
  } retire_bcast_t;

  // publish release for the head epoch of one stream
  typedef struct packed {
    logic valid;
    logic [5:0] stream;
  } release_bcast_t;

  // scheduler pick, one channel
  typedef struct packed {
    logic valid;
    logic [2:0] bank;
    logic [5:0] entry;
  } pick_t;

  // entry returned to the ingress free list
  typedef struct packed {
    logic valid;
    logic [2:0] bank;
    logic [5:0] entry;
  } entry_free_t;

  // link header from the scheduler delay line; the egress takes the tag's stream from the metadata
  typedef struct packed {
    logic valid;
    logic [1:0] opcode;
    logic [2:0] slot;
  } link_head_t;

  // host grant or GO message
  typedef struct packed {
    logic valid;
    logic grant;
    logic [8:0] tag;
  } host_msg_t;

  // fence completion lane
  typedef struct packed {
    logic valid;
    logic [5:0] stream;
  } fence_done_t;

  // bank read-data register toward the read crossbar
  typedef struct packed {
    logic valid;
    logic channel;
    logic [META_W-1:0] meta;
    logic [DATA_W-1:0] data;
  } bank_read_t;

  // read crossbar output, one channel
  typedef struct packed {
    logic [META_W-1:0] meta;
    logic [DATA_W-1:0] data;
  } read_lane_t;

  // configuration from the register block
  typedef struct packed {
    logic [5:0] credits0;
    logic [5:0] credits1;
    logic credits_load;
    logic [6:0] park_threshold;
  } woc_config_t;

  // event pulses into the register block
  typedef struct packed {
    logic [1:0] writes_in;
    logic [1:0] fences_in;
    logic hold_cycle;
    logic bad_attr;
    logic [1:0] writes_out;
    logic [1:0] own_requests;
    logic credit_ovf;
    logic [1:0] fences_done;
    logic [1:0] go_accepted;
    logic [1:0] grant_accepted;
    logic bad_go;
    logic bad_grant;
  } woc_events_t;

  // IDs from STREAMS up share the tracker of the ID STREAMS below them
  function automatic logic upper_stream(input logic [5:0] stream);
    return {1'b0, stream} >= 7'(STREAMS);
  endfunction

  function automatic logic [5:0] tracked_stream(input logic [5:0] stream);
    return upper_stream(stream) ? stream - 6'(STREAMS) : stream;
  endfunction

  // bank of a sector address
  function automatic logic [2:0] bank_hash(input logic [LINE_W-1:0] line, input logic [1:0] sector);
    logic [42:0] address;
    logic [2:0] folded;
    address = {line, sector};
    folded = {2'b00, address[42]};
    for (int group = 0; group < 14; group++) begin
      folded = folded ^ address[group*3 +: 3];
    end
    return folded;
  endfunction

  // same-sector signature bucket of a sector address
  function automatic logic [3:0] bucket_hash(input logic [LINE_W-1:0] line, input logic [1:0] sector);
    logic [42:0] address;
    logic [3:0] folded;
    address = {line, sector};
    folded = {1'b0, address[42:40]};
    for (int group = 0; group < 10; group++) begin
      folded = folded ^ address[group*4 +: 4];
    end
    return folded;
  endfunction

endpackage
