// ============================================================================
// sfb_tag_ram.sv
// Tag store wrapper, 32 x 46 register file
// ============================================================================

module sfb_tag_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
