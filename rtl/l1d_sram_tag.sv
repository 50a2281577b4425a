// -----------------------------------------------------------------------------
// l1d_sram_tag.sv
// Tag register file wrapper, 32 x 46, 1R1W
// -----------------------------------------------------------------------------

module l1d_sram_tag (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  fakeregfile_32x46 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
