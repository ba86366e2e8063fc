// Bank RTL against netlist

`timescale 1ns/1ps

// Connect one side's outputs by prefix
`define BANK_PORTS(side) \
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n), \
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out(side``_scan_out), .bank_id(bank_id), \
    .lane0_valid(lane0_valid), .lane0_kind(lane0_kind), .lane0_bank(lane0_bank), .lane0_tag(lane0_tag), \
    .lane0_sector(lane0_sector), .lane0_data(lane0_data), .lane0_mask(lane0_mask), \
    .lane0_source(lane0_source), .lane0_scope(lane0_scope), \
    .lane1_valid(lane1_valid), .lane1_kind(lane1_kind), .lane1_bank(lane1_bank), .lane1_tag(lane1_tag), \
    .lane1_sector(lane1_sector), .lane1_data(lane1_data), .lane1_mask(lane1_mask), \
    .lane1_source(lane1_source), .lane1_scope(lane1_scope), \
    .rsp_in0_valid(rsp_in0_valid), .rsp_in0_data(rsp_in0_data), .rsp_in0_mask(rsp_in0_mask), \
    .rsp_out0_valid(side``_rsp_out0_valid), .rsp_out0_data(side``_rsp_out0_data), .rsp_out0_mask(side``_rsp_out0_mask), \
    .rsp_in1_valid(rsp_in1_valid), .rsp_in1_data(rsp_in1_data), .rsp_in1_mask(rsp_in1_mask), \
    .rsp_out1_valid(side``_rsp_out1_valid), .rsp_out1_data(side``_rsp_out1_data), .rsp_out1_mask(side``_rsp_out1_mask), \
    .zero_in(zero_in), .zero_out(side``_zero_out), .hold_in(hold_in), .hold_out(side``_hold_out), \
    .drain_valid(side``_drain_valid), .drain_ready(drain_ready), .drain_addr(side``_drain_addr), \
    .drain_data(side``_drain_data), .drain_mask(side``_drain_mask), \
    .ring_in_valid(ring_in_valid), .ring_in_write(ring_in_write), .ring_in_node(ring_in_node), \
    .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data), \
    .ring_out_valid(side``_ring_out_valid), .ring_out_write(side``_ring_out_write), \
    .ring_out_node(side``_ring_out_node), .ring_out_addr(side``_ring_out_addr), .ring_out_data(side``_ring_out_data)

// Declare one side's outputs
`define BANK_OUTPUTS(side) \
  logic [3:0]   side``_scan_out; \
  logic         side``_rsp_out0_valid; \
  logic [255:0] side``_rsp_out0_data; \
  logic [31:0]  side``_rsp_out0_mask; \
  logic         side``_rsp_out1_valid; \
  logic [255:0] side``_rsp_out1_data; \
  logic [31:0]  side``_rsp_out1_mask; \
  logic [47:0]  side``_zero_out; \
  logic [7:0]   side``_hold_out; \
  logic         side``_drain_valid; \
  logic [34:0]  side``_drain_addr; \
  logic [255:0] side``_drain_data; \
  logic [31:0]  side``_drain_mask; \
  logic         side``_ring_out_valid; \
  logic         side``_ring_out_write; \
  logic [3:0]   side``_ring_out_node; \
  logic [7:0]   side``_ring_out_addr; \
  logic [31:0]  side``_ring_out_data;

// Compare one output of both sides while it is read
`define COMPARE(name, read) \
  if ((read) && (rtl_``name !== netlist_``name)) report(`"name`", 256'(rtl_``name), 256'(netlist_``name));

module rtl_cosim_tb;

  localparam int PROGRESS_CYCLES = 50000;
  localparam int RESET_CYCLES    = 100000;
  localparam int RESET_LENGTH    = 40;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [2:0]   bank_id;

  logic         lane0_valid = 1'b0;
  logic [1:0]   lane0_kind = '0;
  logic [2:0]   lane0_bank = '0;
  logic [29:0]  lane0_tag = '0;
  logic [1:0]   lane0_sector = '0;
  logic [255:0] lane0_data = '0;
  logic [31:0]  lane0_mask = '0;
  logic [3:0]   lane0_source = '0;
  logic [1:0]   lane0_scope = '0;
  logic         lane1_valid = 1'b0;
  logic [1:0]   lane1_kind = '0;
  logic [2:0]   lane1_bank = '0;
  logic [29:0]  lane1_tag = '0;
  logic [1:0]   lane1_sector = '0;
  logic [255:0] lane1_data = '0;
  logic [31:0]  lane1_mask = '0;
  logic [3:0]   lane1_source = '0;
  logic [1:0]   lane1_scope = '0;

  logic         rsp_in0_valid = 1'b0;
  logic [255:0] rsp_in0_data = '0;
  logic [31:0]  rsp_in0_mask = '0;
  logic         rsp_in1_valid = 1'b0;
  logic [255:0] rsp_in1_data = '0;
  logic [31:0]  rsp_in1_mask = '0;
  logic [47:0]  zero_in = '0;
  logic [7:0]   hold_in = '0;
  logic         drain_ready = 1'b0;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [3:0]   ring_in_node = '0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;

  `BANK_OUTPUTS(rtl)
  `BANK_OUTPUTS(netlist)

  int unsigned  seed = 1;
  int unsigned  cycles = 200000;
  int unsigned  cycle = 0;
  logic [29:0]  tag_pool [64];
  logic [3:0]   hold_history = '0;

  sb_bank rtl (`BANK_PORTS(rtl));

  sb_bank_netlist netlist (`BANK_PORTS(netlist));

  // Run the clocks
  // The ring edges fall on quarter nanoseconds, never on a core edge or on
  // the compare time.
  always #1 core_clk = ~core_clk;

  initial begin
    #0.25;
    forever #3.3 ring_clk = ~ring_clk;
  end

  function automatic logic [255:0] random_256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  // Pick one operation for a lane
  // A bank whose store-hold or drain-wait was set in the last four cycles
  // gets only fences, as dispatch sends it nothing else. The other lane
  // carries no fence and never this bank, since a bank takes one operation
  // a cycle.
  task automatic drive_lane(input int lane, input bit own);
    logic [1:0] kind;
    logic [2:0] bank;
    int unsigned pick;
    pick = $urandom % 100;
    kind = (pick < 55) ? 2'd0 : (pick < 75) ? 2'd1 : (pick < 80) ? 2'd3 : 2'd2;
    bank = own ? bank_id : 3'(bank_id + 1 + ($urandom % 7));
    if (!own && kind == 2'd2) kind = 2'd0;
    if (own && hold_history != 0 && kind != 2'd2) bank = 3'(bank_id + 1);
    if (lane == 0) begin
      lane0_valid  = 1'b1;
      lane0_kind   = kind;
      lane0_bank   = bank;
      lane0_tag    = tag_pool[$urandom % 64];
      lane0_sector = 2'($urandom);
      lane0_data   = random_256();
      lane0_mask   = $urandom;
      lane0_source = chance(50) ? 4'($urandom % 3) : 4'($urandom);
      lane0_scope  = 2'($urandom);
    end else begin
      lane1_valid  = 1'b1;
      lane1_kind   = kind;
      lane1_bank   = bank;
      lane1_tag    = tag_pool[$urandom % 64];
      lane1_sector = 2'($urandom);
      lane1_data   = random_256();
      lane1_mask   = $urandom;
      lane1_source = chance(50) ? 4'($urandom % 3) : 4'($urandom);
      lane1_scope  = 2'($urandom);
    end
  endtask

  // Drive the core inputs after a falling edge
  // The own position's hold_in bits stay low, so that hold_out shows this
  // bank's store-hold and drain-wait.
  task automatic drive_core();
    int lane;
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    lane0_kind  = 2'($urandom);
    lane1_kind  = 2'($urandom);
    lane0_bank  = 3'($urandom);
    lane1_bank  = 3'($urandom);
    if (chance(70)) begin
      lane = $urandom % 2;
      drive_lane(lane, chance(85));
      if (chance(30)) drive_lane(1 - lane, 1'b0);
    end
    rsp_in0_valid = chance(10);
    rsp_in1_valid = chance(10);
    rsp_in0_data  = chance(10) ? random_256() : '0;
    rsp_in1_data  = chance(10) ? random_256() : '0;
    rsp_in0_mask  = chance(10) ? $urandom : '0;
    rsp_in1_mask  = chance(10) ? $urandom : '0;
    zero_in       = {$urandom, $urandom};
    hold_in       = 8'($urandom) & ~(8'b11 << (2 * bank_id[1:0]));
    drain_ready   = chance(70);
  endtask

  // Drive the ring after a falling ring edge
  // Most packets write or read this node's CONTROL, half of them with a
  // watermark below 32 and the rest anywhere up to 63.
  always @(negedge ring_clk) begin
    ring_in_valid     = chance(40);
    ring_in_write     = chance(75);
    ring_in_node      = chance(75) ? {1'b0, bank_id} : 4'($urandom);
    ring_in_addr      = chance(70) ? 8'h01 : (chance(50) ? 8'($urandom % 4) : 8'($urandom));
    ring_in_data      = $urandom;
    ring_in_data[8]   = chance(8);
    ring_in_data[5:0] = chance(50) ? 6'($urandom % 32) : 6'($urandom);
  end

  // Stop at the first difference
  task automatic report(input string name, input logic [255:0] rtl_value, input logic [255:0] netlist_value);
    $display("COSIM FAIL seed %0d cycle %0d: %s rtl 'h%0h netlist 'h%0h", seed, cycle, name, rtl_value, netlist_value);
    if (rtl_ring_out_valid || netlist_ring_out_valid) begin
      $display("  ring_out packet: rtl write %b node %0d addr 'h%0h, netlist write %b node %0d addr 'h%0h",
               rtl_ring_out_write, rtl_ring_out_node, rtl_ring_out_addr,
               netlist_ring_out_write, netlist_ring_out_node, netlist_ring_out_addr);
    end
    $finish;
  endtask

  // Compare every output that is read
  // Data, mask, address and the ring packet mean nothing while their valid
  // is low on both sides, and registers without reset fill them from their
  // power-up value.
  task automatic compare();
    logic rsp0_read;
    logic rsp1_read;
    logic drain_read;
    logic ring_read;
    rsp0_read  = rtl_rsp_out0_valid | netlist_rsp_out0_valid;
    rsp1_read  = rtl_rsp_out1_valid | netlist_rsp_out1_valid;
    drain_read = rtl_drain_valid | netlist_drain_valid;
    ring_read  = rtl_ring_out_valid | netlist_ring_out_valid;
    // A layout's netlist holds the scan chains, whose outputs the RTL ties
    // low, and is compared with scan_en low and without them
`ifndef LAYOUT_NETLIST
    `COMPARE(scan_out, 1'b1)
`endif
    `COMPARE(rsp_out0_valid, 1'b1)
    `COMPARE(rsp_out0_data, rsp0_read)
    `COMPARE(rsp_out0_mask, rsp0_read)
    `COMPARE(rsp_out1_valid, 1'b1)
    `COMPARE(rsp_out1_data, rsp1_read)
    `COMPARE(rsp_out1_mask, rsp1_read)
    `COMPARE(zero_out, 1'b1)
    `COMPARE(hold_out, 1'b1)
    `COMPARE(drain_valid, 1'b1)
    `COMPARE(drain_addr, drain_read)
    `COMPARE(drain_data, drain_read)
    `COMPARE(drain_mask, drain_read)
    `COMPARE(ring_out_valid, 1'b1)
    `COMPARE(ring_out_write, ring_read)
    `COMPARE(ring_out_node, ring_read)
    `COMPARE(ring_out_addr, ring_read)
    `COMPARE(ring_out_data, ring_read)
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    bank_id = 3'(seed);
    for (int i = 0; i < 64; i++) tag_pool[i] = 30'({$urandom, $urandom});
    $display("PROGRESS seed %0d: bank %0d, %0d cycles", seed, bank_id, cycles);
    $fflush();

    // Reset both sides under random traffic
    for (int i = 0; i < 12; i++) begin
      @(negedge core_clk);
      drive_core();
    end
    ring_rst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(negedge core_clk);
      drive_core();
    end
    core_rst_n = 1'b1;

    // Drive and compare once a core cycle
    // Each reset falls once in RESET_CYCLES for RESET_LENGTH cycles, the
    // core's at the end of the period and the ring's in its middle.
    while (cycle < cycles) begin
      @(negedge core_clk);
      hold_history = {hold_history[2:0], |(rtl_hold_out >> (2 * bank_id[1:0]) & 8'b11)};
      drive_core();
      if (cycle % RESET_CYCLES == RESET_CYCLES - RESET_LENGTH) core_rst_n = 1'b0;
      if (cycle % RESET_CYCLES == 0) core_rst_n = 1'b1;
      if (cycle % RESET_CYCLES == RESET_CYCLES / 2 - RESET_LENGTH) ring_rst_n = 1'b0;
      if (cycle % RESET_CYCLES == RESET_CYCLES / 2) ring_rst_n = 1'b1;
      #0.5;
      compare();
      cycle++;
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("PROGRESS seed %0d: cycle %0d", seed, cycle);
        $fflush();
      end
    end
    $display("COSIM PASS seed %0d: %0d cycles", seed, cycles);
    $finish;
  end

endmodule
