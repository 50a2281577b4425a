// -----------------------------------------------------------------------------
// l1d_art_evict.sv
// Eviction record queues and round-robin record pick
// -----------------------------------------------------------------------------

module l1d_art_evict (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       evict_valid,
  input  logic [3:0][33:0] evict_tag,
  input  logic [3:0][4:0]  evict_set,
  input  logic [3:0][3:0]  evict_touched,
  input  logic [3:0][3:0]  evict_prefetched,
  input  logic [3:0][10:0] evict_pred,
  output logic [3:0]       evict_dropped,

  input  logic             record_done,
  output logic             record_valid,
  output logic [38:0]      record_region,
  output logic             record_adjust,
  output logic             record_up,
  output logic [1:0]       record_way,
  output logic [7:0]       record_set
);

  // {region, adjust, up, way, set}
  localparam int RECORD_BITS = 51;

  // ---------------------------------------------------------------------------
  // Record queues, two records a bank
  // ---------------------------------------------------------------------------

  logic [3:0][RECORD_BITS-1:0]      arrival;
  logic [3:0]                       queue_push;
  logic [3:0]                       queue_pop;
  logic [3:0][1:0]                  queue_count;
  logic [3:0]                       queue_write;
  logic [3:0]                       queue_read;
  logic [3:0][1:0][RECORD_BITS-1:0] queue_record;
  logic [3:0][RECORD_BITS-1:0]      queue_head;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    logic adjust;
    logic up;

    assign adjust = evict_pred[bank][10] & (|evict_prefetched[bank]);
    assign up = |(evict_touched[bank] & evict_prefetched[bank]);
    assign arrival[bank] = {evict_tag[bank], evict_set[bank], adjust, up, evict_pred[bank][9:0]};

    assign queue_push[bank] = evict_valid[bank] & (queue_count[bank] != 2'd2);
    assign queue_head[bank] = queue_record[bank][queue_read[bank]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[bank] <= 2'd0;
        queue_write[bank] <= 1'b0;
        queue_read[bank] <= 1'b0;
        evict_dropped[bank] <= 1'b0;
      end else begin
        queue_count[bank] <= queue_count[bank] + {1'b0, queue_push[bank]} - {1'b0, queue_pop[bank]};
        queue_write[bank] <= queue_write[bank] ^ queue_push[bank];
        queue_read[bank] <= queue_read[bank] ^ queue_pop[bank];
        evict_dropped[bank] <= evict_valid[bank] & ~queue_push[bank];
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic                   slot_clk;
      logic [RECORD_BITS-1:0] record;

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push[bank] & (queue_write[bank] == 1'(slot))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        record <= arrival[bank];
      end

      assign queue_record[bank][slot] = record;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick into the record register
  // ---------------------------------------------------------------------------

  logic       pick_valid;
  logic [1:0] pick;
  logic [1:0] last_bank;
  logic       record_load;

  always_comb begin
    logic [1:0] candidate;

    pick_valid = 1'b0;
    pick = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_bank + 2'(step);
      if (!pick_valid && queue_count[candidate] != 2'd0) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  assign record_load = pick_valid & (~record_valid | record_done);

  always_comb begin
    queue_pop = 4'd0;
    queue_pop[pick] = record_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      last_bank <= 2'd0;
    end else begin
      record_valid <= record_load | (record_valid & ~record_done);
      if (record_load) begin
        last_bank <= pick;
      end
    end
  end

  logic record_clk;

  l1d_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    {record_region, record_adjust, record_up, record_way, record_set} <= queue_head[pick];
  end

endmodule
