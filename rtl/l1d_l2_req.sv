// -----------------------------------------------------------------------------
// l1d_l2_req.sv
// Fetch queues and L2 request link
// -----------------------------------------------------------------------------

module l1d_l2_req (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       fetch_valid,
  input  logic [3:0][33:0] fetch_tag,
  input  logic [3:0][4:0]  fetch_set,
  input  logic [3:0][3:0]  fetch_sectors,
  input  logic [3:0]       fetch_prefetch,
  output logic [3:0]       fetch_credit,

  output logic             l2_req_valid,
  input  logic             l2_req_ready,
  output logic [40:0]      l2_req_addr,
  output logic [3:0]       l2_req_sectors,
  output logic             l2_req_prefetch
);

  function automatic logic [3:0] rotate_pick(input logic [3:0] request,
                                             input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] index;
    logic       found;
    pick  = 4'd0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (request[index] && !found) begin
        pick[index] = 1'b1;
        found       = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      index = index | ({2{onehot[bit_index]}} & 2'(bit_index));
    end
    return index;
  endfunction

  logic [3:0][1:0]       count;
  logic [3:0]            write_select;
  logic [3:0]            read_select;
  logic [3:0]            occupied;
  logic [3:0]            pick;
  logic [1:0]            last;
  logic                  advance;
  logic                  move;
  logic [3:0]            pop;

  logic [3:0][1:0]       queue_clk;
  logic [3:0][1:0][33:0] queue_tag;
  logic [3:0][1:0][4:0]  queue_set;
  logic [3:0][1:0][3:0]  queue_sectors;
  logic [3:0][1:0]       queue_prefetch;

  logic                  request_valid;

  logic [40:0]           next_addr;
  logic [3:0]            next_sectors;
  logic                  next_prefetch;
  logic                  out_clk;

  // ---------------------------------------------------------------------------
  // Queues, two entries a bank
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (fetch_valid[bank] && (write_select[bank] == 1'(slot))),
        .test_enable (test_enable),
        .gated_clk   (queue_clk[bank][slot])
      );

      logic [33:0] tag;
      logic [4:0]  set;
      logic [3:0]  sectors;
      logic        prefetch;

      always_ff @(posedge queue_clk[bank][slot]) begin
        tag      <= fetch_tag[bank];
        set      <= fetch_set[bank];
        sectors  <= fetch_sectors[bank];
        prefetch <= fetch_prefetch[bank];
      end

      assign queue_tag[bank][slot]      = tag;
      assign queue_set[bank][slot]      = set;
      assign queue_sectors[bank][slot]  = sectors;
      assign queue_prefetch[bank][slot] = prefetch;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      occupied[bank] = count[bank] != 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // The pick depends on flops only, so l2_req_ready reaches nothing but the
  // load enables below.
  assign pick    = rotate_pick(occupied, last);
  assign advance = !request_valid || l2_req_ready;
  assign move    = advance && (occupied != 4'd0);
  assign pop     = {4{move}} & pick;

  always_comb begin
    next_addr     = 41'd0;
    next_sectors  = 4'd0;
    next_prefetch = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      next_addr     = next_addr | ({41{pick[bank]}} & {queue_tag[bank][read_select[bank]],
                                                       queue_set[bank][read_select[bank]],
                                                       2'(bank)});
      next_sectors  = next_sectors | ({4{pick[bank]}} & queue_sectors[bank][read_select[bank]]);
      next_prefetch = next_prefetch | (pick[bank] && queue_prefetch[bank][read_select[bank]]);
    end
  end

  l1d_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    l2_req_addr     <= next_addr;
    l2_req_sectors  <= next_sectors;
    l2_req_prefetch <= next_prefetch;
  end

  // ---------------------------------------------------------------------------
  // Pointers and fetch credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      write_select <= 4'd0;
      read_select  <= 4'd0;
      last         <= 2'd3;
      fetch_credit <= 4'd0;
      request_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (fetch_valid[bank] && !pop[bank]) begin
          count[bank] <= count[bank] + 2'd1;
        end else if (pop[bank] && !fetch_valid[bank]) begin
          count[bank] <= count[bank] - 2'd1;
        end
      end
      write_select <= write_select ^ fetch_valid;
      read_select  <= read_select ^ pop;
      if (move) begin
        last <= encode(pick);
      end
      fetch_credit <= pop;
      request_valid <= move || (request_valid && !l2_req_ready);
    end
  end

  // The region reset register falls at the edge where the queue enters reset,
  // one edge before it clears request_valid, and l2_fill_reset rises at that
  // edge. Gated with it, l2_req_valid is low in every cycle in which
  // l2_fill_reset is high, so that no fetch is transferred at the clearing
  // edge.
  assign l2_req_valid = request_valid & rst_n;

endmodule
