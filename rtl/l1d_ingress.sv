// -----------------------------------------------------------------------------
// l1d_ingress.sv
// Request port with two-entry buffer and registered ready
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
  logic             write_select;
  logic             read_select;
  logic             push;
  logic [1:0]       count_next;

  logic [1:0]       entry_clk;
  logic [1:0][1:0]  entry_op;
  logic [1:0][42:0] entry_addr;
  logic [1:0][31:0] entry_pc;
  logic [1:0][7:0]  entry_id;

  logic             next_valid;
  logic [1:0]       next_op;
  logic [1:0]       next_bank;
  logic             head_hold;

  assign push = req_valid & req_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_select == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    logic [1:0]  op;
    logic [42:0] addr;
    logic [31:0] pc;
    logic [7:0]  id;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= 2'd0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      req_ready    <= 1'b0;
    end else begin
      count        <= count_next;
      write_select <= write_select ^ push;
      read_select  <= read_select ^ pop;
      req_ready    <= (count_next != 2'd2);
    end
  end

  assign head_op   = entry_op[read_select];
  assign head_addr = entry_addr[read_select];
  assign head_pc   = entry_pc[read_select];
  assign head_id   = entry_id[read_select];

  // ---------------------------------------------------------------------------
  // Head classification
  // ---------------------------------------------------------------------------

  // The class of the next head is registered so that the allocator starts
  // from flops. It comes from the second entry when a full buffer pops, and
  // from the pins when the buffer is about to be empty.
  always_comb begin
    next_valid = push;
    next_op    = req_op;
    next_bank  = req_addr[3:2];
    if (count == 2'd2) begin
      next_valid = 1'b1;
      next_op    = entry_op[~read_select];
      next_bank  = entry_addr[~read_select][3:2];
    end
  end

  assign head_hold = (count != 2'd0) && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_bank  <= 4'd0;
      head_local <= 1'b0;
      head_load  <= 1'b0;
    end else if (!head_hold) begin
      head_bank  <= (next_valid && !next_op[1]) ? (4'd1 << next_bank) : 4'd0;
      head_local <= next_valid && next_op[1];
      head_load  <= next_valid && (next_op == 2'd0);
    end
  end

endmodule
