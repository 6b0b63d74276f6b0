// ============================================================================
// sfb_reset_sync.sv
// Two-stage synchronizer for a raw active-low reset
// ============================================================================

module sfb_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage_1;
  logic stage_2;

  // Plain flops: the kit has no scan flop with an asynchronous reset, so the
  // clock must run for two edges while the raw reset is low.
  always_ff @(posedge clk) begin
    stage_1 <= raw_rst_n;
    stage_2 <= stage_1;
  end

  assign rst_n = stage_2;

endmodule
