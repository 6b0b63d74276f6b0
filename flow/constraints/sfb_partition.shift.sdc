# ============================================================================
# sfb_partition.shift.sdc
# Partition constraints in scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift holds the scan enable high at the scan flops only. Held at the
# port, it would reach the clock gates' SE pins as well, and the timer passes
# no clock edge through a gate whose SE is constant, which would leave every
# gated register unclocked. The gates stay transparent to the clock as they
# are in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

set outside [at_mean_arrival core_clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
