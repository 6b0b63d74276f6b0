// ============================================================================
// sfb_completion.sv
// Completion tokens aligned with the bank pipeline
// ============================================================================

module sfb_completion (
  input  logic       clk,
  input  logic       rst,

  input  logic       token_valid,
  input  logic [7:0] token_tag,

  output logic       cpl_valid,
  output logic [7:0] cpl_tag
);

  // Tokens follow the last update of their quad through Decide and Write
  logic [2:0]      stage_valid;
  logic [2:0][7:0] stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_tag   <= '0;
      cpl_valid   <= 1'b0;
      cpl_tag     <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], token_valid};
      stage_tag   <= {stage_tag[1:0], token_tag};
      cpl_valid   <= stage_valid[2];
      cpl_tag     <= stage_tag[2];
    end
  end

endmodule
