// Per-source scope counters

module sb_scope_count
  import sb_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    sync_reset_n,

  // Store that adds a line or a scope to its source
  input  logic                    increment,
  input  logic [SOURCE_WIDTH-1:0] increment_source,
  input  logic [SCOPE_WIDTH-1:0]  increment_scope,

  // Line freed after its drain
  input  logic                    line_release,
  input  logic [SOURCE_WIDTH-1:0] line_release_source,
  input  logic [SCOPES-1:0]       line_release_dirty,

  // Line passed to another source
  input  logic                    conflict,
  input  logic [SOURCE_WIDTH-1:0] conflict_source,
  input  logic [SCOPES-1:0]       conflict_dirty,

  // Counts held by conflict records
  input  logic [ZERO_WIDTH-1:0]   held,

  output logic [ZERO_WIDTH-1:0]   zero
);

  logic [COUNT_WIDTH-1:0]  count_q [ZERO_WIDTH];
  logic [ZERO_WIDTH-1:0]   zero_q;

  logic                    increment_q;
  logic [SOURCE_WIDTH-1:0] increment_source_q;
  logic [SCOPES-1:0]       increment_onehot_q;
  logic                    line_release_q;
  logic [SOURCE_WIDTH-1:0] line_release_source_q;
  logic [SCOPES-1:0]       line_release_dirty_q;
  logic                    conflict_q;
  logic [SOURCE_WIDTH-1:0] conflict_source_q;
  logic [SCOPES-1:0]       conflict_dirty_q;

  logic [SCOPES-1:0]       increment_onehot;
  logic [ZERO_WIDTH-1:0]   up;
  logic [ZERO_WIDTH-1:0]   down_line;
  logic [ZERO_WIDTH-1:0]   down_conflict;
  logic [COUNT_WIDTH-1:0]  count_next [ZERO_WIDTH];

  // Decode the scope, 3 counting as system
  assign increment_onehot[0] = (increment_scope == SCOPE_WORKGROUP);
  assign increment_onehot[1] = (increment_scope == SCOPE_DEVICE);
  assign increment_onehot[2] = increment_scope[1];

  // Hold the events for one cycle
  // They are decided late in their cycle. The counters take them one edge
  // later and the zero register compares the stepped count, so the zero bits
  // still change one edge after the event.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      increment_q      <= 1'b0;
      line_release_q   <= 1'b0;
      conflict_q       <= 1'b0;
    end else begin
      increment_q      <= increment;
      line_release_q   <= line_release;
      conflict_q       <= conflict;
    end
  end

  always_ff @(posedge clock) begin
    increment_source_q      <= increment_source;
    increment_onehot_q      <= increment_onehot;
    line_release_source_q   <= line_release_source;
    line_release_dirty_q    <= line_release_dirty;
    conflict_source_q       <= conflict_source;
    conflict_dirty_q        <= conflict_dirty;
  end

  // Steer the events to counters
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int k = 0; k < SCOPES; k++) begin
        up[s * SCOPES + k]            = increment_q & (increment_source_q == SOURCE_WIDTH'(s)) & increment_onehot_q[k];
        down_line[s * SCOPES + k]     = line_release_q & (line_release_source_q == SOURCE_WIDTH'(s)) & line_release_dirty_q[k];
        down_conflict[s * SCOPES + k] = conflict_q & (conflict_source_q == SOURCE_WIDTH'(s)) & conflict_dirty_q[k];
      end
    end
  end

  // Step each counter by one up and up to two down
  always_comb begin
    for (int i = 0; i < ZERO_WIDTH; i++) begin
      unique case ({up[i], down_line[i], down_conflict[i]})
        3'b100:  count_next[i] = count_q[i] + COUNT_WIDTH'(1);
        3'b010:  count_next[i] = count_q[i] - COUNT_WIDTH'(1);
        3'b001:  count_next[i] = count_q[i] - COUNT_WIDTH'(1);
        3'b111:  count_next[i] = count_q[i] - COUNT_WIDTH'(1);
        3'b011:  count_next[i] = count_q[i] - COUNT_WIDTH'(2);
        default: count_next[i] = count_q[i];
      endcase
    end
  end

  // Register the counts and their zero bits
  // The zero bits read not-zero during reset, so no fence completes against
  // a bank that is in reset. A bit also stays clear while a conflict record
  // holds the earlier owner's scope.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      zero_q <= '0;
      for (int i = 0; i < ZERO_WIDTH; i++) begin
        count_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ZERO_WIDTH; i++) begin
        count_q[i] <= count_next[i];
        zero_q[i]  <= (count_next[i] == '0) & ~held[i];
      end
    end
  end

  assign zero = zero_q;

  // Check that no counter wraps
  for (genvar i = 0; i < ZERO_WIDTH; i++) begin : g_check
    assert property (@(posedge clock) disable iff (!sync_reset_n) !((down_line[i] | down_conflict[i]) && count_q[i] == '0 && !up[i]));
  end

endmodule
