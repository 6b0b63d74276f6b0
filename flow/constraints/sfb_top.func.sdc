# ============================================================================
# sfb_top.func.sdc
# Top-level constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 943  [get_ports core_clk]
create_clock -name apb_clk  -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

# The clocks are asynchronous. Every crossing passes a synchronizer or a
# toggle handshake, so its delay is bounded to one core period and has no
# hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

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
# Request and completion
# ============================================================================

set core_outside [at_mean_arrival core_clk]

set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay  {*}$core_outside -max 340 $request_inputs
set_input_delay  {*}$core_outside -min 0   $request_inputs
set_output_delay {*}$core_outside -max 340 [get_ports req_ready*]
set_output_delay {*}$core_outside -min 0   [get_ports req_ready*]

set_output_delay {*}$core_outside -max 380 [get_ports cpl_*]
set_output_delay {*}$core_outside -min 0   [get_ports cpl_*]

# ============================================================================
# L2 port
# ============================================================================

set_input_delay  {*}$core_outside -max 470 [get_ports l2_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports l2_ready]
set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" l2_*]

# ============================================================================
# APB
# ============================================================================

set apb_outside [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_outside -max 2500 [get_ports -filter "direction == input" apb_p*]
set_input_delay  {*}$apb_outside -min 0    [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb_outside -max 2500 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb_outside -min 0    [get_ports -filter "direction == output" apb_p*]

# ============================================================================
# Resets and scan
# ============================================================================

# Functional mode holds the scan enable low. The scan paths are timed in
# shift mode.
set_case_analysis 0 [get_ports scan_en]

set_input_delay  {*}$core_outside -max 283 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]

# Both reset pins count from the core clock's source edge. Their paths are
# bounded below to one core period without clock latency, so an input delay
# taken from the registers' mean arrival would spend that bound on the
# tree. 30% of the APB period would leave the bound no room either.
set_input_delay  -clock core_clk -max 283 [get_ports {core_rst_n apb_rst_n}]
set_input_delay  -clock core_clk -min 0   [get_ports {core_rst_n apb_rst_n}]

# Chain 33 holds the APB registers, so its pins count from the APB clock.
set core_scan_inputs  [get_ports -filter "direction == input" {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set apb_scan_inputs   [get_ports {scan_in[33]}]
set apb_scan_outputs  [get_ports {scan_out[33]}]
set core_scan_inputs  [lsearch -all -inline -not -exact $core_scan_inputs  [lindex $apb_scan_inputs 0]]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs [lindex $apb_scan_outputs 0]]

set_input_delay  {*}$core_outside -max 283  $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 283  $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 1500 $apb_scan_inputs
set_input_delay  {*}$apb_outside  -min 0    $apb_scan_inputs
set_output_delay {*}$apb_outside  -max 1500 $apb_scan_outputs
set_output_delay {*}$apb_outside  -min 0    $apb_scan_outputs

# The scan enable is low in functional mode, so no scan input is selected
# and no scan output is sampled. Their setup paths, which cross the die
# from the south corners, are false here and timed in shift mode. Hold
# stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# The reset pins are asynchronous and enter two-stage synchronizers in both
# domains, so their paths are bounded to one core period and have no hold
# check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

