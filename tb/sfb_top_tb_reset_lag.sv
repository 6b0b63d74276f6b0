// ============================================================================
// sfb_top_tb_reset_lag.sv
// Partition reset lag for the reset_skew runs
// ============================================================================

// Sign-off's bench run reads only the top's ports, so this module is
// compiled by the project's own check scripts/signoff/column_probes.sh
// alone, for its reset_skew runs. Without it the bench's reset_skew case
// finds no lag module and fails.

// Bound by module name, and the port reached upwards through it, because the
// flattened netlists that gate-level runs build rename the partition
// instances (u_u_partition_N). Only sfb_partition and its core_rst_n port are
// the same in the RTL and in every netlist.
module sfb_top_tb_reset_lag;

  int index = -1;

  initial begin
    index = sfb_top_tb.lag_register($sformatf("%m"));
  end

  always @(sfb_top_tb.lag_forced) begin
    if (index >= 0 && sfb_top_tb.lag_forced) begin
      force sfb_partition.core_rst_n = sfb_top_tb.lag_pin[index];
    end else if (index >= 0) begin
      release sfb_partition.core_rst_n;
    end
  end

  // The pin and its copies change only between edges
  always @(posedge sfb_partition.core_clk) begin
    if (index >= 0 && sfb_top_tb.lag_forced) begin
      if (sfb_partition.core_rst_n !== sfb_top_tb.lag_pin[index]) begin
        sfb_top_tb.lag_mismatch[index]++;
      end
      if (sfb_partition.core_rst_n !== sfb_top_tb.core_rst_n) begin
        sfb_top_tb.lag_behind[index]++;
      end
    end
  end

endmodule

bind sfb_partition sfb_top_tb_reset_lag u_reset_lag ();
