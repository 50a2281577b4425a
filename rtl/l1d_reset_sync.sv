// -----------------------------------------------------------------------------
// l1d_reset_sync.sv
// Two-flop reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_n;
  logic stage2_n;

  // Plain flops on purpose: ASAP7 has no scan flop with an asynchronous
  // reset, so rst_n is treated as an asynchronous data input here.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign sync_rst_n = test_mode ? rst_n : stage2_n;

endmodule
