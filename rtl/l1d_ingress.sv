// -----------------------------------------------------------------------------
// l1d_ingress.sv
// Request port with two-entry buffer and ready from flops
// -----------------------------------------------------------------------------

module l1d_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_op,
  input  logic [42:0] req_addr,
  input  logic [31:0] req_pc,
  input  logic [7:0]  req_id,

  input  logic        pop,
  output logic [3:0]  head_bank,
  output logic        head_local,
  output logic        head_load,
  output logic [1:0]  head_op,
  output logic [42:0] head_addr,
  output logic [31:0] head_pc,
  output logic [7:0]  head_id
);

  logic [1:0]       count;
  logic [1:0]       count_hold;
  logic [1:0]       count_pop;
  logic             write_select;
  logic             read_select;
  logic             push;
  logic             buffer_ready;

  logic [1:0]       entry_clk;
  logic [1:0][1:0]  entry_op;
  logic [1:0][42:0] entry_addr;
  logic [1:0][31:0] entry_pc;
  logic [1:0][7:0]  entry_id;

  logic [5:0]       class_pins;
  logic [5:0]       class_other;
  logic [5:0]       class_hold;
  logic [5:0]       class_pop;

  // Head class: {bank one-hot, local, load}
  function automatic logic [5:0] classify(input logic       valid,
                                          input logic [1:0] op,
                                          input logic [1:0] bank);
    return {(valid && !op[1]) ? (4'd1 << bank) : 4'd0, valid && op[1], valid && (op == 2'd0)};
  endfunction

  assign push = req_valid & req_ready;

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic [1:0]  op;
    logic [42:0] addr;
    logic [31:0] pc;
    logic [7:0]  id;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_select == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      op   <= req_op;
      addr <= req_addr;
      pc   <= req_pc;
      id   <= req_id;
    end

    assign entry_op[slot]   = op;
    assign entry_addr[slot] = addr;
    assign entry_pc[slot]   = pc;
    assign entry_id[slot]   = id;
  end

  assign head_op   = entry_op[read_select];
  assign head_addr = entry_addr[read_select];
  assign head_pc   = entry_pc[read_select];
  assign head_id   = entry_id[read_select];

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------

  // pop comes late from the allocator, so every next state is prepared for
  // both of its values and pop only selects.
  assign count_hold = count + 2'(push);
  assign count_pop  = count + 2'(push) - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= 2'd0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      buffer_ready <= 1'b0;
    end else begin
      count        <= pop ? count_pop : count_hold;
      write_select <= write_select ^ push;
      read_select  <= read_select ^ pop;
      buffer_ready <= pop || (count_hold != 2'd2);
    end
  end

  // The region reset register falls at the edge where the port enters reset,
  // one edge before it clears buffer_ready, so ready is gated with it to keep
  // a transfer off the clearing edge.
  assign req_ready = buffer_ready & rst_n;

  // ---------------------------------------------------------------------------
  // Head class
  // ---------------------------------------------------------------------------

  // The class of the next head is registered so that the allocator starts
  // from flops. Without a pop the head stays, or comes from the pins into an
  // empty buffer. With a pop it comes from the second entry, or from the pins.
  assign class_pins  = classify(push, req_op, req_addr[3:2]);
  assign class_other = classify(1'b1, entry_op[~read_select], entry_addr[~read_select][3:2]);
  assign class_hold  = (count == 2'd0) ? class_pins : {head_bank, head_local, head_load};
  assign class_pop   = (count == 2'd2) ? class_other : class_pins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {head_bank, head_local, head_load} <= 6'd0;
    end else begin
      {head_bank, head_local, head_load} <= pop ? class_pop : class_hold;
    end
  end

endmodule
