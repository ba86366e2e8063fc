// Drain engine

module sb_drain
  import sb_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        port_reset_n,
  input  logic                        test_enable,
  input  logic [BANK_WIDTH-1:0]       bank_id,

  // CONTROL register
  input  logic [5:0]                  watermark,
  input  logic                        flush,

  // Lines
  input  logic [LINES-1:0]            line_valid,
  input  logic [LINES-1:0]            line_fence_mark,
  input  logic [LINES-1:0]            line_conflict,
  input  logic [COUNT_WIDTH-1:0]      valid_count,
  input  logic [LINE_WIDTH-1:0]       oldest_line,
  input  logic [LINE_WIDTH-1:0]       next_oldest_line,
  input  logic [LINE_WIDTH-1:0]       third_oldest_line,
  input  logic [SECTORS-1:0]          pick_sector_valid,
  input  logic                        line_store,
  input  logic [SECTORS-1:0]          line_sector_valid,
  input  logic [SECTORS-1:0]          line_rewritten,

  // Read port
  input  logic                        probe_read,
  input  logic                        store_write,
  input  logic [WORD_ADDR_WIDTH-1:0]  store_address,
  input  logic [DATA_WIDTH-1:0]       read_data,
  input  logic [MASK_WIDTH-1:0]       read_mask,
  input  logic [TAG_WIDTH-1:0]        read_tag,

  // Sweep events
  output logic                        start,
  output logic [LINE_WIDTH-1:0]       pick_line,
  output logic [LINE_WIDTH-1:0]       line,
  output logic                        issue,
  output logic [LINE_WIDTH-1:0]       issue_line,
  output logic [SECTOR_WIDTH-1:0]     issue_sector,
  output logic                        accept,
  output logic [LINE_WIDTH-1:0]       accept_line,
  output logic [SECTOR_WIDTH-1:0]     accept_sector,
  output logic                        sweep_end,
  output logic                        line_empty,
  output logic                        free,
  output logic                        drain_wait,

  // L2 port
  output logic                        drain_valid,
  input  logic                        drain_ready,
  output logic [DRAIN_ADDR_WIDTH-1:0] drain_addr,
  output logic [DATA_WIDTH-1:0]       drain_data,
  output logic [MASK_WIDTH-1:0]       drain_mask
);

  logic                    read_active_q;
  logic [LINE_WIDTH-1:0]   read_line_q;
  logic [SECTORS-1:0]      to_send_q;
  logic [SECTORS-1:0]      read_pending_q;
  logic                    finish_active_q;
  logic [LINE_WIDTH-1:0]   finish_line_q;
  logic [SECTORS-1:0]      finish_pending_q;
  logic                    prefer_fence_q;
  logic [LINE_WIDTH-1:0]   last_q;
  logic                    inflight_q;
  logic [SECTOR_WIDTH-1:0] inflight_sector_q;
  logic [2:0]              refused_q;
  logic                    drain_wait_q;

  logic                    valid0_q;
  logic                    valid1_q;
  logic [DATA_WIDTH-1:0]   data0_q;
  logic [DATA_WIDTH-1:0]   data1_q;
  logic [MASK_WIDTH-1:0]   mask0_q;
  logic [MASK_WIDTH-1:0]   mask1_q;
  logic [TAG_WIDTH-1:0]    tag0_q;
  logic [TAG_WIDTH-1:0]    tag1_q;
  logic [SECTOR_WIDTH-1:0] sector0_q;
  logic [SECTOR_WIDTH-1:0] sector1_q;

  logic                    next_valid_q;
  logic [LINE_WIDTH-1:0]   next_line_q;
  logic                    next_urgent_q;
  logic                    next_fence_q;

  logic [LINES-1:0]        exclude;
  logic [LINES-1:0]        conflict_candidates;
  logic [LINES-1:0]        fence_candidates;
  logic                    any_conflict;
  logic                    any_fence;
  logic                    urgent;
  logic [LINES-1:0]        after_last;
  logic [LINE_WIDTH-1:0]   conflict_line;
  logic [LINE_WIDTH-1:0]   fence_line;
  logic                    take_fence;
  logic [LINE_WIDTH-1:0]   urgent_line;
  logic                    oldest_busy;
  logic                    next_oldest_busy;
  logic [COUNT_WIDTH-1:0]  busy_count;
  logic [COUNT_WIDTH-1:0]  kept_count;
  logic                    above_watermark;
  logic                    background;
  logic [LINE_WIDTH-1:0]   background_line;

  logic [SECTORS-1:0]      candidate_sectors;
  logic [SECTORS-1:0]      issue_onehot;
  logic [SECTORS-1:0]      sent_onehot;
  logic                    want;
  logic                    collision;
  logic                    space;
  logic                    refused;
  logic                    pop;
  logic [SECTORS-1:0]      head_onehot;
  logic [SECTORS-1:0]      read_accept_onehot;
  logic [SECTORS-1:0]      finish_accept_onehot;
  logic                    reads_done;
  logic                    finish_free;
  logic                    hand_over;
  logic [SECTORS-1:0]      valid_after;

  logic                    arrive;
  logic                    load0;
  logic                    load1;
  logic                    shift0;
  logic                    entry0_clock;
  logic                    entry1_clock;

  // Set each bit at or above the lowest set bit, in log depth
  function automatic logic [LINES-1:0] upward_or(input logic [LINES-1:0] vector);
    logic [LINES-1:0] result;
    result = vector;
    for (int span = 1; span < LINES; span = span * 2) begin
      for (int i = 0; i < LINES; i++) begin
        if ((i % (2 * span)) >= span) begin
          result[i] = result[i] | result[(i / (2 * span)) * (2 * span) + span - 1];
        end
      end
    end
    return result;
  endfunction

  // Encode the lowest set bit
  function automatic logic [LINE_WIDTH-1:0] lowest_index(input logic [LINES-1:0] vector);
    logic [LINES-1:0]      onehot;
    logic [LINES-1:0]      select;
    logic [LINE_WIDTH-1:0] index;
    onehot = vector & ~(upward_or(vector) << 1);
    for (int b = 0; b < LINE_WIDTH; b++) begin
      for (int i = 0; i < LINES; i++) begin
        select[i] = onehot[i] & i[b];
      end
      index[b] = |select;
    end
    return index;
  endfunction

  // Pick the first candidate after the last pick, else the first one
  function automatic logic [LINE_WIDTH-1:0] round_robin(input logic [LINES-1:0] candidates, input logic [LINES-1:0] after);
    logic [LINES-1:0] upper;
    upper = candidates & after;
    return (|upper) ? lowest_index(upper) : lowest_index(candidates);
  endfunction

  // Offer the lines that must drain first
  // Two sweeps can be in flight, one reading and one waiting for the L2 to
  // accept its last sectors. Both lines are left out, so that no line is
  // swept twice at once and a sweep can start while the other two run.
  assign exclude             = (read_active_q ? (LINES'(1) << read_line_q) : '0) | (finish_active_q ? (LINES'(1) << finish_line_q) : '0);
  assign conflict_candidates = line_valid & line_conflict & ~exclude;
  assign fence_candidates    = line_valid & line_fence_mark & ~exclude;
  assign any_conflict        = |conflict_candidates;
  assign any_fence           = |fence_candidates;
  assign urgent              = any_conflict | any_fence;

  // Rotate priority past the last urgent pick, in both groups at once
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      after_last[i] = (LINE_WIDTH'(i) > last_q);
    end
  end

  assign conflict_line = round_robin(conflict_candidates, after_last);
  assign fence_line    = round_robin(fence_candidates, after_last);

  // Alternate conflict lines and fence lines when both wait
  assign take_fence  = any_fence & (prefer_fence_q | ~any_conflict);
  assign urgent_line = take_fence ? fence_line : conflict_line;

  // Otherwise drain the oldest line above the watermark
  // The lines of both sweeps stay valid until their sweeps end, and the next
  // sweep can start before then, so they are counted here as already
  // drained. Counting them as valid would start sweeps past the watermark.
  // At most two of the three oldest lines are busy.
  assign oldest_busy      = exclude[oldest_line];
  assign next_oldest_busy = exclude[next_oldest_line];
  assign background_line  = ~oldest_busy ? oldest_line : (~next_oldest_busy ? next_oldest_line : third_oldest_line);
  assign busy_count       = COUNT_WIDTH'(read_active_q) + COUNT_WIDTH'(finish_active_q);
  assign kept_count       = valid_count - busy_count;
  assign above_watermark  = flush | (kept_count > COUNT_WIDTH'(watermark));
  assign background       = above_watermark & (kept_count != '0);

  // Register the pick
  // A pick made in the cycle that starts a sweep may name the line being
  // started, so it is dropped and made again. Only the finishing sweep's
  // line is ever freed, so a registered pick always names a valid line.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      next_valid_q  <= 1'b0;
      next_line_q   <= '0;
      next_urgent_q <= 1'b0;
      next_fence_q  <= 1'b0;
    end else begin
      next_valid_q  <= (urgent | background) & ~start;
      next_line_q   <= urgent ? urgent_line : background_line;
      next_urgent_q <= urgent;
      next_fence_q  <= take_fence;
    end
  end

  assign pick_line = next_line_q;

  // Choose the next sector of the sweep
  // A sector in drain is never read again before the L2 takes it.
  assign candidate_sectors = to_send_q & ~read_pending_q;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int j = 0; j < SECTORS; j++) begin
      issue_onehot[j] = candidate_sectors[j] & ~found;
      found           = found | candidate_sectors[j];
    end
  end

  always_comb begin
    issue_sector = '0;
    for (int j = 0; j < SECTORS; j++) begin
      issue_sector = issue_sector | (issue_onehot[j] ? SECTOR_WIDTH'(j) : '0);
    end
  end

  // Read only when the skid has room for the data
  // The read in flight lands at this edge and the new one at the next, so
  // the two entries must still hold them if the L2 stops taking data.
  assign pop   = drain_valid & drain_ready;
  assign space = ~valid0_q | (~valid1_q & (~inflight_q | pop)) | (valid1_q & ~inflight_q & pop);

  // Give way to probes and to a store writing the same sector
  // The SRAM returns unknown data when one word is read and written on the
  // same edge, so that read is not sent and counts as refused.
  assign want        = read_active_q & (|candidate_sectors);
  assign collision   = store_write & (store_address == {read_line_q, issue_sector});
  assign issue       = want & space & ~probe_read & ~collision;
  assign refused     = want & space & (probe_read | collision);
  assign issue_line  = read_line_q;
  assign sent_onehot = issue ? issue_onehot : '0;

  // Credit the head entry to its sweep
  // The finishing sweep's sectors entered the skid before any of the reading
  // sweep's, so the head belongs to the finishing sweep while it runs.
  assign head_onehot          = SECTORS'(1) << sector0_q;
  assign finish_accept_onehot = (pop & finish_active_q) ? head_onehot : '0;
  assign read_accept_onehot   = (pop & ~finish_active_q) ? head_onehot : '0;
  assign accept               = pop;
  assign accept_line          = finish_active_q ? finish_line_q : read_line_q;
  assign accept_sector        = sector0_q;

  // End the finishing sweep when the L2 takes its last sector
  assign sweep_end = finish_active_q & pop & (finish_pending_q == head_onehot);
  assign line      = finish_line_q;

  // Hand the reading sweep over once its last read is sent
  // It waits with nothing left to read while the other sweep still runs.
  assign reads_done  = read_active_q & ((to_send_q & ~sent_onehot) == '0);
  assign finish_free = ~finish_active_q | sweep_end;
  assign hand_over   = reads_done & finish_free;
  assign start       = next_valid_q & (~read_active_q | hand_over);

  // Free the line if nothing in it is valid after this cycle
  assign valid_after = (line_sector_valid & ~head_onehot) | (line_rewritten & head_onehot);
  assign line_empty  = ~line_store & (valid_after == '0);
  assign free        = sweep_end & line_empty;

  // Register the reading sweep
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_active_q     <= 1'b0;
      read_line_q       <= '0;
      to_send_q         <= '0;
      read_pending_q    <= '0;
      prefer_fence_q    <= 1'b0;
      last_q            <= '0;
      inflight_q        <= 1'b0;
      inflight_sector_q <= '0;
    end else begin
      read_active_q     <= start | (read_active_q & ~hand_over);
      inflight_q        <= issue;
      inflight_sector_q <= issue_sector;
      if (start) begin
        read_line_q    <= next_line_q;
        to_send_q      <= pick_sector_valid;
        read_pending_q <= '0;
      end else begin
        to_send_q      <= to_send_q & ~sent_onehot;
        read_pending_q <= (read_pending_q | sent_onehot) & ~read_accept_onehot;
      end
      if (start & next_urgent_q) begin
        last_q         <= next_line_q;
        prefer_fence_q <= ~next_fence_q;
      end
    end
  end

  // Register the finishing sweep
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      finish_active_q  <= 1'b0;
      finish_line_q    <= '0;
      finish_pending_q <= '0;
    end else begin
      finish_active_q <= hand_over | (finish_active_q & ~sweep_end);
      if (hand_over) begin
        finish_line_q    <= read_line_q;
        finish_pending_q <= (read_pending_q | sent_onehot) & ~read_accept_onehot;
      end else begin
        finish_pending_q <= finish_pending_q & ~finish_accept_onehot;
      end
    end
  end

  // Count refused cycles
  // Drain-wait rises on the fourth refused cycle in a row and again every
  // eight after it. The top's pause reaches the read port four cycles after
  // drain-wait, so a second request in that time would only waste a slot.
  // Drain-wait resets set, so the top sends no probe to a bank in reset.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      refused_q    <= '0;
      drain_wait_q <= 1'b1;
    end else begin
      refused_q    <= refused ? refused_q + 1'b1 : '0;
      drain_wait_q <= refused & (refused_q == 3'd3);
    end
  end

  assign drain_wait = drain_wait_q;

  // Move data through the two-entry skid
  assign arrive = inflight_q;
  assign shift0 = pop & valid1_q;
  assign load0  = (pop & (valid1_q | arrive)) | (~pop & arrive & ~valid0_q);
  assign load1  = arrive & (pop ? valid1_q : valid0_q);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      valid0_q <= valid1_q | arrive | (valid0_q & ~pop);
      valid1_q <= (valid1_q & (~pop | arrive)) | (valid0_q & ~pop & arrive);
    end
  end

  // Load the entries without reset
  // Their contents are read only under their valid bits.
  sb_clock_gate u_entry0_gate (
    .clock       (clock),
    .enable      (load0),
    .test_enable (test_enable),
    .gated_clock (entry0_clock)
  );

  always_ff @(posedge entry0_clock) begin
    if (shift0) begin
      data0_q   <= data1_q;
      mask0_q   <= mask1_q;
      tag0_q    <= tag1_q;
      sector0_q <= sector1_q;
    end else begin
      data0_q   <= read_data;
      mask0_q   <= read_mask;
      tag0_q    <= read_tag;
      sector0_q <= inflight_sector_q;
    end
  end

  sb_clock_gate u_entry1_gate (
    .clock       (clock),
    .enable      (load1),
    .test_enable (test_enable),
    .gated_clock (entry1_clock)
  );

  always_ff @(posedge entry1_clock) begin
    data1_q   <= read_data;
    mask1_q   <= read_mask;
    tag1_q    <= read_tag;
    sector1_q <= inflight_sector_q;
  end

  // Drive the L2 port from the head entry
  assign drain_valid = valid0_q & port_reset_n;
  assign drain_addr  = {tag0_q, bank_id, sector0_q};
  assign drain_data  = data0_q;
  assign drain_mask  = mask0_q;

  // Check the skid, the sweep starts and the two sweeps' lines
  assert property (@(posedge clock) disable iff (!port_reset_n) !(arrive && valid1_q && !pop));
  assert property (@(posedge clock) disable iff (!port_reset_n) !start || (|pick_sector_valid));
  assert property (@(posedge clock) disable iff (!port_reset_n) !(read_active_q && finish_active_q && (read_line_q == finish_line_q)));
  assert property (@(posedge clock) disable iff (!port_reset_n) !finish_active_q || (finish_pending_q != '0));

endmodule
