# ============================================================================
# sfb_partition.func.sdc
# Partition constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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
# Request and completion
# ============================================================================

set outside [at_mean_arrival core_clk]

set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay  {*}$outside -max 440 $request_inputs
set_input_delay  {*}$outside -min 0   $request_inputs
set_output_delay {*}$outside -max 440 [get_ports req_ready]
set_output_delay {*}$outside -min 0   [get_ports req_ready]

set_output_delay {*}$outside -max 480 [get_ports cpl_*]
set_output_delay {*}$outside -min 0   [get_ports cpl_*]

# ============================================================================
# Eviction, flush and configuration
# ============================================================================

set column_inputs  [get_ports -filter "direction == input"  {evict_* flush_* cfg_*}]
set column_outputs [get_ports -filter "direction == output" {evict_* flush_* cfg_*}]
set_input_delay  {*}$outside -max 600 $column_inputs
set_input_delay  {*}$outside -min 0   $column_inputs
set_output_delay {*}$outside -max 600 $column_outputs
set_output_delay {*}$outside -min 0   $column_outputs

# ============================================================================
# Reset and scan
# ============================================================================

# Functional mode holds the scan enable low. The scan paths are timed in
# shift mode.
set_case_analysis 0 [get_ports scan_en]

set_input_delay  {*}$outside -max 283 [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {core_rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 283 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# The reset pin is asynchronous and enters a two-stage synchronizer, so its
# path is bounded to one period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
