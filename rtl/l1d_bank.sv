// -----------------------------------------------------------------------------
// l1d_bank.sv
// Tag and data pipeline of one cache bank
// -----------------------------------------------------------------------------

module l1d_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched by the flow, the inputs are unused until then.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [2:0]   req_kind,
  input  logic [1:0]   req_port,
  input  logic [7:0]   req_id,
  input  logic [33:0]  req_tag,
  input  logic [4:0]   req_set,
  input  logic [1:0]   req_sector,
  input  logic [3:0]   req_sectors,
  input  logic [10:0]  req_pred,
  input  logic [3:0]   req_entry,
  input  logic [255:0] fill_data,
  input  logic         inv_all,
  input  logic         fetch_credit,

  output logic         ret_valid,
  output logic [1:0]   ret_status,
  output logic [1:0]   ret_port,
  output logic [7:0]   ret_id,
  output logic [255:0] ret_data,
  output logic         ret_miss,
  output logic         credit,

  output logic         fetch_valid,
  output logic [33:0]  fetch_tag,
  output logic [4:0]   fetch_set,
  output logic [3:0]   fetch_sectors,
  output logic         fetch_prefetch,

  output logic         replay_valid,
  output logic [1:0]   replay_port,
  output logic [3:0]   replay_entry,
  output logic [4:0]   replay_set,

  output logic         evict_valid,
  output logic [33:0]  evict_tag,
  output logic [4:0]   evict_set,
  output logic [3:0]   evict_touched,
  output logic [3:0]   evict_prefetched,
  output logic [10:0]  evict_pred
);

  localparam logic [2:0] KIND_LOAD     = 3'd0;
  localparam logic [2:0] KIND_STORE    = 3'd1;
  localparam logic [2:0] KIND_PREFETCH = 3'd2;
  localparam logic [2:0] KIND_REPLAY   = 3'd3;
  localparam logic [2:0] KIND_FILL     = 3'd4;

  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_V = 2'd1;
  localparam logic [1:0] STATE_P = 2'd2;
  localparam logic [1:0] STATE_D = 2'd3;

  localparam logic [1:0] STATUS_DATA      = 2'd0;
  localparam logic [1:0] STATUS_STORE_ACK = 2'd1;

  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // B1: pin registers
  // ---------------------------------------------------------------------------

  logic         b1_valid;
  logic [2:0]   b1_kind;
  logic [1:0]   b1_port;
  logic [7:0]   b1_id;
  logic [33:0]  b1_tag;
  logic [4:0]   b1_set;
  logic [1:0]   b1_sector;
  logic [3:0]   b1_sectors;
  logic [10:0]  b1_pred;
  logic [3:0]   b1_entry;
  logic         invalidate;
  logic         fetch_credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      invalidate <= 1'b0;
      fetch_credit_return <= 1'b0;
    end else begin
      b1_valid <= req_valid;
      invalidate <= inv_all;
      fetch_credit_return <= fetch_credit;
    end
  end

  always_ff @(posedge clk) begin
    b1_kind <= req_kind;
    b1_port <= req_port;
    b1_id <= req_id;
    b1_tag <= req_tag;
    b1_set <= req_set;
    b1_sector <= req_sector;
    b1_sectors <= req_sectors;
    b1_pred <= req_pred;
    b1_entry <= req_entry;
  end

  // Fill data arrives one cycle behind its FILL request
  logic         b1_fill;
  logic [255:0] fill_buffer;

  assign b1_fill = b1_valid && b1_kind == KIND_FILL;

  for (genvar half = 0; half < 2; half++) begin : g_fill_buffer
    logic gated_clk;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (b1_fill),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [127:0] data;

    always_ff @(posedge gated_clk) begin
      data <= fill_data[half*128 +: 128];
    end

    assign fill_buffer[half*128 +: 128] = data;
  end

  // ---------------------------------------------------------------------------
  // Tag SRAMs
  // ---------------------------------------------------------------------------

  // The read address comes straight from the pins, one cycle ahead of the
  // pipeline registers.
  logic [3:0][45:0] tag_read;
  logic [3:0]       tag_write;
  logic [45:0]      tag_write_word;
  logic [4:0]       tag_write_set;

  l1d_sram_tag u_tag0 (
    .clk           (clk),
    .read_enable   (req_valid),
    .read_address  (req_set),
    .read_data     (tag_read[0]),
    .write_enable  (tag_write[0]),
    .write_address (tag_write_set),
    .write_data    (tag_write_word)
  );

  l1d_sram_tag u_tag1 (
    .clk           (clk),
    .read_enable   (req_valid),
    .read_address  (req_set),
    .read_data     (tag_read[1]),
    .write_enable  (tag_write[1]),
    .write_address (tag_write_set),
    .write_data    (tag_write_word)
  );

  l1d_sram_tag u_tag2 (
    .clk           (clk),
    .read_enable   (req_valid),
    .read_address  (req_set),
    .read_data     (tag_read[2]),
    .write_enable  (tag_write[2]),
    .write_address (tag_write_set),
    .write_data    (tag_write_word)
  );

  l1d_sram_tag u_tag3 (
    .clk           (clk),
    .read_enable   (req_valid),
    .read_address  (req_set),
    .read_data     (tag_read[3]),
    .write_enable  (tag_write[3]),
    .write_address (tag_write_set),
    .write_data    (tag_write_word)
  );

  // ---------------------------------------------------------------------------
  // B2: tag words, line state and replay fields
  // ---------------------------------------------------------------------------

  // Tag writes of the two older operations are not in the word read. The
  // write two ahead is merged here and the write one ahead in B3, so the
  // younger wins. The compare is done here, so B3 starts from match bits.
  logic         last_write_valid;
  logic [3:0]   last_write_way;
  logic [4:0]   last_write_set;
  logic [44:0]  last_write_word;
  logic         last_write_same_set;

  logic         b2_valid;
  logic         op_load;
  logic         op_store;
  logic         op_prefetch;
  logic         op_replay;
  logic         op_answer;
  logic         op_fill;
  logic         op_record;
  logic [1:0]   b2_port;
  logic [7:0]   b2_id;
  logic [33:0]  b2_tag;
  logic [4:0]   b2_set;
  logic [1:0]   b2_sector;
  logic [3:0]   b2_sector_select;
  logic [3:0]   b2_sectors;
  logic [10:0]  b2_pred;
  logic [3:0]   b2_entry;
  logic [3:0]   b2_answer_way;
  logic [3:0][44:0] b2_tag_word;
  logic [3:0]   b2_tag_match;
  logic         b2_same_tag;

  logic         b1_replay;
  logic [33:0]  request_tag;
  logic [1:0]   request_sector;
  logic [3:0]   merge;
  logic [3:0][44:0] merged_word;
  logic [33:0]  issue_tag;
  logic [1:0]   issue_port;
  logic [7:0]   issue_id;
  logic [1:0]   issue_sector;
  logic         issue_answer;
  logic [3:0]   issue_way;

  // A REPLAY counts only for the entry on offer, whose fields are held in
  // the offer registers until the REPLAY reaches this stage.
  assign b1_replay = b1_valid && b1_kind == KIND_REPLAY && replay_valid && b1_entry == replay_entry;
  assign request_tag = b1_replay ? issue_tag : b1_tag;
  assign request_sector = b1_replay ? issue_sector : b1_sector;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      merge[way] = last_write_valid && last_write_way[way] && last_write_set == b1_set;
      merged_word[way] = merge[way] ? last_write_word : tag_read[way][44:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      op_load <= 1'b0;
      op_store <= 1'b0;
      op_prefetch <= 1'b0;
      op_replay <= 1'b0;
      op_answer <= 1'b0;
      op_fill <= 1'b0;
      op_record <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
      op_load <= b1_valid && b1_kind == KIND_LOAD;
      op_store <= b1_valid && b1_kind == KIND_STORE;
      op_prefetch <= b1_valid && b1_kind == KIND_PREFETCH;
      op_replay <= b1_replay;
      op_answer <= b1_replay && issue_answer;
      op_fill <= b1_fill;
      op_record <= b1_valid && b1_kind == KIND_PREFETCH && b1_pred[10];
    end
  end

  always_ff @(posedge clk) begin
    b2_set <= b1_set;
    b2_sectors <= b1_sectors;
    b2_pred <= b1_pred;
    b2_entry <= b1_entry;
    b2_answer_way <= issue_way;
    b2_tag <= request_tag;
    b2_sector <= request_sector;
    b2_sector_select <= 4'(1) << request_sector;
    if (b1_replay) begin
      b2_port <= issue_port;
      b2_id <= issue_id;
    end else begin
      b2_port <= b1_port;
      b2_id <= b1_id;
    end
    for (int way = 0; way < 4; way++) begin
      b2_tag_word[way] <= merged_word[way];
      if (merge[way]) begin
        b2_tag_match[way] <= last_write_word[33:0] == request_tag;
      end else begin
        b2_tag_match[way] <= tag_read[way][33:0] == request_tag;
      end
    end
    b2_same_tag <= b2_tag == request_tag;
  end

  // Line state, read in B2 with the update of the operation in B3 forwarded
  logic [3:0][3:0][3:0] b2_row;
  logic [3:0][3:0][3:0] row_update;

  l1d_bank_lines u_lines (
    .clk          (clk),
    .rst_n        (rst_n),
    .invalidate   (invalidate),
    .read_set     (b1_set),
    .write_enable (b2_valid),
    .write_set    (b2_set),
    .write_row    (row_update),
    .row          (b2_row)
  );

  // ---------------------------------------------------------------------------
  // B3: compare
  // ---------------------------------------------------------------------------

  // A REPLAY woken by its own fill reads the sector that the fill wrote,
  // whatever the line state now says, so it is no demand lookup.
  logic         op_demand;

  assign op_demand = op_load || (op_replay && !op_answer);

  logic [3:0][44:0] tag_word;
  logic [3:0]       present;
  logic [3:0]       pending;
  logic [3:0]       match;
  logic [3:0][3:0]  absent;
  logic [3:0][3:0]  touched;
  logic [3:0][3:0]  prefetched;
  logic             line_hit;

  // A tag written one edge ago in this set is the tag of that operation, so
  // its match was compared in B2 as b2_same_tag.
  logic [3:0] tag_forward;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_forward[way] = last_write_valid && last_write_way[way] && last_write_same_set;
      tag_word[way] = tag_forward[way] ? last_write_word : b2_tag_word[way];
      for (int sector = 0; sector < 4; sector++) begin
        absent[way][sector] = b2_row[way][sector][1:0] == STATE_I;
        touched[way][sector] = b2_row[way][sector][2];
        prefetched[way][sector] = b2_row[way][sector][3];
      end
      present[way] = absent[way] != 4'b1111;
      pending[way] = (b2_row[way][0][1] | b2_row[way][1][1] | b2_row[way][2][1] | b2_row[way][3][1]);
      match[way] = present[way] && (tag_forward[way] ? b2_same_tag : b2_tag_match[way]);
    end
  end

  assign line_hit = match != '0;

  // State of the requested sector and the absent sectors of the matching way
  logic [1:0] hit_state;
  logic [3:0] hit_absent;
  logic       hit_way_low;
  logic       hit_way_high;

  always_comb begin
    hit_state = '0;
    hit_absent = '0;
    for (int way = 0; way < 4; way++) begin
      if (match[way]) begin
        for (int sector = 0; sector < 4; sector++) begin
          if (b2_sector_select[sector]) begin
            hit_state = hit_state | b2_row[way][sector][1:0];
          end
        end
        hit_absent = hit_absent | absent[way];
      end
    end
  end

  assign hit_way_low = match[1] | match[3];
  assign hit_way_high = match[2] | match[3];

  // ---------------------------------------------------------------------------
  // B3: victim
  // ---------------------------------------------------------------------------

  // An absent way still counts as protected while a woken load will read
  // its data SRAM.
  logic [3:0] entry_protected;
  logic [3:0] answer_protected;
  logic [3:0] unprotected;
  logic [3:0] free_absent;
  logic [3:0] first_absent;
  logic [3:0] rotate_victim;
  logic [3:0] victim;
  logic       victim_found;
  logic       absent_found;
  logic [1:0] victim_pointer;
  logic [1:0] rotate_index;

  assign free_absent = ~present & ~answer_protected;
  assign unprotected = free_absent | (present & ~(pending | entry_protected));
  assign absent_found = free_absent != '0;
  assign victim_found = unprotected != '0;

  always_comb begin
    first_absent = '0;
    for (int way = 3; way >= 0; way--) begin
      if (free_absent[way]) begin
        first_absent = 4'(1) << way;
      end
    end
  end

  always_comb begin
    rotate_victim = '0;
    rotate_index = '0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] way;
      way = victim_pointer + 2'(step);
      if (unprotected[way]) begin
        rotate_victim = 4'(1) << way;
        rotate_index = way;
      end
    end
  end

  assign victim = absent_found ? first_absent : rotate_victim;

  // ---------------------------------------------------------------------------
  // B3: outcome
  // ---------------------------------------------------------------------------

  logic       load_hit;
  logic       load_wait;
  logic       load_refetch;
  logic       load_allocate;
  logic       load_blocked;
  logic [3:0] prefetch_sectors;
  logic       prefetch_line;
  logic       prefetch_allocate;
  logic       prefetch_drop;
  logic       fill_handled;
  logic       answer_allowed;
  logic       way_reserved;
  logic       victim_given;
  logic       victim_withheld;
  logic       allocate;
  logic       fetch;
  logic [3:0] fetch_sectors_new;
  logic [3:0] target_way;
  logic       replay_retire;
  logic       prefetch_retire;

  // A load refused a free victim wakes the blocked loads of the set, because
  // a STORE can free a way without waking anyone.
  assign victim_given = victim_found && !way_reserved;
  assign victim_withheld = op_demand && !line_hit && victim_found && way_reserved;

  assign load_hit = op_demand && line_hit && hit_state == STATE_V;
  assign load_wait = op_demand && line_hit && hit_state[1];
  assign load_refetch = op_demand && line_hit && hit_state == STATE_I;
  assign load_allocate = op_demand && !line_hit && victim_given;
  assign load_blocked = op_demand && !line_hit && !victim_given;

  assign prefetch_sectors = line_hit ? (b2_sectors & hit_absent) : b2_sectors;
  assign prefetch_line = op_prefetch && line_hit && prefetch_sectors != '0;
  assign prefetch_allocate = op_prefetch && !line_hit && victim_given && b2_sectors != '0;
  assign prefetch_drop = op_prefetch && !prefetch_line && !prefetch_allocate;

  assign fill_handled = op_fill && line_hit && hit_state[1];

  assign allocate = load_allocate || prefetch_allocate;
  assign fetch = load_refetch || load_allocate || prefetch_line || prefetch_allocate;
  assign fetch_sectors_new = op_prefetch ? prefetch_sectors : b2_sector_select;
  assign target_way = line_hit ? match : victim;
  assign replay_retire = (op_replay && load_hit) || op_answer;

  // A sector stays P only while no STORE or invalidate-all has reached the
  // bank since its fetch was made, so that fetch follows every STORE
  // acknowledged before a LOAD that finds it P. A LOAD that finds D may be
  // younger than the STORE's acknowledge and looks again after the fill. A
  // REPLAY that waits again waits on a fetch made after its first lookup.
  assign answer_allowed = op_replay || !(line_hit && hit_state == STATE_D);

  // New line state of the set. The matching way changes by its own old
  // state alone, so only the victim select comes late.
  logic [3:0] allocate_sectors;

  assign allocate_sectors = op_prefetch ? b2_sectors : b2_sector_select;

  always_comb begin
    row_update = b2_row;
    for (int way = 0; way < 4; way++) begin
      for (int sector = 0; sector < 4; sector++) begin
        logic [1:0] state;
        state = b2_row[way][sector][1:0];
        if (allocate && victim[way]) begin
          row_update[way][sector] = {op_prefetch && allocate_sectors[sector], 1'b0, allocate_sectors[sector] ? STATE_P : STATE_I};
        end else if (match[way]) begin
          if (b2_sector_select[sector]) begin
            if ((op_demand || op_answer) && state == STATE_V) begin
              row_update[way][sector][2] = 1'b1;
            end
            if (op_demand && state == STATE_I) begin
              row_update[way][sector][1:0] = STATE_P;
            end
            if (op_store) begin
              row_update[way][sector][1:0] = {2{state[1]}};
            end
            if (op_fill && state[1]) begin
              row_update[way][sector][1:0] = state[0] ? STATE_I : STATE_V;
            end
          end
          if (op_prefetch && b2_sectors[sector] && state == STATE_I) begin
            row_update[way][sector] = {1'b1, b2_row[way][sector][2], STATE_P};
          end
        end
      end
    end
  end

  // Tag write at allocation, or of a prefetch's record into a matching line
  // that has none. Both are seen by the two younger operations through the
  // forward registers.
  logic [3:0] record_write;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      record_write[way] = op_record && match[way] && !tag_word[way][44];
    end
  end

  assign tag_write = allocate ? victim : record_write;
  assign tag_write_set = b2_set;
  assign tag_write_word = {1'b0, op_prefetch ? b2_pred : 11'd0, b2_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      victim_pointer <= '0;
    end else begin
      last_write_valid <= allocate || record_write != '0;
      if (allocate && !absent_found) begin
        victim_pointer <= rotate_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_write_way <= target_way;
    last_write_set <= b2_set;
    last_write_word <= tag_write_word[44:0];
    last_write_same_set <= b2_set == b1_set;
  end

  // ---------------------------------------------------------------------------
  // B3: miss entries
  // ---------------------------------------------------------------------------

  logic       queued_valid;
  logic [33:0] queued_tag;
  logic [4:0] queued_set;
  logic [3:0] queued_sectors;
  logic       queued_prefetch;
  logic       queued_fire;
  logic       direct_fire;

  l1d_bank_miss u_miss (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_valid     (b1_replay),
    .lookup_set      (b1_set),
    .lookup_sector   (request_sector),
    .issue_tag       (issue_tag),
    .issue_port      (issue_port),
    .issue_id        (issue_id),
    .issue_sector    (issue_sector),
    .issue_answer    (issue_answer),
    .issue_way       (issue_way),
    .op_claim        (op_load || op_prefetch),
    .op_replay       (op_replay),
    .op_entry        (b2_entry),
    .op_tag          (b2_tag),
    .op_set          (b2_set),
    .op_port         (b2_port),
    .op_id           (b2_id),
    .op_sector       (b2_sector),
    .op_sector_select (b2_sector_select),
    .protected_ways  (entry_protected),
    .answer_ways     (answer_protected),
    .way_reserved    (way_reserved),
    .set_wait        (load_wait || load_refetch || load_allocate),
    .set_answer      (answer_allowed),
    .set_blocked     (load_blocked),
    .set_prefetch    (prefetch_line || prefetch_allocate),
    .set_free        (replay_retire),
    .set_pending     (fetch && !direct_fire),
    .set_way         (target_way),
    .set_sectors     (fetch_sectors_new),
    .fill_handled    (fill_handled),
    .fill_way        (match),
    .wake_blocked    (fill_handled || replay_retire || victim_withheld),
    .prefetch_retire (prefetch_retire),
    .replay_valid    (replay_valid),
    .replay_port     (replay_port),
    .replay_entry    (replay_entry),
    .replay_set      (replay_set),
    .queued_valid    (queued_valid),
    .queued_tag      (queued_tag),
    .queued_set      (queued_set),
    .queued_sectors  (queued_sectors),
    .queued_prefetch (queued_prefetch),
    .queued_take     (queued_fire)
  );

  // ---------------------------------------------------------------------------
  // B3: data SRAMs
  // ---------------------------------------------------------------------------

  // Pair p holds ways 2p and 2p+1, the even SRAM the low half of a sector.
  // A fill is written even when its sector was dropped, for the loads that
  // waited on it.
  logic [1:0]         data_enable;
  logic [7:0]         data_address;
  logic [3:0][127:0]  data_read;
  logic               answer_way_low;
  logic               answer_way_high;
  logic               read_way_low;

  assign answer_way_low = b2_answer_way[1] | b2_answer_way[3];
  assign answer_way_high = b2_answer_way[2] | b2_answer_way[3];
  assign read_way_low = op_answer ? answer_way_low : hit_way_low;

  assign data_enable[0] = ((load_hit || fill_handled) && !hit_way_high) || (op_answer && !answer_way_high);
  assign data_enable[1] = ((load_hit || fill_handled) && hit_way_high) || (op_answer && answer_way_high);
  assign data_address = {read_way_low, b2_set, b2_sector};

  l1d_sram_data u_data0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (op_fill),
    .address    (data_address),
    .write_data (fill_buffer[127:0]),
    .read_data  (data_read[0])
  );

  l1d_sram_data u_data1 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (op_fill),
    .address    (data_address),
    .write_data (fill_buffer[255:128]),
    .read_data  (data_read[1])
  );

  l1d_sram_data u_data2 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (op_fill),
    .address    (data_address),
    .write_data (fill_buffer[127:0]),
    .read_data  (data_read[2])
  );

  l1d_sram_data u_data3 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (op_fill),
    .address    (data_address),
    .write_data (fill_buffer[255:128]),
    .read_data  (data_read[3])
  );

  // ---------------------------------------------------------------------------
  // B3: credit, eviction and fetch outputs
  // ---------------------------------------------------------------------------

  logic [44:0] victim_word;
  logic [3:0]  victim_touched;
  logic [3:0]  victim_prefetched;
  logic        evict;

  always_comb begin
    victim_word = '0;
    victim_touched = '0;
    victim_prefetched = '0;
    for (int way = 0; way < 4; way++) begin
      if (victim[way]) begin
        victim_word = victim_word | tag_word[way];
        victim_touched = victim_touched | touched[way];
        victim_prefetched = victim_prefetched | prefetched[way];
      end
    end
  end

  assign evict = allocate && (victim_touched != '0 || victim_prefetched != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      evict_valid <= 1'b0;
    end else begin
      credit <= (op_load && load_hit) || replay_retire || prefetch_drop || prefetch_retire;
      evict_valid <= evict;
    end
  end

  // Record and fetch fields load in every cycle and are valid only with
  // their pulse, which keeps the B3 decision off their enables.
  always_ff @(posedge clk) begin
    evict_tag <= victim_word[33:0];
    evict_set <= b2_set;
    evict_touched <= victim_touched;
    evict_prefetched <= victim_prefetched;
    evict_pred <= victim_word[44:34];
  end

  // A fetch goes straight out when nothing is queued and a credit is held,
  // otherwise it waits in its entry.
  logic [1:0] fetch_credits;
  logic       fetch_credit_held;

  assign fetch_credit_held = fetch_credits != '0;
  assign queued_fire = queued_valid && fetch_credit_held;
  assign direct_fire = !queued_valid && fetch_credit_held && fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_credits <= 2'd2;
    end else begin
      fetch_valid <= queued_fire || direct_fire;
      fetch_credits <= fetch_credits - 2'(queued_fire || direct_fire) + 2'(fetch_credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (queued_valid) begin
      fetch_tag <= queued_tag;
      fetch_set <= queued_set;
      fetch_sectors <= queued_sectors;
      fetch_prefetch <= queued_prefetch;
    end else begin
      fetch_tag <= b2_tag;
      fetch_set <= b2_set;
      fetch_sectors <= fetch_sectors_new;
      fetch_prefetch <= op_prefetch;
    end
  end

  // Response fields travel to B5 beside the data
  logic       b3_respond;
  logic       b3_miss;
  logic [1:0] b3_status;
  logic [1:0] b3_port;
  logic [7:0] b3_id;
  logic [1:0] b3_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_respond <= 1'b0;
      b3_miss <= 1'b0;
      b3_read <= '0;
    end else begin
      b3_respond <= load_hit || op_answer || op_store;
      b3_miss <= op_load && !load_hit;
      b3_read <= (load_hit || op_answer) ? data_enable : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    b3_status <= op_store ? STATUS_STORE_ACK : STATUS_DATA;
    b3_port <= b2_port;
    b3_id <= b2_id;
  end

  // ---------------------------------------------------------------------------
  // B4: data registers at the SRAM outputs
  // ---------------------------------------------------------------------------

  logic [3:0][127:0] b4_data;
  logic              b4_respond;
  logic              b4_miss;
  logic              b4_data_valid;
  logic              b4_pair;
  logic [1:0]        b4_status;
  logic [1:0]        b4_port;
  logic [7:0]        b4_id;

  for (genvar sram = 0; sram < 4; sram++) begin : g_read_register
    logic gated_clk;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (b3_read[sram/2]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [127:0] data;

    always_ff @(posedge gated_clk) begin
      data <= data_read[sram];
    end

    assign b4_data[sram] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_respond <= 1'b0;
      b4_miss <= 1'b0;
    end else begin
      b4_respond <= b3_respond;
      b4_miss <= b3_miss;
    end
  end

  always_ff @(posedge clk) begin
    b4_data_valid <= b3_read != 2'b00;
    b4_pair <= b3_read[1];
    b4_status <= b3_status;
    b4_port <= b3_port;
    b4_id <= b3_id;
  end

  // ---------------------------------------------------------------------------
  // B5: output registers
  // ---------------------------------------------------------------------------

  logic [255:0] sector_data;

  assign sector_data = b4_pair ? {b4_data[3], b4_data[2]} : {b4_data[1], b4_data[0]};

  for (genvar half = 0; half < 2; half++) begin : g_return_register
    logic gated_clk;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (b4_respond),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [127:0] data;

    always_ff @(posedge gated_clk) begin
      if (b4_data_valid) begin
        data <= sector_data[half*128 +: 128];
      end else begin
        data <= '0;
      end
    end

    assign ret_data[half*128 +: 128] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_miss <= 1'b0;
    end else begin
      ret_valid <= b4_respond;
      ret_miss <= b4_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (b4_respond || b4_miss) begin
      ret_status <= b4_status;
      ret_port <= b4_port;
      ret_id <= b4_id;
    end
  end

endmodule
