# ============================================================================
# scan_enable_cut.sed
# Netlist edit: first scan flop's enable tied low
# ============================================================================

# A bad input for the scan shift check. The chain stays connected, so the
# trace passes, but the flop captures its functional input while shifting.
0,/\.SE([^)]*)/s//.SE(1'b0)/
