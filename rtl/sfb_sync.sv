// ============================================================================
// sfb_sync.sv
// Two-stage synchronizer with synchronous clear
// ============================================================================

module sfb_sync (
  input  logic clk,
  input  logic clear,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= data_in;
      stage_2 <= stage_1;
    end
  end

  assign data_out = stage_2;

endmodule
