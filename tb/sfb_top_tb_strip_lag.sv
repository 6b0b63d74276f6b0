// ============================================================================
// sfb_top_tb_strip_lag.sv
// Strip core reset lag for the reset_lead runs
// ============================================================================

// Sign-off's bench run reads only the top's ports, so this module is
// compiled by the project's own check scripts/signoff/column_probes.sh
// alone, for its reset_lead runs. Without it the bench's reset_lead case
// finds no strip lag module and fails.

// The force reaches the strip's synchronizer by its RTL instance name, so
// the module binds into the RTL top only. The top's own core_rst_n stays on
// the pin, and the partitions take their lagged pins from
// tb/sfb_top_tb_reset_lag.sv.
module sfb_top_tb_strip_lag;

  bit bound = 1'b0;

  initial begin
    bound = sfb_top_tb.strip_register($sformatf("%m"));
  end

  always @(sfb_top_tb.strip_forced) begin
    if (bound && sfb_top_tb.strip_forced) begin
      force sfb_top.u_core_reset_sync.raw_rst_n = sfb_top_tb.strip_pin;
    end else if (bound) begin
      release sfb_top.u_core_reset_sync.raw_rst_n;
    end
  end

  // The pin and its copies change only between edges
  always @(posedge sfb_top.core_clk) begin
    if (bound && sfb_top_tb.strip_forced) begin
      if (sfb_top.u_core_reset_sync.raw_rst_n !== sfb_top_tb.strip_pin) begin
        sfb_top_tb.strip_mismatch++;
      end
      if (sfb_top.u_core_reset_sync.raw_rst_n !== sfb_top_tb.core_rst_n && !sfb_top_tb.core_rst_n) begin
        sfb_top_tb.strip_behind_fall++;
      end
      if (sfb_top.u_core_reset_sync.raw_rst_n !== sfb_top_tb.core_rst_n && sfb_top_tb.core_rst_n) begin
        sfb_top_tb.strip_behind_rise++;
      end
      if (sfb_top.core_rst_n !== sfb_top_tb.core_rst_n) begin
        sfb_top_tb.strip_top_moved++;
      end
    end
  end

endmodule

bind sfb_top sfb_top_tb_strip_lag u_strip_lag ();
