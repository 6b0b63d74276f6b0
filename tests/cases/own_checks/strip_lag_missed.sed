# ============================================================================
# strip_lag_missed.sed
# Bench edit: the strip's synchronizer never takes its lagged pin
# ============================================================================

# A bad input for the strip lag check. Applied to tb/sfb_top_tb_strip_lag.sv,
# it releases the strip's synchronizer input where the module should force
# it, so the strip takes the pin itself, as in reset_skew. column_probes.sh
# reads the edited copy when STRIP_LAG names it, and the reset_lead runs must
# then fail.
s/force sfb_top\.u_core_reset_sync\.raw_rst_n = sfb_top_tb\.strip_pin;/release sfb_top.u_core_reset_sync.raw_rst_n;/
