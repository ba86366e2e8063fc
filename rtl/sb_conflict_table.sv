// Conflict record table

module sb_conflict_table
  import sb_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    sync_reset_n,

  // Record of the earlier owner
  input  logic                    create,
  input  logic [LINE_WIDTH-1:0]   create_line,
  input  logic [SOURCE_WIDTH-1:0] create_source,
  input  logic [SCOPES-1:0]       create_dirty,

  // Drain sweeps
  input  logic                    drain_start,
  input  logic [LINE_WIDTH-1:0]   drain_pick_line,
  input  logic [LINE_WIDTH-1:0]   drain_line,
  input  logic                    drain_end,
  input  logic                    drain_line_empty,

  // Counts still held and entries in use
  output logic [ZERO_WIDTH-1:0]   held,
  output logic [COUNT_WIDTH-1:0]  record_count
);

  logic [CONFLICTS-1:0]    valid_q;
  logic [CONFLICTS-1:0]    armed_q;
  logic [CONFLICTS-1:0]    releasable_q;
  logic [LINE_WIDTH-1:0]   line_q   [CONFLICTS];
  logic [SOURCE_WIDTH-1:0] source_q [CONFLICTS];
  logic [SCOPES-1:0]       dirty_q  [CONFLICTS];
  logic [COUNT_WIDTH-1:0]  count_q;
  logic                    create_q;
  logic [LINE_WIDTH-1:0]   create_line_q;
  logic [SOURCE_WIDTH-1:0] create_source_q;
  logic [SCOPES-1:0]       create_dirty_q;
  logic                    create_armed;

  logic [CONFLICTS-1:0]    free_onehot;
  logic [CONFLICTS-1:0]    create_onehot;
  logic [CONFLICTS-1:0]    arm;
  logic [CONFLICTS-1:0]    at_end;
  logic [CONFLICTS-1:0]    ending;
  logic                    waiting;
  logic [CONFLICTS-1:0]    choice;
  logic [CONFLICTS-1:0]    chosen;
  logic                    release_valid;
  logic [CONFLICTS-1:0]    release_onehot;
  logic [CONFLICTS-1:0]    holding;

  // Keep only the lowest set bit, in log depth
  function automatic logic [CONFLICTS-1:0] lowest(input logic [CONFLICTS-1:0] vector);
    logic [CONFLICTS-1:0] below;
    below = vector;
    for (int span = 1; span < CONFLICTS; span = span * 2) begin
      for (int r = 0; r < CONFLICTS; r++) begin
        if ((r % (2 * span)) >= span) begin
          below[r] = below[r] | below[(r / (2 * span)) * (2 * span) + span - 1];
        end
      end
    end
    return vector & ~(below << 1);
  endfunction

  // Write the record one cycle after the conflict
  // The conflict is decided late in its cycle. In the cycle between, the
  // line cannot be freed, because the conflicting store left a valid sector
  // in it, so no release misses the record. A sweep of the line that starts
  // as the record is written started after the conflict, so it arms it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      create_q <= 1'b0;
    end else begin
      create_q <= create;
    end
  end

  always_ff @(posedge clock) begin
    create_line_q   <= create_line;
    create_source_q <= create_source;
    create_dirty_q  <= create_dirty;
  end

  // Take the lowest free record
  assign free_onehot   = lowest(~valid_q);
  assign create_onehot = create_q ? free_onehot : '0;
  assign create_armed  = drain_start & (create_line_q == drain_pick_line);

  // Find the records of the lines being swept
  // A sweep releases the records made before it started. When it leaves the
  // line empty it releases every record of the line, since no byte of any
  // earlier owner is left in the bank and no later sweep would come.
  always_comb begin
    for (int r = 0; r < CONFLICTS; r++) begin
      arm[r]    = drain_start & valid_q[r] & ~releasable_q[r] & (line_q[r] == drain_pick_line);
      at_end[r] = valid_q[r] & ~releasable_q[r] & (line_q[r] == drain_line) & (armed_q[r] | drain_line_empty);
    end
  end

  assign ending = drain_end ? at_end : '0;

  // Free one entry a cycle, waiting ones first
  // Entries only limit capacity. The counts of every record of a sweep drop
  // together through the held bits below, whatever order the entries free.
  assign waiting = |releasable_q;
  assign choice  = waiting ? releasable_q : at_end;

  assign chosen         = lowest(choice);
  assign release_valid  = waiting | (|ending);
  assign release_onehot = release_valid ? chosen : '0;

  // Hold the counts of records whose sweep has not ended
  // A record still being written already holds, because the counters drop
  // the earlier owner's line count one edge after the conflict, when the
  // write is only requested. A record stops holding at the edge its sweep
  // ends, the same edge as the line's own count falls.
  assign holding = valid_q & ~releasable_q;

  always_comb begin
    logic [CONFLICTS-1:0] column;
    for (int s = 0; s < SOURCES; s++) begin
      for (int k = 0; k < SCOPES; k++) begin
        for (int r = 0; r < CONFLICTS; r++) begin
          column[r] = holding[r] & (source_q[r] == SOURCE_WIDTH'(s)) & dirty_q[r][k];
        end
        held[s * SCOPES + k] = (|column) | (create_q & (create_source_q == SOURCE_WIDTH'(s)) & create_dirty_q[k]);
      end
    end
  end

  // Register the record state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_q      <= '0;
      armed_q      <= '0;
      releasable_q <= '0;
    end else begin
      valid_q      <= (valid_q | create_onehot) & ~release_onehot;
      armed_q      <= ((armed_q | arm) & ~create_onehot & ~release_onehot) | (create_armed ? create_onehot : '0);
      releasable_q <= (releasable_q | ending) & ~release_onehot;
    end
  end

  always_ff @(posedge clock) begin
    for (int r = 0; r < CONFLICTS; r++) begin
      if (create_onehot[r]) begin
        line_q[r]   <= create_line_q;
        source_q[r] <= create_source_q;
        dirty_q[r]  <= create_dirty_q;
      end
    end
  end

  // Count the records in use
  // The count takes the conflict at once, for store-hold.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_WIDTH'(create) - COUNT_WIDTH'(release_valid);
    end
  end

  assign record_count = count_q;

  // Check that store-hold kept a record free
  assert property (@(posedge clock) disable iff (!sync_reset_n) !create_q || (|(~valid_q)));

endmodule
