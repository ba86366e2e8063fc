// Testbench types and common state

`timescale 1ns/1ps

package sb_tb_pkg;

  // Block constants
  localparam int QUEUE_DEPTH = 6;
  localparam int LINES = 30;
  localparam int CONFLICTS = 16;
  localparam int SOURCES = 16;
  localparam int BANKS = 8;
  localparam int PORT_LATENCY = 8;
  localparam int FENCE_LIMIT = 7;
  localparam int FENCE_ALONE = 4;
  localparam int FENCE_AFTER_DRAIN = 5;
  localparam int RING_NODES = 9;
  localparam int TOP_NODE = 8;
  localparam int WATERMARK_RESET = LINES / 2;
  localparam int HOLD_MARGIN = 5;

  // Bound on a fence that waits for a drain under probe and store floods
  // The bank pipeline model's worst case is 47 cycles with 2 sectors and L2
  // ready low at most 2 cycles in a row. Twice that covers 4 sectors, and the
  // bench allows four times more.
  localparam int FENCE_WAIT_LIMIT = 4 * 2 * 47;

  // Crossbar model settings from the interface specification
  // A credit seen at edge t is used for a request or returned at edge
  // t + 1 + turnaround, so the block samples it at edge t + 2 + turnaround.
  localparam int REQUEST_TURNAROUND = 2;
  localparam int RESPONSE_TURNAROUND = 2;
  localparam int RESPONSE_CREDITS = 12;
  localparam int RESPONSE_CREDITS_MAX = 32;

  // Request kinds and scopes
  localparam logic [1:0] KIND_STORE = 2'd0;
  localparam logic [1:0] KIND_PROBE = 2'd1;
  localparam logic [1:0] KIND_FENCE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] SCOPE_WORKGROUP = 2'd0;
  localparam logic [1:0] SCOPE_DEVICE = 2'd1;
  localparam logic [1:0] SCOPE_SYSTEM = 2'd2;

  // Ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;

  typedef struct packed {
    logic [1:0]   kind;
    logic [39:0]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [3:0]   source;
    logic [1:0]   scope;
  } request_t;

  typedef struct packed {
    logic        write;
    logic [3:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
  } ring_packet_t;

  typedef struct {
    logic         kind;
    logic [3:0]   source;
    logic [255:0] data;
    logic [31:0]  mask;
  } response_entry_t;

  // One request as the scoreboard follows it
  class operation;
    int unsigned  order_index;
    int           port;
    logic [1:0]   kind;
    logic [39:0]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [3:0]   source;
    logic [1:0]   scope;
    longint       request_edge;
    longint       response_edge = -1;
    longint       done_edge = -1;
    bit           covered = 0;
    longint       covered_edge = -1;
    operation     required[$];

    function bit is_store();
      return kind == KIND_STORE;
    endfunction

    function bit is_probe();
      return kind == KIND_PROBE || kind == KIND_RESERVED;
    endfunction

    function bit is_fence();
      return kind == KIND_FENCE;
    endfunction

    function logic [34:0] sector();
      return addr[39:5];
    endfunction

    function int bank();
      return int'(addr[9:7]);
    endfunction
  endclass

  // Take the reserved scope as system
  function automatic int scope_rank(logic [1:0] scope);
    return (scope == 2'd3) ? 2 : int'(scope);
  endfunction

  // Error reporting
  int errors = 0;
  int error_limit = 20;
  longint core_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", core_cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Crossbar request queues, one per port
  request_t request_queue[2][$];

  // Crossbar controls
  bit request_pause[2] = '{0, 0};
  int request_turnaround[2] = '{REQUEST_TURNAROUND, REQUEST_TURNAROUND};
  int response_credit_grant[2] = '{RESPONSE_CREDITS, RESPONSE_CREDITS};
  bit response_credit_hold[2] = '{0, 0};
  int response_credit_gap[2] = '{0, 0};

  // Requests driven during a core reset, which the block must ignore
  bit request_inject_in_reset = 0;
  bit requests_allowed_in_reset = 0;

  // L2 slice ready controls, one per bank
  localparam int L2_READY = 0;
  localparam int L2_RANDOM = 1;
  localparam int L2_LOW = 2;
  localparam int L2_STRETCHES = 3;
  localparam int L2_PERIODIC = 4;
  int l2_mode[BANKS] = '{default: L2_READY};
  int l2_period[BANKS] = '{default: 3};
  int l2_ready_percent[BANKS] = '{default: 90};
  int l2_low_cycles[BANKS] = '{default: 200};
  int l2_high_cycles[BANKS] = '{default: 40};

  // Ring master queues
  ring_packet_t ring_send_queue[$];
  ring_packet_t ring_receive_queue[$];

  // Random request fields
  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [39:0] sector_address(int bank, logic [29:0] tag, int sector);
    logic [39:0] address;
    address = '0;
    address[39:10] = tag;
    address[9:7] = 3'(bank);
    address[6:5] = 2'(sector);
    return address;
  endfunction

  function automatic request_t make_store(logic [39:0] addr, logic [3:0] source, logic [1:0] scope,
                                          logic [31:0] mask, logic [255:0] data);
    request_t request;
    request.kind = KIND_STORE;
    request.addr = {addr[39:5], 5'($urandom())};
    request.data = data;
    request.mask = mask;
    request.source = source;
    request.scope = scope;
    return request;
  endfunction

  function automatic request_t make_probe(logic [39:0] addr, logic [3:0] source);
    request_t request;
    request.kind = ($urandom_range(0, 7) == 0) ? KIND_RESERVED : KIND_PROBE;
    request.addr = {addr[39:5], 5'($urandom())};
    request.data = random_data();
    request.mask = $urandom();
    request.source = source;
    request.scope = 2'($urandom_range(0, 3));
    return request;
  endfunction

  function automatic request_t make_fence(logic [3:0] source, logic [1:0] scope);
    request_t request;
    request.kind = KIND_FENCE;
    request.addr = {$urandom(), 8'($urandom())};
    request.data = random_data();
    request.mask = $urandom();
    request.source = source;
    request.scope = scope;
    return request;
  endfunction

endpackage
