// Line address match

module sb_line_match
  import sb_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    sync_reset_n,

  // Operation in the match stage
  input  logic                    op_store,
  input  logic                    op_fence,
  input  logic [TAG_WIDTH-1:0]    op_tag,
  input  logic [SECTOR_WIDTH-1:0] op_sector,
  input  logic [SOURCE_WIDTH-1:0] op_source,
  input  logic [SCOPE_WIDTH-1:0]  op_scope,

  // Match result
  output logic [LINE_WIDTH-1:0]   match_line,
  output logic                    match_sector_valid,
  output logic                    match_increment,
  output logic                    match_conflict,
  output logic [SOURCE_WIDTH-1:0] match_old_source,
  output logic [SCOPES-1:0]       match_old_dirty,

  // Drain events
  input  logic                    drain_start,
  input  logic [LINE_WIDTH-1:0]   drain_pick_line,
  input  logic [LINE_WIDTH-1:0]   drain_line,
  input  logic                    drain_issue,
  input  logic [LINE_WIDTH-1:0]   drain_issue_line,
  input  logic [SECTOR_WIDTH-1:0] drain_issue_sector,
  input  logic                    drain_accept,
  input  logic [LINE_WIDTH-1:0]   drain_accept_line,
  input  logic [SECTOR_WIDTH-1:0] drain_accept_sector,
  input  logic                    drain_free,

  // Lines for the drain pick
  output logic [LINES-1:0]        line_valid,
  output logic [LINES-1:0]        line_fence_mark,
  output logic [LINES-1:0]        line_conflict,
  output logic [COUNT_WIDTH-1:0]  valid_count,
  output logic [LINE_WIDTH-1:0]   oldest_line,
  output logic [LINE_WIDTH-1:0]   next_oldest_line,
  output logic [LINE_WIDTH-1:0]   third_oldest_line,
  output logic [SECTORS-1:0]      pick_sector_valid,

  // Line of the finishing sweep
  output logic                    drain_line_store,
  output logic [SECTORS-1:0]      drain_sector_valid,
  output logic [SECTORS-1:0]      drain_rewritten,
  output logic [SOURCE_WIDTH-1:0] drain_source,
  output logic [SCOPES-1:0]       drain_dirty
);

  logic [LINES-1:0]        valid_q;
  logic [TAG_WIDTH-1:0]    tag_q          [LINES];
  logic [SOURCE_WIDTH-1:0] source_q       [LINES];
  logic [SCOPES-1:0]       dirty_q        [LINES];
  logic [SECTORS-1:0]      sector_valid_q [LINES];
  logic [SECTORS-1:0]      in_drain_q     [LINES];
  logic [SECTORS-1:0]      rewritten_q    [LINES];
  logic [LINES-1:0]        fence_mark_q;
  logic [LINES-1:0]        conflict_q;
  logic [LINE_WIDTH-1:0]   order_q        [LINES];
  logic [COUNT_WIDTH-1:0]  valid_count_q;

  logic [SCOPES-1:0]       scope_onehot;
  logic [SCOPES-1:0]       fence_below;
  logic [SECTORS-1:0]      sector_onehot;
  logic [SECTORS-1:0]      issue_onehot;
  logic [SECTORS-1:0]      accept_onehot;
  logic [LINES-1:0]        drain_onehot;

  logic [LINES-1:0]        hit_vector;
  logic [LINES-1:0]        same_source;
  logic [LINES-1:0]        scope_set;
  logic [LINES-1:0]        sector_set;
  logic [LINES-1:0]        mark_vector;
  logic                    hit;
  logic [LINES-1:0]        alloc_onehot;
  logic [LINES-1:0]        line_onehot;
  logic                    alloc;

  logic [LINES-1:0]        store_line;
  logic [LINES-1:0]        alloc_line;
  logic [LINES-1:0]        conflict_line;
  logic [LINES-1:0]        issue_line;
  logic [LINES-1:0]        accept_line;
  logic [LINES-1:0]        free_line;
  logic [LINES-1:0]        start_line;

  logic [SECTORS-1:0]      sector_valid_next [LINES];
  logic [SECTORS-1:0]      in_drain_next     [LINES];
  logic [SECTORS-1:0]      rewritten_next    [LINES];
  logic [SECTORS-1:0]      draining          [LINES];

  logic [LINES-1:0]        remove_position;
  logic [LINES-1:0]        behind;
  logic [LINES-1:0]        shift;
  logic [LINES-1:0]        tail_position;
  logic [LINE_WIDTH-1:0]   order_next [LINES];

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

  // Keep only the lowest set bit
  function automatic logic [LINES-1:0] lowest(input logic [LINES-1:0] vector);
    return vector & ~(upward_or(vector) << 1);
  endfunction

  // Encode a one-hot line vector
  function automatic logic [LINE_WIDTH-1:0] encode(input logic [LINES-1:0] onehot);
    logic [LINE_WIDTH-1:0] index;
    logic [LINES-1:0]      select;
    for (int b = 0; b < LINE_WIDTH; b++) begin
      for (int i = 0; i < LINES; i++) begin
        select[i] = onehot[i] & i[b];
      end
      index[b] = |select;
    end
    return index;
  endfunction

  // Decode the operation
  assign scope_onehot[0] = (op_scope == SCOPE_WORKGROUP);
  assign scope_onehot[1] = (op_scope == SCOPE_DEVICE);
  assign scope_onehot[2] = op_scope[1];

  // Drain workgroup data for a device fence, device data too for a system fence
  assign fence_below[0] = (op_scope != SCOPE_WORKGROUP);
  assign fence_below[1] = op_scope[1];
  assign fence_below[2] = 1'b0;

  assign sector_onehot = SECTORS'(1) << op_sector;
  assign issue_onehot  = SECTORS'(1) << drain_issue_sector;
  assign accept_onehot = SECTORS'(1) << drain_accept_sector;
  assign drain_onehot  = LINES'(1) << drain_line;

  // Compare every line
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      hit_vector[i]  = valid_q[i] & (tag_q[i] == op_tag);
      same_source[i] = (source_q[i] == op_source);
      scope_set[i]   = |(dirty_q[i] & scope_onehot);
      sector_set[i]  = |(sector_valid_q[i] & sector_onehot);
      mark_vector[i] = op_fence & valid_q[i] & same_source[i] & (|(dirty_q[i] & fence_below));
    end
  end

  assign hit = |hit_vector;

  // Find the lowest free line
  assign alloc_onehot = lowest(~valid_q);
  assign line_onehot  = hit ? hit_vector : alloc_onehot;
  assign alloc        = op_store & ~hit;
  assign match_line   = encode(line_onehot);

  // Select the hit line's owner and scope bits
  always_comb begin
    logic [LINES-1:0] column;
    for (int b = 0; b < SOURCE_WIDTH; b++) begin
      for (int i = 0; i < LINES; i++) begin
        column[i] = hit_vector[i] & source_q[i][b];
      end
      match_old_source[b] = |column;
    end
    for (int k = 0; k < SCOPES; k++) begin
      for (int i = 0; i < LINES; i++) begin
        column[i] = hit_vector[i] & dirty_q[i][k];
      end
      match_old_dirty[k] = |column;
    end
  end

  // Count a store once for its source and scope on each line
  assign match_sector_valid = |(hit_vector & sector_set);
  assign match_conflict     = op_store & (|(hit_vector & ~same_source));
  assign match_increment    = op_store & ~(|(hit_vector & same_source & scope_set));

  // Spread the events over the lines
  assign store_line    = op_store ? line_onehot : '0;
  assign alloc_line    = alloc ? alloc_onehot : '0;
  assign conflict_line = op_store ? (hit_vector & ~same_source) : '0;
  assign issue_line    = drain_issue ? (LINES'(1) << drain_issue_line) : '0;
  assign accept_line   = drain_accept ? (LINES'(1) << drain_accept_line) : '0;
  assign free_line     = drain_free ? drain_onehot : '0;
  assign start_line    = drain_start ? (LINES'(1) << drain_pick_line) : '0;

  // Update the sector state
  // A store that reaches a sector after its drain read, including one read in
  // this cycle, marks it rewritten, so that the sector stays valid when the
  // L2 accepts the older copy.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      draining[i] = in_drain_q[i] | (issue_line[i] ? issue_onehot : '0);

      sector_valid_next[i] = sector_valid_q[i];
      if (accept_line[i]) begin
        sector_valid_next[i] = (sector_valid_q[i] & ~accept_onehot) | (rewritten_q[i] & accept_onehot);
      end
      if (store_line[i]) begin
        sector_valid_next[i] = sector_valid_next[i] | sector_onehot;
      end
      if (alloc_line[i]) begin
        sector_valid_next[i] = sector_onehot;
      end
      if (free_line[i]) begin
        sector_valid_next[i] = '0;
      end

      in_drain_next[i] = in_drain_q[i];
      if (issue_line[i]) begin
        in_drain_next[i] = in_drain_next[i] | issue_onehot;
      end
      if (accept_line[i]) begin
        in_drain_next[i] = in_drain_next[i] & ~accept_onehot;
      end

      rewritten_next[i] = rewritten_q[i];
      if (store_line[i]) begin
        rewritten_next[i] = rewritten_next[i] | (sector_onehot & draining[i]);
      end
      if (accept_line[i]) begin
        rewritten_next[i] = rewritten_next[i] & ~accept_onehot;
      end
      if (alloc_line[i] | free_line[i]) begin
        rewritten_next[i] = '0;
      end
    end
  end

  // Register the line state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_q      <= '0;
      fence_mark_q <= '0;
      conflict_q   <= '0;
      for (int i = 0; i < LINES; i++) begin
        sector_valid_q[i] <= '0;
        in_drain_q[i]     <= '0;
        rewritten_q[i]    <= '0;
      end
    end else begin
      valid_q      <= (valid_q | alloc_line) & ~free_line;
      fence_mark_q <= (fence_mark_q | mark_vector) & ~conflict_line & ~free_line & ~alloc_line;
      conflict_q   <= (conflict_q & ~start_line & ~free_line) | conflict_line;
      for (int i = 0; i < LINES; i++) begin
        sector_valid_q[i] <= sector_valid_next[i];
        in_drain_q[i]     <= in_drain_next[i];
        rewritten_q[i]    <= rewritten_next[i];
      end
    end
  end

  // Write the owner and scope bits
  // These and the tags are read only under the line's valid bit.
  always_ff @(posedge clock) begin
    for (int i = 0; i < LINES; i++) begin
      if (alloc_line[i]) begin
        tag_q[i] <= op_tag;
      end
      if (alloc_line[i] | conflict_line[i]) begin
        source_q[i] <= op_source;
        dirty_q[i]  <= scope_onehot;
      end else if (store_line[i]) begin
        dirty_q[i] <= dirty_q[i] | scope_onehot;
      end
    end
  end

  // Keep the lines in allocation order
  // A freed line leaves the list and the younger entries move up one place.
  // Stale entries past the count may repeat the freed line, but they lie
  // above its real place and shift anyway. The last entry takes the first
  // one's value, which is past the count and never read.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      remove_position[i] = (order_q[i] == drain_line);
    end
  end

  // Find the finishing line's place in this cycle
  // It cannot be registered a cycle ahead, because a sweep that waited for
  // the previous one to finish can end in the cycle after it takes over,
  // when the previous line's free has just moved the list.
  assign behind = upward_or(remove_position);
  assign shift  = drain_free ? behind : '0;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      if (drain_free) begin
        tail_position[i] = (COUNT_WIDTH'(i + 1) == valid_count_q);
      end else begin
        tail_position[i] = (COUNT_WIDTH'(i) == valid_count_q);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      order_next[i] = order_q[i];
      if (shift[i]) begin
        order_next[i] = order_q[(i + 1) % LINES];
      end
      if (alloc & tail_position[i]) begin
        order_next[i] = match_line;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < LINES; i++) begin
      order_q[i] <= order_next[i];
    end
  end

  // Count the valid lines
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_count_q <= '0;
    end else begin
      valid_count_q <= valid_count_q + COUNT_WIDTH'(alloc) - COUNT_WIDTH'(drain_free);
    end
  end

  // Drive the drain's view
  assign line_valid         = valid_q;
  assign line_fence_mark    = fence_mark_q;
  assign line_conflict      = conflict_q;
  assign valid_count        = valid_count_q;
  assign oldest_line        = order_q[0];
  assign next_oldest_line   = order_q[1];
  assign third_oldest_line  = order_q[2];
  assign pick_sector_valid  = sector_valid_q[drain_pick_line];
  assign drain_line_store   = op_store & (|(hit_vector & drain_onehot));
  assign drain_sector_valid = sector_valid_q[drain_line];
  assign drain_rewritten    = rewritten_q[drain_line];
  assign drain_source       = source_q[drain_line];
  assign drain_dirty        = dirty_q[drain_line];

  // Check that store-hold kept a line free and that valid lines hold data
  assert property (@(posedge clock) disable iff (!sync_reset_n) !alloc || (|(~valid_q)));

  for (genvar i = 0; i < LINES; i++) begin : g_check
    assert property (@(posedge clock) disable iff (!sync_reset_n) !valid_q[i] || (|sector_valid_q[i]));
  end

endmodule
