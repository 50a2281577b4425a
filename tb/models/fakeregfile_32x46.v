// -----------------------------------------------------------------------------
// fakeregfile_32x46.v
// Simulation model of the 32 x 46 1R1W register file
// -----------------------------------------------------------------------------

module fakeregfile_32x46 (
  rdata_out,
  wdata_in,
  raddr_in,
  waddr_in,
  wmask_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);

  output reg  [45:0] rdata_out;
  input       [45:0] wdata_in;
  input       [4:0]  raddr_in;
  input       [4:0]  waddr_in;
  input       [45:0] wmask_in;
  input              wen_in;
  input              ren_in;
  input              wclk;
  input              rclk;

  reg         [45:0] memory [0:31];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read at the edge of a write returns the old word, because both
  // assignments are nonblocking.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
