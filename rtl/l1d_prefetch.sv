// -----------------------------------------------------------------------------
// l1d_prefetch.sv
// Footprint prefetcher with one request slot a bank
// -----------------------------------------------------------------------------

module l1d_prefetch #(
  parameter int ART_ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       x1_valid,
  input  logic [3:0]       x1_store,
  input  logic [3:0][42:0] x1_addr,
  input  logic [3:0][31:0] x1_pc,
  input  logic [3:0]       bank_miss,

  input  logic [3:0]       evict_valid,
  input  logic [3:0][33:0] evict_tag,
  input  logic [3:0][4:0]  evict_set,
  input  logic [3:0][3:0]  evict_touched,
  input  logic [3:0][3:0]  evict_prefetched,
  input  logic [3:0][10:0] evict_pred,

  input  logic             inv_all,
  input  logic             prefetch_enable,
  input  logic [3:0]       threshold,

  output logic [3:0]       pf_valid,
  output logic [3:0][33:0] pf_tag,
  output logic [3:0][4:0]  pf_set,
  output logic [3:0][3:0]  pf_sectors,
  output logic [3:0][10:0] pf_pred,
  input  logic [3:0]       pf_grant,
  output logic [3:0]       evict_dropped
);

  // ---------------------------------------------------------------------------
  // Active-region table
  // ---------------------------------------------------------------------------

  logic        lookup_valid;
  logic [7:0]  lookup_set;
  logic [10:0] lookup_tag;
  logic [38:0] lookup_region;
  logic [3:0]  lookup_offset;

  logic        retire_valid;
  logic [7:0]  retire_set;
  logic [10:0] retire_tag;
  logic [15:0] retire_footprint;

  logic        adjust_valid;
  logic [7:0]  adjust_set;
  logic [1:0]  adjust_way;
  logic        adjust_up;

  logic        replace_valid;
  logic [7:0]  replace_set;
  logic [10:0] replace_tag;
  logic [15:0] replace_footprint;

  logic [2:0]  train_free;

  l1d_art #(
    .ENTRIES (ART_ENTRIES)
  ) u_art (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .x1_valid          (x1_valid),
    .x1_store          (x1_store),
    .x1_addr           (x1_addr),
    .x1_pc             (x1_pc),
    .bank_miss         (bank_miss),
    .inv_all           (inv_all),
    .evict_valid       (evict_valid),
    .evict_tag         (evict_tag),
    .evict_set         (evict_set),
    .evict_touched     (evict_touched),
    .evict_prefetched  (evict_prefetched),
    .evict_pred        (evict_pred),
    .evict_dropped     (evict_dropped),
    .train_free        (train_free),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .lookup_tag        (lookup_tag),
    .lookup_region     (lookup_region),
    .lookup_offset     (lookup_offset),
    .retire_valid      (retire_valid),
    .retire_set        (retire_set),
    .retire_tag        (retire_tag),
    .retire_footprint  (retire_footprint),
    .adjust_valid      (adjust_valid),
    .adjust_set        (adjust_set),
    .adjust_way        (adjust_way),
    .adjust_up         (adjust_up),
    .replace_valid     (replace_valid),
    .replace_set       (replace_set),
    .replace_tag       (replace_tag),
    .replace_footprint (replace_footprint)
  );

  // ---------------------------------------------------------------------------
  // History table
  // ---------------------------------------------------------------------------

  logic             predict_valid;
  logic [38:0]      predict_region;
  logic [3:0][3:0]  predict_sectors;
  logic [1:0]       predict_way;
  logic [7:0]       predict_set;

  l1d_hist u_hist (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .inv_all           (inv_all),
    .prefetch_enable   (prefetch_enable),
    .threshold         (threshold),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .lookup_tag        (lookup_tag),
    .lookup_region     (lookup_region),
    .lookup_offset     (lookup_offset),
    .retire_valid      (retire_valid),
    .retire_set        (retire_set),
    .retire_tag        (retire_tag),
    .retire_footprint  (retire_footprint),
    .adjust_valid      (adjust_valid),
    .adjust_set        (adjust_set),
    .adjust_way        (adjust_way),
    .adjust_up         (adjust_up),
    .replace_valid     (replace_valid),
    .replace_set       (replace_set),
    .replace_tag       (replace_tag),
    .replace_footprint (replace_footprint),
    .train_free        (train_free),
    .predict_valid     (predict_valid),
    .predict_region    (predict_region),
    .predict_sectors   (predict_sectors),
    .predict_way       (predict_way),
    .predict_set       (predict_set)
  );

  // ---------------------------------------------------------------------------
  // Prefetch slots
  // ---------------------------------------------------------------------------

  // A slot takes a new request only when it was empty at the start of the
  // cycle. One granted in the same cycle still drops it, so pf_grant reaches
  // the valid flop alone.
  for (genvar bank = 0; bank < 4; bank++) begin : g_slot
    logic        load;
    logic        slot_clk;
    logic [33:0] tag;
    logic [4:0]  line_set;
    logic [3:0]  sectors;
    logic [1:0]  way;
    logic [7:0]  set;

    assign load = predict_valid & (|predict_sectors[bank]) & ~pf_valid[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pf_valid[bank] <= 1'b0;
      end else begin
        pf_valid[bank] <= ~inv_all & (load | (pf_valid[bank] & ~pf_grant[bank]));
      end
    end

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag <= predict_region[38:5];
      line_set <= predict_region[4:0];
      sectors <= predict_sectors[bank];
      way <= predict_way;
      set <= predict_set;
    end

    assign pf_tag[bank]     = tag;
    assign pf_set[bank]     = line_set;
    assign pf_sectors[bank] = sectors;
    assign pf_pred[bank]    = {1'b1, way, set};
  end

endmodule
