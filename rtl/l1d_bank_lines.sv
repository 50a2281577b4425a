// -----------------------------------------------------------------------------
// l1d_bank_lines.sv
// Line state flip-flops of one bank
// -----------------------------------------------------------------------------

module l1d_bank_lines (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 invalidate,
  input  logic [4:0]           read_set,
  input  logic                 write_enable,
  input  logic [4:0]           write_set,
  input  logic [3:0][3:0][3:0] write_row,
  output logic [3:0][3:0][3:0] row
);

  // ---------------------------------------------------------------------------
  // Storage and update
  // ---------------------------------------------------------------------------

  // A row holds one set as [way][sector][field], with the fields
  // {prefetched, touched, state[1:0]} and the states I = 0, V = 1, P = 2,
  // D = 3.
  logic [31:0][3:0][3:0][3:0] lines;
  logic [31:0][3:0][3:0][3:0] lines_updated;

  always_comb begin
    for (int set = 0; set < 32; set++) begin
      lines_updated[set] = lines[set];
      if (write_enable && write_set == 5'(set)) begin
        lines_updated[set] = write_row;
      end
    end
  end

  // Invalidate-all acts after the update of the same edge. V becomes I, P
  // becomes D, so the new state[0] is the old state[1].
  always_ff @(posedge clk) begin
    for (int set = 0; set < 32; set++) begin
      for (int way = 0; way < 4; way++) begin
        for (int sector = 0; sector < 4; sector++) begin
          if (!rst_n) begin
            lines[set][way][sector] <= 4'b0000;
          end else if (invalidate) begin
            lines[set][way][sector] <= {2'b00, {2{lines_updated[set][way][sector][1]}}};
          end else begin
            lines[set][way][sector] <= lines_updated[set][way][sector];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read for the next compare
  // ---------------------------------------------------------------------------

  // The row is read one cycle early and takes the update made at the same
  // edge, so the compare sees the state after the previous operation.
  logic [3:0][3:0][3:0] row_read;
  logic [3:0][3:0][3:0] row_forward;

  assign row_read = lines[read_set];
  assign row_forward = (write_enable && write_set == read_set) ? write_row : row_read;

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      for (int sector = 0; sector < 4; sector++) begin
        if (invalidate) begin
          row[way][sector] <= {2'b00, {2{row_forward[way][sector][1]}}};
        end else begin
          row[way][sector] <= row_forward[way][sector];
        end
      end
    end
  end

endmodule
