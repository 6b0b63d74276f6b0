# ============================================================================
# own.mk
# The project's own sign-off checks
# ============================================================================

.PHONY: own-checks

# Inputs default to the final databases and the sign-off runs' exports. Any
# of them can be given on the command line, for example
# make own-checks PARTITION_ODB=build/sfb_partition/3_place.odb OWN_CHECKS=layout
# The revision B cell count runs on its own:
# make own-checks OWN_CHECKS=eco ECO_FINAL_ODB=build/sfb_partition_revb/8_revb.odb
OWN_CHECK_INPUTS := PARTITION_RUN TOP_RUN PARTITION_NETLIST TOP_NETLIST PARTITION_SPEF \
                    TOP_SPEF PARTITION_ODB TOP_ODB ECO_START_ODB ECO_FINAL_ODB ECO_CELL_LIMIT \
                    OWN_CHECKS_OUT OWN_CHECKS

own-checks:
	$(foreach name,$(OWN_CHECK_INPUTS),$(if $($(name)),$(name)='$($(name))')) scripts/signoff/run_own_checks.sh
