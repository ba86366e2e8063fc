// Store buffer package

package sb_pkg;

  // Sizes
  localparam int LINES       = 30;
  localparam int CONFLICTS   = 16;
  localparam int SOURCES     = 16;
  localparam int SCOPES      = 3;
  localparam int QUEUE_DEPTH = 6;
  localparam int BANKS       = 8;
  localparam int SECTORS     = 4;

  // Request fields
  localparam int ADDR_WIDTH   = 40;
  localparam int TAG_WIDTH    = 30;
  localparam int SECTOR_WIDTH = 2;
  localparam int BANK_WIDTH   = 3;
  localparam int DATA_WIDTH   = 256;
  localparam int MASK_WIDTH   = 32;
  localparam int SOURCE_WIDTH = 4;
  localparam int SCOPE_WIDTH  = 2;
  localparam int KIND_WIDTH   = 2;

  // Bank widths
  localparam int LINE_WIDTH       = 5;
  localparam int COUNT_WIDTH      = 6;
  localparam int WORD_ADDR_WIDTH  = LINE_WIDTH + SECTOR_WIDTH;
  localparam int ZERO_WIDTH       = SOURCES * SCOPES;
  localparam int HOLD_WIDTH       = 8;
  localparam int DRAIN_ADDR_WIDTH = TAG_WIDTH + BANK_WIDTH + SECTOR_WIDTH;

  // Request kinds
  // Kind 3 is reserved and is handled exactly as a probe.
  localparam logic [KIND_WIDTH-1:0] KIND_STORE = 2'd0;
  localparam logic [KIND_WIDTH-1:0] KIND_PROBE = 2'd1;
  localparam logic [KIND_WIDTH-1:0] KIND_FENCE = 2'd2;

  // Scopes
  // Scope 3 is treated as system.
  localparam logic [SCOPE_WIDTH-1:0] SCOPE_WORKGROUP = 2'd0;
  localparam logic [SCOPE_WIDTH-1:0] SCOPE_DEVICE    = 2'd1;
  localparam logic [SCOPE_WIDTH-1:0] SCOPE_SYSTEM    = 2'd2;

  // Store-hold margin
  // Five stores can still allocate after the state that raises store-hold.
  // The bank registers the hold at edge t+1 from its state after edge t, the
  // top registers the chain at t+2, and the dispatch registered at t+3 still
  // saw the hold clear. That store allocates at t+5, so the stores that
  // allocate at t+1 to t+5 must all find a free line or record.
  localparam int HOLD_MARGIN = 5;

endpackage
