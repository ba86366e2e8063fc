// Request dispatch to the bank lanes

module sb_dispatch
  import sb_pkg::*;
#(
  localparam int SECTOR_ADDR_WIDTH = TAG_WIDTH + BANK_WIDTH + SECTOR_WIDTH,
  // Enough for the QUEUE_DEPTH requests that one port can hold
  localparam int ORDER_WIDTH       = 3
) (
  input  logic core_clk,
  input  logic core_rst_sync_n,
  input  logic scan_en,

  input  logic [1:0]                   arrive_valid,
  input  logic [1:0][SOURCE_WIDTH-1:0] arrive_source,
  output logic [1:0][ORDER_WIDTH-1:0]  arrive_order,

  input  logic [1:0]                        head_valid,
  input  logic [1:0][KIND_WIDTH-1:0]        head_kind,
  input  logic [1:0][SECTOR_ADDR_WIDTH-1:0] head_addr,
  input  logic [1:0][DATA_WIDTH-1:0]        head_data,
  input  logic [1:0][MASK_WIDTH-1:0]        head_mask,
  input  logic [1:0][SOURCE_WIDTH-1:0]      head_source,
  input  logic [1:0][SCOPE_WIDTH-1:0]       head_scope,
  input  logic [1:0][ORDER_WIDTH-1:0]       head_order,
  output logic [1:0]                        head_pop,

  input  logic [HOLD_WIDTH-1:0] hold_west_in,
  input  logic [HOLD_WIDTH-1:0] hold_east_in,
  input  logic [SOURCES-1:0]    fence_busy,
  input  logic [1:0]            response_credit,
  output logic [1:0]            response_reserve,

  output logic [1:0]                   issue_valid,
  output logic [1:0][KIND_WIDTH-1:0]   issue_kind,
  output logic [1:0][SOURCE_WIDTH-1:0] issue_source,
  output logic [1:0][SCOPE_WIDTH-1:0]  issue_scope,
  output logic [1:0]                   issue_east,

  output logic [1:0][1:0]                   lane_valid,
  output logic [1:0][1:0][KIND_WIDTH-1:0]   lane_kind,
  output logic [1:0][1:0][BANK_WIDTH-1:0]   lane_bank,
  output logic [1:0][1:0][TAG_WIDTH-1:0]    lane_tag,
  output logic [1:0][1:0][SECTOR_WIDTH-1:0] lane_sector,
  output logic [1:0][1:0][DATA_WIDTH-1:0]   lane_data,
  output logic [1:0][1:0][MASK_WIDTH-1:0]   lane_mask,
  output logic [1:0][1:0][SOURCE_WIDTH-1:0] lane_source,
  output logic [1:0][1:0][SCOPE_WIDTH-1:0]  lane_scope
);

  logic [HOLD_WIDTH-1:0] hold_west;
  logic [HOLD_WIDTH-1:0] hold_east;
  logic [BANKS-1:0]      store_hold;
  logic [BANKS-1:0]      drain_wait;

  logic [ORDER_WIDTH-1:0] arrive_count   [2][SOURCES];
  logic [ORDER_WIDTH-1:0] dispatch_count [2][SOURCES];

  logic [1:0]                  is_fence;
  logic [1:0]                  is_store;
  logic [1:0]                  is_wide_fence;
  logic [1:0]                  is_local_fence;
  logic [1:0][BANK_WIDTH-1:0]  head_bank;
  logic [1:0]                  head_east;
  logic [1:0]                  held;
  logic [1:0]                  access_ok;
  logic [1:0]                  ready;
  logic [1:0][ORDER_WIDTH-1:0] other_dispatched;
  logic [1:0]                  older_none;
  logic [1:0]                  older_one;
  logic                        same_source;
  logic                        pair_ok;
  logic                        same_arrival;
  logic [1:0]                  go;
  logic                        conflict;
  logic                        port0_first;
  logic                        round_robin;
  logic [1:0]                  fire;

  logic [1:0][1:0] lane_take;
  logic [1:0][1:0] lane_load;
  logic [1:0][1:0] lane_clock;

  // Register the hold chains from the inner banks
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      hold_west <= '0;
      hold_east <= '0;
    end else begin
      hold_west <= hold_west_in;
      hold_east <= hold_east_in;
    end
  end

  // Split the holds by bank
  // Bit 2p of a side's chain is the store-hold of position p and bit 2p+1
  // its drain-wait. Banks 0 and 4 are position 0 of their side.
  for (genvar position = 0; position < 4; position++) begin : g_hold
    assign store_hold[position]     = hold_west[2*position];
    assign drain_wait[position]     = hold_west[2*position+1];
    assign store_hold[position + 4] = hold_east[2*position];
    assign drain_wait[position + 4] = hold_east[2*position+1];
  end

  // Decode the port heads
  for (genvar port = 0; port < 2; port++) begin : g_decode
    assign is_fence[port]       = head_kind[port] == KIND_FENCE;
    assign is_store[port]       = head_kind[port] == KIND_STORE;
    assign is_wide_fence[port]  = is_fence[port] & (head_scope[port] != SCOPE_WORKGROUP);
    assign is_local_fence[port] = is_fence[port] & (head_scope[port] == SCOPE_WORKGROUP);
    assign head_bank[port]      = head_addr[port][SECTOR_WIDTH +: BANK_WIDTH];
    assign head_east[port]      = head_bank[port][2];

    assign held[port]      = fence_busy[head_source[port]];
    assign access_ok[port] = response_credit[port] & ~drain_wait[head_bank[port]] & ~(is_store[port] & store_hold[head_bank[port]]);
    assign ready[port]     = head_valid[port] & ~held[port] & (is_fence[port] | access_ok[port]);
  end

  // Tag each arrival with the other port's arrival count
  // A request counts as younger than one of its source that reached port 0
  // in the same cycle.
  assign same_arrival    = arrive_valid[0] & (arrive_source[0] == arrive_source[1]);
  assign arrive_order[0] = arrive_count[1][arrive_source[0]];
  assign arrive_order[1] = arrive_count[0][arrive_source[1]] + ORDER_WIDTH'(same_arrival);

  // Keep per-source order across the ports
  // A head goes first when the other port has dispatched every earlier request
  // of its source. A store or probe may go together with a store or probe at
  // the other head when that head is the only earlier one. Fences never pair,
  // so that a fence of a source always completes after its earlier requests
  // have left and before its later ones leave.
  assign same_source = head_source[0] == head_source[1];
  assign pair_ok     = same_source & ~is_fence[0] & ~is_fence[1];

  for (genvar port = 0; port < 2; port++) begin : g_order
    assign other_dispatched[port] = dispatch_count[1-port][head_source[port]];
    assign older_none[port]       = other_dispatched[port] == head_order[port];
    assign older_one[port]        = (other_dispatched[port] + ORDER_WIDTH'(1)) == head_order[port];
  end

  assign go[0] = ready[0] & (older_none[0] | (older_one[0] & pair_ok & ready[1] & older_none[1]));
  assign go[1] = ready[1] & (older_none[1] | (older_one[1] & pair_ok & ready[0] & older_none[0]));

  // Resolve a bank conflict between the heads
  // A device or system fence meets every bank. A workgroup fence goes to no
  // bank, so it meets nothing.
  assign conflict    = ~is_local_fence[0] & ~is_local_fence[1] & (is_wide_fence[0] | is_wide_fence[1] | (head_bank[0] == head_bank[1]));
  assign port0_first = same_source ? older_none[0] : ~round_robin;
  assign fire[0]     = go[0] & ~(conflict & go[1] & ~port0_first);
  assign fire[1]     = go[1] & ~(conflict & go[0] & port0_first);

  assign head_pop         = fire;
  assign response_reserve = fire & ~is_fence;

  // Give the other port priority after it lost a conflict
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      round_robin <= 1'b0;
    end else if (conflict && go[0] && go[1] && !same_source) begin
      round_robin <= port0_first;
    end
  end

  // Count arrivals and dispatches of each source
  // The counts wrap, which is safe because a port holds at most QUEUE_DEPTH
  // requests, so a tag is never more than that ahead of the count it meets.
  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (!core_rst_sync_n) begin
          arrive_count[port][source]   <= '0;
          dispatch_count[port][source] <= '0;
        end else begin
          if (arrive_valid[port] && arrive_source[port] == SOURCE_WIDTH'(source)) begin
            arrive_count[port][source] <= arrive_count[port][source] + ORDER_WIDTH'(1);
          end
          if (fire[port] && head_source[port] == SOURCE_WIDTH'(source)) begin
            dispatch_count[port][source] <= dispatch_count[port][source] + ORDER_WIDTH'(1);
          end
        end
      end
    end
  end

  // Record what left each port
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= fire;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_kind   <= head_kind;
    issue_source <= head_source;
    issue_scope  <= head_scope;
    issue_east   <= head_east;
  end

  // Drive the lane registers
  // Lane P carries port P. A store or probe takes the lane on its bank's
  // side, a device or system fence takes lane P on both sides. The data
  // registers load whenever the head is meant for their side, so the gate
  // enable does not wait for the dispatch decision.
  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [KIND_WIDTH-1:0]   kind;
      logic [BANK_WIDTH-1:0]   bank;
      logic [TAG_WIDTH-1:0]    tag;
      logic [SECTOR_WIDTH-1:0] sector;
      logic [DATA_WIDTH-1:0]   data;
      logic [MASK_WIDTH-1:0]   mask;
      logic [SOURCE_WIDTH-1:0] source;
      logic [SCOPE_WIDTH-1:0]  scope;

      assign lane_take[side][lane] = fire[lane] & (is_wide_fence[lane] | (~is_fence[lane] & (head_east[lane] == 1'(side))));
      assign lane_load[side][lane] = head_valid[lane] & (is_fence[lane] | (head_east[lane] == 1'(side)));

      always_ff @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
          lane_valid[side][lane] <= 1'b0;
        end else begin
          lane_valid[side][lane] <= lane_take[side][lane];
        end
      end

      sb_clock_gate u_lane_gate (
        .clock       (core_clk),
        .enable      (lane_load[side][lane] | ~core_rst_sync_n),
        .test_enable (scan_en),
        .gated_clock (lane_clock[side][lane])
      );

      always_ff @(posedge lane_clock[side][lane]) begin
        kind   <= head_kind[lane];
        bank   <= head_bank[lane];
        tag    <= head_addr[lane][SECTOR_WIDTH+BANK_WIDTH +: TAG_WIDTH];
        sector <= head_addr[lane][SECTOR_WIDTH-1:0];
        data   <= head_data[lane];
        mask   <= head_mask[lane];
        source <= head_source[lane];
        scope  <= head_scope[lane];
      end

      assign lane_kind[side][lane]   = kind;
      assign lane_bank[side][lane]   = bank;
      assign lane_tag[side][lane]    = tag;
      assign lane_sector[side][lane] = sector;
      assign lane_data[side][lane]   = data;
      assign lane_mask[side][lane]   = mask;
      assign lane_source[side][lane] = source;
      assign lane_scope[side][lane]  = scope;
    end
  end

  // Check that no bank gets two operations in one cycle
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) !(fire[0] && fire[1] && conflict));

endmodule
