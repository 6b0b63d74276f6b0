# ============================================================================
# sfb_top.shift.sdc
# Top-level constraints in scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

# The functional crossings are not shifted through. They keep the bound
# that they have in functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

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

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

set outside     [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Chain 33 and the APB pins belong to the APB clock, every other pin to the
# core clock.
set apb_inputs  [get_ports -filter "direction == input" {apb_p* apb_rst_n scan_in[33]}]
set apb_outputs [get_ports -filter "direction == output" {apb_p* scan_out[33]}]
set inputs      [all_inputs -no_clocks]
set outputs     [all_outputs]
foreach port $apb_inputs {
  set inputs [lsearch -all -inline -not -exact $inputs $port]
}
foreach port $apb_outputs {
  set outputs [lsearch -all -inline -not -exact $outputs $port]
}

set_input_delay  {*}$outside     -max 3000 $inputs
set_input_delay  {*}$outside     -min 0    $inputs
set_output_delay {*}$outside     -max 3000 $outputs
set_output_delay {*}$outside     -min 0    $outputs
set_input_delay  {*}$apb_outside -max 3000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs
