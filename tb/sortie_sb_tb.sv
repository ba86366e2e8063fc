// Sortie-SB testbench

`timescale 1ns/1ps

module sortie_sb_tb;

  import sb_tb_pkg::*;

  // Clocks and resets
  real core_period = 1.0;
  real ring_phase;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic crossbar_rst_n = 1'b1;

  // Block ports
  logic [1:0]        req_valid;
  logic [1:0][1:0]   req_kind;
  logic [1:0][39:0]  req_addr;
  logic [1:0][255:0] req_data;
  logic [1:0][31:0]  req_mask;
  logic [1:0][3:0]   req_source;
  logic [1:0][1:0]   req_scope;
  logic [1:0]        req_credit;
  logic [1:0]        rsp_valid;
  logic [1:0]        rsp_kind;
  logic [1:0][3:0]   rsp_source;
  logic [1:0][255:0] rsp_data;
  logic [1:0][31:0]  rsp_mask;
  logic [1:0][15:0]  rsp_fence_done;
  logic [1:0]        rsp_credit;
  logic [7:0]        drain_valid;
  logic [7:0]        drain_ready;
  logic [7:0][34:0]  drain_addr;
  logic [7:0][255:0] drain_data;
  logic [7:0][31:0]  drain_mask;
  logic              ring_in_valid;
  logic              ring_in_write;
  logic [3:0]        ring_in_node;
  logic [7:0]        ring_in_addr;
  logic [31:0]       ring_in_data;
  logic              ring_out_valid;
  logic              ring_out_write;
  logic [3:0]        ring_out_node;
  logic [7:0]        ring_out_addr;
  logic [31:0]       ring_out_data;
  logic [7:0]        scan_in;
  logic [7:0]        scan_out;

  string test_name = "workload";
  int seed = 1;
  string cases_folder = "tests/cases";

  // Generate the clocks
  always #(core_period / 2.0) core_clk = ~core_clk;

  initial begin
    #(ring_phase);
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Block
  sortie_sb dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req0_valid      (req_valid[0]),
    .req0_kind       (req_kind[0]),
    .req0_addr       (req_addr[0]),
    .req0_data       (req_data[0]),
    .req0_mask       (req_mask[0]),
    .req0_source     (req_source[0]),
    .req0_scope      (req_scope[0]),
    .req0_credit     (req_credit[0]),
    .req1_valid      (req_valid[1]),
    .req1_kind       (req_kind[1]),
    .req1_addr       (req_addr[1]),
    .req1_data       (req_data[1]),
    .req1_mask       (req_mask[1]),
    .req1_source     (req_source[1]),
    .req1_scope      (req_scope[1]),
    .req1_credit     (req_credit[1]),
    .rsp0_valid      (rsp_valid[0]),
    .rsp0_kind       (rsp_kind[0]),
    .rsp0_source     (rsp_source[0]),
    .rsp0_data       (rsp_data[0]),
    .rsp0_mask       (rsp_mask[0]),
    .rsp0_fence_done (rsp_fence_done[0]),
    .rsp0_credit     (rsp_credit[0]),
    .rsp1_valid      (rsp_valid[1]),
    .rsp1_kind       (rsp_kind[1]),
    .rsp1_source     (rsp_source[1]),
    .rsp1_data       (rsp_data[1]),
    .rsp1_mask       (rsp_mask[1]),
    .rsp1_fence_done (rsp_fence_done[1]),
    .rsp1_credit     (rsp_credit[1]),
    .drain0_valid    (drain_valid[0]),
    .drain0_ready    (drain_ready[0]),
    .drain0_addr     (drain_addr[0]),
    .drain0_data     (drain_data[0]),
    .drain0_mask     (drain_mask[0]),
    .drain1_valid    (drain_valid[1]),
    .drain1_ready    (drain_ready[1]),
    .drain1_addr     (drain_addr[1]),
    .drain1_data     (drain_data[1]),
    .drain1_mask     (drain_mask[1]),
    .drain2_valid    (drain_valid[2]),
    .drain2_ready    (drain_ready[2]),
    .drain2_addr     (drain_addr[2]),
    .drain2_data     (drain_data[2]),
    .drain2_mask     (drain_mask[2]),
    .drain3_valid    (drain_valid[3]),
    .drain3_ready    (drain_ready[3]),
    .drain3_addr     (drain_addr[3]),
    .drain3_data     (drain_data[3]),
    .drain3_mask     (drain_mask[3]),
    .drain4_valid    (drain_valid[4]),
    .drain4_ready    (drain_ready[4]),
    .drain4_addr     (drain_addr[4]),
    .drain4_data     (drain_data[4]),
    .drain4_mask     (drain_mask[4]),
    .drain5_valid    (drain_valid[5]),
    .drain5_ready    (drain_ready[5]),
    .drain5_addr     (drain_addr[5]),
    .drain5_data     (drain_data[5]),
    .drain5_mask     (drain_mask[5]),
    .drain6_valid    (drain_valid[6]),
    .drain6_ready    (drain_ready[6]),
    .drain6_addr     (drain_addr[6]),
    .drain6_data     (drain_data[6]),
    .drain6_mask     (drain_mask[6]),
    .drain7_valid    (drain_valid[7]),
    .drain7_ready    (drain_ready[7]),
    .drain7_addr     (drain_addr[7]),
    .drain7_data     (drain_data[7]),
    .drain7_mask     (drain_mask[7]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data)
  );

  // Crossbar ports
  for (genvar port = 0; port < 2; port++) begin : gen_crossbar
    sb_tb_crossbar #(.PORT(port)) u_crossbar (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .crossbar_rst_n (crossbar_rst_n),
      .req_valid      (req_valid[port]),
      .req_kind       (req_kind[port]),
      .req_addr       (req_addr[port]),
      .req_data       (req_data[port]),
      .req_mask       (req_mask[port]),
      .req_source     (req_source[port]),
      .req_scope      (req_scope[port]),
      .req_credit     (req_credit[port]),
      .rsp_valid      (rsp_valid[port]),
      .rsp_credit     (rsp_credit[port])
    );
  end

  // L2 slices
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_l2
    sb_tb_l2_slice #(.BANK(bank)) u_slice (
      .core_clk    (core_clk),
      .drain_ready (drain_ready[bank])
    );
  end

  // Register ring master
  sb_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // Scoreboard
  sb_tb_scoreboard u_scoreboard (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .req_source     (req_source),
    .req_scope      (req_scope),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_kind       (rsp_kind),
    .rsp_source     (rsp_source),
    .rsp_data       (rsp_data),
    .rsp_mask       (rsp_mask),
    .rsp_fence_done (rsp_fence_done),
    .rsp_credit     (rsp_credit),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_addr     (drain_addr),
    .drain_data     (drain_data),
    .drain_mask     (drain_mask)
  );

  logic [29:0] tag_base;

  // Cycles after a drain before the scoreboard has settled it
  localparam int ACCEPT_WAIT = 6;

  // Wait for core clock edges and settle after the last one
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  function automatic longint now();
    return u_scoreboard.cycle;
  endfunction

  function automatic void send(int port, request_t request);
    request_queue[port].push_back(request);
  endfunction

  function automatic logic [39:0] line_address(int bank, int line, int sector);
    return sector_address(bank, tag_base + 30'(line), sector);
  endfunction

  function automatic logic [31:0] random_mask();
    logic [31:0] mask;
    int first;
    int last;
    case ($urandom_range(0, 3))
      0, 1: mask = '1;
      2: mask = $urandom();
      default: begin
        first = $urandom_range(0, 31);
        last = $urandom_range(first, 31);
        mask = '0;
        for (int b = first; b <= last; b++) begin
          mask[b] = 1'b1;
        end
      end
    endcase
    if (mask == '0 || $urandom_range(0, 49) == 0) begin
      mask = '0;
      if ($urandom_range(0, 1) == 0) begin
        mask[$urandom_range(0, 31)] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [1:0] random_scope();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 5) return SCOPE_WORKGROUP;
    if (pick < 8) return SCOPE_DEVICE;
    if (pick < 9) return SCOPE_SYSTEM;
    return 2'd3;
  endfunction

  function automatic request_t store(int bank, int line, int sector, int source, logic [1:0] scope = SCOPE_WORKGROUP);
    return make_store(line_address(bank, line, sector), 4'(source), scope, random_mask(), random_data());
  endfunction

  function automatic request_t probe(int bank, int line, int sector, int source);
    return make_probe(line_address(bank, line, sector), 4'(source));
  endfunction

  function automatic bit block_busy();
    return request_queue[0].size() > 0 || request_queue[1].size() > 0 || req_valid != '0 ||
           u_scoreboard.outstanding() > 0;
  endfunction

  // Wait until the crossbar and the block have nothing outstanding
  task automatic wait_quiet(int timeout = 5000);
    int waited;
    waited = 0;
    while (block_busy() && waited < timeout) begin
      tick();
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("block still busy after %0d cycles: %0d queued, %0d outstanding", timeout,
                     request_queue[0].size() + request_queue[1].size(), u_scoreboard.outstanding()));
      return;
    end
    tick(2);

    // Check that every request credit is back with the crossbar
    for (int port = 0; port < 2; port++) begin
      if (core_rst_n && u_scoreboard.request_credit_balance[port] != QUEUE_DEPTH) begin
        fail($sformatf("port %0d holds %0d request credits when idle, expected %0d", port,
                       u_scoreboard.request_credit_balance[port], QUEUE_DEPTH));
      end
    end
  endtask

  // Wait until every buffered store is in the L2
  task automatic wait_drained(int timeout = 5000);
    int waited;
    waited = 0;
    while ((block_busy() || u_scoreboard.uncovered_stores() > 0) && waited < timeout) begin
      tick();
      waited++;
    end
    if (waited >= timeout) begin
      u_scoreboard.report_uncovered();
      fail($sformatf("stores not drained after %0d cycles", timeout));
    end
    tick(ACCEPT_WAIT);
  endtask

  // Register ring access
  task automatic ring_write(int node, logic [7:0] addr, logic [31:0] data);
    ring_packet_t packet;
    logic [31:0] back;
    bit lost;
    packet.write = 1'b1;
    packet.node = 4'(node);
    packet.addr = addr;
    packet.data = data;
    u_ring.transact(packet, back, lost);
    if (lost) begin
      fail($sformatf("ring write to node %0d addr %0h was lost", node, addr));
    end
  endtask

  task automatic ring_read(int node, logic [7:0] addr, output logic [31:0] data);
    ring_packet_t packet;
    bit lost;
    packet.write = 1'b0;
    packet.node = 4'(node);
    packet.addr = addr;
    packet.data = $urandom();
    u_ring.transact(packet, data, lost);
    if (lost) begin
      fail($sformatf("ring read of node %0d addr %0h was lost", node, addr));
    end
  endtask

  function automatic logic [31:0] control_value(int watermark, bit flush);
    return {23'd0, flush, 2'd0, 6'(watermark)};
  endfunction

  // Write CONTROL in a list of banks at once
  task automatic set_control_banks(int banks[$], int watermark, bit flush);
    ring_packet_t packets[$];
    logic [31:0] data[$];
    int lost;
    foreach (banks[i]) begin
      ring_packet_t packet;
      packet.write = 1'b1;
      packet.node = 4'(banks[i]);
      packet.addr = REG_CONTROL;
      packet.data = control_value(watermark, flush);
      packets.push_back(packet);
    end
    u_ring.transact_batch(packets, data, lost);
    if (lost > 0) begin
      fail($sformatf("%0d CONTROL writes were lost", lost));
    end
  endtask

  task automatic set_control(int bank, int watermark, bit flush);
    int banks[$];
    banks.push_back(bank);
    set_control_banks(banks, watermark, flush);
  endtask

  task automatic set_control_all(int watermark, bit flush);
    int banks[$];
    for (int bank = 0; bank < BANKS; bank++) begin
      banks.push_back(bank);
    end
    set_control_banks(banks, watermark, flush);
  endtask

  // Read one register of every node
  task automatic read_all(logic [7:0] addr, output logic [31:0] values[$]);
    ring_packet_t packets[$];
    int lost;
    for (int node = 0; node < RING_NODES; node++) begin
      ring_packet_t packet;
      packet.write = 1'b0;
      packet.node = 4'(node);
      packet.addr = addr;
      packet.data = $urandom();
      packets.push_back(packet);
    end
    u_ring.transact_batch(packets, values, lost);
    if (lost > 0) begin
      fail($sformatf("%0d ring reads were lost", lost));
    end
  endtask

  // Wait until a node's STATUS shows a value under a mask
  task automatic expect_status(int node, logic [31:0] mask, logic [31:0] value, string what, int tries = 8);
    logic [31:0] status;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_read(node, REG_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("node %0d STATUS %08h, expected %08h under mask %08h (%s)", node, status, value, mask, what));
  endtask

  // Check that every node's STATUS shows nothing buffered
  task automatic expect_drained_status(int tries = 6);
    logic [31:0] status[$];
    bit matched;
    for (int attempt = 0; attempt < tries; attempt++) begin
      read_all(REG_STATUS, status);
      matched = 1;
      for (int node = 0; node < RING_NODES; node++) begin
        if (node == TOP_NODE ? (status[node] & 32'h0001_ffff) != 32'h0001_0000 :
                               (status[node] & 32'h0000_0f3f) != 32'h0000_0c00) begin
          matched = 0;
        end
      end
      if (matched) begin
        return;
      end
    end
    for (int node = 0; node < RING_NODES; node++) begin
      $display("PROGRESS node %0d STATUS %08h", node, status[node]);
    end
    fail("STATUS does not show the block drained");
  endtask

  // Flush every bank and compare the L2 with the stores
  task automatic flush_and_check(int watermark = WATERMARK_RESET);
    int compared;
    $display("PROGRESS cycle %0d: flushing every bank", now());
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_READY;
    end
    set_control_all(watermark, 1'b1);
    wait_drained();
    expect_drained_status();
    compared = u_scoreboard.check_image();
    $display("PROGRESS cycle %0d: L2 image matches on %0d bytes", now(), compared);
    set_control_all(watermark, 1'b0);
  endtask

  // Reset tasks
  // Each reset is asserted and released away from the clock edges. At power
  // on both start high and fall, so that every asynchronous reset sees an edge.
  task automatic power_on_reset();
    real core_length;
    real ring_length;
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_length = 40.0 + real'($urandom_range(0, 20000)) / 1000.0;
    ring_length = 40.0 + real'($urandom_range(0, 20000)) / 1000.0;
    fork
      begin
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        #(ring_length);
        ring_rst_n = 1'b1;
      end
    join
    tick(30);
    check_initial_credits();
    $display("PROGRESS cycle %0d: out of reset", now());
  endtask

  task automatic check_initial_credits();
    for (int port = 0; port < 2; port++) begin
      if (u_scoreboard.credits_since_reset[port] != QUEUE_DEPTH) begin
        fail($sformatf("port %0d returned %0d request credits after reset, expected %0d", port,
                       u_scoreboard.credits_since_reset[port], QUEUE_DEPTH));
      end
    end
  endtask

  task automatic reset_pulse(bit core, bit ring, real length_ns);
    @(posedge core_clk);
    #(core_period * real'($urandom_range(10, 90)) / 100.0);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // Finish the run
  task automatic finish_run();
    wait_quiet();
    $display("PROGRESS cycle %0d: run complete, %0d operations, %0d drains", now(),
             u_scoreboard.accepted_operations, u_scoreboard.drains_accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Take fresh lines for the directed cases
  int case_line = 400;

  function automatic int next_line();
    case_line++;
    return case_line;
  endfunction

  function automatic request_t fixed_store(int bank, int line, int sector, int source, logic [31:0] mask,
                                           logic [1:0] scope = SCOPE_WORKGROUP);
    return make_store(line_address(bank, line, sector), 4'(source), scope, mask, random_data());
  endfunction

  // Wait until a bank offers a sector on its drain port
  task automatic wait_offer(int bank, logic [39:0] addr, string what, int limit = 200);
    int waited;
    waited = 0;
    while (!(drain_valid[bank] && drain_addr[bank] == addr[39:5]) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: bank %0d did not offer sector %09h within %0d cycles", what, bank, addr[39:5], limit));
    end
  endtask

  // Let the L2 of a bank take one transfer, at the next edge
  task automatic accept_one(int bank);
    l2_mode[bank] = L2_READY;
    tick();
    l2_mode[bank] = L2_LOW;
  endtask

  // Wait for the next fence completion of a source
  task automatic wait_fence(int source, int done_before, int limit, string what);
    int waited;
    waited = 0;
    while (u_scoreboard.done_count[source] == done_before && waited < limit) begin
      tick();
      waited++;
    end
    if (u_scoreboard.done_count[source] == done_before) begin
      fail($sformatf("%s: fence of source %0d not done %0d cycles after it was sent", what, source, limit));
    end
  endtask

  // Tell whether the L2 holds every byte of a store
  function automatic bit l2_holds(request_t request);
    logic [34:0] sector;
    sector = request.addr[39:5];
    for (int b = 0; b < 32; b++) begin
      if (!request.mask[b]) begin
        continue;
      end
      if (!u_scoreboard.l2_written.exists(sector) || !u_scoreboard.l2_written[sector][b] ||
          u_scoreboard.l2_data[sector][8*b +: 8] != request.data[8*b +: 8]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Wait until the L2 holds a store
  task automatic wait_l2(request_t request, int limit, string what);
    int waited;
    waited = 0;
    while (!l2_holds(request) && waited < limit) begin
      tick();
      waited++;
    end
    if (!l2_holds(request)) begin
      fail($sformatf("%s: L2 sector %09h does not end with the store of source %0d", what, request.addr[39:5],
                     request.source));
    end
  endtask

  // Check that the last probe of a source returned every byte of a store
  function automatic void expect_probe_holds(int source, request_t request, longint after, string what);
    if (u_scoreboard.last_probe_edge[source] <= after) begin
      fail($sformatf("%s: probe of source %0d not answered", what, source));
      return;
    end
    for (int b = 0; b < 32; b++) begin
      if (request.mask[b] && (!u_scoreboard.last_probe_mask[source][b] ||
                              u_scoreboard.last_probe_data[source][8*b +: 8] != request.data[8*b +: 8])) begin
        fail($sformatf("%s: probe of source %0d returned mask %08h without byte %0d of the store of source %0d", what,
                       source, u_scoreboard.last_probe_mask[source], b, request.source));
        return;
      end
    end
  endfunction

  // Check that a fence completed after the L2 took a store
  function automatic void expect_done_after(int source, request_t request, longint after, string what);
    longint accept_edge;
    accept_edge = u_scoreboard.accepted_with(request.addr[39:5], request.mask, request.data, after);
    if (accept_edge < 0) begin
      fail($sformatf("%s: the L2 never took the store of source %0d to %09h", what, request.source,
                     request.addr[39:5]));
    end else if (u_scoreboard.last_done_edge[source] <= accept_edge) begin
      fail($sformatf("%s: fence of source %0d done at cycle %0d, its store reached the L2 at cycle %0d", what, source,
                     u_scoreboard.last_done_edge[source], accept_edge));
    end else begin
      $display("PROGRESS %s: fence of source %0d done %0d cycles after the L2 took its store", what, source,
               u_scoreboard.last_done_edge[source] - accept_edge);
    end
  endfunction

  // Mark the transfers a bank has made so far
  function automatic int transfer_mark(int bank);
    return u_scoreboard.bank_transfers[bank].size();
  endfunction

  // Check that a bank drained exactly these sectors since a mark, each once
  function automatic void expect_transfers(int bank, int mark, logic [34:0] sectors[$], bit in_order, string what);
    logic [34:0] seen[$];
    for (int i = mark; i < u_scoreboard.bank_transfers[bank].size(); i++) begin
      seen.push_back(u_scoreboard.bank_transfers[bank][i]);
    end
    if (seen.size() != sectors.size()) begin
      fail($sformatf("%s: bank %0d made %0d transfers, expected %0d", what, bank, seen.size(), sectors.size()));
      return;
    end
    foreach (sectors[i]) begin
      int found[$];
      if (in_order && seen[i] != sectors[i]) begin
        fail($sformatf("%s: bank %0d transfer %0d was sector %09h, expected %09h", what, bank, i, seen[i],
                       sectors[i]));
        return;
      end
      found = seen.find_first_index(x) with (x == sectors[i]);
      if (found.size() == 0) begin
        fail($sformatf("%s: bank %0d did not drain sector %09h exactly once", what, bank, sectors[i]));
        return;
      end
      if (!in_order) begin
        seen.delete(found[0]);
      end
    end
  endfunction

  // Check that a bank's lines reached the L2 in this order, by their first transfers
  function automatic void expect_line_order(int bank, int mark, request_t lines[$], string what);
    logic [32:0] seen[$];
    for (int i = mark; i < u_scoreboard.bank_transfers[bank].size(); i++) begin
      logic [32:0] line;
      int found[$];
      line = u_scoreboard.bank_transfers[bank][i][34:2];
      found = seen.find_first_index(x) with (x == line);
      if (found.size() == 0) begin
        seen.push_back(line);
      end
    end
    if (seen.size() != lines.size()) begin
      fail($sformatf("%s: bank %0d drained %0d lines, expected %0d", what, bank, seen.size(), lines.size()));
      return;
    end
    foreach (lines[i]) begin
      if (seen[i] != lines[i].addr[39:7]) begin
        fail($sformatf("%s: bank %0d drained line %09h in place %0d, expected %09h", what, bank, seen[i], i,
                       lines[i].addr[39:7]));
        return;
      end
    end
  endfunction

  // Send a fence and wait for its done bit
  task automatic fence_and_wait(int port, int source, logic [1:0] scope, string what);
    int done_before;
    done_before = u_scoreboard.done_count[source];
    send(port, make_fence(4'(source), scope));
    wait_fence(source, done_before, FENCE_WAIT_LIMIT, what);
    tick(ACCEPT_WAIT);
  endtask

  // Check the cycles from a fence's request, or from the last drain it waited for, to its done bit
  function automatic void expect_fence_latency(int source, int expected, string what);
    if (u_scoreboard.last_fence_latency[source] != expected) begin
      fail($sformatf("%s: fence of source %0d done after %0d cycles, expected exactly %0d", what, source,
                     u_scoreboard.last_fence_latency[source], expected));
    end
  endfunction

  // Drain a bank by its watermark in allocation order
  // A line takes the lowest free index and joins the tail of the age order.
  // The bank is filled to its watermark, and then from the youngest even
  // index down, the line there is freed by a fence of its own source, a new
  // line takes its index at the tail, and that line is freed too. The lines
  // left must then drain oldest first when the watermark drops. Each line
  // holds one sector stored once, so each must reach the L2 exactly once.
  task automatic case_allocation_order(int bank);
    request_t filled[$];
    request_t kept[$];
    logic [34:0] sectors[$];
    int fill_lines;
    int reuse_source;
    int mark;
    fill_lines = LINES - HOLD_MARGIN;
    reuse_source = 15;
    $display("PROGRESS cycle %0d: case allocation_order on bank %0d", now(), bank);
    l2_mode[bank] = L2_READY;
    set_control(bank, fill_lines, 1'b0);
    mark = transfer_mark(bank);

    // Fill the bank, one source for each even index and one for the rest
    for (int i = 0; i < fill_lines; i++) begin
      int source;
      source = (i % 2 == 0 && i < fill_lines - 2) ? 1 + i / 2 : 14;
      filled.push_back(fixed_store(bank, next_line(), i % 4, source, '1));
      send(0, filled[i]);
      if (source == 14) begin
        kept.push_back(filled[i]);
      end
    end
    wait_quiet();
    tick(20);
    expect_transfers(bank, mark, sectors, 0, "allocation_order: bank at its watermark");
    expect_status(bank, 32'h0000_013f, 32'(fill_lines), "allocation_order: bank at its watermark");

    // Free each even index, reuse it at the tail and free it again
    for (int index = fill_lines - 3; index >= 0; index -= 2) begin
      request_t reused;
      mark = transfer_mark(bank);
      fence_and_wait(index % 4 == 0 ? 0 : 1, 1 + index / 2, SCOPE_DEVICE, "allocation_order");
      expect_fence_latency(1 + index / 2, FENCE_AFTER_DRAIN, "allocation_order: filled line");
      sectors.delete();
      sectors.push_back(filled[index].addr[39:5]);
      expect_transfers(bank, mark, sectors, 0, $sformatf("allocation_order: line %0d", index));
      reused = fixed_store(bank, next_line(), (index / 2) % 4, reuse_source, '1);
      send(0, reused);
      wait_quiet();
      mark = transfer_mark(bank);
      fence_and_wait(1, reuse_source, SCOPE_SYSTEM, "allocation_order");
      expect_fence_latency(reuse_source, FENCE_AFTER_DRAIN, "allocation_order: reused line");
      sectors.delete();
      sectors.push_back(reused.addr[39:5]);
      expect_transfers(bank, mark, sectors, 0, $sformatf("allocation_order: reuse of line %0d", index));
    end
    expect_status(bank, 32'h0000_013f, 32'(kept.size()), "allocation_order: lines left");

    // Drain the rest by the watermark
    mark = transfer_mark(bank);
    set_control(bank, 0, 1'b0);
    wait_source_drained(14, 2000, "allocation_order");
    tick(ACCEPT_WAIT);
    sectors.delete();
    foreach (kept[i]) begin
      sectors.push_back(kept[i].addr[39:5]);
    end
    expect_transfers(bank, mark, sectors, 1, "allocation_order: watermark drain");
    set_control(bank, WATERMARK_RESET, 1'b0);
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "allocation_order: bank empty");
  endtask

  // Free one buffered line through a fence of its own source
  task automatic free_by_fence(int bank, ref request_t age[$], input int position, string what);
    request_t freed;
    logic [34:0] sectors[$];
    int mark;
    freed = age[position];
    mark = transfer_mark(bank);
    fence_and_wait(position % 2, freed.source, SCOPE_DEVICE, what);
    sectors.push_back(freed.addr[39:5]);
    expect_transfers(bank, mark, sectors, 0, $sformatf("%s: line at age %0d", what, position));
    age.delete(position);
  endtask

  // Drain a bank by age after lines left the middle of the order
  // The bank is filled to all 30 lines behind its store-hold. Lines are
  // then freed at the young end and in the middle, their indices are taken
  // again by new lines at the tail, and some of those are freed in turn.
  // One new line takes index 24 at age 25, just behind index 25 at age 24.
  // Lines that stay belong to source 14, each freed line to a source of its
  // own. When the watermark drops, the lines left must reach the L2 in
  // exactly their allocation order, which no longer follows their indices.
  // A full bank is then drained by age as well.
  task automatic case_age_reuse(int bank);
    request_t age[$];
    logic [34:0] sectors[$];
    int mark;
    int freed_source;
    $display("PROGRESS cycle %0d: case age_reuse on bank %0d", now(), bank);
    l2_mode[bank] = L2_READY;
    set_control(bank, 63, 1'b0);
    expect_status(bank, 32'h0000_013f, 32'h0000_0000, "age_reuse: bank empty");

    // Fill every line, with own sources at the ages freed below
    freed_source = 1;
    for (int i = 0; i < LINES; i++) begin
      int source;
      source = 14;
      if (i == 0 || i == 3 || i == 9 || i == 16 || i == 20 || i >= 26 || i == 24) begin
        source = freed_source;
        freed_source++;
      end
      age.push_back(fixed_store(bank, next_line(), i % 4, source, '1));
      send(0, age[i]);
    end
    wait_quiet();
    tick(20);
    expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), "age_reuse: bank full");

    // Free the young end
    free_by_fence(bank, age, 27, "age_reuse");
    free_by_fence(bank, age, 27, "age_reuse");
    free_by_fence(bank, age, 26, "age_reuse");
    free_by_fence(bank, age, 26, "age_reuse");
    free_by_fence(bank, age, 24, "age_reuse");
    expect_status(bank, 32'h0000_013f, 32'(age.size()), "age_reuse: young end freed");

    // Reuse index 24 behind index 25 and free it again
    age.push_back(fixed_store(bank, next_line(), 1, 13, '1));
    send(1, age[age.size() - 1]);
    wait_quiet();
    free_by_fence(bank, age, age.size() - 1, "age_reuse");

    // Free four lines in the middle
    free_by_fence(bank, age, 20, "age_reuse");
    free_by_fence(bank, age, 16, "age_reuse");
    free_by_fence(bank, age, 9, "age_reuse");
    free_by_fence(bank, age, 3, "age_reuse");
    expect_status(bank, 32'h0000_013f, 32'(age.size()), "age_reuse: middle freed");

    // Reuse the freed indices at the tail
    for (int i = 0; i < 4; i++) begin
      age.push_back(fixed_store(bank, next_line(), i % 4, i % 2 == 1 ? 9 + i / 2 : 14, '1));
      send(0, age[age.size() - 1]);
    end
    wait_quiet();

    // Free reused lines and the oldest, then reuse again
    free_by_fence(bank, age, age.size() - 1, "age_reuse");
    free_by_fence(bank, age, age.size() - 2, "age_reuse");
    free_by_fence(bank, age, 0, "age_reuse");
    for (int i = 0; i < 3; i++) begin
      age.push_back(fixed_store(bank, next_line(), i % 4, 14, '1));
      send(0, age[age.size() - 1]);
    end
    wait_quiet();
    expect_status(bank, 32'h0000_003f, 32'(age.size()), "age_reuse: lines kept");

    // Drain the rest by age
    mark = transfer_mark(bank);
    set_control(bank, 0, 1'b0);
    wait_source_drained(14, 3000, "age_reuse");
    tick(ACCEPT_WAIT);
    foreach (age[i]) begin
      sectors.push_back(age[i].addr[39:5]);
    end
    expect_transfers(bank, mark, sectors, 1, "age_reuse: watermark drain");

    // Fill every line again and drain all of them by age
    // The lines below the store-hold take one to four sectors, so their
    // sweeps end at uneven intervals. The last lines arrive one store each
    // in the burst behind the hold.
    age.delete();
    sectors.delete();
    set_control(bank, 63, 1'b0);
    for (int i = 0; i < LINES; i++) begin
      int line;
      int count;
      line = next_line();
      count = i < LINES - HOLD_MARGIN ? i % 4 + 1 : 1;
      for (int k = 0; k < count; k++) begin
        request_t request;
        request = fixed_store(bank, line, (i + 1 + k) % 4, 14, '1);
        if (k == 0) begin
          age.push_back(request);
        end
        send(0, request);
        sectors.push_back(request.addr[39:5]);
      end
    end
    wait_quiet();
    tick(20);
    expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), "age_reuse: bank full again");
    mark = transfer_mark(bank);
    set_control(bank, 0, 1'b0);
    wait_source_drained(14, 3000, "age_reuse");
    tick(ACCEPT_WAIT);
    expect_transfers(bank, mark, sectors, 0, "age_reuse: drain of a full bank");
    expect_line_order(bank, mark, age, "age_reuse: drain of a full bank");
    set_control(bank, WATERMARK_RESET, 1'b0);
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "age_reuse: bank empty at the end");
  endtask

  // Store twice to every line index of a bank, with two scopes
  // Each round allocates every index with one scope and hits it with a
  // second scope in another sector, then fences. The five highest indices
  // are reached only in the burst of stores that fills a bank to 32 lines
  // behind its store-hold, here over lines of another source that a fence
  // then frees. The rounds move the sectors, so every sector of every line
  // is stored again after an earlier drain of that line.
  task automatic case_every_line(int bank);
    logic [1:0] alloc_scopes[3];
    logic [1:0] hit_scopes[3];
    logic [1:0] fence_scopes[3];
    int low_lines;
    int source;
    int filler;
    alloc_scopes = '{SCOPE_DEVICE, SCOPE_WORKGROUP, SCOPE_WORKGROUP};
    hit_scopes = '{SCOPE_WORKGROUP, SCOPE_DEVICE, SCOPE_SYSTEM};
    fence_scopes = '{SCOPE_DEVICE, SCOPE_SYSTEM, SCOPE_DEVICE};
    low_lines = LINES - HOLD_MARGIN;
    source = 9;
    filler = 10;
    $display("PROGRESS cycle %0d: case every_line on bank %0d", now(), bank);
    l2_mode[bank] = L2_READY;
    set_control(bank, 63, 1'b0);
    for (int round = 0; round < 3; round++) begin
      request_t stores[$];
      request_t fillers[$];
      logic [34:0] sectors[$];
      int mark;

      // Store twice to the low indices
      mark = transfer_mark(bank);
      for (int i = 0; i < low_lines; i++) begin
        int line;
        line = next_line();
        stores.push_back(fixed_store(bank, line, (i + round) % 4, source, '1, alloc_scopes[round]));
        stores.push_back(fixed_store(bank, line, (i + round + 1) % 4, source, '1, hit_scopes[round]));
      end
      foreach (stores[i]) begin
        send(0, stores[i]);
      end
      wait_quiet();
      fence_and_wait(1, source, fence_scopes[round], "every_line");
      expect_fence_latency(source, FENCE_AFTER_DRAIN, $sformatf("every_line: round %0d, low indices", round));
      foreach (stores[i]) begin
        sectors.push_back(stores[i].addr[39:5]);
      end
      expect_transfers(bank, mark, sectors, 0, $sformatf("every_line: round %0d, low indices", round));
      expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "every_line: low indices drained");

      // Fill the low indices with another source and burst into the high ones
      for (int i = 0; i < low_lines; i++) begin
        fillers.push_back(fixed_store(bank, next_line(), (i + round) % 4, filler, '1));
        send(0, fillers[i]);
      end
      wait_quiet();
      stores.delete();
      for (int i = low_lines; i < LINES; i++) begin
        stores.push_back(fixed_store(bank, next_line(), (i + round) % 4, source, '1, alloc_scopes[round]));
        send(0, stores[stores.size() - 1]);
      end
      wait_quiet();
      expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), "every_line: bank full");

      // Free the fillers, then hit the high indices and fence them
      mark = transfer_mark(bank);
      fence_and_wait(1, filler, SCOPE_DEVICE, "every_line");
      sectors.delete();
      foreach (fillers[i]) begin
        sectors.push_back(fillers[i].addr[39:5]);
      end
      expect_transfers(bank, mark, sectors, 0, $sformatf("every_line: round %0d, fillers", round));
      for (int i = 0; i < LINES - low_lines; i++) begin
        request_t hit;
        hit = make_store(stores[i].addr, 4'(source), hit_scopes[round], '1, random_data());
        hit.addr[6:5] = stores[i].addr[6:5] + 2'd1;
        stores.push_back(hit);
        send(0, hit);
      end
      wait_quiet();
      mark = transfer_mark(bank);
      fence_and_wait(1, source, fence_scopes[round], "every_line");
      expect_fence_latency(source, FENCE_AFTER_DRAIN, $sformatf("every_line: round %0d, high indices", round));
      sectors.delete();
      foreach (stores[i]) begin
        sectors.push_back(stores[i].addr[39:5]);
      end
      expect_transfers(bank, mark, sectors, 0, $sformatf("every_line: round %0d, high indices", round));
      expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "every_line: high indices drained");
    end
    set_control(bank, WATERMARK_RESET, 1'b0);
  endtask

  // Use every conflict record of a bank
  // With the L2 stopped, another source stores to each of 16 lines in a
  // burst, which fills the records to 16 behind the store-hold. The first
  // eight lines belong to one owner, stored at workgroup scope, and the last
  // eight to a second owner, stored at device scope. A device fence of the
  // first owner and a system fence of the second must each wait for their
  // own records and complete once the L2 takes the lines.
  task automatic case_every_record(int bank);
    request_t owned[$];
    request_t taken[$];
    logic [34:0] sectors[$];
    int owners[2];
    logic [1:0] owner_scopes[2];
    logic [1:0] fence_scopes[2];
    int done_before[2];
    int mark;
    int taker;
    owners = '{11, 10};
    owner_scopes = '{SCOPE_WORKGROUP, SCOPE_DEVICE};
    fence_scopes = '{SCOPE_DEVICE, SCOPE_SYSTEM};
    taker = 12;
    $display("PROGRESS cycle %0d: case every_record on bank %0d", now(), bank);
    l2_mode[bank] = L2_READY;
    set_control(bank, 63, 1'b0);
    for (int i = 0; i < CONFLICTS; i++) begin
      int half;
      half = i / (CONFLICTS / 2);
      owned.push_back(fixed_store(bank, next_line(), i % 4, owners[half], 32'h0000_ffff, owner_scopes[half]));
      send(0, owned[i]);
    end
    wait_quiet();
    l2_mode[bank] = L2_LOW;
    mark = transfer_mark(bank);
    for (int i = 0; i < CONFLICTS; i++) begin
      taken.push_back(make_store(owned[i].addr, 4'(taker), SCOPE_DEVICE, 32'hffff_0000, random_data()));
      send(0, taken[i]);
    end
    wait_quiet(200);
    expect_status(bank, 32'h0000_0100, 32'h0000_0100, "every_record: records full");

    // Fence both owners while the L2 is stopped
    for (int owner = 0; owner < 2; owner++) begin
      done_before[owner] = u_scoreboard.done_count[owners[owner]];
      send(1, make_fence(4'(owners[owner]), fence_scopes[owner]));
    end
    tick(20);
    for (int owner = 0; owner < 2; owner++) begin
      if (u_scoreboard.done_count[owners[owner]] != done_before[owner]) begin
        fail($sformatf("every_record: fence of owner %0d done on bank %0d while its records waited", owners[owner],
                       bank));
      end
    end
    l2_mode[bank] = L2_READY;
    for (int owner = 0; owner < 2; owner++) begin
      wait_fence(owners[owner], done_before[owner], FENCE_WAIT_LIMIT, "every_record");
    end
    tick(ACCEPT_WAIT);
    foreach (owned[i]) begin
      sectors.push_back(owned[i].addr[39:5]);
    end
    expect_transfers(bank, mark, sectors, 0, "every_record");
    fence_and_wait(0, taker, SCOPE_SYSTEM, "every_record");
    expect_fence_latency(taker, FENCE_ALONE, "every_record: new owner");
    set_control(bank, WATERMARK_RESET, 1'b0);
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "every_record: bank empty");
  endtask

  // Give every conflict record each earlier owner and scope in turn
  // In each round the 16 sources own one line each, and another source
  // stores at system scope to each line with the L2 stopped, so that record
  // r holds the counts of owner (r + round) % 16 alone. No fence waits for
  // a system store, so each owner's fence waits for its own record only. No
  // fence may complete while the L2 is stopped, and each must complete 4
  // edges after the L2 takes its line. Rounds take workgroup and device
  // scope in turn. Every other pair of rounds places the lines at indices 15
  // to 29 and 0, behind 15 lines of the last owner that its fence frees
  // before that owner's own line is stored.
  task automatic case_record_owners(int bank);
    $display("PROGRESS cycle %0d: case record_owners on bank %0d", now(), bank);
    set_control(bank, 63, 1'b0);
    for (int round = 0; round < 2 * SOURCES; round++) begin
      request_t owned[SOURCES];
      logic [1:0] scope;
      logic [1:0] fence_scope;
      string what;
      int done_before[SOURCES];
      int last_owner;
      bit high;
      scope = (round % 2) ? SCOPE_DEVICE : SCOPE_WORKGROUP;
      fence_scope = (round % 2) ? SCOPE_SYSTEM : SCOPE_DEVICE;
      high = (round / 2) % 2;
      last_owner = (round / 2 + SOURCES - 1) % SOURCES;
      what = $sformatf("record_owners round %0d on bank %0d", round, bank);
      l2_mode[bank] = L2_READY;

      // Allocate one line for each owner, the last owner's line last
      if (high) begin
        for (int i = 0; i < LINES / 2; i++) begin
          send(0, fixed_store(bank, next_line(), i % 4, last_owner, '1));
        end
      end
      for (int r = 0; r < SOURCES; r++) begin
        int owner;
        owner = (r + round / 2) % SOURCES;
        owned[owner] = fixed_store(bank, next_line(), r % 4, owner, 32'h0000_00ff, scope);
        if (owner != last_owner) begin
          send(0, owned[owner]);
        end
      end
      wait_quiet();
      if (high) begin
        fence_and_wait(1, last_owner, SCOPE_DEVICE, what);
      end
      send(0, owned[last_owner]);
      wait_quiet();

      // Pass every line to the next source with the L2 stopped
      l2_mode[bank] = L2_LOW;
      for (int r = 0; r < SOURCES; r++) begin
        int owner;
        owner = (r + round / 2) % SOURCES;
        send(0, make_store(owned[owner].addr, 4'((owner + 1) % SOURCES), SCOPE_SYSTEM, 32'h0000_ff00,
                           random_data()));
      end
      wait_quiet(200);
      for (int owner = 0; owner < SOURCES; owner++) begin
        done_before[owner] = u_scoreboard.done_count[owner];
        send(owner % 2, make_fence(4'(owner), fence_scope));
      end
      tick(30);
      for (int owner = 0; owner < SOURCES; owner++) begin
        if (u_scoreboard.done_count[owner] != done_before[owner]) begin
          fail($sformatf("%s: fence of source %0d done while its record waited", what, owner));
        end
      end

      // Let the L2 take the lines
      l2_mode[bank] = L2_READY;
      for (int owner = 0; owner < SOURCES; owner++) begin
        wait_fence(owner, done_before[owner], FENCE_WAIT_LIMIT, what);
      end
      wait_quiet();
      tick(ACCEPT_WAIT);
      for (int owner = 0; owner < SOURCES; owner++) begin
        expect_fence_latency(owner, FENCE_AFTER_DRAIN, $sformatf("%s, source %0d", what, owner));
      end
    end
    set_control(bank, WATERMARK_RESET, 1'b0);
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "record_owners: bank empty");
  endtask

  // Keep neighbouring lines in conflict while the next conflict line waits
  // Two sources store in turn to three lines and move through their
  // sectors, so that sweeps are long and the lines are conflict lines at
  // nearly every pick. A record of a third source waits on the next line,
  // and that source's fence must complete while the stores go on. The
  // windows start at indices 0, 8 and 16 and end at the last index below
  // the store-hold. Lines of another source take the indices below a window
  // and are freed once the window is allocated.
  task automatic case_conflict_rotation(int bank);
    $display("PROGRESS cycle %0d: case conflict_rotation on bank %0d", now(), bank);
    l2_mode[bank] = L2_READY;
    set_control(bank, 63, 1'b0);
    for (int step = 0; step < 4; step++) begin
      request_t waiting;
      bit stream_stop;
      int lines[3];
      int window;
      int done_before;
      longint start;
      window = step < 3 ? 8 * step : LINES - HOLD_MARGIN - 3;

      // Allocate the window above the fillers
      for (int i = 0; i < window; i++) begin
        send(0, fixed_store(bank, next_line(), i % 4, 13, '1));
      end
      for (int i = 0; i < 3; i++) begin
        lines[i] = next_line();
        send(0, fixed_store(bank, lines[i], 0, 3, '1));
      end
      waiting = fixed_store(bank, next_line(), 0, 2, 32'h0000_000f);
      send(0, waiting);
      wait_quiet();
      if (window > 0) begin
        fence_and_wait(0, 13, SCOPE_DEVICE, "conflict_rotation");
      end
      expect_status(bank, 32'h0000_013f, 32'd4, $sformatf("conflict_rotation: window at index %0d", window));

      // Store in turn to the three lines and fence the waiting line's first owner
      stream_stop = 0;
      fork
        begin
          int count;
          count = 0;
          while (!stream_stop) begin
            while (request_queue[1].size() < 4) begin
              send(1, fixed_store(bank, lines[count % 3], (count / 3) % 4, (count / 3) % 2 ? 3 : 4, '1));
              count++;
            end
            tick();
          end
        end
        begin
          tick(30);
          done_before = u_scoreboard.done_count[2];
          start = now();
          send(0, make_store(waiting.addr, 4'd5, SCOPE_WORKGROUP, 32'h0000_00f0, random_data()));
          send(0, make_fence(4'd2, SCOPE_DEVICE));
          wait_fence(2, done_before, 300, $sformatf("conflict_rotation: window at index %0d", window));
          if (u_scoreboard.done_count[2] != done_before) begin
            $display("PROGRESS conflict_rotation: fence done %0d cycles after it was sent",
                     u_scoreboard.last_done_edge[2] - start);
          end
          stream_stop = 1;
        end
      join
      wait_quiet();
      tick(50);
      expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "conflict_rotation: window drained");
    end
    set_control(bank, WATERMARK_RESET, 1'b0);
  endtask

  // Drain by the scope-dirty bits through fences of each scope
  // Stores that hit a line of their source add their scope to it. Nothing
  // drains while only stores and probes of every scope arrive below the
  // watermark. A device fence then drains the lines with a workgroup bit, a
  // system fence those with a device bit, and no fence drains a line dirty
  // at system scope alone.
  task automatic case_fence_scopes(int bank);
    request_t stores[$];
    logic [34:0] sectors[$];
    logic [39:0] system_address;
    int first_line;
    int second_line;
    int system_line;
    int mark;
    int source;
    source = 5;
    $display("PROGRESS cycle %0d: case fence_scopes on bank %0d", now(), bank);
    l2_mode[bank] = L2_READY;
    mark = transfer_mark(bank);

    // Store device then workgroup to one line, workgroup then system to another
    first_line = next_line();
    second_line = next_line();
    system_line = next_line();
    stores.push_back(fixed_store(bank, first_line, 0, source, '1, SCOPE_DEVICE));
    stores.push_back(fixed_store(bank, first_line, 1, source, '1, SCOPE_WORKGROUP));
    stores.push_back(fixed_store(bank, second_line, 0, source, '1, SCOPE_WORKGROUP));
    stores.push_back(fixed_store(bank, second_line, 1, source, '1, SCOPE_SYSTEM));
    stores.push_back(fixed_store(bank, system_line, 2, source, '1, 2'd3));
    foreach (stores[i]) begin
      send(0, stores[i]);
    end

    // Probe with every scope field
    for (int scope = 0; scope < 4; scope++) begin
      request_t request;
      request = probe(bank, first_line + scope % 2, scope, source);
      request.scope = 2'(scope);
      send(scope % 2, request);
    end
    wait_quiet();
    tick(30);
    expect_transfers(bank, mark, sectors, 0, "fence_scopes: stores and probes alone");

    // Drain the workgroup lines
    fence_and_wait(0, source, SCOPE_DEVICE, "fence_scopes");
    expect_fence_latency(source, FENCE_AFTER_DRAIN, "fence_scopes: device fence");
    for (int i = 0; i < 4; i++) begin
      sectors.push_back(stores[i].addr[39:5]);
    end
    expect_transfers(bank, mark, sectors, 0, "fence_scopes: device fence");
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0401, "fence_scopes: system line left");

    // Store workgroup then device to one line and device to another
    stores.delete();
    first_line = next_line();
    second_line = next_line();
    stores.push_back(fixed_store(bank, first_line, 3, source, '1, SCOPE_WORKGROUP));
    stores.push_back(fixed_store(bank, first_line, 2, source, '1, SCOPE_DEVICE));
    stores.push_back(fixed_store(bank, second_line, 1, source, '1, SCOPE_DEVICE));
    foreach (stores[i]) begin
      send(1, stores[i]);
    end
    wait_quiet();

    // Drain the device lines and then nothing
    mark = transfer_mark(bank);
    fence_and_wait(1, source, SCOPE_SYSTEM, "fence_scopes");
    expect_fence_latency(source, FENCE_AFTER_DRAIN, "fence_scopes: system fence");
    sectors.delete();
    foreach (stores[i]) begin
      sectors.push_back(stores[i].addr[39:5]);
    end
    expect_transfers(bank, mark, sectors, 0, "fence_scopes: system fence");
    mark = transfer_mark(bank);
    fence_and_wait(0, source, SCOPE_SYSTEM, "fence_scopes");
    expect_fence_latency(source, FENCE_ALONE, "fence_scopes: system fence with nothing to drain");
    fence_and_wait(1, source, SCOPE_DEVICE, "fence_scopes");
    expect_fence_latency(source, FENCE_ALONE, "fence_scopes: device fence with nothing to drain");
    fence_and_wait(0, source, SCOPE_WORKGROUP, "fence_scopes");
    expect_fence_latency(source, FENCE_ALONE, "fence_scopes: workgroup fence");
    sectors.delete();
    expect_transfers(bank, mark, sectors, 0, "fence_scopes: fences with nothing to drain");
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0401, "fence_scopes: system line left");

    // Flush the system line
    set_control(bank, WATERMARK_RESET, 1'b1);
    wait_source_drained(source, 500, "fence_scopes");
    set_control(bank, WATERMARK_RESET, 1'b0);
    tick(ACCEPT_WAIT);
    system_address = line_address(bank, system_line, 2);
    sectors.delete();
    sectors.push_back(system_address[39:5]);
    expect_transfers(bank, mark, sectors, 0, "fence_scopes: flush");
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "fence_scopes: bank empty");
  endtask

  // Release the earlier owner's counts when another source stores to its line
  task automatic case_conflict_release(int bank);
    request_t first;
    request_t second;
    logic [34:0] sectors[$];
    int done_before;
    int mark;
    int line;
    line = next_line();
    $display("PROGRESS cycle %0d: case conflict_release on bank %0d", now(), bank);
    l2_mode[bank] = L2_LOW;
    mark = transfer_mark(bank);
    first = fixed_store(bank, line, 1, 6, 32'h0000_00ff);
    second = fixed_store(bank, line, 1, 7, 32'h0000_ff00);
    done_before = u_scoreboard.done_count[6];
    send(0, first);
    send(0, second);
    send(0, make_fence(4'd6, SCOPE_DEVICE));
    tick(30);
    if (u_scoreboard.done_count[6] != done_before) begin
      fail($sformatf("conflict_release: fence of the first owner done on bank %0d while its line waited", bank));
    end
    l2_mode[bank] = L2_READY;
    wait_fence(6, done_before, FENCE_WAIT_LIMIT, "conflict_release");
    tick(ACCEPT_WAIT);
    expect_fence_latency(6, FENCE_AFTER_DRAIN, "conflict_release: first owner");
    sectors.delete();
    sectors.push_back(first.addr[39:5]);
    expect_transfers(bank, mark, sectors, 0, "conflict_release");
    fence_and_wait(1, 7, SCOPE_DEVICE, "conflict_release");
    expect_fence_latency(7, FENCE_ALONE, "conflict_release: new owner");
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "conflict_release: bank empty");
  endtask

  // Fence right behind a store of its source, for every source on both ports
  // A fence waits for a store in flight only when it drains the store's
  // scope. A fence that does not drain it, or that follows a probe, is done
  // 4 cycles after its request.
  task automatic case_fence_behind_store();
    $display("PROGRESS cycle %0d: case fence_behind_store", now());
    for (int source = 0; source < SOURCES; source++) begin
      for (int port = 0; port < 2; port++) begin
        for (int variant = 0; variant < 4; variant++) begin
          request_t first;
          logic [1:0] fence_scope;
          int expected;
          int done_before;
          int bank;
          bank = (source + port + variant) % BANKS;
          case (variant)
            0: begin
              first = fixed_store(bank, next_line(), variant, source, '1, SCOPE_WORKGROUP);
              fence_scope = SCOPE_DEVICE;
              expected = FENCE_AFTER_DRAIN;
            end
            1: begin
              first = fixed_store(bank, next_line(), variant, source, '1, SCOPE_DEVICE);
              fence_scope = SCOPE_SYSTEM;
              expected = FENCE_AFTER_DRAIN;
            end
            2: begin
              first = fixed_store(bank, next_line(), variant, source, '1, SCOPE_SYSTEM);
              fence_scope = SCOPE_DEVICE;
              expected = FENCE_ALONE;
            end
            default: begin
              first = probe(bank, next_line(), variant, source);
              fence_scope = SCOPE_SYSTEM;
              expected = FENCE_ALONE;
            end
          endcase
          if (expected == FENCE_AFTER_DRAIN) begin
            l2_mode[bank] = L2_LOW;
          end
          done_before = u_scoreboard.done_count[source];
          send(port, first);
          send(port, make_fence(4'(source), fence_scope));
          if (expected == FENCE_AFTER_DRAIN) begin
            tick(20);
            if (u_scoreboard.done_count[source] != done_before) begin
              fail($sformatf("fence_behind_store: fence of source %0d on port %0d done before its store drained",
                             source, port));
            end
            l2_mode[bank] = L2_READY;
          end
          wait_fence(source, done_before, FENCE_WAIT_LIMIT, "fence_behind_store");
          expect_fence_latency(source, expected, $sformatf("fence_behind_store: source %0d port %0d variant %0d",
                                                           source, port, variant));
        end
      end
    end
    wait_quiet();
  endtask

  // Flush one bank of whole lines with the L2 always ready
  // The bank must hand the L2 one sector every cycle from the first transfer
  // to the last, across the boundaries between lines.
  task automatic case_drain_rate();
    int bank;
    int lines;
    int mark;
    int sectors;
    longint first_edge;
    longint last_edge;
    real rate;
    bank = 3;
    lines = LINES - HOLD_MARGIN - 3;
    $display("PROGRESS cycle %0d: case drain_rate on bank %0d, %0d whole lines", now(), bank, lines);
    l2_mode[bank] = L2_READY;
    set_control(bank, 63, 1'b0);
    for (int line = 0; line < lines; line++) begin
      int number;
      number = next_line();
      for (int sector = 0; sector < 4; sector++) begin
        send(0, fixed_store(bank, number, sector, 10, '1));
      end
    end
    wait_quiet();
    mark = transfer_mark(bank);
    set_control(bank, 63, 1'b1);
    wait_source_drained(10, 4000, "drain_rate");
    tick(ACCEPT_WAIT);
    set_control(bank, WATERMARK_RESET, 1'b0);
    sectors = transfer_mark(bank) - mark;
    if (sectors != 4 * lines) begin
      fail($sformatf("drain_rate: bank %0d made %0d transfers for %0d sectors", bank, sectors, 4 * lines));
      return;
    end
    first_edge = u_scoreboard.bank_transfer_edges[bank][mark];
    last_edge = u_scoreboard.bank_transfer_edges[bank][mark + sectors - 1];
    rate = real'(sectors) / real'(last_edge - first_edge + 1);
    $display("PROGRESS drain_rate: %0d sectors in %0d cycles", sectors, last_edge - first_edge + 1);
    $display("FIGURE drain_sectors_per_cycle %0.3f", rate);
    if (rate < 1.0) begin
      fail($sformatf("drain_rate: bank %0d drained %0.3f sectors a cycle, below 1", bank, rate));
    end
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "drain_rate: bank empty");
  endtask

  // Sustained traffic on both ports
  // The two requests of each cycle go to different banks, probes to a bank are
  // at least four cycles apart, each port has its own sources and each source
  // its own lines, so nothing in the traffic itself makes the block wait.
  task automatic test_workload();
    int pairs;
    int last_probe[BANKS];
    logic [39:0] recent[BANKS][$];
    longint start_cycle;
    longint start_count;
    longint end_cycle;
    longint end_count;
    real gbps;
    pairs = 8000;
    void'($value$plusargs("pairs=%d", pairs));
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_RANDOM;
      l2_ready_percent[bank] = 95;
      last_probe[bank] = -100;
    end
    $display("PROGRESS cycle %0d: workload of %0d request pairs", now(), pairs);
    fork
      begin
        for (int pair = 0; pair < pairs; pair++) begin
          int banks[2];
          while (request_queue[0].size() >= 4 || request_queue[1].size() >= 4) begin
            tick();
          end
          banks[0] = $urandom_range(0, BANKS - 1);
          banks[1] = (banks[0] + $urandom_range(1, BANKS - 1)) % BANKS;
          for (int port = 0; port < 2; port++) begin
            int bank;
            int source;
            bank = banks[port];
            source = 8 * port + $urandom_range(0, 7);
            if ($urandom_range(0, 99) < 25 && pair - last_probe[bank] > 3 && recent[bank].size() > 0) begin
              last_probe[bank] = pair;
              send(port, make_probe(recent[bank][$urandom_range(0, recent[bank].size() - 1)], 4'(source)));
            end else begin
              request_t request;
              request = store(bank, 8 * source + $urandom_range(0, 5), $urandom_range(0, 3), source, random_scope());
              send(port, request);
              recent[bank].push_back(request.addr);
              if (recent[bank].size() > 16) begin
                void'(recent[bank].pop_front());
              end
            end
          end
          if (pair % 1000 == 999) begin
            $display("PROGRESS cycle %0d: %0d pairs queued", now(), pair + 1);
          end
        end
      end
      begin
        wait (u_scoreboard.accepted_stores_probes >= 400);
        start_cycle = u_scoreboard.cycle;
        start_count = u_scoreboard.accepted_stores_probes;
        wait (u_scoreboard.accepted_stores_probes >= 2 * pairs - 100);
        end_cycle = u_scoreboard.cycle;
        end_count = u_scoreboard.accepted_stores_probes;
      end
    join
    gbps = 32.0 * real'(end_count - start_count) / (real'(end_cycle - start_cycle) * core_period);
    $display("PROGRESS cycle %0d: %0d requests in %0d cycles", now(), end_count - start_count, end_cycle - start_cycle);
    $display("FIGURE sustained_gbps %0.2f", gbps);
    if (gbps < 64.0) begin
      fail($sformatf("sustained throughput %0.2f GB/s is below 64", gbps));
    end
    wait_quiet();
    $display("FIGURE cycles %0d", now());
    flush_and_check();
  endtask

  // Probe and fence latency
  // Store twice to every line index of every bank right after power-on
  // The registers start from random contents, and the reset must leave every
  // line's state clear. Each line takes its second store in another sector
  // before any drain, so each sector must reach the L2 exactly once. The
  // five highest indices are reached in the burst behind 25 lines of another
  // source, which a fence frees before the second stores.
  task automatic case_power_on_lines();
    request_t stores[BANKS][$];
    logic [34:0] sectors[$];
    int low_lines;
    int marks[BANKS];
    int source;
    int filler;
    low_lines = LINES - HOLD_MARGIN;
    source = 9;
    filler = 10;
    $display("PROGRESS cycle %0d: case power_on_lines", now());
    set_control_all(63, 1'b0);

    // Store twice to the low indices of every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      marks[bank] = transfer_mark(bank);
    end
    for (int i = 0; i < low_lines; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int line;
        line = next_line();
        for (int k = 0; k < 2; k++) begin
          stores[bank].push_back(fixed_store(bank, line, (i + k) % 4, source, '1));
          send(bank % 2, stores[bank][stores[bank].size() - 1]);
        end
      end
    end
    wait_quiet();
    fence_and_wait(0, source, SCOPE_DEVICE, "power_on_lines");
    for (int bank = 0; bank < BANKS; bank++) begin
      sectors.delete();
      foreach (stores[bank][i]) begin
        sectors.push_back(stores[bank][i].addr[39:5]);
      end
      expect_transfers(bank, marks[bank], sectors, 0, "power_on_lines: low indices");
      stores[bank].delete();
    end

    // Reach the high indices of each bank behind lines of another source
    for (int bank = 0; bank < BANKS; bank++) begin
      request_t fillers[$];
      int mark;
      mark = transfer_mark(bank);
      for (int i = 0; i < low_lines; i++) begin
        fillers.push_back(fixed_store(bank, next_line(), i % 4, filler, '1));
        send(0, fillers[i]);
      end
      for (int i = low_lines; i < LINES; i++) begin
        stores[bank].push_back(fixed_store(bank, next_line(), i % 4, source, '1));
        send(0, stores[bank][stores[bank].size() - 1]);
      end
      wait_quiet();
      fence_and_wait(1, filler, SCOPE_DEVICE, "power_on_lines");
      for (int i = 0; i < LINES - low_lines; i++) begin
        request_t hit;
        hit = fixed_store(bank, 0, 0, source, '1);
        hit.addr = stores[bank][i].addr;
        hit.addr[6:5] = stores[bank][i].addr[6:5] + 2'd1;
        stores[bank].push_back(hit);
        send(0, hit);
      end
      wait_quiet();
      fence_and_wait(1, source, SCOPE_DEVICE, "power_on_lines");
      sectors.delete();
      foreach (fillers[i]) begin
        sectors.push_back(fillers[i].addr[39:5]);
      end
      foreach (stores[bank][i]) begin
        sectors.push_back(stores[bank][i].addr[39:5]);
      end
      expect_transfers(bank, mark, sectors, 0, "power_on_lines: high indices");
    end
    set_control_all(WATERMARK_RESET, 1'b0);
  endtask

  task automatic test_latency();
    longint operations_before;
    int latency_max;
    int latency_min;
    int group_done[$];
    longint release_cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_READY;
    end
    case_power_on_lines();

    // Measure probes one at a time at every bank from both ports
    u_scoreboard.clear_latency();
    u_scoreboard.exact_latency = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < 2; port++) begin
        send(port, store(bank, 100 + port, 1, 10 + port));
        wait_quiet();
        send(port, probe(bank, 100 + port, 1, 12 + port));
        wait_quiet();
        send(port, probe(bank, 200 + port, 2, 14 + port));
        wait_quiet();
      end
    end
    latency_max = -1;
    latency_min = 1 << 30;
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        $display("PROGRESS probe latency port %0d bank %0d: %0d to %0d cycles", port, bank,
                 u_scoreboard.probe_latency_min[port][bank], u_scoreboard.probe_latency_max[port][bank]);
        if (u_scoreboard.probe_latency_max[port][bank] > latency_max) latency_max = u_scoreboard.probe_latency_max[port][bank];
        if (u_scoreboard.probe_latency_min[port][bank] < latency_min) latency_min = u_scoreboard.probe_latency_min[port][bank];
      end
    end
    $display("FIGURE probe_latency_max %0d", latency_max);
    $display("FIGURE probe_latency_spread %0d", latency_max - latency_min);
    if (latency_max > 13 || latency_max != latency_min) begin
      fail($sformatf("probe latency from %0d to %0d cycles", latency_min, latency_max));
    end
    if (u_scoreboard.store_latency_min != latency_max || u_scoreboard.store_latency_max != latency_max) begin
      fail($sformatf("store acks took %0d to %0d cycles, probes %0d", u_scoreboard.store_latency_min,
                     u_scoreboard.store_latency_max, latency_max));
    end
    u_scoreboard.exact_latency = 0;

    // Fences with nothing to drain
    u_scoreboard.fence_latency_max = -1;
    send(0, make_fence(9, SCOPE_WORKGROUP));
    wait_quiet();
    $display("PROGRESS workgroup fence alone: %0d cycles", u_scoreboard.last_fence_latency[9]);
    send(1, make_fence(9, SCOPE_DEVICE));
    wait_quiet();
    $display("PROGRESS device fence with nothing to drain: %0d cycles", u_scoreboard.last_fence_latency[9]);
    send(0, make_fence(9, SCOPE_SYSTEM));
    wait_quiet();
    $display("PROGRESS system fence with nothing to drain: %0d cycles", u_scoreboard.last_fence_latency[9]);

    // Fence over lines in three banks
    send(0, store(1, 110, 0, 3));
    send(0, store(4, 111, 2, 3));
    send(0, store(6, 112, 3, 3));
    wait_quiet();
    send(1, make_fence(3, SCOPE_DEVICE));
    wait_quiet();
    $display("PROGRESS device fence over three banks: %0d cycles after the last drain", u_scoreboard.last_fence_latency[3]);

    // Fence right behind its store
    send(0, store(2, 113, 1, 5));
    send(0, make_fence(5, SCOPE_DEVICE));
    wait_quiet();
    $display("PROGRESS device fence behind its store: %0d cycles", u_scoreboard.last_fence_latency[5]);

    // Fence with nothing to drain right behind a store of its source
    send(1, store(5, 117, 0, 7, SCOPE_SYSTEM));
    send(1, make_fence(7, SCOPE_DEVICE));
    wait_quiet();
    $display("PROGRESS device fence with nothing to drain behind its store: %0d cycles", u_scoreboard.last_fence_latency[7]);

    // System fence over workgroup and device lines
    send(1, store(0, 114, 0, 6, SCOPE_WORKGROUP));
    send(1, store(7, 115, 1, 6, SCOPE_DEVICE));
    send(1, store(3, 116, 2, 6, SCOPE_SYSTEM));
    send(1, make_fence(6, SCOPE_SYSTEM));
    wait_quiet();
    $display("PROGRESS system fence over three scopes: %0d cycles", u_scoreboard.last_fence_latency[6]);

    // Eight fences whose counts reach zero in one cycle while acks run at full rate
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_LOW;
    end
    for (int source = 0; source < 8; source++) begin
      send(source % 2, store(source, 120 + source, 0, source));
    end
    wait_quiet();
    operations_before = u_scoreboard.accepted_operations;
    fork
      begin
        for (int pair = 0; pair < 140; pair++) begin
          while (request_queue[0].size() >= 4 || request_queue[1].size() >= 4) begin
            tick();
          end
          send(0, store(pair % 4, 130 + (pair / 4) % 2, (pair / 8) % 4, 8 + pair % 4));
          send(1, store(4 + pair % 4, 130 + (pair / 4) % 2, (pair / 8) % 4, 12 + pair % 4));
          if (pair >= 20 && pair < 24) begin
            send(0, make_fence(4'(2 * (pair - 20)), SCOPE_DEVICE));
            send(1, make_fence(4'(2 * (pair - 20) + 1), SCOPE_DEVICE));
          end
        end
      end
      begin
        wait (u_scoreboard.accepted_operations > operations_before + 120);
        tick(30);
        for (int source = 0; source < 8; source++) begin
          if (u_scoreboard.pending_fence[source % 2][source].size() != 1) begin
            fail($sformatf("fence of source %0d is not waiting for its drain", source));
          end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          l2_mode[bank] = L2_READY;
        end
        release_cycle = now();
        $display("PROGRESS cycle %0d: L2 ready raised in every bank", release_cycle);
      end
    join
    wait_quiet();
    for (int source = 0; source < 8; source++) begin
      $display("PROGRESS fence of source %0d done at cycle %0d, %0d cycles after its drain", source,
               u_scoreboard.last_done_edge[source], u_scoreboard.last_fence_latency[source]);
      if (u_scoreboard.last_done_edge[source] != u_scoreboard.last_done_edge[0]) begin
        fail($sformatf("fence of source %0d done at cycle %0d, source 0 at %0d", source,
                       u_scoreboard.last_done_edge[source], u_scoreboard.last_done_edge[0]));
      end
    end
    $display("FIGURE fence_latency_max %0d", u_scoreboard.fence_latency_max);
    if (u_scoreboard.fence_latency_max > FENCE_LIMIT) begin
      fail($sformatf("fence latency %0d cycles is above %0d", u_scoreboard.fence_latency_max, FENCE_LIMIT));
    end
    flush_and_check();
    case_drain_rate();
  endtask

  // Random stores, probes and fences of every scope from many sources
  task automatic random_traffic(int count, int lines, int fence_percent, int probe_percent,
                                bit sources_on_ports = 0);
    for (int i = 0; i < count; i++) begin
      int port;
      int source;
      int pick;
      while (request_queue[0].size() >= 6 && request_queue[1].size() >= 6) begin
        tick();
      end
      source = $urandom_range(0, SOURCES - 1);
      port = sources_on_ports ? source % 2 : $urandom_range(0, 1);
      if (request_queue[port].size() >= 6) begin
        port = 1 - port;
      end
      pick = $urandom_range(0, 99);
      if (pick < fence_percent) begin
        send(port, make_fence(4'(source), random_scope()));
      end else if (pick < fence_percent + probe_percent) begin
        send(port, probe($urandom_range(0, BANKS - 1), $urandom_range(0, lines - 1), $urandom_range(0, 3), source));
      end else begin
        send(port, store($urandom_range(0, BANKS - 1), $urandom_range(0, lines - 1), $urandom_range(0, 3),
                         source, random_scope()));
      end
      if (i % 1000 == 999) begin
        $display("PROGRESS cycle %0d: %0d random requests queued", now(), i + 1);
      end
    end
  endtask

  // Fence in the cycle after its store, with the store's L2 stopped
  task automatic case_fence_store_in_flight();
    request_t first;
    longint start;
    int done_before;
    int bank;
    int source;
    bank = 6;
    source = 13;
    $display("PROGRESS cycle %0d: case fence_store_in_flight", now());
    l2_mode[bank] = L2_LOW;
    first = fixed_store(bank, next_line(), 2, source, '1);
    done_before = u_scoreboard.done_count[source];
    start = now();
    send(0, first);
    send(0, make_fence(4'(source), SCOPE_DEVICE));
    tick(50);
    if (u_scoreboard.last_request_edge[source] != start + 3) begin
      fail($sformatf("fence_store_in_flight: fence sampled at cycle %0d, expected %0d",
                     u_scoreboard.last_request_edge[source], start + 3));
    end
    if (u_scoreboard.done_count[source] != done_before) begin
      fail("fence_store_in_flight: fence done while its store waited for the L2");
    end
    l2_mode[bank] = L2_READY;
    wait_fence(source, done_before, FENCE_WAIT_LIMIT, "fence_store_in_flight");
    expect_done_after(source, first, start, "fence_store_in_flight");
  endtask

  // Fence over buffered lines, then a store of its source on the other port
  task automatic case_fence_hold_then_store();
    request_t later;
    longint start;
    int done_before;
    int line;
    int source;
    source = 14;
    line = next_line();
    $display("PROGRESS cycle %0d: case fence_hold_then_store", now());
    for (int sector = 0; sector < 3; sector++) begin
      send(0, fixed_store(2, line, sector, source, '1));
    end
    wait_quiet();
    l2_mode[2] = L2_LOW;
    done_before = u_scoreboard.done_count[source];
    send(0, make_fence(4'(source), SCOPE_DEVICE));
    tick();
    later = fixed_store(5, next_line(), 0, source, '1);
    send(1, later);
    start = now();
    tick(40);
    if (u_scoreboard.done_count[source] != done_before) begin
      fail("fence_hold_then_store: fence done while its lines waited for the L2");
    end
    if (u_scoreboard.last_ack_edge[source] > start) begin
      fail("fence_hold_then_store: store acked while the fence before it waited");
    end
    l2_mode[2] = L2_READY;
    wait_fence(source, done_before, FENCE_WAIT_LIMIT, "fence_hold_then_store");
    wait_quiet();
    if (u_scoreboard.last_ack_edge[source] <= u_scoreboard.last_done_edge[source]) begin
      fail($sformatf("fence_hold_then_store: store acked at cycle %0d, the fence done at cycle %0d",
                     u_scoreboard.last_ack_edge[source], u_scoreboard.last_done_edge[source]));
    end

    // Check that the later store stays buffered
    tick(100);
    if (u_scoreboard.accepts_after(later.addr[39:5], start) != 0) begin
      fail("fence_hold_then_store: the store after the fence was drained");
    end
    if (u_scoreboard.uncovered_of(source) != 1) begin
      fail($sformatf("fence_hold_then_store: %0d stores of source %0d buffered, expected 1",
                     u_scoreboard.uncovered_of(source), source));
    end
  endtask

  // Fence of a workgroup store while another source stores to its sector every cycle
  task automatic case_fence_against_store_stream();
    for (int variant = 0; variant < 2; variant++) begin
      request_t first;
      logic [39:0] addr;
      longint start;
      int done_before;
      bit stream_stop;
      int bank;
      bank = 7;
      addr = line_address(bank, next_line(), 1);
      if (variant == 0) begin
        $display("PROGRESS cycle %0d: case fence_against_store_stream, L2 ready high", now());
      end else begin
        $display("PROGRESS cycle %0d: case fence_against_store_stream, L2 ready one cycle in 3", now());
      end
      l2_mode[bank] = variant ? L2_PERIODIC : L2_READY;
      l2_period[bank] = 3;
      first = make_store(addr, 4'd3, SCOPE_WORKGROUP, 32'h0000_0001, random_data());
      stream_stop = 0;
      fork
        begin
          while (!stream_stop) begin
            while (request_queue[1].size() < 4) begin
              send(1, make_store(addr, 4'd12, SCOPE_WORKGROUP, 32'h0000_0100, random_data()));
            end
            tick();
          end
        end
        begin
          tick(20);
          done_before = u_scoreboard.done_count[3];
          start = now();
          send(0, first);
          send(0, make_fence(4'd3, SCOPE_DEVICE));
          wait_fence(3, done_before, FENCE_WAIT_LIMIT, "fence_against_store_stream");
          stream_stop = 1;
        end
      join
      request_queue[1].delete();
      wait_quiet();
      expect_done_after(3, first, start, "fence_against_store_stream");
      l2_mode[bank] = L2_READY;
    end
  endtask

  // Wait until a bank offers any sector on its drain port
  task automatic wait_any_offer(int bank, string what, int limit = 200);
    int waited;
    waited = 0;
    while (!drain_valid[bank] && waited < limit) begin
      tick();
      waited++;
    end
    if (!drain_valid[bank]) begin
      fail($sformatf("%s: bank %0d offered nothing within %0d cycles", what, bank, limit));
    end
  endtask

  // Check that a fence waiting on a conflict record completes at D + 4
  function automatic void expect_record_fence(int source, string what);
    $display("PROGRESS %s: fence of source %0d done %0d cycles after the last sector it waited for", what, source,
             u_scoreboard.last_fence_latency[source]);
    if (u_scoreboard.last_fence_latency[source] > FENCE_LIMIT) begin
      fail($sformatf("%s: fence of source %0d done after %0d cycles, above the limit of %0d", what, source,
                     u_scoreboard.last_fence_latency[source], FENCE_LIMIT));
    end
    expect_fence_latency(source, FENCE_AFTER_DRAIN, what);
  endfunction

  // Release the records of two sweep ends in consecutive cycles
  // Line X stalls its sweep with the skid full, line A collects four records
  // of sources 1 and 2, and line B one record of source 3. The records of A
  // and B then leave with sweeps that end one cycle apart, and the device
  // fence of source 3 must still complete 4 edges after B's last sector is
  // accepted.
  task automatic case_record_release_order(int bank);
    string what;
    int line_x;
    int line_a;
    int line_b;
    int done_before;
    what = $sformatf("record_release_order on bank %0d", bank);
    $display("PROGRESS cycle %0d: case %s", now(), what);
    l2_mode[bank] = L2_LOW;
    line_x = next_line();
    line_a = next_line();
    line_b = next_line();

    // Stall the sweep of a conflict line with the skid full
    for (int sector = 0; sector < 4; sector++) begin
      send(0, fixed_store(bank, line_x, sector, 5, '1));
    end
    send(0, fixed_store(bank, line_x, 0, 6, '1));
    wait_any_offer(bank, what);
    tick(10);

    // Make four records on line A and one on line B
    for (int sector = 0; sector < 4; sector++) begin
      send(0, fixed_store(bank, line_a, sector, 1, '1));
    end
    for (int i = 0; i < 4; i++) begin
      send(0, fixed_store(bank, line_a, 0, i % 2 ? 1 : 2, '1));
    end
    send(0, fixed_store(bank, line_b, 0, 3, '1));
    send(0, fixed_store(bank, line_b, 0, 4, '1));

    // Fence source 3 while the L2 is stopped
    done_before = u_scoreboard.done_count[3];
    send(0, make_fence(4'd3, SCOPE_DEVICE));
    tick(40);
    if (u_scoreboard.done_count[3] != done_before) begin
      fail($sformatf("%s: fence of source 3 done while its record waited", what));
    end

    // Let the L2 take everything
    l2_mode[bank] = L2_READY;
    wait_fence(3, done_before, FENCE_WAIT_LIMIT, what);
    wait_quiet();
    tick(ACCEPT_WAIT);
    expect_record_fence(3, what);
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, $sformatf("%s: bank empty", what));
  endtask

  // Fence waiting on the k-th conflict record of one line
  // Sources 8 up to 10 own the line in turn before the fence's source 11,
  // and source 12 takes it last, so the record of source 11 is the k-th.
  task automatic case_record_position(int bank, int position);
    int owners[$];
    string what;
    int line;
    int done_before;
    what = $sformatf("record_position %0d on bank %0d", position, bank);
    $display("PROGRESS cycle %0d: case %s", now(), what);
    l2_mode[bank] = L2_LOW;
    line = next_line();

    // Pass the line through the sources
    for (int i = 1; i < position; i++) begin
      owners.push_back(7 + i);
    end
    owners.push_back(11);
    owners.push_back(12);
    for (int sector = 0; sector < 4; sector++) begin
      send(0, fixed_store(bank, line, sector, owners[0], '1));
    end
    for (int i = 1; i < owners.size(); i++) begin
      send(0, fixed_store(bank, line, 0, owners[i], '1));
    end

    // Fence source 11 while the L2 is stopped
    done_before = u_scoreboard.done_count[11];
    send(0, make_fence(4'd11, SCOPE_DEVICE));
    tick(40);
    if (u_scoreboard.done_count[11] != done_before) begin
      fail($sformatf("%s: fence of source 11 done while its record waited", what));
    end
    l2_mode[bank] = L2_READY;
    wait_fence(11, done_before, FENCE_WAIT_LIMIT, what);
    wait_quiet();
    tick(ACCEPT_WAIT);
    expect_record_fence(11, what);
    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, $sformatf("%s: bank empty", what));
  endtask

  // Fences of every scope
  task automatic test_fences();
    int done_before;
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_RANDOM;
      l2_ready_percent[bank] = 80;
    end

    // Mix fences into random traffic
    random_traffic(3000, 40, 20, 15);
    wait_quiet();

    // Send workgroup fences at full rate on one port
    $display("PROGRESS cycle %0d: workgroup fences at full rate", now());
    done_before = u_scoreboard.fences_done;
    for (int i = 0; i < 200; i++) begin
      while (request_queue[0].size() >= 4) begin
        tick();
      end
      send(0, make_fence(4'($urandom_range(0, 7)), SCOPE_WORKGROUP));
      send(1, store($urandom_range(0, BANKS - 1), $urandom_range(0, 40), $urandom_range(0, 3),
                    $urandom_range(8, 15), random_scope()));
    end
    wait_quiet();
    if (u_scoreboard.fences_done - done_before != 200) begin
      fail($sformatf("%0d of 200 workgroup fences completed", u_scoreboard.fences_done - done_before));
    end
    flush_and_check();

    // Keep the fences of one source in order across the ports
    // A system fence waits at the head of port 1 behind the source's device
    // fence, which waits for a drain. The workgroup fence that follows on
    // port 0 must complete after both, and two workgroup fences of one source
    // sent on the two ports must complete in different cycles.
    $display("PROGRESS cycle %0d: fences of one source across the ports", now());
    for (int round = 0; round < 12; round++) begin
      int source;
      int bank;
      int done_before;
      source = 9 + round % 4;
      bank = round % 4;
      l2_mode[bank] = L2_LOW;
      send(1, store(bank, 70, 0, source, SCOPE_WORKGROUP));
      send(1, store(bank + 4, 70, 1, source, SCOPE_DEVICE));
      wait_quiet();
      done_before = u_scoreboard.done_count[source];
      send(1, make_fence(4'(source), SCOPE_DEVICE));
      for (int filler = 0; filler < round % 4; filler++) begin
        send(1, store(bank + 4, 71, filler, 1));
      end
      send(1, make_fence(4'(source), SCOPE_SYSTEM));
      tick(round / 4 + 1);
      send(0, make_fence(4'(source), SCOPE_WORKGROUP));
      tick(30);
      if (u_scoreboard.done_count[source] != done_before) begin
        fail($sformatf("a fence of source %0d completed while its device fence waited for the L2", source));
      end
      l2_mode[bank] = L2_READY;
      wait_quiet();

      // Hold port 1 for response credits with fences of the source behind
      // a store, while the source's next fence waits on port 0
      response_credit_hold[1] = 1;
      for (int i = 0; i < RESPONSE_CREDITS; i++) begin
        send(1, store(i % BANKS, 72, i % 4, 1));
      end
      wait_quiet();
      for (int filler = 0; filler <= round % 3; filler++) begin
        send(1, store(bank + 4, 71, filler, 1));
      end
      if (round % 2 == 0) begin
        send(1, make_fence(4'(source), SCOPE_WORKGROUP));
      end else begin
        send(1, store(bank, 73, 0, source, SCOPE_WORKGROUP));
        send(1, make_fence(4'(source), SCOPE_DEVICE));
      end
      tick(4);
      send(0, make_fence(4'(source), SCOPE_WORKGROUP));
      send(0, probe(bank, 73, 0, source));
      tick(20 + round);
      response_credit_hold[1] = 0;
      wait_quiet();
    end

    // Check that a fence drains only narrower scopes while the L2 stops
    $display("PROGRESS cycle %0d: fences against scopes with the L2 stopped", now());
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_LOW;
    end
    send(0, store(2, 60, 0, 4, SCOPE_SYSTEM));
    send(0, store(5, 61, 1, 4, SCOPE_SYSTEM));
    send(1, store(3, 62, 2, 5, SCOPE_DEVICE));
    send(1, store(6, 63, 3, 5, 2'd3));
    wait_quiet();
    send(0, make_fence(4, SCOPE_DEVICE));
    send(1, make_fence(5, SCOPE_WORKGROUP));
    send(1, make_fence(5, SCOPE_DEVICE));
    wait_quiet(100);
    send(0, make_fence(4, SCOPE_SYSTEM));
    send(1, make_fence(5, SCOPE_SYSTEM));
    send(0, store(1, 64, 0, 7, SCOPE_WORKGROUP));
    send(0, make_fence(7, 2'd3));
    tick(300);

    // Only the fences of sources 5 and 7 have narrower lines to drain
    if (u_scoreboard.outstanding() != 2 || u_scoreboard.pending_fence[1][5].size() != 1 ||
        u_scoreboard.pending_fence[0][7].size() != 1) begin
      fail($sformatf("%0d fences outstanding with the L2 stopped, expected those of sources 5 and 7",
                     u_scoreboard.outstanding()));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_RANDOM;
    end
    wait_quiet();
    flush_and_check();

    // Run the directed fence cases on empty banks
    case_fence_store_in_flight();
    case_fence_hold_then_store();
    case_fence_against_store_stream();
    flush_and_check();
    for (int bank = 0; bank < BANKS; bank++) begin
      case_fence_scopes(bank);
      case_every_line(bank);
    end
    case_fence_behind_store();
    flush_and_check();

    // Release conflict records of sweeps that end together
    for (int bank = 0; bank < BANKS; bank += 3) begin
      case_record_release_order(bank);
    end
    for (int position = 1; position <= 4; position++) begin
      case_record_position((2 * position + 1) % BANKS, position);
    end
    flush_and_check();
  endtask

  // Store to the last sector of a swept line before the drain reads it
  task automatic case_record_on_freed_line();
    request_t last;
    int done_before;
    int bank;
    int line;
    bank = 2;
    line = next_line();
    $display("PROGRESS cycle %0d: case record_on_freed_line", now());
    l2_mode[bank] = L2_LOW;
    for (int sector = 0; sector < 4; sector++) begin
      send(0, fixed_store(bank, line, sector, 12, '1));
    end
    done_before = u_scoreboard.done_count[12];
    send(0, make_fence(4'd12, SCOPE_DEVICE));
    wait_offer(bank, line_address(bank, line, 0), "record_on_freed_line");
    tick(10);
    last = fixed_store(bank, line, 3, 13, 32'h0000_ff00);
    send(1, last);
    tick(15);
    l2_mode[bank] = L2_READY;
    wait_fence(12, done_before, FENCE_WAIT_LIMIT, "record_on_freed_line");
    wait_quiet();
    wait_l2(last, 50, "record_on_freed_line");
    tick(20);
    expect_status(bank, 32'h0000_043f, 32'h0000_0400, "record_on_freed_line: line freed with its records");
  endtask

  // Make a record of the new owner while the conflict line is swept
  task automatic case_conflict_during_sweep();
    request_t first;
    request_t other;
    request_t other_again;
    request_t first_again;
    longint offered;
    int done_before;
    int bank;
    int line;
    bank = 5;
    line = next_line();
    $display("PROGRESS cycle %0d: case conflict_during_sweep", now());
    l2_mode[bank] = L2_LOW;
    first = fixed_store(bank, line, 0, 10, 32'h0000_0001);
    other = fixed_store(bank, line, 0, 11, 32'h0000_0002);
    send(0, first);
    send(0, other);
    wait_offer(bank, first.addr, "conflict_during_sweep");
    offered = now();
    other_again = other;
    other_again.data = ~other.data;
    first_again = first;
    first_again.data = ~first.data;
    send(0, other_again);
    send(0, first_again);
    tick(15);
    done_before = u_scoreboard.done_count[11];
    l2_mode[bank] = L2_READY;
    send(1, make_fence(4'd11, SCOPE_DEVICE));
    wait_fence(11, done_before, FENCE_WAIT_LIMIT, "conflict_during_sweep");
    expect_done_after(11, other_again, offered, "conflict_during_sweep");
    wait_l2(first_again, 200, "conflict_during_sweep");
  endtask

  // Store to another sector of a line in the cycle in which its sweep ends
  // The store is sent so that it is matched 5 edges later, and L2 ready is
  // raised for the line's only sector at offsets of -2 to 2 from that match.
  task automatic case_store_at_sweep_end();
    int hits;
    hits = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      request_t first;
      request_t hit;
      longint start;
      longint match_edge;
      int done_first;
      int done_hit;
      int bank;
      int line;
      bank = 6;
      line = next_line();
      $display("PROGRESS cycle %0d: case store_at_sweep_end, last handshake %0d cycles after the match", now(), offset);
      l2_mode[bank] = L2_LOW;
      first = fixed_store(bank, line, 0, 14, '1);
      done_first = u_scoreboard.done_count[14];
      send(0, first);
      send(0, make_fence(4'd14, SCOPE_DEVICE));
      wait_offer(bank, first.addr, "store_at_sweep_end");
      tick(5);
      hit = fixed_store(bank, line, 1, 15, 32'h0f0f_0f0f);
      send(1, hit);
      tick(3 + offset);
      accept_one(bank);
      tick();
      tick(12);
      match_edge = u_scoreboard.last_ack_edge[15] - (PORT_LATENCY - 3);
      $display("PROGRESS store_at_sweep_end: store matched %0d cycles after the last handshake", match_edge -
               u_scoreboard.last_accept(first.addr[39:5]));
      if (match_edge == u_scoreboard.last_accept(first.addr[39:5])) begin
        hits++;
      end

      // Check that the line kept the store, then release both sources
      start = now();
      send(1, probe(bank, line, 1, 15));
      tick(12);
      expect_probe_holds(15, hit, start, "store_at_sweep_end");
      l2_mode[bank] = L2_READY;
      done_hit = u_scoreboard.done_count[15];
      send(1, make_fence(4'd15, SCOPE_DEVICE));
      wait_fence(15, done_hit, FENCE_WAIT_LIMIT, "store_at_sweep_end");
      wait_fence(14, done_first, FENCE_WAIT_LIMIT, "store_at_sweep_end");
      expect_done_after(15, hit, start - 20, "store_at_sweep_end");
      wait_l2(hit, 20, "store_at_sweep_end");
    end
    if (hits == 0) begin
      fail("store_at_sweep_end: no store was matched in the cycle of the sweep's last handshake");
    end
  endtask

  // Sweep a line with a conflict on it while the L2 takes one sector in 3 cycles
  task automatic case_sweep_end_waits_for_l2();
    request_t stores[$];
    longint start;
    longint last_edge;
    int done_before;
    int bank;
    int line;
    bank = 3;
    line = next_line();
    $display("PROGRESS cycle %0d: case sweep_end_waits_for_l2", now());
    l2_mode[bank] = L2_LOW;
    stores.push_back(fixed_store(bank, line, 0, 9, 32'h0000_00ff));
    stores.push_back(fixed_store(bank, line, 0, 9, 32'h0000_ff00));
    stores.push_back(fixed_store(bank, line, 1, 9, '1));
    stores.push_back(fixed_store(bank, line, 2, 9, '1));
    start = now();
    foreach (stores[i]) begin
      send(0, stores[i]);
    end
    done_before = u_scoreboard.done_count[9];
    send(0, make_fence(4'd9, SCOPE_DEVICE));
    tick(6);
    send(1, fixed_store(bank, line, 0, 8, 32'h00ff_0000));
    tick(60);
    if (u_scoreboard.done_count[9] != done_before) begin
      fail("sweep_end_waits_for_l2: fence done with its sweep stopped at the L2");
    end
    l2_mode[bank] = L2_PERIODIC;
    l2_period[bank] = 3;
    wait_fence(9, done_before, FENCE_WAIT_LIMIT, "sweep_end_waits_for_l2");
    last_edge = -1;
    foreach (stores[i]) begin
      longint accept_edge;
      accept_edge = u_scoreboard.accepted_with(stores[i].addr[39:5], stores[i].mask, stores[i].data, start);
      if (accept_edge < 0 || accept_edge >= u_scoreboard.last_done_edge[9]) begin
        fail($sformatf("sweep_end_waits_for_l2: fence done at cycle %0d, store %0d of its line taken at cycle %0d",
                       u_scoreboard.last_done_edge[9], i, accept_edge));
      end
      if (accept_edge > last_edge) begin
        last_edge = accept_edge;
      end
    end
    $display("PROGRESS sweep_end_waits_for_l2: fence done %0d cycles after the L2 took the last sector",
             u_scoreboard.last_done_edge[9] - last_edge);
    l2_mode[bank] = L2_READY;
    wait_quiet();
  endtask

  // Sources sharing lines and banks
  task automatic test_sharing();
    int answered[2];
    int done_before;
    longint fence_cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_READY;
    end

    // Two sources on one line, with its bank's L2 stopped
    $display("PROGRESS cycle %0d: two sources on one line", now());
    for (int round = 0; round < 6; round++) begin
      int bank;
      int first;
      int second;
      bank = round % BANKS;
      first = 2 * round;
      second = 2 * round + 1;
      l2_mode[bank] = L2_LOW;
      send(0, store(bank, 20 + round, 1, first, round % 2 ? SCOPE_DEVICE : SCOPE_WORKGROUP));
      send(1, store(bank, 20 + round, 1, second, SCOPE_WORKGROUP));
      send(1, store(bank, 20 + round, 2, second, SCOPE_WORKGROUP));
      send(0, probe(bank, 20 + round, 1, first));
      send(1, probe(bank, 20 + round, 1, second));
      send(0, make_fence(4'(first), SCOPE_SYSTEM));
      send(1, make_fence(4'(second), SCOPE_DEVICE));
      tick(80);
      if (u_scoreboard.pending_fence[0][first].size() != 1) begin
        fail($sformatf("fence of the line's first owner %0d did not wait for the drain", first));
      end
      l2_mode[bank] = L2_RANDOM;
      wait_quiet();
    end

    // Three sources taking a line in turn
    for (int turn = 0; turn < 30; turn++) begin
      send(turn % 2, store(4, 30, turn % 4, 3 * (turn % 3) + 1, random_scope()));
      if (turn % 5 == 4) begin
        send(turn % 2, probe(4, 30, turn % 4, 3 * (turn % 3) + 1));
      end
    end
    wait_quiet();

    // Both ports on one bank
    $display("PROGRESS cycle %0d: both ports on one bank", now());
    answered[0] = u_scoreboard.responses_seen[0];
    answered[1] = u_scoreboard.responses_seen[1];
    for (int i = 0; i < 200; i++) begin
      while (request_queue[0].size() >= 4 || request_queue[1].size() >= 4) begin
        tick();
      end
      for (int port = 0; port < 2; port++) begin
        if ($urandom_range(0, 3) == 0) begin
          send(port, probe(6, 40 + $urandom_range(0, 3), $urandom_range(0, 3), 8 * port + $urandom_range(0, 7)));
        end else begin
          send(port, store(6, 40 + $urandom_range(0, 3), $urandom_range(0, 3), 8 * port + $urandom_range(0, 7)));
        end
      end
    end
    tick(150);
    answered[0] = u_scoreboard.responses_seen[0] - answered[0];
    answered[1] = u_scoreboard.responses_seen[1] - answered[1];
    $display("PROGRESS both ports on bank 6: %0d and %0d answered in 150 cycles", answered[0], answered[1]);
    if (answered[0] < 50 || answered[1] < 50 || answered[0] + answered[1] < 130) begin
      fail($sformatf("both ports on one bank answered %0d and %0d in 150 cycles", answered[0], answered[1]));
    end
    wait_quiet();

    // Two sources storing to one line in turn while a third source's fence waits
    $display("PROGRESS cycle %0d: fence against repeated conflicts", now());
    for (int line = 0; line < 4; line++) begin
      send(0, store(3, 50 + line, line, 2, SCOPE_WORKGROUP));
    end
    wait_quiet();
    done_before = u_scoreboard.done_count[2];
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          send(1, store(3, 55, i % 4, (i % 2) ? 7 : 6, SCOPE_WORKGROUP));
          tick(2);
          if (i == 10) begin
            send(0, make_fence(2, SCOPE_DEVICE));
            fence_cycle = now();
          end
        end
      end
    join
    if (u_scoreboard.done_count[2] == done_before) begin
      fail("fence behind repeated conflicts did not complete while they ran");
    end else begin
      $display("PROGRESS fence behind repeated conflicts done %0d cycles after it was sent",
               u_scoreboard.last_done_edge[2] - fence_cycle);
    end
    wait_quiet();

    // Share a few lines among every source
    $display("PROGRESS cycle %0d: every source on a few lines", now());
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_STRETCHES;
      l2_low_cycles[bank] = 60;
      l2_high_cycles[bank] = 60;
      l2_ready_percent[bank] = 80;
    end
    random_traffic(2500, 3, 10, 25);
    wait_quiet(10000);
    flush_and_check();

    // Run the directed sharing cases on empty banks
    case_record_on_freed_line();
    case_conflict_during_sweep();
    case_store_at_sweep_end();
    case_sweep_end_waits_for_l2();
    flush_and_check();
    for (int bank = 0; bank < BANKS; bank++) begin
      case_conflict_release(bank);
      case_every_record(bank);
      case_conflict_rotation(bank);
    end
    case_record_owners(2);
    expect_drained_status();
  endtask

  // A full bank and its store-hold
  task automatic test_holds();
    logic [31:0] status;
    int acked;
    int answered;
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_READY;
    end

    // Fill bank 5 with background draining off
    $display("PROGRESS cycle %0d: filling bank 5", now());
    set_control(5, 63, 1'b0);
    acked = u_scoreboard.responses_seen[0];
    for (int line = 0; line < 40; line++) begin
      send(0, store(5, line, line % 4, 2, SCOPE_WORKGROUP));
    end
    tick(200);
    acked = u_scoreboard.responses_seen[0] - acked;
    $display("PROGRESS bank 5 took %0d of 40 stores", acked);
    if (acked > LINES || acked < LINES - 10) begin
      fail($sformatf("bank 5 took %0d stores to new lines before holding", acked));
    end
    expect_status(5, 32'h0000_013f, 32'h0000_0100 | 32'(acked), "store-hold with the bank full");

    // Check that probes to the held bank and stores to others go on
    answered = u_scoreboard.responses_seen[1];
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) begin
        send(1, probe(5, i % 8, i % 4, 9));
      end else begin
        send(1, store(i % 5, 70, i % 4, 10));
      end
    end
    tick(100);
    if (u_scoreboard.responses_seen[1] - answered != 40) begin
      fail($sformatf("port 1 answered %0d of 40 requests while bank 5 held stores",
                     u_scoreboard.responses_seen[1] - answered));
    end

    // Release the bank through its watermark
    set_control(5, WATERMARK_RESET, 1'b0);
    wait_quiet();
    expect_status(5, 32'h0000_013f, 32'(WATERMARK_RESET), "bank drained to its watermark");

    // Fill the conflict records with the L2 stopped
    $display("PROGRESS cycle %0d: filling the conflict records of bank 1", now());
    set_control(1, 63, 1'b0);
    l2_mode[1] = L2_LOW;
    for (int line = 0; line < 24; line++) begin
      send(0, store(1, 80 + line, 0, 3, SCOPE_WORKGROUP));
      send(1, store(1, 80 + line, 0, 11, SCOPE_DEVICE));
    end
    tick(300);
    expect_status(1, 32'h0000_0100, 32'h0000_0100, "store-hold with the conflict records full");
    l2_mode[1] = L2_RANDOM;
    set_control(1, WATERMARK_RESET, 1'b0);
    wait_quiet();

    // Run traffic against banks kept near their hold point
    // The watermark stays below the hold point, as the interface requires,
    // and long stretches of L2 ready low carry the banks up to it.
    $display("PROGRESS cycle %0d: traffic near the hold point", now());
    set_control_all(LINES - 10, 1'b0);
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_STRETCHES;
      l2_low_cycles[bank] = 100;
      l2_high_cycles[bank] = 100;
      l2_ready_percent[bank] = 90;
    end
    random_traffic(2500, 64, 4, 20);
    wait_quiet(20000);
    flush_and_check();

    // Drain every bank by its watermark in allocation order
    for (int bank = 0; bank < BANKS; bank++) begin
      case_allocation_order(bank);
    end

    // Drain every bank by age after reusing freed lines
    for (int bank = 0; bank < BANKS; bank++) begin
      case_age_reuse(bank);
    end
    expect_drained_status();
  endtask

  // Probe a sector while its fence's drain waits for the L2
  task automatic case_probe_while_draining();
    request_t first;
    longint start;
    int done_before;
    int bank;
    int line;
    bank = 4;
    line = next_line();
    $display("PROGRESS cycle %0d: case probe_while_draining", now());
    l2_mode[bank] = L2_LOW;
    first = fixed_store(bank, line, 1, 3, 32'h00ff_ff00);
    done_before = u_scoreboard.done_count[3];
    send(0, first);
    send(0, make_fence(4'd3, SCOPE_DEVICE));
    wait_offer(bank, first.addr, "probe_while_draining");
    start = now();
    for (int i = 0; i < 3; i++) begin
      send(1, probe(bank, line, 1, 9));
      tick(4);
    end
    tick(20);
    expect_probe_holds(9, first, start, "probe_while_draining");
    if (u_scoreboard.done_count[3] != done_before) begin
      fail("probe_while_draining: fence done while its sector waited on the drain port");
    end
    l2_mode[bank] = L2_READY;
    wait_fence(3, done_before, FENCE_WAIT_LIMIT, "probe_while_draining");
    expect_done_after(3, first, start, "probe_while_draining");
  endtask

  // Store again to a conflict line's sector while it waits on the drain port
  task automatic case_rewrite_during_drain();
    request_t first;
    request_t other;
    request_t again;
    longint start;
    int copies;
    int bank;
    int line;
    bank = 1;
    line = next_line();
    $display("PROGRESS cycle %0d: case rewrite_during_drain", now());
    l2_mode[bank] = L2_LOW;
    first = fixed_store(bank, line, 2, 5, 32'h0000_0001);
    other = fixed_store(bank, line, 2, 6, 32'h0000_0002);
    send(0, first);
    send(0, other);
    wait_offer(bank, first.addr, "rewrite_during_drain");
    start = now();
    again = first;
    again.data = ~first.data;
    send(0, again);
    tick(15);
    l2_mode[bank] = L2_READY;
    wait_l2(again, 200, "rewrite_during_drain");
    wait_l2(other, 10, "rewrite_during_drain");
    copies = u_scoreboard.accepts_after(first.addr[39:5], start);
    $display("PROGRESS rewrite_during_drain: the L2 took %0d copies of the sector", copies);
    if (copies < 2) begin
      fail("rewrite_during_drain: sector not sent again after its first handshake");
    end
    if (u_scoreboard.accepted_with(first.addr[39:5], first.mask, first.data, start) < 0) begin
      fail("rewrite_during_drain: first copy did not carry the store read before the rewrite");
    end
  endtask

  // Push a conflict line's first drain read into the cycle of a store write
  // The probes take the read port from the drain, and the second store of the
  // line's new owner follows them, so one of the variants puts its SRAM write
  // in the cycle of the delayed drain read.
  task automatic case_drain_read_meets_write();
    int carried;
    carried = 0;
    for (int variant = 0; variant < 12; variant++) begin
      request_t first;
      request_t second;
      request_t third;
      longint start;
      longint first_accept;
      int probes;
      int gap;
      int line;
      int done_before;
      int bank;
      bank = 7;
      probes = variant % 4;
      gap = variant / 4;
      line = next_line();
      if (variant == 0) begin
        $display("PROGRESS cycle %0d: case drain_read_meets_write, 0 to 3 probes and 0 to 2 idle cycles", now());
      end
      first = fixed_store(bank, line, 1, 1, '1);
      second = fixed_store(bank, line, 1, 2, '1);
      third = fixed_store(bank, line, 1, 2, '1);
      send(0, first);
      send(0, second);
      for (int i = 0; i < probes; i++) begin
        send(0, probe(bank, line, 1, 3));
      end
      tick(2 + probes + gap);
      send(0, third);
      start = now();
      wait_quiet();
      tick(ACCEPT_WAIT);
      first_accept = u_scoreboard.accepted_with(first.addr[39:5], 32'h0, 256'h0, start);
      if (first_accept >= 0 && first_accept == u_scoreboard.accepted_with(first.addr[39:5], third.mask, third.data,
                                                                           start)) begin
        carried++;
      end

      // Release the line's new owner and check the L2
      done_before = u_scoreboard.done_count[2];
      send(0, make_fence(4'd2, SCOPE_DEVICE));
      wait_fence(2, done_before, FENCE_WAIT_LIMIT, "drain_read_meets_write");
      wait_l2(third, 20, $sformatf("drain_read_meets_write with %0d probes and %0d idle cycles", probes, gap));
    end
    $display("PROGRESS drain_read_meets_write: the first copy carried the last store in %0d of 12 variants", carried);
    if (carried == 0) begin
      fail("drain_read_meets_write: no drain read waited for the store write in its cycle");
    end
  endtask

  // Store to a fence-marked line's sector around the cycle of its drain read
  // The store is sent at a range of offsets from the fence, measured from the
  // cycle in which the drain offers the sector when nothing meets it.
  task automatic case_store_in_read_cycle();
    request_t first;
    longint start;
    int delay;
    int done_before;
    int bank;
    bank = 0;
    $display("PROGRESS cycle %0d: case store_in_read_cycle", now());

    // Measure the drain's offer after a fence
    first = fixed_store(bank, next_line(), 2, 4, '1);
    send(0, first);
    wait_quiet();
    done_before = u_scoreboard.done_count[4];
    start = now();
    send(0, make_fence(4'd4, SCOPE_DEVICE));
    wait_offer(bank, first.addr, "store_in_read_cycle");
    delay = int'(now() - start);
    wait_fence(4, done_before, FENCE_WAIT_LIMIT, "store_in_read_cycle");
    $display("PROGRESS store_in_read_cycle: the drain offers the sector %0d cycles after the fence is sent", delay);

    // Send the other source's store at each offset
    for (int offset = (delay > 10 ? delay - 10 : 0); offset <= delay - 2; offset++) begin
      request_t hit;
      longint match_edge;
      longint first_accept;
      int line;
      line = next_line();
      first = fixed_store(bank, line, 2, 4, '1);
      hit = fixed_store(bank, line, 2, 5, 32'h00ff_00ff);
      send(0, first);
      wait_quiet();
      done_before = u_scoreboard.done_count[4];
      start = now();
      send(0, make_fence(4'd4, SCOPE_DEVICE));
      tick(offset);
      send(1, hit);
      wait_quiet();
      match_edge = u_scoreboard.last_ack_edge[5] - (PORT_LATENCY - 3);
      first_accept = u_scoreboard.accepted_with(first.addr[39:5], 32'h0, 256'h0, start);
      $display("PROGRESS store_in_read_cycle: store matched %0d cycles after the fence, taken %0d cycles later",
               match_edge - start, first_accept - match_edge);
      if (u_scoreboard.done_count[4] == done_before) begin
        fail("store_in_read_cycle: fence not done");
      end

      // Expect the conflict line drained again, or release a store that found the line freed
      if (first_accept < 0 || match_edge > first_accept) begin
        done_before = u_scoreboard.done_count[5];
        send(1, make_fence(4'd5, SCOPE_DEVICE));
        wait_fence(5, done_before, FENCE_WAIT_LIMIT, "store_in_read_cycle");
      end
      wait_l2(hit, 200, "store_in_read_cycle");
    end
  endtask

  // Store to a sector in drain in the cycle in which the L2 takes it
  // The store is sent so that it is matched 5 edges later, and L2 ready is
  // raised for one edge at offsets of -2 to 2 from that match.
  task automatic case_store_in_accept_cycle();
    int hits;
    hits = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      request_t other;
      request_t first;
      request_t again;
      longint start;
      longint match_edge;
      int done_before;
      int bank;
      int line;
      bank = 3;
      line = next_line();
      $display("PROGRESS cycle %0d: case store_in_accept_cycle, handshake %0d cycles after the match", now(), offset);
      l2_mode[bank] = L2_LOW;
      other = fixed_store(bank, line, 0, 7, 32'h0000_0002);
      first = fixed_store(bank, line, 0, 6, 32'h0000_0001);
      send(0, other);
      send(0, first);
      wait_offer(bank, first.addr, "store_in_accept_cycle");
      tick(5);
      again = first;
      again.data = ~first.data;
      send(0, again);
      tick(3 + offset);
      accept_one(bank);
      tick();
      tick(12);
      match_edge = u_scoreboard.last_ack_edge[6] - (PORT_LATENCY - 3);
      $display("PROGRESS store_in_accept_cycle: store matched %0d cycles after the L2 took the sector", match_edge -
               u_scoreboard.last_accept(first.addr[39:5]));
      if (match_edge == u_scoreboard.last_accept(first.addr[39:5])) begin
        hits++;
      end

      // Probe the sector, then release the source and check the L2
      start = now();
      send(1, probe(bank, line, 0, 7));
      tick(12);
      expect_probe_holds(7, again, start, "store_in_accept_cycle");
      l2_mode[bank] = L2_READY;
      done_before = u_scoreboard.done_count[6];
      send(0, make_fence(4'd6, SCOPE_DEVICE));
      wait_fence(6, done_before, FENCE_WAIT_LIMIT, "store_in_accept_cycle");
      wait_l2(again, 20, "store_in_accept_cycle");
    end
    if (hits == 0) begin
      fail("store_in_accept_cycle: no store was matched in the cycle of its sector's handshake");
    end
  endtask

  // Store a sector again after the L2 took its first copy, while the second copy is read
  // The second store is matched 1 to 5 edges after the first handshake, so it
  // meets the second sweep before, in and after its read of the sector.
  task automatic case_two_copies_in_drain();
    for (int offset = 0; offset <= 4; offset++) begin
      request_t first;
      request_t other;
      request_t again;
      longint accept_edge;
      longint match_edge;
      int done_first;
      int done_other;
      int bank;
      bank = 5;
      $display("PROGRESS cycle %0d: case two_copies_in_drain, store %0d cycles after the first handshake", now(),
               offset + 1);
      l2_mode[bank] = L2_LOW;
      first = fixed_store(bank, next_line(), 0, 8, 32'h0000_00ff);
      done_first = u_scoreboard.done_count[8];
      send(0, first);
      send(0, make_fence(4'd8, SCOPE_DEVICE));
      wait_offer(bank, first.addr, "two_copies_in_drain");

      // Make a conflict on the sector in drain
      other = make_store(first.addr, 4'd9, SCOPE_WORKGROUP, 32'h0000_ff00, random_data());
      send(1, other);
      tick(12);

      // Let the L2 take one copy and store again around the second read
      again = other;
      again.data = ~other.data;
      accept_edge = now() + 6;
      fork
        begin
          tick(4);
          accept_one(bank);
        end
        begin
          tick(2 + offset);
          send(1, again);
        end
      join
      while (now() < accept_edge) begin
        tick();
      end
      if (u_scoreboard.last_accept(first.addr[39:5]) != accept_edge) begin
        fail("two_copies_in_drain: the L2 did not take the first copy");
      end
      tick(20);
      match_edge = u_scoreboard.last_ack_edge[9] - (PORT_LATENCY - 3);
      $display("PROGRESS two_copies_in_drain: store matched %0d cycles after the first handshake",
               match_edge - accept_edge);
      l2_mode[bank] = L2_READY;
      done_other = u_scoreboard.done_count[9];
      send(1, make_fence(4'd9, SCOPE_DEVICE));
      wait_fence(9, done_other, FENCE_WAIT_LIMIT, "two_copies_in_drain");
      wait_fence(8, done_first, FENCE_WAIT_LIMIT, "two_copies_in_drain");
      wait_l2(again, 20, "two_copies_in_drain");
      $display("PROGRESS two_copies_in_drain: the L2 took %0d copies after the first",
               u_scoreboard.accepts_after(first.addr[39:5], accept_edge));
    end
  endtask

  // Long stretches of L2 ready low against stores and probes to draining lines
  task automatic test_backpressure();
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_STRETCHES;
      l2_ready_percent[bank] = 70;
      l2_low_cycles[bank] = 300;
      l2_high_cycles[bank] = 60;
    end
    set_control_all(0, 1'b0);
    $display("PROGRESS cycle %0d: stores and probes to draining lines", now());
    for (int i = 0; i < 4000; i++) begin
      int port;
      int bank;
      while (request_queue[0].size() >= 4 && request_queue[1].size() >= 4) begin
        tick();
      end
      port = (request_queue[0].size() < request_queue[1].size()) ? 0 : 1;
      bank = $urandom_range(0, BANKS - 1);
      if ($urandom_range(0, 99) < 40) begin
        send(port, probe(bank, $urandom_range(0, 2), $urandom_range(0, 3), $urandom_range(0, 15)));
      end else begin
        send(port, store(bank, $urandom_range(0, 1), $urandom_range(0, 3), $urandom_range(0, 15), random_scope()));
      end
      if ($urandom_range(0, 199) == 0) begin
        send(port, make_fence(4'($urandom_range(0, 15)), random_scope()));
      end
      if (i % 1000 == 999) begin
        $display("PROGRESS cycle %0d: %0d requests queued", now(), i + 1);
      end
    end
    wait_quiet(20000);
    flush_and_check();

    // Run the directed drain cases on empty banks
    case_probe_while_draining();
    case_rewrite_during_drain();
    case_drain_read_meets_write();
    case_store_in_read_cycle();
    case_store_in_accept_cycle();
    case_two_copies_in_drain();
    flush_and_check();
  endtask

  // Response credit starvation and recovery
  task automatic test_credits();
    int answered;
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_READY;
    end

    // Use up the credits of port 0 and keep them
    $display("PROGRESS cycle %0d: starving port 0 of response credits", now());
    send(0, store(2, 10, 0, 4, SCOPE_WORKGROUP));
    wait_quiet();
    tick(10);
    response_credit_hold[0] = 1;
    if (u_scoreboard.response_credit_balance[0] != RESPONSE_CREDITS) begin
      fail($sformatf("port 0 holds %0d response credits when idle, the crossbar granted %0d",
                     u_scoreboard.response_credit_balance[0], RESPONSE_CREDITS));
    end
    for (int i = 0; i < RESPONSE_CREDITS; i++) begin
      send(0, store(i % BANKS, 11, i % 4, 1));
    end
    wait_quiet();

    // Check that a fence needs no credit
    send(0, make_fence(4, SCOPE_DEVICE));
    wait_quiet(200);

    // Check that stores and probes wait for credit
    answered = u_scoreboard.responses_seen[0];
    for (int i = 0; i < 20; i++) begin
      send(0, (i % 3 == 0) ? probe(i % BANKS, 11, i % 4, 2) : store(i % BANKS, 12, i % 4, 2));
      send(1, store(i % BANKS, 13, i % 4, 9));
    end
    tick(200);
    if (u_scoreboard.responses_seen[0] != answered) begin
      fail("port 0 answered without response credits");
    end
    response_credit_hold[0] = 0;
    wait_quiet();

    // Return credits slowly on both ports
    $display("PROGRESS cycle %0d: slow response credits", now());
    response_credit_gap[0] = 5;
    response_credit_gap[1] = 9;
    random_traffic(600, 30, 5, 30);
    wait_quiet(20000);
    response_credit_gap[0] = 0;
    response_credit_gap[1] = 0;

    // Starve both ports in mid-traffic and recover
    $display("PROGRESS cycle %0d: starving both ports in mid-traffic", now());
    fork
      random_traffic(1500, 30, 5, 30);
      begin
        for (int round = 0; round < 4; round++) begin
          tick(150);
          response_credit_hold[round % 2] = 1;
          tick(100);
          response_credit_hold[round % 2] = 0;
        end
      end
      begin
        for (int round = 0; round < 3; round++) begin
          tick(220);
          request_pause[round % 2] = 1;
          tick(60);
          request_pause[round % 2] = 0;
        end
      end
    join
    wait_quiet();

    // Grant the most response credits that the interface allows
    $display("PROGRESS cycle %0d: %0d response credits after a core reset", now(), RESPONSE_CREDITS_MAX);
    response_credit_grant[0] = RESPONSE_CREDITS_MAX;
    response_credit_grant[1] = RESPONSE_CREDITS_MAX;
    reset_pulse(1, 0, 40.0);
    tick(30);
    check_initial_credits();
    fork
      random_traffic(1000, 30, 5, 30);
      begin
        for (int round = 0; round < 3; round++) begin
          tick(200);
          response_credit_hold[round % 2] = 1;
          tick(80);
          response_credit_hold[round % 2] = 0;
        end
      end
    join
    wait_quiet();
    tick(2 * RESPONSE_CREDITS_MAX);
    for (int port = 0; port < 2; port++) begin
      if (u_scoreboard.response_credit_balance[port] != RESPONSE_CREDITS_MAX) begin
        fail($sformatf("port %0d holds %0d response credits when idle, the crossbar granted %0d", port,
                       u_scoreboard.response_credit_balance[port], RESPONSE_CREDITS_MAX));
      end
    end
    flush_and_check();
  endtask

  // Hold a store on a port without response credits and probe its sector from the other port
  task automatic case_order_probe_across_ports();
    request_t first;
    longint start;
    int bank;
    int line;
    bank = 2;
    line = next_line();
    $display("PROGRESS cycle %0d: case order_probe_across_ports", now());
    l2_mode[bank] = L2_LOW;

    // Use up the response credits of port 1
    response_credit_hold[1] = 1;
    for (int i = 0; i < response_credit_grant[1]; i++) begin
      send(1, fixed_store(i % BANKS, next_line(), i % 4, 1, '1));
    end
    wait_quiet();

    // Store on port 1 and probe the sector on port 0 in the next cycle
    first = fixed_store(bank, line, 1, 5, 32'hff00_ff0f);
    send(1, first);
    tick();
    send(0, probe(bank, line, 1, 5));
    start = now();
    tick(60);
    if (u_scoreboard.last_probe_edge[5] > start) begin
      fail("order_probe_across_ports: probe answered while its store waited on the other port");
    end
    response_credit_hold[1] = 0;
    wait_quiet();
    expect_probe_holds(5, first, start, "order_probe_across_ports");
    l2_mode[bank] = L2_READY;
  endtask

  // Per-source order across ports while banks hold and the L2 is stopped
  task automatic test_order();
    logic [39:0] address;
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_LOW;
    end

    // Block port 1 behind a full bank, with a store of source 5 in its queue
    $display("PROGRESS cycle %0d: source 5 split across a held port", now());
    set_control(7, 63, 1'b0);
    for (int line = 0; line < LINES + 1; line++) begin
      send(1, store(7, line, 0, 1));
    end
    send(1, store(2, 90, 1, 5, SCOPE_WORKGROUP));
    tick(150);
    if (request_queue[1].size() > 0 || u_scoreboard.expected_response[1].size() == 0) begin
      fail("port 1 is not held with the store of source 5 in its queue");
    end
    send(0, make_fence(5, SCOPE_DEVICE));
    send(0, probe(2, 90, 1, 5));
    send(0, store(2, 90, 1, 5, SCOPE_DEVICE));
    send(0, probe(3, 91, 0, 6));
    tick(200);
    if (u_scoreboard.pending_fence[0][5].size() != 1) begin
      fail("fence of source 5 did not wait for its store on the other port");
    end
    set_control(7, WATERMARK_RESET, 1'b0);
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_RANDOM;
      l2_ready_percent[bank] = 50;
    end
    wait_quiet();

    // Alternate every source between the ports with held banks and a stalling L2
    $display("PROGRESS cycle %0d: sources alternating ports", now());
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_STRETCHES;
      l2_low_cycles[bank] = 150;
      l2_high_cycles[bank] = 80;
      l2_ready_percent[bank] = 80;
    end
    fork
      random_traffic(3000, 36, 12, 25);
      begin
        for (int round = 0; round < 4; round++) begin
          tick(300);
          set_control(round % BANKS, 63, 1'b0);
          tick(300);
          set_control(round % BANKS, WATERMARK_RESET, 1'b0);
        end
      end
    join
    wait_quiet(20000);
    flush_and_check();

    // Run the directed order case on empty banks
    case_order_probe_across_ports();
    flush_and_check();
  endtask

  // Read STATUS of one bank several times in a row and look for drain-wait
  task automatic poll_drain_wait(int bank, int reads, output bit seen);
    ring_packet_t packets[$];
    logic [31:0] data[$];
    int lost;
    for (int i = 0; i < reads; i++) begin
      ring_packet_t packet;
      packet.write = 1'b0;
      packet.node = 4'(bank);
      packet.addr = REG_STATUS;
      packet.data = $urandom();
      packets.push_back(packet);
    end
    u_ring.transact_batch(packets, data, lost);
    seen = 0;
    foreach (data[i]) begin
      if (data[i][9]) begin
        seen = 1;
      end
    end
  endtask

  // Fence a line while another source probes its bank from both ports every cycle
  // The probes go to sectors that still hold buffered stores, so each takes the
  // read port. After the fence, the bank is filled and flushed under the same
  // probes until a STATUS read catches the single-cycle drain-wait bit.
  task automatic case_probe_flood();
    logic [39:0] targets[$];
    bit flood_stop;
    bit seen;
    longint start;
    int done_before;
    int bank;
    int line;
    bank = 5;
    line = next_line();
    $display("PROGRESS cycle %0d: case probe_flood", now());
    set_control(bank, 63, 1'b0);
    for (int sector = 0; sector < 4; sector++) begin
      send(0, fixed_store(bank, line, sector, 4, '1));
      targets.push_back(line_address(bank, line, sector));
    end
    wait_quiet();
    flood_stop = 0;
    seen = 0;
    fork
      begin
        while (!flood_stop) begin
          for (int port = 0; port < 2; port++) begin
            while (request_queue[port].size() < 4) begin
              logic [39:0] target;
              target = targets[$urandom_range(0, targets.size() - 1)];
              for (int pick = 0; pick < 8 && !u_scoreboard.sector_buffered(target[39:5]); pick++) begin
                target = targets[$urandom_range(0, targets.size() - 1)];
              end
              send(port, make_probe(target, 4'd11));
            end
          end
          tick();
        end
      end
      begin
        tick(20);
        done_before = u_scoreboard.done_count[4];
        start = now();
        send(0, make_fence(4'd4, SCOPE_DEVICE));
        wait_fence(4, done_before, FENCE_WAIT_LIMIT, "probe_flood");
        $display("PROGRESS probe_flood: fence done %0d cycles after it was sent",
                 u_scoreboard.last_done_edge[4] - start);

        // Fill the bank and flush it under the probes
        for (int round = 0; round < 6 && !seen; round++) begin
          int first;
          first = next_line();
          case_line += 20;
          targets.delete();
          for (int i = 0; i < 20; i++) begin
            for (int sector = 0; sector < 4; sector++) begin
              send(1, fixed_store(bank, first + i, sector, 6, '1));
              targets.push_back(line_address(bank, first + i, sector));
            end
          end
          while (request_queue[1].size() > 4) begin
            tick();
          end
          set_control(bank, 63, 1'b1);
          for (int poll = 0; poll < 40 && !seen && u_scoreboard.uncovered_of(6) > 0; poll++) begin
            poll_drain_wait(bank, 8, seen);
          end
          set_control(bank, 63, 1'b0);
              if (seen) begin
            $display("PROGRESS probe_flood: flush %0d showed drain-wait in STATUS", round);
          end
        end
        flood_stop = 1;
      end
    join
    request_queue[0].delete();
    request_queue[1].delete();
    wait_quiet();
    if (!seen) begin
      fail($sformatf("probe_flood: STATUS of bank %0d never showed drain-wait", bank));
    end
    set_control(bank, WATERMARK_RESET, 1'b0);
  endtask

  // Drain a fenced line under a probe every cycle
  // The probes read a buffered sector of another line, so each takes the read
  // port and refuses the drain. Drain-wait is registered at the edge that
  // ends the fourth refused cycle, and the free cycle reaches the read port
  // 4 edges later, so the drain reads in every ninth cycle and the line's
  // sectors must reach the L2 exactly 9 cycles apart.
  task automatic case_drain_wait_period(int bank);
    request_t target;
    bit flood_stop;
    string what;
    int done_before;
    int line;
    int mark;
    what = $sformatf("drain_wait_period on bank %0d", bank);
    $display("PROGRESS cycle %0d: case %s", now(), what);
    l2_mode[bank] = L2_READY;
    set_control(bank, 63, 1'b0);
    line = next_line();
    for (int sector = 0; sector < 4; sector++) begin
      send(0, fixed_store(bank, line, sector, 4, '1));
    end
    target = fixed_store(bank, next_line(), 2, 6, '1);
    send(1, target);
    wait_quiet();
    mark = transfer_mark(bank);
    flood_stop = 0;
    fork
      begin
        while (!flood_stop) begin
          for (int port = 0; port < 2; port++) begin
            while (request_queue[port].size() < 4) begin
              send(port, make_probe(target.addr, 4'd11));
            end
          end
          tick();
        end
      end
      begin
        tick(20);
        done_before = u_scoreboard.done_count[4];
        send(0, make_fence(4'd4, SCOPE_DEVICE));
        wait_fence(4, done_before, FENCE_WAIT_LIMIT, what);
        flood_stop = 1;
      end
    join
    request_queue[0].delete();
    request_queue[1].delete();
    wait_quiet();
    if (transfer_mark(bank) - mark != 4) begin
      fail($sformatf("%s: %0d transfers, expected the 4 sectors of the fenced line", what, transfer_mark(bank) - mark));
    end else begin
      for (int i = mark + 1; i < mark + 4; i++) begin
        longint gap;
        gap = u_scoreboard.bank_transfer_edges[bank][i] - u_scoreboard.bank_transfer_edges[bank][i - 1];
        if (gap != 9) begin
          fail($sformatf("%s: sectors %0d and %0d of the line reached the L2 %0d cycles apart, expected 9", what,
                         i - mark - 1, i - mark, gap));
        end
      end
    end
    set_control(bank, WATERMARK_RESET, 1'b0);
  endtask

  // Fence a line while another source alternates stores to its drained sectors with probes
  task automatic case_store_flood();
    bit flood_stop;
    logic [39:0] line_base;
    longint start;
    int done_before;
    int bank;
    int line;
    bank = 3;
    line = next_line();
    line_base = line_address(bank, line, 0);
    $display("PROGRESS cycle %0d: case store_flood", now());
    for (int sector = 0; sector < 4; sector++) begin
      send(0, fixed_store(bank, line, sector, 2, '1));
    end
    wait_quiet();
    l2_mode[bank] = L2_PERIODIC;
    l2_period[bank] = 3;
    done_before = u_scoreboard.done_count[2];
    start = now();
    send(0, make_fence(4'd2, SCOPE_DEVICE));
    wait_offer(bank, line_base, "store_flood");
    flood_stop = 0;
    fork
      begin
        int step;
        step = 0;
        while (!flood_stop) begin
          if (request_queue[1].size() == 0) begin
            if (step % 2 == 0) begin
              int sector;
              sector = (step / 2) % 4;
              if (drain_valid[bank] && drain_addr[bank][34:2] == line_base[39:7]) begin
                sector = (int'(drain_addr[bank][1:0]) + (step / 2) % 3) % 4;
              end
              send(1, fixed_store(bank, line, sector, 7, random_mask()));
            end else begin
              send(1, probe(bank, line, $urandom_range(0, 3), 7));
            end
            step++;
          end
          tick();
        end
      end
      begin
        wait_fence(2, done_before, FENCE_WAIT_LIMIT, "store_flood");
        $display("PROGRESS store_flood: fence done %0d cycles after it was sent",
                 u_scoreboard.last_done_edge[2] - start);
        flood_stop = 1;
      end
    join
    l2_mode[bank] = L2_READY;
    wait_quiet();
  endtask

  // A producer and a consumer polling one bank every cycle
  task automatic test_polling();
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_READY;
    end
    for (int round = 0; round < 3; round++) begin
      int bank;
      int producer;
      int consumer;
      bit seen;
      longint start;
      request_t flag;
      bank = (5 + 3 * round) % BANKS;
      producer = 1 + round;
      consumer = 8 + round;
      $display("PROGRESS cycle %0d: producer %0d and consumer %0d on bank %0d", now(), producer, consumer, bank);

      // Store the data and the flag behind a fence
      for (int line = 0; line < 6; line++) begin
        send(0, store(bank, 140 + line, line % 4, producer, SCOPE_WORKGROUP));
      end
      send(0, make_fence(4'(producer), SCOPE_DEVICE));
      flag = make_store(line_address(bank, 150, 0), 4'(producer), SCOPE_WORKGROUP, 32'h0000_000f,
                        {224'd0, 32'h600d_f1a6 + 32'(round)});
      send(0, flag);

      // Probe the flag every cycle until it shows
      seen = 0;
      start = now();
      while (!seen && now() - start < 2000) begin
        while (request_queue[1].size() < 4) begin
          send(1, probe(bank, 150, 0, consumer));
        end
        tick();
        if (u_scoreboard.last_probe_edge[consumer] > start && u_scoreboard.last_probe_mask[consumer][3:0] == 4'hf &&
            u_scoreboard.last_probe_data[consumer][31:0] == 32'h600d_f1a6 + 32'(round)) begin
          seen = 1;
        end
      end
      if (!seen) begin
        fail($sformatf("consumer never saw the flag in bank %0d", bank));
      end else begin
        $display("PROGRESS consumer saw the flag %0d cycles after the producer started", now() - start);
        if (u_scoreboard.uncovered_of(producer) > 1) begin
          fail("flag visible before the data it releases reached the L2");
        end
      end
      wait_quiet();
    end
    flush_and_check();

    // Run the directed flood cases on empty banks
    case_probe_flood();
    case_store_flood();
    for (int bank = 0; bank < BANKS; bank++) begin
      case_drain_wait_period(bank);
    end
    flush_and_check();
  endtask

  // Check a register read
  task automatic expect_register(int node, logic [7:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    ring_read(node, addr, data);
    if (data != value) begin
      fail($sformatf("node %0d register %02h reads %08h, expected %08h (%s)", node, addr, data, value, what));
    end
  endtask

  function automatic logic [31:0] id_value(int node);
    return {16'h5342, 8'h01, 4'h0, 4'(node)};
  endfunction

  // Read STATUS of one node
  task automatic read_status(int node, output logic [31:0] status);
    ring_read(node, REG_STATUS, status);
  endtask

  // Reset one or both domains at the minimum length
  // Requests driven during a core reset and a ring write sent during a ring
  // reset must be ignored. The first request after a core reset is a probe
  // of a line that only the lost buffer held.
  task automatic reset_round(bit core, bit ring, int probe_line);
    logic [31:0] data;
    bit lost;
    @(posedge core_clk);
    #(core_period * real'($urandom_range(10, 90)) / 100.0);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (core) begin
      request_inject_in_reset = 1;
      for (int port = 0; port < 2; port++) begin
        request_queue[port].push_front(probe(port + 1, probe_line, port, 12 + port));
      end
    end
    if (ring) begin
      u_ring.inject_in_reset = 1;
      fork
        begin
          ring_packet_t packet;
          logic [31:0] back;
          bit dropped;
          packet.write = 1'b1;
          packet.node = 4'd2;
          packet.addr = REG_CONTROL;
          packet.data = control_value(7, 1'b1);
          u_ring.transact(packet, back, dropped);
        end
      join_none
    end
    #20.0;
    u_ring.inject_in_reset = 0;
    request_inject_in_reset = 0;
    #20.0;
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // Read registers while traffic runs, checking the values that cannot change
  bit ring_traffic_stop = 0;

  task automatic ring_traffic();
    while (!ring_traffic_stop) begin
      logic [31:0] data;
      ring_packet_t packet;
      bit lost;
      packet.write = 1'b0;
      packet.node = 4'($urandom_range(0, 8));
      packet.addr = 8'($urandom_range(0, 3));
      packet.data = $urandom();
      u_ring.transact(packet, data, lost);
      if (!lost && packet.addr == REG_ID && data != id_value(packet.node)) begin
        fail($sformatf("ring read of node %0d ID gave %08h in mid-traffic", packet.node, data));
      end
      if (!lost && packet.addr == 8'h03 && data != 32'h0) begin
        fail($sformatf("ring read of node %0d address 3 gave %08h", packet.node, data));
      end
    end
  endtask

  // Check the core's copy of bank 3's watermark through its draining
  task automatic check_watermark(int expected);
    logic [31:0] status;
    int count;
    for (int line = 0; line < 10; line++) begin
      send(0, store(3, 160 + line, 0, 1));
    end
    wait_quiet();
    tick(100);
    for (int attempt = 0; attempt < 6; attempt++) begin
      read_status(3, status);
      count = int'(status[5:0]);
      if (expected == WATERMARK_RESET ? count > 5 : count == expected) begin
        return;
      end
    end
    fail($sformatf("bank 3 holds %0d lines, its watermark in the core is not %0d", count, expected));
  endtask

  // Release the crossbar model a few cycles before and several cycles after the block
  // Its credit counters follow core_rst_n, as the interface requires, so every
  // initial credit must reach it, and the block must take every response credit.
  task automatic case_crossbar_reset_skew();
    int offsets[$];
    offsets = '{-3, -1, 1, 4, 8, 12};
    foreach (offsets[i]) begin
      int answered[2];
      int offset;
      string side;
      offset = offsets[i];
      side = offset < 0 ? "before" : "after";
      $display("PROGRESS cycle %0d: case crossbar_reset_skew, crossbar leaves reset %0d cycles %s the block", now(),
               offset < 0 ? -offset : offset, side);
      wait_quiet();

      // Reset both together and release them apart
      @(posedge core_clk);
      #(core_period * real'($urandom_range(10, 90)) / 100.0);
      crossbar_rst_n = 1'b0;
      core_rst_n = 1'b0;
      #(40.0 + real'($urandom_range(0, 3)) * core_period);
      if (offset < 0) begin
        crossbar_rst_n = 1'b1;
        #(core_period * real'(-offset));
        core_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b1;
        #(core_period * real'(offset));
        crossbar_rst_n = 1'b1;
      end
      tick(30);
      check_initial_credits();
      if (gen_crossbar[0].u_crossbar.request_credits != QUEUE_DEPTH ||
          gen_crossbar[1].u_crossbar.request_credits != QUEUE_DEPTH) begin
        fail($sformatf("crossbar_reset_skew: the crossbar holds %0d and %0d request credits, expected %0d",
                       gen_crossbar[0].u_crossbar.request_credits, gen_crossbar[1].u_crossbar.request_credits,
                       QUEUE_DEPTH));
      end
      for (int port = 0; port < 2; port++) begin
        if (u_scoreboard.response_credit_balance[port] != response_credit_grant[port]) begin
          fail($sformatf("crossbar_reset_skew: port %0d took %0d response credits, the crossbar granted %0d", port,
                         u_scoreboard.response_credit_balance[port], response_credit_grant[port]));
        end
      end

      // Spend every credit at once, with one request more than the response credits
      response_credit_hold[0] = 1;
      response_credit_hold[1] = 1;
      for (int port = 0; port < 2; port++) begin
        answered[port] = u_scoreboard.responses_seen[port];
        for (int request = 0; request <= response_credit_grant[port]; request++) begin
          send(port, fixed_store(request % BANKS, next_line(), request % 4, 2 * port + 1, '1));
        end
      end
      tick(100);
      for (int port = 0; port < 2; port++) begin
        answered[port] = u_scoreboard.responses_seen[port] - answered[port];
        if (answered[port] != response_credit_grant[port]) begin
          fail($sformatf("crossbar_reset_skew: port %0d answered %0d requests on %0d response credits", port,
                         answered[port], response_credit_grant[port]));
        end
      end
      response_credit_hold[0] = 0;
      response_credit_hold[1] = 0;
      wait_quiet();
    end
  endtask

  // Reset one domain just before a core clock edge, after CONTROL has reached the core
  // Bank 6 keeps 3 lines under watermark 3. After the reset its CONTROL, every
  // STATUS and the lines that 6 new stores leave show whether CONTROL was
  // corrupted or reloaded with a stale value. The stores of a ring round
  // arrive during the reset, once the core's copy is back at its reset
  // value, so that a stale watermark after the release would drain them.
  task automatic case_reset_before_core_edge();
    logic [31:0] status_before[$];
    logic [31:0] values[$];
    int watermark;
    int checked;
    int bank;
    bank = 6;
    watermark = 3;
    checked = 0;
    $display("PROGRESS cycle %0d: case reset_before_core_edge", now());
    set_control(bank, watermark, 1'b0);
    for (int i = 0; i < 2 * watermark; i++) begin
      send(0, fixed_store(bank, next_line(), 0, 14, '1));
    end
    wait_quiet();
    tick(100);
    expect_status(bank, 32'h0000_013f, 32'(watermark), "reset_before_core_edge: lines under the watermark");
    for (int ring = 0; ring < 2; ring++) begin
      $display("PROGRESS cycle %0d: reset_before_core_edge, %s reset", now(), ring ? "ring" : "core");
      for (int phase = 0; phase < 40; phase += 3) begin
        real early;
        int expected_lines;

        // Assert the reset shortly before a core edge, a chosen number of edges after a ring edge
        read_all(REG_STATUS, status_before);
        @(posedge ring_clk);
        repeat (phase + 1) @(posedge core_clk);
        early = real'($urandom_range(20, 200)) / 1000.0;
        #(core_period - early);
        if (ring) begin
          ring_rst_n = 1'b0;
          #10.0;
          for (int i = 0; i < 2 * watermark; i++) begin
            send(0, fixed_store(bank, next_line(), 0, 14, '1));
          end
          #(30.0 + real'($urandom_range(0, 5000)) / 1000.0);
          ring_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b0;
          #(40.0 + real'($urandom_range(0, 5000)) / 1000.0);
          core_rst_n = 1'b1;
        end
        repeat (4 + 10) @(posedge ring_clk);
        tick();

        // Check CONTROL in the ring
        read_all(REG_CONTROL, values);
        for (int node = 0; node < BANKS; node++) begin
          logic [31:0] expected;
          expected = (node == bank && !ring) ? control_value(watermark, 1'b0) : control_value(WATERMARK_RESET, 1'b0);
          if (values[node] != expected) begin
            fail($sformatf("reset_before_core_edge: %s reset at phase %0d left bank %0d CONTROL at %08h, expected %08h",
                           ring ? "ring" : "core", phase, node, values[node], expected));
          end
        end

        // Check STATUS from the core
        read_all(REG_STATUS, values);
        for (int node = 0; node < RING_NODES; node++) begin
          logic [31:0] expected;
          expected = ring ? status_before[node] : (node == TOP_NODE ? 32'h0001_0000 : 32'h0000_0c00);
          if (ring && node == bank) begin
            expected = (expected & ~32'h0000_003f) | 32'(3 * watermark);
          end
          if (values[node] != expected) begin
            fail($sformatf("reset_before_core_edge: %s reset at phase %0d left node %0d STATUS at %08h, expected %08h",
                           ring ? "ring" : "core", phase, node, values[node], expected));
          end
        end

        // Check the core's watermark through the lines that new stores leave
        if (!ring) begin
          for (int i = 0; i < 2 * watermark; i++) begin
            send(0, fixed_store(bank, next_line(), 0, 14, '1));
          end
        end
        wait_quiet();
        tick(100);
        expected_lines = ring ? 3 * watermark : watermark;
        expect_status(bank, 32'h0000_013f, 32'(expected_lines),
                      $sformatf("reset_before_core_edge: %s reset at phase %0d", ring ? "ring" : "core", phase));

        // Restore the watermark
        if (ring) begin
          set_control(bank, watermark, 1'b0);
          tick(100);
          expect_status(bank, 32'h0000_013f, 32'(watermark), "reset_before_core_edge: watermark restored");
        end
        checked++;
      end
    end
    $display("PROGRESS reset_before_core_edge: %0d resets checked", checked);
  endtask

  // Resets alone, together and in mid-traffic
  task automatic test_resets();
    logic [31:0] values[$];
    logic [31:0] earlier_status[$];
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_RANDOM;
      l2_ready_percent[bank] = 80;
    end
    request_turnaround[0] = 0;
    request_turnaround[1] = 0;
    requests_allowed_in_reset = 1;
    set_control_all(5, 1'b0);

    // Reset in mid-traffic, from whatever state the traffic left
    for (int round = 0; round < 6; round++) begin
      bit core;
      bit ring;
      core = (round % 3) != 1;
      ring = (round % 3) != 0;
      $display("PROGRESS cycle %0d: %s%s%s reset in mid-traffic", now(), core ? "core" : "",
               (core && ring) ? " and " : "", ring ? "ring" : "");
      send(0, store(1, 100 + round, 0, 12));
      send(1, store(2, 100 + round, 1, 13));
      ring_traffic_stop = 0;
      fork
        random_traffic(300, 30, 8, 25);
        ring_traffic();
        begin
          tick($urandom_range(150, 300));
          reset_round(core, ring, 100 + round);
          tick(300);
          ring_traffic_stop = 1;
        end
      join
      wait_quiet(10000);

      // Check CONTROL in the ring and in the core
      read_all(REG_CONTROL, values);
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [31:0] expected;
        expected = ring ? control_value(WATERMARK_RESET, 0) : control_value(5, 0);
        if (values[bank] != expected) begin
          fail($sformatf("bank %0d CONTROL reads %08h after the reset, expected %08h", bank, values[bank], expected));
        end
      end
      check_watermark(ring ? WATERMARK_RESET : 5);
      if (ring) begin
        set_control_all(5, 1'b0);
      end
    end

    // Reset a quiet block and check STATUS after the first refresh
    for (int round = 0; round < 3; round++) begin
      bit core;
      bit ring;
      core = round != 1;
      ring = round != 0;
      $display("PROGRESS cycle %0d: %s%s%s reset of a quiet block", now(), core ? "core" : "",
               (core && ring) ? " and " : "", ring ? "ring" : "");
      send(0, store(5, 110 + round, 0, 4, SCOPE_SYSTEM));
      wait_quiet();
      tick(200);
      read_all(REG_STATUS, earlier_status);
      reset_round(core, ring, 110 + round);
      repeat (4 + 10) @(posedge ring_clk);
      read_all(REG_STATUS, values);
      for (int node = 0; node < RING_NODES; node++) begin
        logic [31:0] expected;
        expected = core ? (node == TOP_NODE ? 32'h0001_0000 : 32'h0000_0c00) : earlier_status[node];
        if (values[node] != expected) begin
          fail($sformatf("node %0d STATUS reads %08h after the reset, expected %08h", node, values[node], expected));
        end
      end
      wait_quiet();
      if (ring) begin
        set_control_all(5, 1'b0);
      end
    end
    request_turnaround[0] = REQUEST_TURNAROUND;
    request_turnaround[1] = REQUEST_TURNAROUND;
    flush_and_check();

    // Run the directed reset cases on an empty block
    case_crossbar_reset_skew();
    case_reset_before_core_edge();
    case_reset_in_test_mode();
    flush_and_check();
  endtask

  // Reset the block in test mode
  // The synchronizers then pass each reset pin straight to the registers, so
  // the block leaves reset two edges sooner and must work as after any reset.
  task automatic case_reset_in_test_mode();
    logic [31:0] values[$];
    request_t first;
    longint start;
    int bank;
    bank = 4;
    $display("PROGRESS cycle %0d: case reset_in_test_mode", now());
    test_mode = 1'b1;
    u_scoreboard.reset_bypass = 1;
    reset_pulse(1, 1, 40.0);
    tick(30);
    check_initial_credits();
    $display("PROGRESS reset_in_test_mode: first request credits sampled at edges %0d and %0d after the reset",
             u_scoreboard.first_credit_edge[0], u_scoreboard.first_credit_edge[1]);

    // Check CONTROL after the ring reset
    read_all(REG_CONTROL, values);
    for (int node = 0; node < BANKS; node++) begin
      if (values[node] != control_value(WATERMARK_RESET, 1'b0)) begin
        fail($sformatf("reset_in_test_mode: bank %0d CONTROL reads %08h after the reset", node, values[node]));
      end
    end

    // Store and probe it back
    start = now();
    first = fixed_store(bank, next_line(), 1, 9, '1);
    send(0, first);
    send(0, make_probe(first.addr, 4'd9));
    wait_quiet();
    expect_probe_holds(9, first, start, "reset_in_test_mode");
    fence_and_wait(1, 9, SCOPE_DEVICE, "reset_in_test_mode");
    expect_fence_latency(9, FENCE_AFTER_DRAIN, "reset_in_test_mode");
    test_mode = 1'b0;
    u_scoreboard.reset_bypass = 0;
  endtask

  // Check register reads and writes of one node
  task automatic check_node_registers(int node);
    ring_packet_t packets[$];
    logic [31:0] data[$];
    logic [31:0] expected[$];
    int lost;
    logic [31:0] reset_control;
    reset_control = node == TOP_NODE ? 32'h0 : control_value(WATERMARK_RESET, 0);
    for (int i = 0; i < 10; i++) begin
      ring_packet_t packet;
      packet.node = 4'(node);
      packet.write = 1'b0;
      packet.data = $urandom();
      case (i)
        0: begin packet.addr = REG_ID; expected.push_back(id_value(node)); end
        1: begin packet.addr = REG_CONTROL; expected.push_back(reset_control); end
        2: begin packet.write = 1'b1; packet.addr = REG_CONTROL; packet.data = 32'hffff_ffff; expected.push_back(packet.data); end
        3: begin packet.addr = REG_CONTROL; expected.push_back(node == TOP_NODE ? 32'h0 : 32'h0000_013f); end
        4: begin packet.write = 1'b1; packet.addr = REG_CONTROL; packet.data = control_value(9, 0); expected.push_back(packet.data); end
        5: begin packet.addr = REG_CONTROL; expected.push_back(node == TOP_NODE ? 32'h0 : control_value(9, 0)); end
        6: begin packet.write = 1'b1; packet.addr = REG_ID; packet.data = 32'h0; expected.push_back(packet.data); end
        7: begin packet.write = 1'b1; packet.addr = REG_STATUS; packet.data = 32'hffff_ffff; expected.push_back(packet.data); end
        8: begin packet.addr = 8'h03 + 8'($urandom_range(0, 200)); expected.push_back(32'h0); end
        default: begin packet.addr = REG_ID; expected.push_back(id_value(node)); end
      endcase
      packets.push_back(packet);
    end
    u_ring.transact_batch(packets, data, lost);
    if (lost > 0) begin
      fail($sformatf("%0d ring packets to node %0d were lost", lost, node));
    end
    foreach (packets[i]) begin
      if (data[i] != expected[i]) begin
        fail($sformatf("node %0d packet %0d (write %0d addr %02h) returned %08h, expected %08h", node, i,
                       packets[i].write, packets[i].addr, data[i], expected[i]));
      end
    end
    if (node != TOP_NODE) begin
      set_control(node, WATERMARK_RESET, 1'b0);
    end
  endtask

  // Wait for the stores of a source to reach the L2, or fail after a limit
  task automatic wait_source_drained(int source, int limit, string what);
    int waited;
    waited = 0;
    while (u_scoreboard.uncovered_of(source) > 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: stores of source %0d not drained after %0d cycles", what, source, limit));
    end
  endtask

  // Reset one domain while CONTROL crosses to the core and STATUS back
  task automatic reset_in_transfer(bit ring, int offset);
    logic [31:0] control;
    logic [31:0] status;
    bit done;
    logic [31:0] back;
    bit lost;
    ring_packet_t packet;
    packet.write = 1'b1;
    packet.node = 4'd0;
    packet.addr = REG_CONTROL;
    packet.data = control_value(WATERMARK_RESET, 1'b1);
    done = 0;

    // Send the write and reset at the offset after its launch
    fork
      begin
        u_ring.transact(packet, back, lost);
        done = 1;
      end
      begin
        @(posedge ring_clk);
        repeat (offset + 1) @(posedge core_clk);
        #(core_period * real'($urandom_range(10, 90)) / 100.0);
        if (ring) ring_rst_n = 1'b0;
        else core_rst_n = 1'b0;
        #40.0;
        if (ring) ring_rst_n = 1'b1;
        else core_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);

    // Check CONTROL in the ring
    ring_read(0, REG_CONTROL, control);
    if (control != (ring ? control_value(WATERMARK_RESET, 0) : control_value(WATERMARK_RESET, 1))) begin
      fail($sformatf("%s reset %0d cycles into a CONTROL write left CONTROL at %08h", ring ? "ring" : "core",
                     offset, control));
    end

    // Check the core's copy through the drain of two new lines
    wait_quiet();
    send(0, store(0, 170, 0, 1));
    send(0, store(0, 171, 1, 1));
    wait_quiet();
    if (ring) begin
      tick(150);
      if (u_scoreboard.uncovered_of(1) != 2) begin
        fail($sformatf("ring reset %0d cycles into a CONTROL write left flush set in the core", offset));
      end
    end else begin
      wait_source_drained(1, 100 + int'(80.0 / core_period), "flush after a core reset");
    end

    // Check STATUS from the core
    tick(int'(80.0 / core_period));
    read_status(0, status);
    if ((status & 32'h0000_0f3f) != (ring ? 32'h0000_0802 : 32'h0000_0c00)) begin
      fail($sformatf("%s reset %0d cycles into a transfer: bank 0 STATUS %08h", ring ? "ring" : "core", offset, status));
    end

    // Empty the bank and clear the flush
    if (ring) begin
      set_control(0, WATERMARK_RESET, 1'b1);
      wait_source_drained(1, 300, "flush");
    end
    set_control(0, WATERMARK_RESET, 1'b0);
  endtask

  // Register ring
  task automatic test_ring();
    logic [31:0] status;
    longint written;
    int sweep;
    int step;
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_READY;
    end

    // Read and write every node
    $display("PROGRESS cycle %0d: registers of every node", now());
    for (int node = 0; node < RING_NODES; node++) begin
      check_node_registers(node);
    end
    for (int node = TOP_NODE + 1; node < 16; node++) begin
      logic [31:0] data;
      ring_read(node, $urandom_range(0, 3), data);
    end
    expect_drained_status();

    // Check STATUS against buffered lines and an outstanding fence
    $display("PROGRESS cycle %0d: STATUS values", now());
    set_control(4, 63, 1'b0);
    for (int line = 0; line < 3; line++) begin
      send(0, store(4, 180 + line, line, 2, SCOPE_WORKGROUP));
    end
    send(1, store(4, 183, 0, 3, SCOPE_SYSTEM));
    wait_quiet();
    expect_status(4, 32'h0000_0f3f, 32'h0000_0004, "three workgroup lines and a system line");
    expect_status(TOP_NODE, 32'h0001_ffff, 32'h0000_0000, "a system line buffered");
    l2_mode[4] = L2_LOW;
    send(0, make_fence(2, SCOPE_DEVICE));
    tick(50);
    expect_status(TOP_NODE, 32'h0001_ffff, 32'h0000_0004, "a device fence of source 2 outstanding");
    l2_mode[4] = L2_READY;
    wait_quiet();
    expect_status(TOP_NODE, 32'h0001_ffff, 32'h0000_0000, "the fence completed");
    expect_status(4, 32'h0000_0f3f, 32'h0000_0401, "the system line left");

    // Check that a watermark write takes effect within 8 ring cycles
    set_control(4, 0, 1'b0);
    written = now();
    wait_source_drained(3, 100 + int'(80.0 / core_period), "watermark 0");
    expect_status(4, 32'h0000_0f3f, 32'h0000_0c00, "watermark 0");

    // Check that a flush takes effect within 8 ring cycles
    set_control(6, WATERMARK_RESET, 1'b0);
    for (int line = 0; line < 3; line++) begin
      send(1, store(6, 184 + line, line, 5, SCOPE_DEVICE));
    end
    wait_quiet();
    tick(100);
    if (u_scoreboard.uncovered_of(5) != 3) begin
      fail("bank 6 drained lines below its watermark");
    end
    set_control(6, WATERMARK_RESET, 1'b1);
    wait_source_drained(5, 100 + int'(80.0 / core_period), "flush");
    set_control(6, WATERMARK_RESET, 1'b0);
    set_control(4, WATERMARK_RESET, 1'b0);

    // Reset each domain in each cycle of a transfer
    sweep = 120;
    step = 7;
    void'($value$plusargs("sweep=%d", sweep));
    for (int ring = 0; ring < 2; ring++) begin
      $display("PROGRESS cycle %0d: %s reset across a CONTROL transfer", now(), ring ? "ring" : "core");
      for (int offset = 0; offset < sweep; offset += step) begin
        reset_in_transfer(ring, offset);
      end
    end
    flush_and_check();
  endtask

  // Requests and results from the reference model
  localparam int MODEL_WORDS = 16384;
  logic [351:0] model_requests[MODEL_WORDS];
  logic [351:0] model_expect[MODEL_WORDS];
  logic [351:0] model_memory[MODEL_WORDS];

  task automatic test_model();
    int count;
    int sectors;
    int source_port[SOURCES];
    logic [351:0] expected_response[2][$];
    logic [351:0] expected_fence[2][SOURCES][$];
    int extra_fences[2][SOURCES];
    int checked;
    int waited;
    for (int source = 0; source < SOURCES; source++) begin
      source_port[source] = -1;
      extra_fences[0][source] = 0;
      extra_fences[1][source] = 0;
    end
    for (int i = 0; i < MODEL_WORDS; i++) begin
      model_requests[i] = {4'hf, 348'd0};
      model_expect[i] = {4'hf, 348'd0};
      model_memory[i] = {4'hf, 348'd0};
    end
    $readmemh({cases_folder, "/model_requests.hex"}, model_requests);
    $readmemh({cases_folder, "/model_expect.hex"}, model_expect);
    $readmemh({cases_folder, "/model_memory.hex"}, model_memory);
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_RANDOM;
      l2_ready_percent[bank] = 85;
    end

    // Queue every request on its port
    count = 0;
    while (count < MODEL_WORDS && model_requests[count][351:348] != 4'hf) begin
      logic [351:0] word;
      request_t request;
      int port;
      word = model_requests[count];
      port = int'(word[351:348]);
      request.kind = word[345:344];
      request.addr = word[343:304];
      request.data = word[303:48];
      request.mask = word[47:16];
      request.source = word[15:12];
      request.scope = word[9:8];
      if (port > 1 || word[347:346] != 2'd0) begin
        fail($sformatf("model request %0d has port %0d kind %0d", count, port, word[347:344]));
        return;
      end
      if (source_port[request.source] >= 0 && source_port[request.source] != port) begin
        fail($sformatf("model source %0d uses both ports", request.source));
      end
      source_port[request.source] = port;
      if (model_expect[count][351:348] != word[351:348] || model_expect[count][15:12] != word[15:12]) begin
        fail($sformatf("model result %0d does not match request %0d", count, count));
        return;
      end
      if (request.kind == KIND_FENCE) begin
        expected_fence[port][request.source].push_back(model_expect[count]);
      end else begin
        expected_response[port].push_back(model_expect[count]);
      end
      send(port, request);
      count++;
    end
    if (count == 0 || count == MODEL_WORDS) begin
      fail($sformatf("model requests in %s/model_requests.hex have no end word", cases_folder));
      return;
    end
    $display("PROGRESS cycle %0d: %0d model requests queued", now(), count);

    // Compare each response with the model's result
    u_scoreboard.log_responses = 1;
    checked = 0;
    waited = 0;
    while (waited < 20000) begin
      bit idle;
      tick();
      waited++;
      for (int port = 0; port < 2; port++) begin
        while (u_scoreboard.response_log[port].size() > 0) begin
          logic [351:0] word;
          logic [31:0] mask;
          logic [255:0] data;
          logic [31:0] expected_mask;
          logic [255:0] expected_data;
          response_entry_t entry;
          entry = u_scoreboard.response_log[port].pop_front();
          if (expected_response[port].size() == 0) begin
            fail($sformatf("port %0d answered more requests than the model", port));
            continue;
          end
          word = expected_response[port].pop_front();
          expected_data = word[303:48];
          expected_mask = word[47:16];
          checked++;
          if (entry.kind != (word[347:344] == 4'd1) || entry.source != word[15:12]) begin
            fail($sformatf("port %0d answered source %0d kind %0d, the model gives source %0d kind %0d for addr %010h",
                           port, entry.source, entry.kind, word[15:12], word[347:344], word[343:304]));
            continue;
          end
          if (entry.kind && (entry.mask & ~expected_mask) != '0) begin
            fail($sformatf("probe of %010h returned mask %08h outside the model's %08h", word[343:304], entry.mask,
                           expected_mask));
          end
          for (int b = 0; b < 32; b++) begin
            if (entry.kind && entry.mask[b] && entry.data[8*b +: 8] != expected_data[8*b +: 8]) begin
              fail($sformatf("probe of %010h byte %0d is %02h, the model gives %02h", word[343:304], b,
                             entry.data[8*b +: 8], expected_data[8*b +: 8]));
              break;
            end
          end
        end
        while (u_scoreboard.fence_log[port].size() > 0) begin
          int source;
          source = u_scoreboard.fence_log[port].pop_front();
          if (expected_fence[port][source].size() > 0) begin
            void'(expected_fence[port][source].pop_front());
            checked++;
          end else if (extra_fences[port][source] > 0) begin
            extra_fences[port][source]--;
          end else begin
            fail($sformatf("fence of source %0d completed on port %0d, which the model does not have", source, port));
          end
        end
      end
      idle = !block_busy() && expected_response[0].size() == 0 && expected_response[1].size() == 0;
      for (int source = 0; source < SOURCES; source++) begin
        idle &= expected_fence[0][source].size() == 0 && expected_fence[1][source].size() == 0;
      end
      if (idle) begin
        break;
      end
      if (waited % 2000 == 0) begin
        $display("PROGRESS cycle %0d: %0d of %0d model results checked", now(), checked, count);
      end
    end
    if (checked != count) begin
      fail($sformatf("%0d of %0d model results checked", checked, count));
    end

    // Release every source at system scope and flush every bank
    for (int source = 0; source < SOURCES; source++) begin
      int port;
      port = source_port[source] >= 0 ? source_port[source] : source % 2;
      extra_fences[port][source]++;
      send(port, make_fence(4'(source), SCOPE_SYSTEM));
    end
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_mode[bank] = L2_READY;
    end
    set_control_all(WATERMARK_RESET, 1'b1);
    wait_drained();
    u_scoreboard.log_responses = 0;

    // Compare the L2 with the model's memory
    sectors = 0;
    while (sectors < MODEL_WORDS && model_memory[sectors][351:348] != 4'hf) begin
      logic [351:0] word;
      logic [34:0] sector;
      word = model_memory[sectors];
      sector = word[343:309];
      if (!u_scoreboard.l2_written.exists(sector) || u_scoreboard.l2_written[sector] != word[47:16]) begin
        fail($sformatf("L2 sector %09h was written on mask %08h, the model gives %08h", sector,
                       u_scoreboard.l2_written.exists(sector) ? u_scoreboard.l2_written[sector] : 32'h0, word[47:16]));
      end else begin
        for (int b = 0; b < 32; b++) begin
          if (word[16 + b] && u_scoreboard.l2_data[sector][8*b +: 8] != word[48 + 8*b +: 8]) begin
            fail($sformatf("L2 sector %09h byte %0d is %02h, the model gives %02h", sector, b,
                           u_scoreboard.l2_data[sector][8*b +: 8], word[48 + 8*b +: 8]));
            break;
          end
        end
      end
      sectors++;
    end
    if (u_scoreboard.l2_written.num() != sectors) begin
      fail($sformatf("L2 holds %0d sectors, the model %0d", u_scoreboard.l2_written.num(), sectors));
    end
    $display("PROGRESS cycle %0d: %0d model results and %0d L2 sectors match", now(), checked, sectors);
    set_control_all(WATERMARK_RESET, 1'b0);
  endtask

  // Run the test named on the command line
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($urandom(seed));
    ring_phase = 2.0 + real'($urandom_range(100, 900)) / 1000.0;
    tag_base = 30'($urandom());
    scan_in = 8'($urandom());
    $display("PROGRESS test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "fences": test_fences();
      "sharing": test_sharing();
      "holds": test_holds();
      "backpressure": test_backpressure();
      "credits": test_credits();
      "order": test_order();
      "polling": test_polling();
      "resets": test_resets();
      "ring": test_ring();
      "model": test_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    int limit_cycles;
    limit_cycles = 200000;
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    #1;
    repeat (limit_cycles) @(posedge core_clk);
    fail($sformatf("run did not finish in %0d cycles", limit_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
