// -----------------------------------------------------------------------------
// l1d_art.sv
// Active-region table with access delay line
// -----------------------------------------------------------------------------

module l1d_art #(
  parameter int ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       x1_valid,
  input  logic [3:0]       x1_store,
  input  logic [3:0][42:0] x1_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][31:0] x1_pc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]       bank_miss,
  input  logic             inv_all,

  input  logic [3:0]       evict_valid,
  input  logic [3:0][33:0] evict_tag,
  input  logic [3:0][4:0]  evict_set,
  input  logic [3:0][3:0]  evict_touched,
  input  logic [3:0][3:0]  evict_prefetched,
  input  logic [3:0][10:0] evict_pred,
  output logic [3:0]       evict_dropped,

  input  logic [2:0]       train_free,

  output logic             lookup_valid,
  output logic [7:0]       lookup_set,
  output logic [10:0]      lookup_tag,
  output logic [38:0]      lookup_region,
  output logic [3:0]       lookup_offset,

  output logic             retire_valid,
  output logic [7:0]       retire_set,
  output logic [10:0]      retire_tag,
  output logic [15:0]      retire_footprint,

  output logic             adjust_valid,
  output logic [7:0]       adjust_set,
  output logic [1:0]       adjust_way,
  output logic             adjust_up,

  output logic             replace_valid,
  output logic [7:0]       replace_set,
  output logic [10:0]      replace_tag,
  output logic [15:0]      replace_footprint
);

  // ENTRIES is 8 to 32
  localparam int INDEX_BITS = ENTRIES > 16 ? 5 : ENTRIES > 8 ? 4 : 3;
  localparam int STAGES     = 5;

  // ---------------------------------------------------------------------------
  // Access delay line
  // ---------------------------------------------------------------------------

  logic [STAGES:1][3:0]       stage_valid;
  logic [STAGES:1][3:0]       stage_store;
  logic [STAGES:1][3:0][38:0] stage_region;
  logic [STAGES:1][3:0][1:0]  stage_sector;
  logic [STAGES:1][3:0][7:0]  stage_set;
  logic [STAGES:1][3:0][10:0] stage_tag;

  // Records in flight when inv_all arrives belong to the old cache contents,
  // so they are dropped. The record entering stage 1 in that cycle is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= x1_valid;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1] & {4{~inv_all}};
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_line
    logic [3:0] offset;

    assign offset = x1_addr[bank][3:0];

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
      logic        stage_clk;
      logic        stage_enable;
      logic        store;
      logic [38:0] region;
      logic [1:0]  sector;
      logic [7:0]  set;
      logic [10:0] tag;

      if (stage == 1) begin : g_first
        assign stage_enable = x1_valid[bank];
      end else begin : g_next
        assign stage_enable = stage_valid[stage-1][bank];
      end

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
      );

      if (stage == 1) begin : g_load
        always_ff @(posedge stage_clk) begin
          store <= x1_store[bank];
          region <= x1_addr[bank][42:4];
          sector <= x1_addr[bank][1:0];
          set <= x1_pc[bank][9:2] ^ {offset, offset};
          tag <= x1_pc[bank][20:10];
        end
      end else begin : g_shift
        always_ff @(posedge stage_clk) begin
          store <= stage_store[stage-1][bank];
          region <= stage_region[stage-1][bank];
          sector <= stage_sector[stage-1][bank];
          set <= stage_set[stage-1][bank];
          tag <= stage_tag[stage-1][bank];
        end
      end

      assign stage_store[stage][bank]  = store;
      assign stage_region[stage][bank] = region;
      assign stage_sector[stage][bank] = sector;
      assign stage_set[stage][bank]    = set;
      assign stage_tag[stage][bank]    = tag;
    end
  end

  // Region equality of the four records, compared one stage early
  logic [3:0][3:0] same_next;
  logic [3:0][3:0] record_same;

  for (genvar left = 0; left < 4; left++) begin : g_same_row
    for (genvar right = 0; right < 4; right++) begin : g_same
      if (left < right) begin : g_compare
        assign same_next[left][right] = stage_region[STAGES-1][left] == stage_region[STAGES-1][right];
      end else if (left > right) begin : g_mirror
        assign same_next[left][right] = same_next[right][left];
      end else begin : g_self
        assign same_next[left][right] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    record_same <= same_next;
  end

  logic [3:0]       record_valid;
  logic [3:0]       record_store;
  logic [3:0][38:0] record_region;
  logic [3:0][1:0]  record_sector;
  logic [3:0][7:0]  record_set;
  logic [3:0][10:0] record_tag;
  logic [3:0][3:0]  record_bit;

  assign record_valid  = stage_valid[STAGES];
  assign record_store  = stage_store[STAGES];
  assign record_region = stage_region[STAGES];
  assign record_sector = stage_sector[STAGES];
  assign record_set    = stage_set[STAGES];
  assign record_tag    = stage_tag[STAGES];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bit
    assign record_bit[bank] = 4'b0001 << record_sector[bank];
  end

  // ---------------------------------------------------------------------------
  // Table entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][38:0] entry_region;
  logic [ENTRIES-1:0][7:0]  entry_set;
  logic [ENTRIES-1:0][10:0] entry_tag;
  logic [ENTRIES-1:0][15:0] entry_footprint;

  // ---------------------------------------------------------------------------
  // Access records against the table
  // ---------------------------------------------------------------------------

  logic [3:0][ENTRIES-1:0]  record_match;
  logic [3:0]               record_hit;
  logic [ENTRIES-1:0][15:0] entry_access;

  // A trigger is written to the table one cycle after it is found. In that
  // cycle it waits as a pending entry, which the records compare against like
  // any other, so the miss inputs never reach a clock gate enable.
  logic        pending_valid;
  logic [38:0] pending_region;
  logic [7:0]  pending_set;
  logic [10:0] pending_tag;
  logic [3:0]  pending_offset;
  logic [15:0] pending_footprint;
  logic [3:0]  pending_match;
  logic [15:0] pending_access;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match_entry
    for (genvar bank = 0; bank < 4; bank++) begin : g_match
      assign record_match[bank][entry] = record_valid[bank] & entry_valid[entry] & (entry_region[entry] == record_region[bank]);
      assign entry_access[entry][4*bank +: 4] = record_match[bank][entry] ? record_bit[bank] : 4'd0;
    end
  end

  always_comb begin
    pending_access = 16'd0;
    for (int bank = 0; bank < 4; bank++) begin
      pending_match[bank] = record_valid[bank] & pending_valid & (pending_region == record_region[bank]);
      if (pending_match[bank]) begin
        pending_access[4*bank +: 4] = record_bit[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_hit
    assign record_hit[bank] = (|record_match[bank]) | pending_match[bank];
  end

  // Trigger and merge
  logic [3:0]       trigger;
  logic [3:0]       lead_select;
  logic [3:0][15:0] merged_footprint;
  logic [15:0]      trigger_footprint;
  logic [7:0]       trigger_set;
  logic [10:0]      trigger_tag;
  logic [38:0]      trigger_region;
  logic [3:0]       trigger_offset;
  logic             pending_clk;

  assign trigger = record_valid & ~record_store & bank_miss & ~record_hit;

  // Lowest triggering bank, one-hot
  assign lead_select = trigger & (~trigger + 4'd1);

  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_merge_row
    for (genvar bank = 0; bank < 4; bank++) begin : g_merge
      assign merged_footprint[candidate][4*bank +: 4] = (record_valid[bank] & record_same[bank][candidate]) ? record_bit[bank] : 4'd0;
    end
  end

  always_comb begin
    trigger_footprint = 16'd0;
    trigger_set = 8'd0;
    trigger_tag = 11'd0;
    trigger_region = 39'd0;
    trigger_offset = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (lead_select[bank]) begin
        trigger_footprint = trigger_footprint | merged_footprint[bank];
        trigger_set = trigger_set | record_set[bank];
        trigger_tag = trigger_tag | record_tag[bank];
        trigger_region = trigger_region | record_region[bank];
        trigger_offset = trigger_offset | {2'(bank), record_sector[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || inv_all) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= |trigger;
    end
  end

  l1d_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (|(record_valid & ~record_store & bank_miss)),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_region <= trigger_region;
    pending_set <= trigger_set;
    pending_tag <= trigger_tag;
    pending_offset <= trigger_offset;
    pending_footprint <= trigger_footprint;
  end

  // Allocation of the pending entry, with the accesses of this cycle
  logic        allocate;
  logic [15:0] allocate_footprint;

  assign allocate           = pending_valid & ~inv_all;
  assign allocate_footprint = pending_footprint | pending_access;

  assign lookup_valid  = allocate;
  assign lookup_set    = pending_set;
  assign lookup_tag    = pending_tag;
  assign lookup_region = pending_region;
  assign lookup_offset = pending_offset;

  // Victim choice
  logic                  free_found;
  logic [ENTRIES-1:0]    free_first;
  logic [INDEX_BITS-1:0] replace_pointer;
  logic [ENTRIES-1:0]    victim;
  logic                  replacing;

  always_comb begin
    free_found = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_first[entry] = ~entry_valid[entry] & ~free_found;
      free_found = free_found | ~entry_valid[entry];
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim[entry] = free_found ? free_first[entry] : replace_pointer == INDEX_BITS'(entry);
    end
  end

  assign replacing = allocate & ~free_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_pointer <= '0;
    end else if (replacing) begin
      if (replace_pointer == INDEX_BITS'(ENTRIES - 1)) begin
        replace_pointer <= '0;
      end else begin
        replace_pointer <= replace_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction records against the table
  // ---------------------------------------------------------------------------

  logic        evict_record_valid;
  logic [38:0] evict_record_region;
  logic        evict_record_adjust;
  logic        evict_record_up;
  logic [1:0]  evict_record_way;
  logic [7:0]  evict_record_set;
  logic        evict_record_done;

  l1d_art_evict u_evict (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .evict_valid      (evict_valid),
    .evict_tag        (evict_tag),
    .evict_set        (evict_set),
    .evict_touched    (evict_touched),
    .evict_prefetched (evict_prefetched),
    .evict_pred       (evict_pred),
    .evict_dropped    (evict_dropped),
    .record_done      (evict_record_done),
    .record_valid     (evict_record_valid),
    .record_region    (evict_record_region),
    .record_adjust    (evict_record_adjust),
    .record_up        (evict_record_up),
    .record_way       (evict_record_way),
    .record_set       (evict_record_set)
  );

  logic [ENTRIES-1:0] evict_match;
  logic               evict_hit;
  logic [2:0]         evict_need;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      evict_match[entry] = entry_valid[entry] & (entry_region[entry] == evict_record_region);
    end
  end

  assign evict_hit = |evict_match;

  // A record waits until the training queue has room for a retire write, its
  // confidence update and one replacement write. Counting the retire write
  // whether or not the region matches keeps the compare and the late miss
  // inputs out of this decision.
  assign evict_need        = 3'd2 + {2'd0, evict_record_adjust};
  assign evict_record_done = evict_record_valid & (train_free >= evict_need);

  always_comb begin
    retire_set = 8'd0;
    retire_tag = 11'd0;
    retire_footprint = 16'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (evict_match[entry]) begin
        retire_set = retire_set | entry_set[entry];
        retire_tag = retire_tag | entry_tag[entry];
        retire_footprint = retire_footprint | entry_footprint[entry] | entry_access[entry];
      end
    end
  end

  assign retire_valid = evict_record_done & evict_hit & ~inv_all;

  assign adjust_valid = evict_record_done & evict_record_adjust;
  assign adjust_set   = evict_record_set;
  assign adjust_way   = evict_record_way;
  assign adjust_up    = evict_record_up;

  // The replaced entry is trained here unless the eviction record retires the
  // same entry in this cycle, in which case the retire write carries it.
  assign replace_valid     = replacing & ~(evict_record_done & evict_match[replace_pointer]);
  assign replace_set       = entry_set[replace_pointer];
  assign replace_tag       = entry_tag[replace_pointer];
  assign replace_footprint = entry_footprint[replace_pointer] | entry_access[replace_pointer];

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] allocate_select;
  logic [ENTRIES-1:0] retire_select;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        footprint_clk;
    logic        identity_clk;
    logic [38:0] region;
    logic [7:0]  set;
    logic [10:0] tag;
    logic [15:0] footprint;

    assign allocate_select[entry] = allocate & victim[entry];
    assign retire_select[entry]   = evict_record_done & evict_match[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= ~inv_all & (allocate_select[entry] | (entry_valid[entry] & ~retire_select[entry]));
      end
    end

    l1d_clock_gate u_gate_identity (
      .clk         (clk),
      .enable      (allocate_select[entry]),
      .test_enable (test_enable),
      .gated_clk   (identity_clk)
    );

    always_ff @(posedge identity_clk) begin
      region <= pending_region;
      set <= pending_set;
      tag <= pending_tag;
    end

    // The footprint clock runs in every cycle with a record in hand, so the
    // region compare feeds only the data input.
    l1d_clock_gate u_gate_footprint (
      .clk         (clk),
      .enable      (allocate_select[entry] | (entry_valid[entry] & (|record_valid))),
      .test_enable (test_enable),
      .gated_clk   (footprint_clk)
    );

    always_ff @(posedge footprint_clk) begin
      if (allocate_select[entry]) begin
        footprint <= allocate_footprint;
      end else begin
        footprint <= footprint | entry_access[entry];
      end
    end

    assign entry_region[entry]    = region;
    assign entry_set[entry]       = set;
    assign entry_tag[entry]       = tag;
    assign entry_footprint[entry] = footprint;
  end

endmodule
