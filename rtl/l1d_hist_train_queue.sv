// -----------------------------------------------------------------------------
// l1d_hist_train_queue.sv
// Four-entry training queue taking three writes a cycle
// -----------------------------------------------------------------------------

module l1d_hist_train_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,

  input  logic        retire_valid,
  input  logic [7:0]  retire_set,
  input  logic [10:0] retire_tag,
  input  logic [15:0] retire_footprint,

  input  logic        adjust_valid,
  input  logic [7:0]  adjust_set,
  input  logic [1:0]  adjust_way,
  input  logic        adjust_up,

  input  logic        replace_valid,
  input  logic [7:0]  replace_set,
  input  logic [10:0] replace_tag,
  input  logic [15:0] replace_footprint,

  output logic [2:0]  free,
  input  logic        pop,
  output logic        head_valid,
  output logic [35:0] head
);

  // Operation word {adjust, set, tag, data}. Data is the footprint of a
  // footprint write, or {up, way} of a confidence update.
  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // Writes are registered before they take a place, so the table compare and
  // the queue pointers sit in different cycles. Free space counts the
  // registered writes as taken.
  logic [2:0][35:0] source;
  logic [2:0]       source_valid;
  logic [2:0][35:0] staged;
  logic [2:0]       staged_valid;
  logic [2:0]       staged_count;
  logic [2:0]       count;

  assign source[0] = {1'b0, retire_set, retire_tag, retire_footprint};
  assign source[1] = {1'b1, adjust_set, 11'd0, 13'd0, adjust_up, adjust_way};
  assign source[2] = {1'b0, replace_set, replace_tag, replace_footprint};

  assign source_valid = {replace_valid, adjust_valid, retire_valid} & {3{enable}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 3'd0;
    end else begin
      staged_valid <= source_valid;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_stage
    logic        stage_clk;
    logic [35:0] word;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (source_valid[index]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word <= source[index];
    end

    assign staged[index] = word;
  end

  assign staged_count = {2'd0, staged_valid[0]} + {2'd0, staged_valid[1]} + {2'd0, staged_valid[2]};

  always_comb begin
    if (count + staged_count >= 3'(DEPTH)) begin
      free = 3'd0;
    end else begin
      free = 3'(DEPTH) - count - staged_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [DEPTH-1:0][35:0] entry;
  logic [2:0]             room;
  logic [2:0]             accept;
  logic [2:0][1:0]        position;
  logic [2:0]             accepted;

  assign room = 3'(DEPTH) - count;

  // Writes take consecutive places in the order retire, adjust, replace
  always_comb begin
    accepted = 3'd0;
    for (int index = 0; index < 3; index++) begin
      accept[index] = staged_valid[index] & (accepted < room);
      position[index] = write_pointer + accepted[1:0];
      accepted = accepted + {2'd0, accept[index]};
    end
  end

  assign head_valid = count != 3'd0;
  assign head       = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count + accepted - {2'd0, pop};
      write_pointer <= write_pointer + accepted[1:0];
      read_pointer <= read_pointer + {1'b0, pop};
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [2:0]  hit;
    logic        slot_clk;
    logic [35:0] word;

    for (genvar index = 0; index < 3; index++) begin : g_hit
      assign hit[index] = accept[index] & (position[index] == 2'(slot));
    end

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (hit[0]) begin
        word <= staged[0];
      end else if (hit[1]) begin
        word <= staged[1];
      end else begin
        word <= staged[2];
      end
    end

    assign entry[slot] = word;
  end

endmodule
