// ============================================================================
// sfb_completion_unreset.sv
// Completion stage whose token pipeline has no reset
// ============================================================================

// A bad input for the four-state reset check. The output register loads
// only while a token arrives or leaves and has no reset, so it starts
// unknown and its own unknown value keeps the load off.

module sfb_completion (
  input  logic       clk,
  input  logic       rst,

  input  logic       token_valid,
  input  logic [7:0] token_tag,

  output logic       cpl_valid,
  output logic [7:0] cpl_tag
);

  logic [2:0]      stage_valid;
  logic [2:0][7:0] stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_tag   <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], token_valid};
      stage_tag   <= {stage_tag[1:0], token_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2] || cpl_valid) begin
      cpl_valid <= stage_valid[2];
      cpl_tag   <= stage_tag[2];
    end
  end

endmodule
