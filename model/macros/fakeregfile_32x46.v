// ============================================================================
// fakeregfile_32x46.v
// Simulation model of the 32x46 register file macro
// ============================================================================

// The kit's own model has other ports and ORs writes into the word. This one
// writes under the mask, and a read of the address written at the same edge
// returns X, since the macro gives no value there.

module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire          ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire          wen_in,
  input  wire [45:0] wmask_in,
  input  wire          rclk,
  input  wire          wclk
);

  reg [45:0] memory [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= {46{1'bx}};
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
