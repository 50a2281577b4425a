// -----------------------------------------------------------------------------
// fakeram7_256x32.v
// Simulation model of the 256 x 32 single-port SRAM
// -----------------------------------------------------------------------------

module fakeram7_256x32 (
  rd_out,
  wd_in,
  addr_in,
  we_in,
  ce_in,
  clk
);

  output reg  [31:0] rd_out;
  input       [31:0] wd_in;
  input       [7:0]  addr_in;
  input              we_in;
  input              ce_in;
  input              clk;

  reg         [31:0] memory [0:255];

  // Write stores the whole word, read updates the output
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
