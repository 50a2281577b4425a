// -----------------------------------------------------------------------------
// l1d_hist.sv
// History table pipeline for lookup and training
// -----------------------------------------------------------------------------

module l1d_hist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             inv_all,
  input  logic             prefetch_enable,
  input  logic [3:0]       threshold,

  input  logic             lookup_valid,
  input  logic [7:0]       lookup_set,
  input  logic [10:0]      lookup_tag,
  input  logic [38:0]      lookup_region,
  input  logic [3:0]       lookup_offset,

  input  logic             retire_valid,
  input  logic [7:0]       retire_set,
  input  logic [10:0]      retire_tag,
  input  logic [15:0]      retire_footprint,

  input  logic             adjust_valid,
  input  logic [7:0]       adjust_set,
  input  logic [1:0]       adjust_way,
  input  logic             adjust_up,

  input  logic             replace_valid,
  input  logic [7:0]       replace_set,
  input  logic [10:0]      replace_tag,
  input  logic [15:0]      replace_footprint,

  output logic [2:0]       train_free,

  output logic             predict_valid,
  output logic [38:0]      predict_region,
  output logic [3:0][3:0]  predict_sectors,
  output logic [1:0]       predict_way,
  output logic [7:0]       predict_set
);

  localparam logic [1:0] KIND_LOOKUP    = 2'd0;
  localparam logic [1:0] KIND_FOOTPRINT = 2'd1;
  localparam logic [1:0] KIND_ADJUST    = 2'd2;

  localparam logic [3:0] NEW_CONFIDENCE = 4'd2;

  // ---------------------------------------------------------------------------
  // Reset sweep
  // ---------------------------------------------------------------------------

  logic       sweeping;
  logic [7:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= 8'd0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff) begin
        sweeping <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup queue, two entries
  // ---------------------------------------------------------------------------

  // {set, tag, region, offset}
  localparam int LOOKUP_BITS = 62;

  logic [1:0]                   lookup_count;
  logic                         lookup_write;
  logic                         lookup_read;
  logic [1:0][LOOKUP_BITS-1:0]  lookup_entry;
  logic                         lookup_push;
  logic                         lookup_pop;
  logic [LOOKUP_BITS-1:0]       lookup_head;

  assign lookup_push = lookup_valid & ~sweeping & ~inv_all & (lookup_count != 2'd2);
  assign lookup_head = lookup_entry[lookup_read];

  // inv_all empties the queue so that no trigger from before it prefetches
  always_ff @(posedge clk) begin
    if (!rst_n || inv_all) begin
      lookup_count <= 2'd0;
      lookup_write <= 1'b0;
      lookup_read <= 1'b0;
    end else begin
      lookup_count <= lookup_count + {1'b0, lookup_push} - {1'b0, lookup_pop};
      lookup_write <= lookup_write ^ lookup_push;
      lookup_read <= lookup_read ^ lookup_pop;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_lookup
    logic                   slot_clk;
    logic [LOOKUP_BITS-1:0] word;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_push & (lookup_write == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= {lookup_set, lookup_tag, lookup_region, lookup_offset};
    end

    assign lookup_entry[slot] = word;
  end

  // ---------------------------------------------------------------------------
  // Training queue
  // ---------------------------------------------------------------------------

  logic        train_pop;
  logic        train_head_valid;
  logic [35:0] train_head;

  l1d_hist_train_queue u_train (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .enable            (~sweeping),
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
    .free              (train_free),
    .pop               (train_pop),
    .head_valid        (train_head_valid),
    .head              (train_head)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic              write_turn;
  logic              issue;
  logic [1:0]        issue_kind;
  logic [7:0]        issue_set;
  logic [10:0]       issue_tag;
  logic [15:0]       issue_data;
  logic [38:0]       issue_region;
  logic [3:0]        issue_offset;

  logic              stage1_valid;
  logic [1:0]        stage1_kind;
  logic [7:0]        stage1_set;
  logic [10:0]       stage1_tag;
  logic [15:0]       stage1_data;
  logic [38:0]       stage1_region;
  logic [3:0]        stage1_offset;

  logic              stage2_valid;
  logic [1:0]        stage2_kind;
  logic [7:0]        stage2_set;
  logic [10:0]       stage2_tag;
  logic [15:0]       stage2_data;
  logic [38:0]       stage2_region;
  logic [3:0]        stage2_offset;
  logic [3:0][31:0]  stage2_word;

  // A training operation in stage 2 owns the SRAM port at the coming edge
  assign write_turn = stage2_valid & (stage2_kind != KIND_LOOKUP);

  assign lookup_pop = ~sweeping & ~write_turn & (lookup_count != 2'd0);
  assign train_pop  = ~sweeping & ~write_turn & (lookup_count == 2'd0) & train_head_valid;
  assign issue      = lookup_pop | train_pop;

  always_comb begin
    if (lookup_pop) begin
      issue_kind = KIND_LOOKUP;
      {issue_set, issue_tag, issue_region, issue_offset} = lookup_head;
      issue_data = 16'd0;
    end else begin
      issue_kind = train_head[35] ? KIND_ADJUST : KIND_FOOTPRINT;
      {issue_set, issue_tag, issue_data} = train_head[34:0];
      issue_region = 39'd0;
      issue_offset = 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1, SRAM read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & ~(inv_all & lookup_pop);
      stage2_valid <= stage1_valid & ~(inv_all & (stage1_kind == KIND_LOOKUP));
    end
  end

  logic stage1_clk;

  l1d_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_kind <= issue_kind;
    stage1_set <= issue_set;
    stage1_tag <= issue_tag;
    stage1_data <= issue_data;
    stage1_region <= issue_region;
    stage1_offset <= issue_offset;
  end

  logic [3:0]       sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [3:0][31:0] sram_write_data;
  logic [3:0][31:0] sram_read_data;

  l1d_sram_hist u_way0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  l1d_sram_hist u_way1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  l1d_sram_hist u_way2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  l1d_sram_hist u_way3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Stage 2, words registered with forward
  // ---------------------------------------------------------------------------

  logic             forward;
  logic [3:0][31:0] result_word;
  logic             stage2_clk;

  // The SRAM read of stage 1 missed the write that stage 2 makes at this
  // edge, so the written words are taken instead.
  assign forward = write_turn & (stage2_set == stage1_set);

  l1d_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_kind <= stage1_kind;
    stage2_set <= stage1_set;
    stage2_tag <= stage1_tag;
    stage2_data <= stage1_data;
    stage2_region <= stage1_region;
    stage2_offset <= stage1_offset;
    stage2_word <= forward ? result_word : sram_read_data;
  end

  // ---------------------------------------------------------------------------
  // Stage 2, modify
  // ---------------------------------------------------------------------------

  logic [3:0]        word_valid;
  logic [3:0][10:0]  word_tag;
  logic [3:0][15:0]  word_footprint;
  logic [3:0][3:0]   word_confidence;
  logic [3:0]        hit;
  logic [3:0]        hit_first;
  logic [3:0]        empty_first;
  logic [3:0]        weakest;
  logic              hit_found;
  logic              empty_found;

  for (genvar way = 0; way < 4; way++) begin : g_field
    assign word_valid[way]      = stage2_word[way][31];
    assign word_tag[way]        = stage2_word[way][30:20];
    assign word_footprint[way]  = stage2_word[way][19:4];
    assign word_confidence[way] = stage2_word[way][3:0];
    assign hit[way]             = word_valid[way] & (word_tag[way] == stage2_tag);
  end

  // Lowest hit, lowest empty way, and lowest confidence with the lowest way
  // on ties, each one-hot to keep the select off the write data path
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      hit_first[way] = hit[way];
      empty_first[way] = ~word_valid[way];
      weakest[way] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < way) begin
          hit_first[way] = hit_first[way] & ~hit[other];
          empty_first[way] = empty_first[way] & word_valid[other];
          weakest[way] = weakest[way] & (word_confidence[way] < word_confidence[other]);
        end else if (other > way) begin
          weakest[way] = weakest[way] & (word_confidence[way] <= word_confidence[other]);
        end
      end
    end
  end

  assign hit_found   = |hit;
  assign empty_found = ~&word_valid;

  // Written way and word
  logic [3:0]       footprint_select;
  logic [1:0]       adjust_target;
  logic             adjust_raise;
  logic             adjusting;
  logic [3:0]       write_select;
  logic [3:0][31:0] write_word;

  assign adjust_target = stage2_data[1:0];
  assign adjust_raise  = stage2_data[2];
  assign adjusting     = stage2_kind == KIND_ADJUST;

  always_comb begin
    if (hit_found) begin
      footprint_select = hit_first;
    end else if (empty_found) begin
      footprint_select = empty_first;
    end else begin
      footprint_select = weakest;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_write
    logic [3:0]  confidence;
    logic [3:0]  adjusted;
    logic        target;

    assign confidence = word_confidence[way];
    assign target     = adjust_target == 2'(way);

    always_comb begin
      adjusted = confidence;
      if (adjust_raise && confidence != 4'd15) begin
        adjusted = confidence + 4'd1;
      end else if (!adjust_raise && confidence != 4'd0) begin
        adjusted = confidence - 4'd1;
      end
    end

    always_comb begin
      if (adjusting) begin
        write_select[way] = write_turn & target & word_valid[way];
        write_word[way] = {stage2_word[way][31:4], adjusted};
      end else begin
        write_select[way] = write_turn & footprint_select[way];
        write_word[way] = {1'b1, stage2_tag, stage2_data, hit[way] ? confidence : NEW_CONFIDENCE};
      end
    end

    assign result_word[way] = write_select[way] ? write_word[way] : stage2_word[way];
  end

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------

  always_comb begin
    if (sweeping) begin
      sram_enable = 4'b1111;
      sram_write = 1'b1;
      sram_address = sweep_set;
    end else if (write_turn) begin
      sram_enable = write_select;
      sram_write = 1'b1;
      sram_address = stage2_set;
    end else begin
      sram_enable = {4{issue}};
      sram_write = 1'b0;
      sram_address = issue_set;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_data
    assign sram_write_data[way] = write_word[way] & {32{~sweeping}};
  end

  // ---------------------------------------------------------------------------
  // Prediction
  // ---------------------------------------------------------------------------

  logic [15:0] own_sector;
  logic [15:0] footprint;
  logic [3:0]  confident;
  logic [1:0]  hit_way;

  always_comb begin
    footprint = 16'd0;
    hit_way = 2'd0;
    for (int way = 0; way < 4; way++) begin
      confident[way] = hit_first[way] & (word_confidence[way] >= threshold);
      if (hit_first[way]) begin
        footprint = footprint | word_footprint[way];
        hit_way = hit_way | 2'(way);
      end
    end
  end

  assign own_sector = 16'd1 << stage2_offset;

  assign predict_valid   = stage2_valid & (stage2_kind == KIND_LOOKUP) & (|confident) & prefetch_enable & ~inv_all;
  assign predict_region  = stage2_region;
  assign predict_sectors = footprint & ~own_sector;
  assign predict_way     = hit_way;
  assign predict_set     = stage2_set;

endmodule
