// ============================================================================
// sfb_top_tb_strip_lag.sv
// Probe: the strip's core reset synchronizer held behind the pin
// ============================================================================

// Probe module, not part of any check. Compiled with the bench and the
// partition lag module of tb/sfb_top_tb_reset_lag.sv, as column_probes.sh
// builds them, and run as
//   bench +verilator+seed+1 +test=reset_skew +seed=N +strip_lag=L +period_ns=0.943
// it lets the partitions' resets lead the strip's by up to L cycles. In the
// runs of runs/flat_timing_reset.rst the bench's stale-line check, which
// counts from the pin, then flagged the strip's own last L2 writes.

// The strip's own core reset synchronizer takes the pin held back by
// +strip_lag= whole cycles (0, the default, leaves it alone), so that the
// partitions' resets can also lead the strip's. The pin is sampled between
// edges, so the copy changes between edges too.
module sfb_top_tb_strip_lag;

  int         lag     = 0;
  logic [7:0] history = '0;

  initial begin
    void'($value$plusargs("strip_lag=%d", lag));
    if (lag < 0 || lag > 8) begin
      $fatal(1, "strip_lag %0d out of 0 to 8", lag);
    end
    if (lag > 0) begin
      force sfb_top.u_core_reset_sync.raw_rst_n = history[lag - 1];
      $display("strip lag %0d cycles bound at %m", lag);
    end
  end

  always @(negedge sfb_top.core_clk) begin
    history <= {history[6:0], sfb_top_tb.core_rst_n};
  end

endmodule

bind sfb_top sfb_top_tb_strip_lag u_strip_lag ();
