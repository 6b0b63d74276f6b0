# ============================================================================
# reset_lag_missed.sed
# Bench edit: partition 3 misses the core reset in the reset_skew runs
# ============================================================================

# A bad input for the reset skew check. Applied to tb/sfb_top_tb_reset_lag.sv,
# it holds partition 3's core_rst_n high while the other partitions take
# their lagged copies of the pin, as if its reset pin were tied off;
# column_probes.sh reads the edited copy when RESET_LAG names it, and the
# reset_skew runs must then fail.
s/force sfb_partition\.core_rst_n = sfb_top_tb\.lag_pin\[index\];/force sfb_partition.core_rst_n = (index == 3) ? 1'b1 : sfb_top_tb.lag_pin[index];/
