// -----------------------------------------------------------------------------
// l1d_bank_miss.sv
// Miss entries, replay offer and fetch queue
// -----------------------------------------------------------------------------

module l1d_bank_miss (
  input  logic        clk,
  input  logic        rst_n,

  // REPLAY of the offered entry in B2
  input  logic        issue_valid,
  input  logic [4:0]  lookup_set,
  input  logic [1:0]  lookup_sector,
  output logic [33:0] issue_tag,
  output logic [1:0]  issue_port,
  output logic [7:0]  issue_id,
  output logic [1:0]  issue_sector,
  output logic        issue_answer,
  output logic [3:0]  issue_way,

  // Operation in B3
  input  logic        op_claim,
  input  logic        op_replay,
  input  logic [3:0]  op_entry,
  input  logic [33:0] op_tag,
  input  logic [4:0]  op_set,
  input  logic [1:0]  op_port,
  input  logic [7:0]  op_id,
  input  logic [1:0]  op_sector,
  input  logic [3:0]  op_sector_select,
  output logic [3:0]  protected_ways,
  output logic [3:0]  answer_ways,
  output logic        way_reserved,

  // Outcome of B3
  input  logic        set_wait,
  input  logic        set_answer,
  input  logic        set_blocked,
  input  logic        set_prefetch,
  input  logic        set_free,
  input  logic        set_pending,
  input  logic [3:0]  set_way,
  input  logic [3:0]  set_sectors,
  input  logic        fill_handled,
  input  logic [3:0]  fill_way,
  input  logic        wake_blocked,
  output logic        prefetch_retire,

  // Replay offer
  output logic        replay_valid,
  output logic [1:0]  replay_port,
  output logic [3:0]  replay_entry,
  output logic [4:0]  replay_set,

  // Queued fetches
  output logic        queued_valid,
  output logic [33:0] queued_tag,
  output logic [4:0]  queued_set,
  output logic [3:0]  queued_sectors,
  output logic        queued_prefetch,
  input  logic        queued_take
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    WAIT     = 3'd1,
    BLOCKED  = 3'd2,
    READY    = 3'd3,
    ISSUED   = 3'd4,
    PREFETCH = 3'd5
  } entry_state_t;

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------

  entry_state_t state [16];
  logic [3:0]   wait_way [16];
  logic [3:0]   wait_sectors [16];
  logic [15:0]  fetch_pending;
  logic [1:0]   entry_port [16];
  logic [7:0]   entry_id [16];
  logic [33:0]  entry_tag [16];
  logic [4:0]   entry_set [16];
  logic [1:0]   entry_sector [16];
  logic [15:0]  needs_way;
  logic [15:0]  same_set;
  logic [15:0]  same_sector;
  logic [15:0]  offered;
  logic [15:0]  answer_allowed;
  logic [15:0]  answer;

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------

  // older[a][b] is set when entry a was claimed before entry b. Only the
  // upper half is stored, the lower half is its complement.
  logic [15:0][15:0] older;
  logic [15:0]       claim;

  for (genvar row = 0; row < 16; row++) begin : g_age_row
    assign older[row][row] = 1'b0;
    for (genvar column = row + 1; column < 16; column++) begin : g_age_column
      logic row_first;
      always_ff @(posedge clk) begin
        if (claim[row]) begin
          row_first <= 1'b0;
        end else if (claim[column]) begin
          row_first <= 1'b1;
        end
      end
      assign older[row][column] = row_first;
      assign older[column][row] = ~row_first;
    end
  end

  function automatic logic [15:0] oldest(input logic [15:0] request, input logic [15:0][15:0] order);
    for (int entry = 0; entry < 16; entry++) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < 16; other++) begin
        beaten = beaten | (request[other] & order[other][entry]);
      end
      oldest[entry] = request[entry] & ~beaten;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Entry of the operation in B3
  // ---------------------------------------------------------------------------

  logic [15:0] free;
  logic [15:0] lowest_free;
  logic [15:0] op_entry_select;
  logic [15:0] target;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      free[entry] = state[entry] == FREE;
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (free[entry]) begin
        lowest_free = 16'(1) << entry;
      end
    end
  end

  // A REPLAY in B3 was checked against the offer in B2, so its entry is
  // ISSUED.
  assign op_entry_select = 16'(1) << op_entry;
  assign claim = op_claim ? lowest_free : '0;
  assign target = claim | (op_replay ? op_entry_select : '0);

  // Set and sector of every entry are compared one stage early. An entry
  // claimed at the same edge takes them from the operation that claims it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (claim[entry]) begin
        same_set[entry] <= op_set == lookup_set;
        same_sector[entry] <= op_sector == lookup_sector;
      end else begin
        same_set[entry] <= entry_set[entry] == lookup_set;
        same_sector[entry] <= entry_sector[entry] == lookup_sector;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wake-up by fills and retires
  // ---------------------------------------------------------------------------

  logic [15:0] wait_wake;
  logic [15:0] blocked_wake;
  logic [15:0] prefetch_fill;
  logic [15:0] prefetch_last;
  logic [15:0] prefetch_retiring;
  logic [15:0] issue_mark;
  logic [15:0] issue_select;

  assign issue_select = issue_valid ? offered : '0;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      logic on_filled_line;
      on_filled_line = fill_handled && same_set[entry] && (wait_way[entry] & fill_way) != '0;
      wait_wake[entry] = on_filled_line && state[entry] == WAIT && same_sector[entry];
      prefetch_fill[entry] = on_filled_line && state[entry] == PREFETCH && (wait_sectors[entry] & op_sector_select) != '0;
      prefetch_last[entry] = (wait_sectors[entry] & ~op_sector_select) == '0;
      blocked_wake[entry] = wake_blocked && same_set[entry] && state[entry] == BLOCKED;
      issue_mark[entry] = issue_select[entry] && state[entry] == READY;
    end
  end

  assign prefetch_retiring = prefetch_fill & prefetch_last;
  assign prefetch_retire = prefetch_retiring != '0;

  // ---------------------------------------------------------------------------
  // Protection for the next compare
  // ---------------------------------------------------------------------------

  // Ways held by waiting entries, gathered in B2 for the next operation.
  // Entries that lose their way at this edge are left out. An entry that
  // starts to wait here needs no forward, because its way then holds a P or
  // D sector. A replay does not protect a way against itself, so that no
  // entry can block on a line that only it protects. A woken entry that will
  // read its fill's data without a compare also keeps an absent way.
  logic [15:0] in_lookup_set;
  logic [3:0]  protected_next;
  logic [3:0]  answer_next;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      in_lookup_set[entry] = entry_set[entry] == lookup_set;
    end
  end

  always_comb begin
    protected_next = '0;
    answer_next = '0;
    for (int entry = 0; entry < 16; entry++) begin
      if (in_lookup_set[entry] && !target[entry] && !prefetch_retiring[entry] && !issue_select[entry]) begin
        protected_next = protected_next | wait_way[entry];
        if (answer[entry] || (wait_wake[entry] && answer_allowed[entry])) begin
          answer_next = answer_next | wait_way[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    protected_ways <= protected_next;
    answer_ways <= answer_next;
  end

  // ---------------------------------------------------------------------------
  // Victim reservation for the next compare
  // ---------------------------------------------------------------------------

  // Victims of a set are kept for entries that were blocked there and have
  // not yet taken a way. The entry updated at this edge counts with its new
  // value, and the REPLAY now in B2 is never refused when it is one of them.
  logic reserved_next;

  always_comb begin
    reserved_next = set_blocked && op_set == lookup_set;
    for (int entry = 0; entry < 16; entry++) begin
      if (in_lookup_set[entry] && needs_way[entry] && !target[entry]) begin
        reserved_next = 1'b1;
      end
    end
    if ((issue_select & needs_way) != '0) begin
      reserved_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    way_reserved <= reserved_next;
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [15:0] queued_select;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (!rst_n) begin
        state[entry] <= FREE;
        wait_way[entry] <= '0;
        fetch_pending[entry] <= 1'b0;
        needs_way[entry] <= 1'b0;
        answer[entry] <= 1'b0;
      end else begin
        if (target[entry] && set_free) begin
          state[entry] <= FREE;
          wait_way[entry] <= '0;
        end else if (target[entry] && set_wait) begin
          state[entry] <= WAIT;
          wait_way[entry] <= set_way;
        end else if (target[entry] && set_prefetch) begin
          state[entry] <= PREFETCH;
          wait_way[entry] <= set_way;
        end else if (target[entry] && set_blocked) begin
          state[entry] <= BLOCKED;
          wait_way[entry] <= '0;
        end else if (prefetch_retiring[entry]) begin
          state[entry] <= FREE;
          wait_way[entry] <= '0;
        end else if (wait_wake[entry] || blocked_wake[entry]) begin
          state[entry] <= READY;
        end else if (issue_mark[entry]) begin
          state[entry] <= ISSUED;
        end

        if (target[entry] && (set_wait || set_prefetch)) begin
          fetch_pending[entry] <= set_pending;
        end else if (queued_take && queued_select[entry]) begin
          fetch_pending[entry] <= 1'b0;
        end

        if (target[entry]) begin
          needs_way[entry] <= set_blocked;
        end

        if (target[entry]) begin
          answer[entry] <= 1'b0;
        end else if (wait_wake[entry]) begin
          answer[entry] <= answer_allowed[entry];
        end
      end
    end
  end

  // Request fields are written into the lowest free entry by every LOAD and
  // PREFETCH, whether it misses or not, so no compare result reaches them.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (claim[entry]) begin
        entry_port[entry] <= op_port;
        entry_id[entry] <= op_id;
        entry_tag[entry] <= op_tag;
        entry_set[entry] <= op_set;
        entry_sector[entry] <= op_sector;
      end

      if (target[entry] && set_wait) begin
        answer_allowed[entry] <= set_answer;
      end

      if (target[entry] && (set_wait || set_prefetch)) begin
        wait_sectors[entry] <= set_sectors;
      end else if (prefetch_fill[entry]) begin
        wait_sectors[entry] <= wait_sectors[entry] & ~op_sector_select;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay offer
  // ---------------------------------------------------------------------------

  // The offer is held until its REPLAY reaches B2, so the fields of that
  // REPLAY are taken from the offer registers rather than from the table.
  // The next offer is chosen among the other READY entries, because the one
  // on offer turns ISSUED at the edge where the next offer is loaded.
  logic [15:0] ready;
  logic [15:0] replay_select;
  logic        replay_hold;
  logic [3:0]  replay_index;
  logic [33:0] offer_tag;
  logic [7:0]  offer_id;
  logic [1:0]  offer_sector;
  logic        offer_answer;
  logic [3:0]  offer_way;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      ready[entry] = state[entry] == READY;
    end
  end

  assign replay_select = oldest(ready & ~offered, older);
  assign replay_hold = replay_valid && !issue_valid;

  always_comb begin
    replay_index = '0;
    for (int entry = 0; entry < 16; entry++) begin
      if (replay_select[entry]) begin
        replay_index = replay_index | 4'(entry);
      end
    end
  end

  // The offered entry is also kept one-hot, zero while nothing is offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      offered <= '0;
    end else if (!replay_hold) begin
      replay_valid <= replay_select != '0;
      offered <= replay_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!replay_hold) begin
      replay_entry <= replay_index;
      replay_port <= '0;
      replay_set <= '0;
      offer_tag <= '0;
      offer_id <= '0;
      offer_sector <= '0;
      offer_answer <= 1'b0;
      offer_way <= '0;
      for (int entry = 0; entry < 16; entry++) begin
        if (replay_select[entry]) begin
          replay_port <= entry_port[entry];
          replay_set <= entry_set[entry];
          offer_tag <= entry_tag[entry];
          offer_id <= entry_id[entry];
          offer_sector <= entry_sector[entry];
          offer_answer <= answer[entry];
          offer_way <= wait_way[entry];
        end
      end
    end
  end

  assign issue_tag = offer_tag;
  assign issue_port = replay_port;
  assign issue_id = offer_id;
  assign issue_sector = offer_sector;
  assign issue_answer = offer_answer;
  assign issue_way = offer_way;

  // ---------------------------------------------------------------------------
  // Fetch queue
  // ---------------------------------------------------------------------------

  // Fetches that found no credit wait in their entries and leave oldest
  // first.
  assign queued_select = oldest(fetch_pending, older);
  assign queued_valid = fetch_pending != '0;

  always_comb begin
    queued_tag = '0;
    queued_set = '0;
    queued_sectors = '0;
    queued_prefetch = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      if (queued_select[entry]) begin
        queued_tag = queued_tag | entry_tag[entry];
        queued_set = queued_set | entry_set[entry];
        queued_sectors = queued_sectors | wait_sectors[entry];
        queued_prefetch = queued_prefetch | (state[entry] == PREFETCH);
      end
    end
  end

endmodule
