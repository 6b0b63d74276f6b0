# ============================================================================
# abort_shown_done.sed
# RTL edit: a core reset ends a running flush as done, not as aborted
# ============================================================================

# A bad input for the lag rounds' flush through the reset. Applied to
# rtl/sfb_apb_registers.sv, it reports a flush that a core reset cancels as
# done, and never as aborted. column_probes.sh run on a design description
# that names the edited copy must then fail its reset_skew and reset_lead
# runs at the round that requests a flush before the reset.
s/flush_aborted <= 1'b1;/flush_aborted <= 1'b0; flush_done <= 1'b1;/
