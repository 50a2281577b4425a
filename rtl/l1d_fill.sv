// -----------------------------------------------------------------------------
// l1d_fill.sv
// Fill buffer, fill credits and shared fill bus
// -----------------------------------------------------------------------------

module l1d_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         l2_fill_valid,
  input  logic [42:0]  l2_fill_addr,
  input  logic [255:0] l2_fill_data,
  output logic         l2_fill_credit,
  output logic         l2_fill_reset,

  output logic [3:0]   fill_bank,
  output logic [33:0]  fill_tag,
  output logic [4:0]   fill_set,
  output logic [1:0]   fill_sector,
  output logic [255:0] fill_data
);

  localparam logic [2:0] INITIAL_CREDITS = 3'd4;

  logic              beat_valid;
  logic              beat_clk;
  logic [42:0]       beat_addr;
  logic [255:0]      beat_data;

  logic [3:0]        write_slot;
  logic [3:0]        send_slot;
  logic [3:0]        free_slot;
  logic [3:0]        waiting;
  logic [3:0]        write_enable;
  logic [3:0]        send_select;
  logic              send_now;
  logic              launched;
  logic [2:0]        credits_left;
  logic              reset_hold;

  logic [3:0]        entry_clk;
  logic [3:0][3:0]   entry_bank;
  logic [3:0][33:0]  entry_tag;
  logic [3:0][4:0]   entry_set;
  logic [3:0][1:0]   entry_sector;
  logic [3:0][255:0] entry_data;

  logic              bus_clk;
  logic [255:0]      bus_next;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  l1d_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (l2_fill_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_addr <= l2_fill_addr;
    beat_data <= l2_fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= l2_fill_valid && !l2_fill_reset;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  assign write_enable = {4{beat_valid}} & write_slot;

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[slot]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    logic [3:0]   bank;
    logic [33:0]  tag;
    logic [4:0]   set;
    logic [1:0]   sector;
    logic [255:0] data;

    always_ff @(posedge entry_clk[slot]) begin
      bank   <= 4'd1 << beat_addr[3:2];
      tag    <= beat_addr[42:9];
      set    <= beat_addr[8:4];
      sector <= beat_addr[1:0];
      data   <= beat_data;
    end

    assign entry_bank[slot]   = bank;
    assign entry_tag[slot]    = tag;
    assign entry_set[slot]    = set;
    assign entry_sector[slot] = sector;
    assign entry_data[slot]   = data;
  end

  // ---------------------------------------------------------------------------
  // Oldest beat to the allocator
  // ---------------------------------------------------------------------------

  // The allocator never refuses a FILL, so the oldest waiting beat is sent
  // in every cycle that it is offered.
  assign send_select = send_slot & waiting;
  assign send_now    = |send_select;

  always_comb begin
    fill_bank   = 4'd0;
    fill_tag    = 34'd0;
    fill_set    = 5'd0;
    fill_sector = 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      fill_bank   = fill_bank   | ({4{send_select[slot]}}  & entry_bank[slot]);
      fill_tag    = fill_tag    | ({34{send_select[slot]}} & entry_tag[slot]);
      fill_set    = fill_set    | ({5{send_select[slot]}}  & entry_set[slot]);
      fill_sector = fill_sector | ({2{send_select[slot]}}  & entry_sector[slot]);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill bus
  // ---------------------------------------------------------------------------

  // The FILL is on the bank pins in the cycle after it is sent (launched), and
  // its data follows one cycle later from the entry that free_slot names.
  always_comb begin
    bus_next = 256'd0;
    for (int slot = 0; slot < 4; slot++) begin
      bus_next = bus_next | ({256{free_slot[slot]}} & entry_data[slot]);
    end
  end

  l1d_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (launched),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    fill_data <= bus_next;
  end

  // ---------------------------------------------------------------------------
  // Pointers and credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot     <= 4'b0001;
      send_slot      <= 4'b0001;
      free_slot      <= 4'b0001;
      waiting        <= 4'd0;
      launched       <= 1'b0;
      credits_left   <= INITIAL_CREDITS;
      l2_fill_credit <= 1'b0;
      reset_hold     <= 1'b1;
    end else begin
      if (beat_valid) begin
        write_slot <= {write_slot[2:0], write_slot[3]};
      end
      if (send_now) begin
        send_slot <= {send_slot[2:0], send_slot[3]};
      end
      if (launched) begin
        free_slot <= {free_slot[2:0], free_slot[3]};
      end
      waiting  <= (waiting | write_enable) & ~send_select;
      launched <= send_now;

      // Four credits go out on consecutive cycles after reset, the first in
      // the cycle where l2_fill_reset falls.
      if (credits_left != 3'd0) begin
        credits_left <= credits_left - 3'd1;
      end
      l2_fill_credit <= launched || (credits_left != 3'd0);
      reset_hold     <= 1'b0;
    end
  end

  // Gated with the region reset register, so that the L2 sees the reset from
  // the edge where the fill unit enters it and sends no beat into the
  // clearing edge.
  assign l2_fill_reset = reset_hold | ~rst_n;

endmodule
