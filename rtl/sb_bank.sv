// Store buffer bank partition

module sb_bank
  import sb_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        ring_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,
  input  logic [BANK_WIDTH-1:0]       bank_id,

  // Request lanes
  input  logic                        lane0_valid,
  input  logic [KIND_WIDTH-1:0]       lane0_kind,
  input  logic [BANK_WIDTH-1:0]       lane0_bank,
  input  logic [TAG_WIDTH-1:0]        lane0_tag,
  input  logic [SECTOR_WIDTH-1:0]     lane0_sector,
  input  logic [DATA_WIDTH-1:0]       lane0_data,
  input  logic [MASK_WIDTH-1:0]       lane0_mask,
  input  logic [SOURCE_WIDTH-1:0]     lane0_source,
  input  logic [SCOPE_WIDTH-1:0]      lane0_scope,
  input  logic                        lane1_valid,
  input  logic [KIND_WIDTH-1:0]       lane1_kind,
  input  logic [BANK_WIDTH-1:0]       lane1_bank,
  input  logic [TAG_WIDTH-1:0]        lane1_tag,
  input  logic [SECTOR_WIDTH-1:0]     lane1_sector,
  input  logic [DATA_WIDTH-1:0]       lane1_data,
  input  logic [MASK_WIDTH-1:0]       lane1_mask,
  input  logic [SOURCE_WIDTH-1:0]     lane1_source,
  input  logic [SCOPE_WIDTH-1:0]      lane1_scope,

  // Response chain
  input  logic                        rsp_in0_valid,
  input  logic [DATA_WIDTH-1:0]       rsp_in0_data,
  input  logic [MASK_WIDTH-1:0]       rsp_in0_mask,
  output logic                        rsp_out0_valid,
  output logic [DATA_WIDTH-1:0]       rsp_out0_data,
  output logic [MASK_WIDTH-1:0]       rsp_out0_mask,
  input  logic                        rsp_in1_valid,
  input  logic [DATA_WIDTH-1:0]       rsp_in1_data,
  input  logic [MASK_WIDTH-1:0]       rsp_in1_mask,
  output logic                        rsp_out1_valid,
  output logic [DATA_WIDTH-1:0]       rsp_out1_data,
  output logic [MASK_WIDTH-1:0]       rsp_out1_mask,

  // Count-zero and hold chains
  input  logic [ZERO_WIDTH-1:0]       zero_in,
  output logic [ZERO_WIDTH-1:0]       zero_out,
  input  logic [HOLD_WIDTH-1:0]       hold_in,
  output logic [HOLD_WIDTH-1:0]       hold_out,

  // L2 drain port
  output logic                        drain_valid,
  input  logic                        drain_ready,
  output logic [DRAIN_ADDR_WIDTH-1:0] drain_addr,
  output logic [DATA_WIDTH-1:0]       drain_data,
  output logic [MASK_WIDTH-1:0]       drain_mask,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic [3:0]                  ring_in_node,
  input  logic [7:0]                  ring_in_addr,
  input  logic [31:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_write,
  output logic [3:0]                  ring_out_node,
  output logic [7:0]                  ring_out_addr,
  output logic [31:0]                 ring_out_data
);

  logic                        reset_n;
  logic                        register_reset_n;
  logic [BANK_WIDTH-1:0]       bank_q;

  logic                        take0;
  logic                        take1;
  logic                        take;
  logic [KIND_WIDTH-1:0]       take_kind;
  logic                        take_store;
  logic                        tap_store;
  logic                        tap_probe;
  logic                        tap_fence;
  logic                        tap_lane;
  logic [TAG_WIDTH-1:0]        tap_tag;
  logic [SECTOR_WIDTH-1:0]     tap_sector;
  logic [SOURCE_WIDTH-1:0]     tap_source;
  logic [SCOPE_WIDTH-1:0]      tap_scope;
  logic [DATA_WIDTH-1:0]       tap_data;
  logic [MASK_WIDTH-1:0]       tap_mask;
  logic                        tap_clock;

  logic [LINE_WIDTH-1:0]       match_line;
  logic                        match_sector_valid;
  logic                        match_increment;
  logic                        match_conflict;
  logic [SOURCE_WIDTH-1:0]     match_old_source;
  logic [SCOPES-1:0]           match_old_dirty;
  logic [LINES-1:0]            line_valid;
  logic [LINES-1:0]            line_fence_mark;
  logic [LINES-1:0]            line_conflict;
  logic [COUNT_WIDTH-1:0]      valid_count;
  logic [LINE_WIDTH-1:0]       oldest_line;
  logic [LINE_WIDTH-1:0]       next_oldest_line;
  logic [LINE_WIDTH-1:0]       third_oldest_line;
  logic [SECTORS-1:0]          pick_sector_valid;
  logic                        drain_line_store;
  logic [SECTORS-1:0]          drain_sector_valid;
  logic [SECTORS-1:0]          drain_rewritten;
  logic [SOURCE_WIDTH-1:0]     drain_source;
  logic [SCOPES-1:0]           drain_dirty;

  logic                        drain_start;
  logic [LINE_WIDTH-1:0]       drain_pick_line;
  logic [LINE_WIDTH-1:0]       drain_line;
  logic                        drain_issue;
  logic [LINE_WIDTH-1:0]       drain_issue_line;
  logic [SECTOR_WIDTH-1:0]     drain_issue_sector;
  logic                        drain_accept;
  logic [LINE_WIDTH-1:0]       drain_accept_line;
  logic [SECTOR_WIDTH-1:0]     drain_accept_sector;
  logic                        drain_end;
  logic                        drain_line_empty;
  logic                        drain_free;
  logic                        drain_wait;

  logic [ZERO_WIDTH-1:0]       held;
  logic [COUNT_WIDTH-1:0]      record_count;
  logic [ZERO_WIDTH-1:0]       zero;

  logic                        store_write;
  logic [WORD_ADDR_WIDTH-1:0]  store_address;
  logic                        probe_read;
  logic [DATA_WIDTH-1:0]       read_data;
  logic [MASK_WIDTH-1:0]       read_mask;
  logic [TAG_WIDTH-1:0]        read_tag;
  logic [1:0]                  response_valid;
  logic [DATA_WIDTH-1:0]       response_data [2];
  logic [MASK_WIDTH-1:0]       response_mask [2];

  logic                        store_hold_q;
  logic [HOLD_WIDTH-1:0]       own_hold;
  logic [31:0]                 control;
  logic [31:0]                 status;
  logic                        device_zero;
  logic                        system_zero;

  // Synchronize the core reset
  sb_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // Copy the reset for the registers
  // The synchronizer output gates the valid outputs directly, so it drives
  // only a few loads. The registers take their reset from this copy, one
  // cycle later on entry and on exit.
  always_ff @(posedge core_clk) begin
    register_reset_n <= reset_n;
  end

  // Register the bank number strap
  always_ff @(posedge core_clk) begin
    bank_q <= bank_id;
  end

  // Take this bank's operation from the lanes
  // Dispatch sends at most one operation to a bank in a cycle. A fence comes
  // to every bank on its port's lane. Kinds 1 and 3 are both probes.
  assign take0      = lane0_valid & ((lane0_kind == KIND_FENCE) | (lane0_bank == bank_q));
  assign take1      = lane1_valid & ((lane1_kind == KIND_FENCE) | (lane1_bank == bank_q));
  assign take       = take0 | take1;
  assign take_kind  = take0 ? lane0_kind : lane1_kind;
  assign take_store = take & (take_kind == KIND_STORE);

  always_ff @(posedge core_clk) begin
    if (!register_reset_n) begin
      tap_store <= 1'b0;
      tap_probe <= 1'b0;
      tap_fence <= 1'b0;
      tap_lane  <= 1'b0;
    end else begin
      tap_store <= take_store;
      tap_probe <= take & take_kind[0];
      tap_fence <= take & (take_kind == KIND_FENCE);
      tap_lane  <= ~take0;
    end
  end

  // Register the operation fields without reset
  // They are read only under the kind bits above.
  always_ff @(posedge core_clk) begin
    tap_tag    <= take0 ? lane0_tag : lane1_tag;
    tap_sector <= take0 ? lane0_sector : lane1_sector;
    tap_source <= take0 ? lane0_source : lane1_source;
    tap_scope  <= take0 ? lane0_scope : lane1_scope;
  end

  // Register the store data of the lane tap
  sb_clock_gate u_tap_gate (
    .clock       (core_clk),
    .enable      (take_store),
    .test_enable (scan_en),
    .gated_clock (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap_data <= take0 ? lane0_data : lane1_data;
    tap_mask <= take0 ? lane0_mask : lane1_mask;
  end

  // Match the line
  sb_line_match u_line_match (
    .clock               (core_clk),
    .reset_n             (register_reset_n),
    .sync_reset_n        (reset_n),
    .op_store            (tap_store),
    .op_fence            (tap_fence),
    .op_tag              (tap_tag),
    .op_sector           (tap_sector),
    .op_source           (tap_source),
    .op_scope            (tap_scope),
    .match_line          (match_line),
    .match_sector_valid  (match_sector_valid),
    .match_increment     (match_increment),
    .match_conflict      (match_conflict),
    .match_old_source    (match_old_source),
    .match_old_dirty     (match_old_dirty),
    .drain_start         (drain_start),
    .drain_pick_line     (drain_pick_line),
    .drain_line          (drain_line),
    .drain_issue         (drain_issue),
    .drain_issue_line    (drain_issue_line),
    .drain_issue_sector  (drain_issue_sector),
    .drain_accept        (drain_accept),
    .drain_accept_line   (drain_accept_line),
    .drain_accept_sector (drain_accept_sector),
    .drain_free          (drain_free),
    .line_valid          (line_valid),
    .line_fence_mark     (line_fence_mark),
    .line_conflict       (line_conflict),
    .valid_count         (valid_count),
    .oldest_line         (oldest_line),
    .next_oldest_line    (next_oldest_line),
    .third_oldest_line   (third_oldest_line),
    .pick_sector_valid   (pick_sector_valid),
    .drain_line_store    (drain_line_store),
    .drain_sector_valid  (drain_sector_valid),
    .drain_rewritten     (drain_rewritten),
    .drain_source        (drain_source),
    .drain_dirty         (drain_dirty)
  );

  // Keep the earlier owners' counts
  sb_conflict_table u_conflict_table (
    .clock            (core_clk),
    .reset_n          (register_reset_n),
    .sync_reset_n     (reset_n),
    .create           (match_conflict),
    .create_line      (match_line),
    .create_source    (match_old_source),
    .create_dirty     (match_old_dirty),
    .drain_start      (drain_start),
    .drain_pick_line  (drain_pick_line),
    .drain_line       (drain_line),
    .drain_end        (drain_end),
    .drain_line_empty (drain_line_empty),
    .held             (held),
    .record_count     (record_count)
  );

  // Count per source and scope
  sb_scope_count u_scope_count (
    .clock                 (core_clk),
    .reset_n               (register_reset_n),
    .sync_reset_n          (reset_n),
    .increment             (match_increment),
    .increment_source      (tap_source),
    .increment_scope       (tap_scope),
    .line_release          (drain_free),
    .line_release_source   (drain_source),
    .line_release_dirty    (drain_dirty),
    .conflict              (match_conflict),
    .conflict_source       (match_old_source),
    .conflict_dirty        (match_old_dirty),
    .held                  (held),
    .zero                  (zero)
  );

  // Drain to the L2
  sb_drain u_drain (
    .clock             (core_clk),
    .reset_n           (register_reset_n),
    .port_reset_n      (reset_n),
    .test_enable       (scan_en),
    .bank_id           (bank_q),
    .watermark         (control[5:0]),
    .flush             (control[8]),
    .line_valid        (line_valid),
    .line_fence_mark   (line_fence_mark),
    .line_conflict     (line_conflict),
    .valid_count       (valid_count),
    .oldest_line       (oldest_line),
    .next_oldest_line  (next_oldest_line),
    .third_oldest_line (third_oldest_line),
    .pick_sector_valid (pick_sector_valid),
    .line_store        (drain_line_store),
    .line_sector_valid (drain_sector_valid),
    .line_rewritten    (drain_rewritten),
    .probe_read        (probe_read),
    .store_write       (store_write),
    .store_address     (store_address),
    .read_data         (read_data),
    .read_mask         (read_mask),
    .read_tag          (read_tag),
    .start             (drain_start),
    .pick_line         (drain_pick_line),
    .line              (drain_line),
    .issue             (drain_issue),
    .issue_line        (drain_issue_line),
    .issue_sector      (drain_issue_sector),
    .accept            (drain_accept),
    .accept_line       (drain_accept_line),
    .accept_sector     (drain_accept_sector),
    .sweep_end         (drain_end),
    .line_empty        (drain_line_empty),
    .free              (drain_free),
    .drain_wait        (drain_wait),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_addr        (drain_addr),
    .drain_data        (drain_data),
    .drain_mask        (drain_mask)
  );

  // Write and read the memories
  sb_bank_data u_bank_data (
    .clock           (core_clk),
    .reset_n         (register_reset_n),
    .port_reset_n    (reset_n),
    .test_enable     (scan_en),
    .op_store        (tap_store),
    .op_probe        (tap_probe),
    .op_lane         (tap_lane),
    .op_address      ({match_line, tap_sector}),
    .op_tag          (tap_tag),
    .op_sector_valid (match_sector_valid),
    .op_data         (tap_data),
    .op_mask         (tap_mask),
    .store_write     (store_write),
    .store_address   (store_address),
    .probe_read      (probe_read),
    .drain_read      (drain_issue),
    .drain_address   ({drain_issue_line, drain_issue_sector}),
    .read_data       (read_data),
    .read_mask       (read_mask),
    .read_tag        (read_tag),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_mask   (response_mask)
  );

  // Merge the own response into the chain of its lane
  assign rsp_out0_valid = rsp_in0_valid | (response_valid[0] & reset_n);
  assign rsp_out0_data  = rsp_in0_data | response_data[0];
  assign rsp_out0_mask  = rsp_in0_mask | response_mask[0];
  assign rsp_out1_valid = rsp_in1_valid | (response_valid[1] & reset_n);
  assign rsp_out1_data  = rsp_in1_data | response_data[1];
  assign rsp_out1_mask  = rsp_in1_mask | response_mask[1];

  // Merge the count-zero bits
  assign zero_out = zero_in & zero;

  // Register store-hold
  // Store-hold and drain-wait both reset set and clear only after the
  // registers leave reset, so the top sends no store and no probe to a bank
  // in reset, even when its own reset ends a cycle earlier.
  always_ff @(posedge core_clk) begin
    if (!register_reset_n) begin
      store_hold_q <= 1'b1;
    end else begin
      store_hold_q <= (valid_count > COUNT_WIDTH'(LINES - HOLD_MARGIN)) | (record_count > COUNT_WIDTH'(CONFLICTS - HOLD_MARGIN));
    end
  end

  // Merge the hold bits at this bank's position
  always_comb begin
    own_hold = '0;
    own_hold[2 * bank_q[1:0]]     = store_hold_q;
    own_hold[2 * bank_q[1:0] + 1] = drain_wait;
  end

  assign hold_out = hold_in | own_hold;

  // Report status to the ring
  always_comb begin
    device_zero   = 1'b1;
    system_zero = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      device_zero   = device_zero & zero[s * SCOPES] & zero[s * SCOPES + 1];
      system_zero = system_zero & zero[s * SCOPES + 2];
    end
  end

  assign status = {20'd0, system_zero, device_zero, drain_wait, store_hold_q, 2'd0, valid_count};

  sb_ring_node #(
    .CONTROL_RESET (32'(LINES / 2))
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_sync_n (reset_n),
    .test_mode       (test_mode),
    .node_id         ({1'b0, bank_id}),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .control         (control),
    .status          (status)
  );

  // Leave scan to layout
  assign scan_out = '0;

  // Check that dispatch sent one operation
  assert property (@(posedge core_clk) disable iff (!reset_n) !(take0 && take1));

endmodule
