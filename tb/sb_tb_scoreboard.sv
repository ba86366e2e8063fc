// Scoreboard of the block's ports

`timescale 1ns/1ps

module sb_tb_scoreboard (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic [1:0]          req_valid,
  input  logic [1:0][1:0]     req_kind,
  input  logic [1:0][39:0]    req_addr,
  input  logic [1:0][255:0]   req_data,
  input  logic [1:0][31:0]    req_mask,
  input  logic [1:0][3:0]     req_source,
  input  logic [1:0][1:0]     req_scope,
  input  logic [1:0]          req_credit,
  input  logic [1:0]          rsp_valid,
  input  logic [1:0]          rsp_kind,
  input  logic [1:0][3:0]     rsp_source,
  input  logic [1:0][255:0]   rsp_data,
  input  logic [1:0][31:0]    rsp_mask,
  input  logic [1:0][15:0]    rsp_fence_done,
  input  logic [1:0]          rsp_credit,
  input  logic [7:0]          drain_valid,
  input  logic [7:0]          drain_ready,
  input  logic [7:0][34:0]    drain_addr,
  input  logic [7:0][255:0]   drain_data,
  input  logic [7:0][31:0]    drain_mask
);

  import sb_tb_pkg::*;

  // A store is written into the bank four edges before its ack is seen, and a
  // drain beat appears at least two edges after its read, so a beat can hold
  // stores acked up to one edge after it appears. The check allows one edge more.
  localparam int READ_SLACK = PORT_LATENCY - 5;

  longint cycle = 0;
  bit in_reset = 1;
  int unsigned next_sequence = 0;
  longint last_progress = 0;

  // Checks a test can switch
  bit exact_latency = 0;
  int response_timeout = 3000;
  int fence_timeout = 3000;
  int progress_timeout = 2000;

  // Outstanding operations
  operation expected_response[2][$];
  operation pending_fence[2][SOURCES][$];
  operation source_order[SOURCES][$];
  operation source_uncovered[SOURCES][$];

  // Store versions of each sector in ack order, and stores not yet in the L2
  operation sector_versions[bit [34:0]][$];
  operation sector_uncovered[bit [34:0]][$];
  longint sector_accepts[bit [34:0]][$];
  longint sector_accept_bound[bit [34:0]];
  longint line_last_accept[bit [32:0]];

  // L2 image
  logic [255:0] l2_data[bit [34:0]];
  logic [31:0] l2_written[bit [34:0]];

  // Drain beats on the ports and acceptances waiting to be checked
  bit beat_active[BANKS] = '{default: 0};
  longint beat_present[BANKS] = '{default: 0};
  logic [34:0] beat_addr[BANKS] = '{default: '0};
  logic [255:0] beat_data[BANKS] = '{default: '0};
  logic [31:0] beat_mask[BANKS] = '{default: '0};
  typedef struct {
    int bank;
    longint present_edge;
    longint accept_edge;
    logic [34:0] addr;
    logic [255:0] data;
    logic [31:0] mask;
    longint justify_lower;
  } acceptance_t;
  acceptance_t accept_queue[$];

  // Recent acceptances of each sector, oldest first
  typedef struct {
    longint present_edge;
    longint accept_edge;
    logic [255:0] data;
    logic [31:0] mask;
  } accepted_t;
  accepted_t accept_history[bit [34:0]][$];

  // Credits
  int request_credit_balance[2] = '{0, 0};
  int response_credit_balance[2] = '{0, 0};
  int credits_since_reset[2] = '{0, 0};
  int edges_out_of_reset = 0;
  int first_credit_edge[2] = '{0, 0};
  bit reset_bypass = 0;

  // Figures and counters for the tests
  longint accepted_operations = 0;
  longint accepted_stores_probes = 0;
  longint responses_seen[2] = '{0, 0};
  longint fences_done = 0;
  longint drains_accepted = 0;

  // Transfers of each bank in acceptance order
  logic [34:0] bank_transfers[BANKS][$];
  longint bank_transfer_edges[BANKS][$];
  int done_count[SOURCES] = '{default: 0};
  longint last_done_edge[SOURCES] = '{default: -1};
  int last_done_port[SOURCES] = '{default: 0};
  int last_fence_latency[SOURCES] = '{default: 0};
  int probe_latency_min[2][BANKS] = '{default: '{default: 0}};
  int probe_latency_max[2][BANKS] = '{default: '{default: 0}};
  int store_latency_min = 0;
  int store_latency_max = 0;
  int fence_latency_max = 0;
  int fence_latency_count = 0;
  logic [255:0] last_probe_data[SOURCES] = '{default: '0};
  logic [31:0] last_probe_mask[SOURCES] = '{default: '0};
  logic [39:0] last_probe_addr[SOURCES] = '{default: '0};
  longint last_probe_edge[SOURCES] = '{default: -1};
  longint last_ack_edge[SOURCES] = '{default: -1};
  longint last_request_edge[SOURCES] = '{default: -1};
  longint core_resets = 0;

  // Responses in port order, for a test that checks them against its own list
  bit log_responses = 0;
  response_entry_t response_log[2][$];
  int fence_log[2][$];

  // Clear the statistics of a measurement
  function automatic void clear_latency();
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        probe_latency_min[port][bank] = 1 << 30;
        probe_latency_max[port][bank] = -1;
      end
    end
    store_latency_min = 1 << 30;
    store_latency_max = -1;
    fence_latency_max = -1;
    fence_latency_count = 0;
  endfunction

  // Optional trace of every port event over a window of cycles
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  initial begin
    clear_latency();
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      trace_to = trace_from + 200;
      void'($value$plusargs("trace_to=%d", trace_to));
    end
  end

  // Describe an operation
  function automatic string describe(operation op);
    string kind;
    case (op.kind)
      KIND_STORE: kind = "store";
      KIND_FENCE: kind = "fence";
      default: kind = "probe";
    endcase
    return $sformatf("%s #%0d port %0d source %0d scope %0d addr %010h at cycle %0d",
                     kind, op.order_index, op.port, op.source, op.scope, op.addr, op.request_edge);
  endfunction

  // Find the latest store to one byte acked before an edge
  function automatic operation latest_version(bit [34:0] sector, int byte_index, longint before_edge);
    operation versions[$];
    if (!sector_versions.exists(sector)) begin
      return null;
    end
    versions = sector_versions[sector];
    for (int i = versions.size() - 1; i >= 0; i--) begin
      if (versions[i].response_edge < before_edge && versions[i].mask[byte_index]) begin
        return versions[i];
      end
    end
    return null;
  endfunction

  // Find the latest value of one byte acked before an edge
  function automatic bit latest_value(bit [34:0] sector, int byte_index, longint before_edge,
                                      output logic [7:0] value, output longint version_edge);
    operation versions[$];
    if (!sector_versions.exists(sector)) begin
      return 0;
    end
    versions = sector_versions[sector];
    for (int i = versions.size() - 1; i >= 0; i--) begin
      operation version;
      version = versions[i];
      if (version.response_edge < before_edge && version.mask[byte_index]) begin
        value = version.data[8*byte_index +: 8];
        version_edge = version.response_edge;
        return 1;
      end
    end
    return 0;
  endfunction

  // Check a probe's data against the stores acked before it
  // A byte may read as not buffered only when the latest store to it had
  // reached the L2 before the probe's response.
  function automatic void check_probe(operation op, logic [255:0] data, logic [31:0] mask);
    bit [34:0] sector;
    sector = op.sector();
    for (int b = 0; b < 32; b++) begin
      operation version;
      version = latest_version(sector, b, cycle);
      if (mask[b]) begin
        if (version == null) begin
          fail($sformatf("%s returned byte %0d that no store wrote", describe(op), b));
          return;
        end
        if (data[8*b +: 8] != version.data[8*b +: 8]) begin
          fail($sformatf("%s returned byte %0d as %02h, expected %02h from %s", describe(op), b, data[8*b +: 8],
                         version.data[8*b +: 8], describe(version)));
          return;
        end
      end else begin
        if (data[8*b +: 8] != 8'h00) begin
          fail($sformatf("%s returned byte %0d as %02h with its mask bit clear", describe(op), b, data[8*b +: 8]));
          return;
        end
        if (version != null) begin
          cover_pending();
          if (!version.covered || version.covered_edge >= cycle) begin
            fail($sformatf("%s missed byte %0d of %s, which was not in the L2", describe(op), b, describe(version)));
            return;
          end
        end
      end
    end
  endfunction

  // Credit the stores carried by drains not yet settled
  longint covered_pending_at = -1;

  function automatic void cover_pending();
    if (covered_pending_at == cycle) begin
      return;
    end
    covered_pending_at = cycle;
    foreach (accept_queue[i]) begin
      if (accept_queue[i].accept_edge < cycle) begin
        cover_stores(accept_queue[i], accept_queue[i].present_edge + READ_SLACK);
      end
    end
  endfunction

  // Check one byte of a drain beat against the versions it can hold
  function automatic bit drained_byte_allowed(bit [34:0] sector, int b, logic [7:0] value,
                                              longint lower, longint upper);
    operation versions[$];
    if (!sector_versions.exists(sector)) begin
      return 0;
    end
    versions = sector_versions[sector];
    for (int i = versions.size() - 1; i >= 0; i--) begin
      operation version;
      version = versions[i];
      if (version.response_edge > upper || !version.mask[b]) begin
        continue;
      end
      if (version.response_edge > lower) begin
        if (version.data[8*b +: 8] == value) begin
          return 1;
        end
      end else begin
        return version.data[8*b +: 8] == value;
      end
    end
    return 0;
  endfunction

  // Mark the stores that a drain beat carried to the L2
  function automatic void cover_stores(acceptance_t beat, longint upper);
    operation left[$];
    operation waiting[$];
    operation versions[$];
    if (!sector_uncovered.exists(beat.addr) || !sector_versions.exists(beat.addr)) begin
      return;
    end
    waiting = sector_uncovered[beat.addr];
    versions = sector_versions[beat.addr];
    foreach (waiting[i]) begin
      operation store;
      bit carried;
      store = waiting[i];
      carried = store.response_edge >= 0 && store.response_edge <= upper;
      for (int b = 0; b < 32 && carried; b++) begin
        bit newer_match;
        if (!store.mask[b]) begin
          continue;
        end
        if (!beat.mask[b]) begin
          carried = 0;
          break;
        end
        newer_match = 0;
        foreach (versions[j]) begin
          operation version;
          version = versions[j];
          if (version.response_edge >= store.response_edge && version.response_edge <= upper &&
              version.mask[b] && version.data[8*b +: 8] == beat.data[8*b +: 8]) begin
            newer_match = 1;
            break;
          end
        end
        carried = newer_match;
      end
      if (carried) begin
        store.covered = 1;
        store.covered_edge = beat.accept_edge;
      end else begin
        left.push_back(store);
      end
    end
    sector_uncovered[beat.addr] = left;
  endfunction

  // Drop versions that no later check can select
  // Versions acked after keep_after stay, because a later copy of the sector
  // may rest on them alone. A store with an all-zero mask is one such version.
  function automatic void prune_versions(bit [34:0] sector, longint lower, longint keep_after);
    operation kept[$];
    operation versions[$];
    logic [31:0] superseded;
    superseded = '0;
    versions = sector_versions[sector];
    for (int i = versions.size() - 1; i >= 0; i--) begin
      operation version;
      version = versions[i];
      if (version.response_edge <= lower && version.response_edge <= keep_after &&
          (version.mask & ~superseded) == '0) begin
        continue;
      end
      kept.push_front(version);
      if (version.response_edge <= lower) begin
        superseded |= version.mask;
      end
    end
    sector_versions[sector] = kept;
  endfunction

  // Find the latest store that an earlier copy of a sector had already read
  // The copy shows that store's value in a byte that no earlier store and no
  // older copy held, so that store and every one before it were buffered at
  // the read.
  function automatic longint last_store_read(bit [34:0] sector, int copy_index);
    accepted_t copies[$];
    accepted_t copy;
    operation versions[$];
    longint last;
    last = -1000000;
    if (!sector_versions.exists(sector)) begin
      return last;
    end
    copies = accept_history[sector];
    copy = copies[copy_index];
    versions = sector_versions[sector];
    foreach (versions[i]) begin
      operation version;
      version = versions[i];
      if (version.response_edge > copy.present_edge + READ_SLACK || version.response_edge <= last) begin
        continue;
      end
      for (int b = 0; b < 32; b++) begin
        bit explained;
        if (!version.mask[b] || !copy.mask[b] || copy.data[8*b +: 8] != version.data[8*b +: 8]) begin
          continue;
        end
        explained = 0;
        foreach (versions[j]) begin
          if (versions[j].response_edge < version.response_edge && versions[j].mask[b] &&
              versions[j].data[8*b +: 8] == copy.data[8*b +: 8]) begin
            explained = 1;
          end
        end
        for (int c = 0; c < copy_index; c++) begin
          if (copies[c].mask[b] && copies[c].data[8*b +: 8] == copy.data[8*b +: 8]) begin
            explained = 1;
          end
        end
        if (!explained) begin
          last = version.response_edge;
          break;
        end
      end
    end
    return last;
  endfunction

  // Check a drain beat the L2 accepted
  // Beats that a core reset settles early skip the check against their
  // earlier copy, because their unacked stores all take the reset's edge.
  function automatic void check_acceptance(acceptance_t beat, bit at_reset = 0);
    longint lower;
    longint upper;
    longint justify_lower;
    bit justified;
    upper = beat.present_edge + READ_SLACK;
    lower = sector_accept_bound.exists(beat.addr) ? sector_accept_bound[beat.addr] : -1000000;

    // Check the data on every byte of the mask
    for (int b = 0; b < 32; b++) begin
      if (beat.mask[b] && !drained_byte_allowed(beat.addr, b, beat.data[8*b +: 8], lower, upper)) begin
        fail($sformatf("bank %0d drained sector %09h byte %0d as %02h at cycle %0d, which no current store wrote",
                       beat.bank, beat.addr, b, beat.data[8*b +: 8], beat.accept_edge));
        break;
      end
    end

    // Require a store since the drain before the last one
    // A copy that follows an earlier one also needs a store that the earlier
    // copy had not read, since each copy holds every byte buffered at its read.
    justify_lower = beat.justify_lower;
    if (!at_reset && accept_history.exists(beat.addr)) begin
      accepted_t copies[$];
      copies = accept_history[beat.addr];
      for (int c = copies.size() - 1; c >= 0; c--) begin
        if (copies[c].accept_edge < beat.accept_edge) begin
          longint read_up_to;
          read_up_to = last_store_read(beat.addr, c);
          if (read_up_to > justify_lower) begin
            justify_lower = read_up_to;
          end
          break;
        end
      end
    end
    justified = 0;
    if (sector_versions.exists(beat.addr)) begin
      operation versions[$];
      versions = sector_versions[beat.addr];
      foreach (versions[i]) begin
        if (versions[i].response_edge > justify_lower && versions[i].response_edge <= upper) begin
          justified = 1;
        end
      end
    end
    if (!justified) begin
      fail($sformatf("bank %0d drained sector %09h again at cycle %0d with no store since its earlier drains",
                     beat.bank, beat.addr, beat.accept_edge));
    end

    cover_stores(beat, upper);

    // Update the image
    if (!l2_data.exists(beat.addr)) begin
      l2_data[beat.addr] = '0;
      l2_written[beat.addr] = '0;
    end
    for (int b = 0; b < 32; b++) begin
      if (beat.mask[b]) begin
        l2_data[beat.addr][8*b +: 8] = beat.data[8*b +: 8];
      end
    end
    l2_written[beat.addr] |= beat.mask;

    // The next drain of this sector reads after this acceptance
    sector_accept_bound[beat.addr] = beat.accept_edge - 2;
    prune_versions(beat.addr, beat.accept_edge - 2, beat.justify_lower);
  endfunction

  // Forget what a core reset clears
  function automatic void core_reset();
    for (int port = 0; port < 2; port++) begin
      for (int source = 0; source < SOURCES; source++) begin
        pending_fence[port][source].delete();
      end
      request_credit_balance[port] = 0;
      response_credit_balance[port] = 0;
      credits_since_reset[port] = 0;
    end
    for (int source = 0; source < SOURCES; source++) begin
      source_order[source].delete();
      foreach (source_uncovered[source][i]) begin
        source_uncovered[source][i].covered = 1;
        source_uncovered[source][i].covered_edge = cycle;
      end
      source_uncovered[source].delete();
    end

    // Settle the beats the L2 took before the reset
    // A store that was not acked yet may already be in them.
    for (int port = 0; port < 2; port++) begin
      foreach (expected_response[port][i]) begin
        if (expected_response[port][i].is_store()) begin
          expected_response[port][i].response_edge = cycle;
          sector_versions[expected_response[port][i].sector()].push_back(expected_response[port][i]);
        end
      end
    end
    while (accept_queue.size() > 0) begin
      acceptance_t beat;
      beat = accept_queue.pop_front();
      if (beat.present_edge + READ_SLACK < cycle) begin
        beat.present_edge = cycle - READ_SLACK;
      end
      check_acceptance(beat, 1);
    end
    expected_response[0].delete();
    expected_response[1].delete();
    sector_versions.delete();
    sector_uncovered.delete();
    sector_accept_bound.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      beat_active[bank] = 0;
    end
    core_resets++;
  endfunction

  // Take the requests sampled at this edge
  function automatic void sample_requests();
    for (int port = 0; port < 2; port++) begin
      operation op;
      if (!req_valid[port]) begin
        continue;
      end
      op = new;
      op.order_index = next_sequence;
      next_sequence++;
      op.port = port;
      op.kind = req_kind[port];
      op.addr = req_addr[port];
      op.data = req_data[port];
      op.mask = req_mask[port];
      op.source = req_source[port];
      op.scope = req_scope[port];
      op.request_edge = cycle;
      last_request_edge[op.source] = cycle;
      accepted_operations++;
      last_progress = cycle;
      if (tracing()) begin
        $display("TRACE %0d request %s data %064h mask %08h", cycle, describe(op), op.data, op.mask);
      end
      request_credit_balance[port]--;
      if (request_credit_balance[port] < 0) begin
        fail($sformatf("crossbar sent a request on port %0d without a credit", port));
      end
      source_order[op.source].push_back(op);
      if (op.is_fence()) begin
        if (scope_rank(op.scope) > 0) begin
          foreach (source_uncovered[op.source][i]) begin
            operation store;
            store = source_uncovered[op.source][i];
            if (!store.covered && scope_rank(store.scope) < scope_rank(op.scope)) begin
              op.required.push_back(store);
            end
          end
        end
        pending_fence[port][op.source].push_back(op);
      end else begin
        accepted_stores_probes++;
        expected_response[port].push_back(op);
        if (op.is_store()) begin
          source_uncovered[op.source].push_back(op);
        end
      end
    end
  endfunction

  // Check that a response keeps its source's order
  function automatic void check_order(operation op);
    foreach (source_order[op.source][i]) begin
      operation earlier;
      earlier = source_order[op.source][i];
      if (earlier.order_index >= op.order_index) begin
        break;
      end
      if (earlier.is_fence()) begin
        if (earlier.done_edge < 0) begin
          fail($sformatf("%s answered before the earlier %s completed", describe(op), describe(earlier)));
        end
      end else if (earlier.response_edge < 0) begin
        fail($sformatf("%s answered before the earlier %s", describe(op), describe(earlier)));
      end else if (earlier.response_edge == cycle && earlier.bank() == op.bank()) begin
        fail($sformatf("%s answered in the same cycle as the earlier %s on its bank", describe(op), describe(earlier)));
      end
    end
  endfunction

  // Drop finished operations from the front of each source's order
  function automatic void retire_order(int source);
    while (source_order[source].size() > 0) begin
      operation op;
      op = source_order[source][0];
      if (op.is_fence() ? op.done_edge >= 0 : op.response_edge >= 0) begin
        void'(source_order[source].pop_front());
      end else begin
        break;
      end
    end
  endfunction

  // Take the responses sampled at this edge
  function automatic void sample_responses();
    operation answered[$];
    for (int port = 0; port < 2; port++) begin
      operation op;
      int latency;
      if (!rsp_valid[port]) begin
        continue;
      end
      last_progress = cycle;
      responses_seen[port]++;
      response_credit_balance[port]--;
      if (response_credit_balance[port] < 0) begin
        fail($sformatf("response on port %0d without a response credit", port));
      end
      if (expected_response[port].size() == 0) begin
        fail($sformatf("response on port %0d with nothing outstanding", port));
        continue;
      end
      op = expected_response[port].pop_front();
      op.response_edge = cycle;
      if (tracing()) begin
        $display("TRACE %0d response to %s: kind %0d data %064h mask %08h", cycle, describe(op), rsp_kind[port],
                 rsp_data[port], rsp_mask[port]);
      end
      latency = int'(cycle - op.request_edge);
      if (rsp_kind[port] != (op.is_store() ? 1'b0 : 1'b1)) begin
        fail($sformatf("%s answered with kind %0d", describe(op), rsp_kind[port]));
      end
      if (rsp_source[port] != op.source) begin
        fail($sformatf("%s answered with source %0d", describe(op), rsp_source[port]));
      end
      if (latency < PORT_LATENCY || (exact_latency && latency != PORT_LATENCY)) begin
        fail($sformatf("%s answered after %0d cycles, the port latency is %0d", describe(op), latency, PORT_LATENCY));
      end
      if (op.is_store()) begin
        last_ack_edge[op.source] = cycle;
        if (rsp_data[port] != '0 || rsp_mask[port] != '0) begin
          fail($sformatf("%s acked with data or mask not zero", describe(op)));
        end
        if (latency < store_latency_min) store_latency_min = latency;
        if (latency > store_latency_max) store_latency_max = latency;
      end else begin
        if (latency < probe_latency_min[port][op.bank()]) probe_latency_min[port][op.bank()] = latency;
        if (latency > probe_latency_max[port][op.bank()]) probe_latency_max[port][op.bank()] = latency;
      end
      answered.push_back(op);
      if (log_responses) begin
        response_entry_t entry;
        entry.kind = rsp_kind[port];
        entry.source = rsp_source[port];
        entry.data = rsp_data[port];
        entry.mask = rsp_mask[port];
        response_log[port].push_back(entry);
      end
    end

    // Check the probes before the stores of this edge become versions
    foreach (answered[i]) begin
      operation op;
      op = answered[i];
      check_order(op);
      if (op.is_probe()) begin
        check_probe(op, rsp_data[op.port], rsp_mask[op.port]);
        last_probe_data[op.source] = rsp_data[op.port];
        last_probe_mask[op.source] = rsp_mask[op.port];
        last_probe_addr[op.source] = op.addr;
        last_probe_edge[op.source] = cycle;
      end
    end
    foreach (answered[i]) begin
      operation op;
      op = answered[i];
      if (op.is_store()) begin
        sector_versions[op.sector()].push_back(op);
        sector_uncovered[op.sector()].push_back(op);
      end
      retire_order(op.source);
    end
  endfunction

  // Check a completed fence against the stores before it
  function automatic void finish_fence(operation op, int port);
    longint lower;
    int latency;
    fences_done++;
    done_count[op.source]++;
    last_done_edge[op.source] = cycle;
    last_done_port[op.source] = port;
    last_progress = cycle;
    if (cycle - op.request_edge < FENCE_ALONE) begin
      fail($sformatf("%s completed after only %0d cycles", describe(op), cycle - op.request_edge));
    end

    // Check every store it must wait for
    lower = op.request_edge;
    foreach (op.required[i]) begin
      operation store;
      store = op.required[i];
      if (!store.covered || store.covered_edge >= cycle) begin
        fail($sformatf("%s completed while the earlier %s was not in the L2", describe(op), describe(store)));
      end else if (cycle - store.covered_edge < FENCE_AFTER_DRAIN) begin
        fail($sformatf("%s completed %0d cycles after the L2 took the earlier %s", describe(op),
                       cycle - store.covered_edge, describe(store)));
      end
      if (line_last_accept.exists(store.addr[39:7]) && line_last_accept[store.addr[39:7]] < cycle &&
          line_last_accept[store.addr[39:7]] > lower) begin
        lower = line_last_accept[store.addr[39:7]];
      end
    end

    // Check the earlier fences of the source
    foreach (source_order[op.source][i]) begin
      operation earlier;
      earlier = source_order[op.source][i];
      if (earlier.order_index >= op.order_index) begin
        break;
      end
      if (earlier.is_fence() && (earlier.done_edge < 0 || earlier.done_edge >= cycle)) begin
        fail($sformatf("%s completed before the earlier %s", describe(op), describe(earlier)));
      end
    end

    latency = int'(cycle - lower);
    last_fence_latency[op.source] = latency;
    fence_latency_count++;
    if (latency > fence_latency_max) begin
      fence_latency_max = latency;
    end
    retire_order(op.source);
  endfunction

  // Take the fence completions sampled at this edge
  function automatic void sample_fence_done();
    operation completed[$];
    int completed_port[$];
    for (int port = 0; port < 2; port++) begin
      if (rsp_fence_done[port] == '0) begin
        continue;
      end
      for (int source = 0; source < SOURCES; source++) begin
        if (!rsp_fence_done[port][source]) begin
          continue;
        end
        if (log_responses) begin
          fence_log[port].push_back(source);
        end
        if (tracing()) begin
          $display("TRACE %0d fence done source %0d port %0d", cycle, source, port);
        end
        if (pending_fence[port][source].size() == 0) begin
          fail($sformatf("fence done for source %0d on port %0d with no fence outstanding", source, port));
          continue;
        end
        completed.push_back(pending_fence[port][source].pop_front());
        completed_port.push_back(port);
        completed[completed.size() - 1].done_edge = cycle;
      end
    end
    if (completed.size() > 0) begin
      cover_pending();
    end
    foreach (completed[i]) begin
      finish_fence(completed[i], completed_port[i]);
    end
  endfunction

  // Follow the drain ports
  function automatic void sample_drains();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!drain_valid[bank]) begin
        if (beat_active[bank]) begin
          fail($sformatf("bank %0d dropped drain valid before the L2 was ready", bank));
          beat_active[bank] = 0;
        end
        continue;
      end
      if (!beat_active[bank]) begin
        beat_active[bank] = 1;
        beat_present[bank] = cycle;
        beat_addr[bank] = drain_addr[bank];
        beat_data[bank] = drain_data[bank];
        beat_mask[bank] = drain_mask[bank];
        if (drain_addr[bank][4:2] != 3'(bank)) begin
          fail($sformatf("bank %0d drained sector %09h of bank %0d", bank, drain_addr[bank], drain_addr[bank][4:2]));
        end
      end else if (drain_addr[bank] != beat_addr[bank] || drain_data[bank] != beat_data[bank] ||
                   drain_mask[bank] != beat_mask[bank]) begin
        fail($sformatf("bank %0d changed its drain beat while the L2 was not ready", bank));
        beat_addr[bank] = drain_addr[bank];
        beat_data[bank] = drain_data[bank];
        beat_mask[bank] = drain_mask[bank];
      end
      if (drain_ready[bank]) begin
        acceptance_t beat;
        accepted_t entry;
        beat.bank = bank;
        beat.present_edge = beat_present[bank];
        beat.accept_edge = cycle;
        beat.addr = beat_addr[bank];
        beat.data = beat_data[bank];
        beat.mask = beat_mask[bank];
        beat.justify_lower = -1000000;
        if (sector_accepts.exists(beat.addr) && sector_accepts[beat.addr].size() >= 2) begin
          beat.justify_lower = sector_accepts[beat.addr][sector_accepts[beat.addr].size() - 2] + 3;
        end
        accept_queue.push_back(beat);
        if (tracing()) begin
          $display("TRACE %0d drain bank %0d sector %09h data %064h mask %08h shown at %0d", cycle, bank,
                   beat.addr, beat.data, beat.mask, beat.present_edge);
        end
        sector_accepts[beat.addr].push_back(cycle);
        if (sector_accepts[beat.addr].size() > 4) begin
          void'(sector_accepts[beat.addr].pop_front());
        end
        line_last_accept[beat.addr[34:2]] = cycle;
        entry.present_edge = beat.present_edge;
        entry.accept_edge = cycle;
        entry.data = beat.data;
        entry.mask = beat.mask;
        accept_history[beat.addr].push_back(entry);
        if (accept_history[beat.addr].size() > 16) begin
          void'(accept_history[beat.addr].pop_front());
        end
        bank_transfers[bank].push_back(beat.addr);
        bank_transfer_edges[bank].push_back(cycle);
        beat_active[bank] = 0;
        drains_accepted++;
        last_progress = cycle;
      end
    end
  endfunction

  // Fail on work that stops moving
  function automatic void watchdog();
    bit waiting;
    waiting = 0;
    for (int port = 0; port < 2; port++) begin
      if (expected_response[port].size() > 0) begin
        waiting = 1;
        if (cycle - expected_response[port][0].request_edge == response_timeout) begin
          fail($sformatf("%s has no response after %0d cycles", describe(expected_response[port][0]), response_timeout));
        end
      end
      for (int source = 0; source < SOURCES; source++) begin
        if (pending_fence[port][source].size() > 0) begin
          waiting = 1;
          if (cycle - pending_fence[port][source][0].request_edge == fence_timeout) begin
            fail($sformatf("%s did not complete in %0d cycles", describe(pending_fence[port][source][0]), fence_timeout));
          end
        end
      end
    end
    if (waiting && cycle - last_progress == progress_timeout) begin
      fail($sformatf("no response, fence completion or drain for %0d cycles", progress_timeout));
    end
  endfunction

  // Sample every port at the core clock
  always @(posedge core_clk) begin
    cycle++;
    core_cycle = cycle;
    if (!core_rst_n) begin
      if (req_credit != '0 || rsp_valid != '0 || rsp_fence_done[0] != '0 || rsp_fence_done[1] != '0 ||
          drain_valid != '0) begin
        fail($sformatf("port output active in core reset: credit %b response %b fence %h %h drain %b",
                       req_credit, rsp_valid, rsp_fence_done[0], rsp_fence_done[1], drain_valid));
      end
      if (req_valid != '0 && !requests_allowed_in_reset) begin
        fail("crossbar sent a request in core reset");
      end
      if (!in_reset) begin
        core_reset();
      end
      in_reset = 1;
      last_progress = cycle;
      edges_out_of_reset = 0;
    end else begin
      in_reset = 0;
      if (edges_out_of_reset < 1000000) begin
        edges_out_of_reset++;
      end

      sample_requests();
      sample_responses();

      // Settle drains once every store they can hold is acked
      while (accept_queue.size() > 0 && accept_queue[0].present_edge + READ_SLACK <= cycle) begin
        check_acceptance(accept_queue.pop_front());
      end

      sample_drains();
      sample_fence_done();

      // Count credits
      for (int port = 0; port < 2; port++) begin
        if (req_credit[port]) begin
          check_initial_credit(port);
          request_credit_balance[port]++;
          credits_since_reset[port]++;
          if (request_credit_balance[port] > QUEUE_DEPTH) begin
            fail($sformatf("port %0d returned more request credits than its queue holds", port));
          end
        end
        if (rsp_credit[port]) begin
          response_credit_balance[port]++;
        end
      end
      watchdog();
      if (cycle % 64 == 0) begin
        retire_covered();
      end
    end
  end

  // Check the 6 credits after a core reset
  // The first is driven from the third or fourth edge after the reset pin
  // rises, so it is sampled at the fourth or fifth, and the rest follow one a
  // cycle. In test mode the reset skips the synchronizer's two stages.
  function automatic void check_initial_credit(int port);
    int earliest;
    if (credits_since_reset[port] >= QUEUE_DEPTH) begin
      return;
    end
    earliest = reset_bypass ? 2 : 4;
    if (credits_since_reset[port] == 0) begin
      first_credit_edge[port] = edges_out_of_reset;
      if (edges_out_of_reset < earliest || edges_out_of_reset > earliest + 1) begin
        fail($sformatf("port %0d sent its first credit at edge %0d after the core reset", port, edges_out_of_reset));
      end
    end else if (edges_out_of_reset != first_credit_edge[port] + credits_since_reset[port]) begin
      fail($sformatf("port %0d sent initial credit %0d at edge %0d after the core reset, the first at %0d", port,
                     credits_since_reset[port] + 1, edges_out_of_reset, first_credit_edge[port]));
    end
  endfunction

  // Tell whether a sector still holds a store that the L2 has not taken
  function automatic bit sector_buffered(bit [34:0] sector);
    operation waiting[$];
    if (sector_uncovered.exists(sector)) begin
      waiting = sector_uncovered[sector];
    end
    foreach (waiting[i]) begin
      if (!waiting[i].covered) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Count the acceptances of a sector after an edge
  function automatic int accepts_after(bit [34:0] sector, longint after);
    accepted_t history[$];
    int count;
    count = 0;
    if (accept_history.exists(sector)) begin
      history = accept_history[sector];
    end
    foreach (history[i]) begin
      if (history[i].accept_edge > after) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the last acceptance of a sector, or -1
  function automatic longint last_accept(bit [34:0] sector);
    accepted_t history[$];
    if (accept_history.exists(sector)) begin
      history = accept_history[sector];
    end
    if (history.size() == 0) begin
      return -1;
    end
    return history[history.size() - 1].accept_edge;
  endfunction

  // Find the first acceptance after an edge that carried every byte of a store, or -1
  function automatic longint accepted_with(bit [34:0] sector, logic [31:0] mask, logic [255:0] data, longint after);
    accepted_t history[$];
    if (accept_history.exists(sector)) begin
      history = accept_history[sector];
    end
    foreach (history[i]) begin
      bit carried;
      if (history[i].accept_edge <= after || (history[i].mask & mask) != mask) begin
        continue;
      end
      carried = 1;
      for (int b = 0; b < 32; b++) begin
        if (mask[b] && history[i].data[8*b +: 8] != data[8*b +: 8]) begin
          carried = 0;
        end
      end
      if (carried) begin
        return history[i].accept_edge;
      end
    end
    return -1;
  endfunction

  // Count what is still outstanding
  function automatic int outstanding();
    int count;
    count = 0;
    for (int port = 0; port < 2; port++) begin
      count += expected_response[port].size();
      for (int source = 0; source < SOURCES; source++) begin
        count += pending_fence[port][source].size();
      end
    end
    return count;
  endfunction

  // Count stores not yet in the L2
  function automatic int uncovered_stores();
    int count;
    count = 0;
    for (int source = 0; source < SOURCES; source++) begin
      foreach (source_uncovered[source][i]) begin
        if (!source_uncovered[source][i].covered) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Count the stores of one source not yet in the L2
  function automatic int uncovered_of(int source);
    int count;
    count = 0;
    foreach (source_uncovered[source][i]) begin
      if (!source_uncovered[source][i].covered) begin
        count++;
      end
    end
    return count;
  endfunction

  // Drop covered stores from the source lists
  function automatic void retire_covered();
    for (int source = 0; source < SOURCES; source++) begin
      operation left[$];
      foreach (source_uncovered[source][i]) begin
        if (!source_uncovered[source][i].covered) begin
          left.push_back(source_uncovered[source][i]);
        end
      end
      source_uncovered[source] = left;
    end
  endfunction

  // Report stores that never reached the L2
  function automatic void report_uncovered();
    int shown;
    shown = 0;
    for (int source = 0; source < SOURCES; source++) begin
      foreach (source_uncovered[source][i]) begin
        if (!source_uncovered[source][i].covered && shown < 5) begin
          fail($sformatf("%s acked at cycle %0d never reached the L2", describe(source_uncovered[source][i]),
                         source_uncovered[source][i].response_edge));
          shown++;
        end
      end
    end
  endfunction

  // Compare the L2 image with the latest store of every byte
  function automatic int check_image();
    int compared;
    compared = 0;
    foreach (sector_versions[sector]) begin
      for (int b = 0; b < 32; b++) begin
        logic [7:0] value;
        longint version_edge;
        if (!latest_value(sector, b, cycle + 1, value, version_edge)) begin
          continue;
        end
        compared++;
        if (!l2_data.exists(sector) || !l2_written[sector][b]) begin
          fail($sformatf("L2 never received sector %09h byte %0d stored at cycle %0d", sector, b, version_edge));
          return compared;
        end
        if (l2_data[sector][8*b +: 8] != value) begin
          fail($sformatf("L2 holds sector %09h byte %0d as %02h, last stored %02h at cycle %0d",
                         sector, b, l2_data[sector][8*b +: 8], value, version_edge));
          return compared;
        end
      end
    end
    return compared;
  endfunction

endmodule
