# ==============================================================================
# are_port.shift.sdc
# Port partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Propagated once the tree is built (flow after CTS, sign-off)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Hold scan_en high so that every scan register shifts and every clock gate
# passes the clock, as the tester drives it.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% both ways and
# its setup and hold checks grow by 10%.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late  1.10 -cell_check $sram

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every port: the tester's 4 ns at the die edge and 0.3 ns of top route
set ports   {rx_* tx_* up_* fwd_* turn_* result_* opd_* pb_* trk_* cfg_* reset scan_in* scan_out*}
set inputs  [get_ports -filter "direction == input"  $ports]
set outputs [get_ports -filter "direction == output" $ports]
set_input_delay  {*}$core -max 4300 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 4300 $outputs
set_output_delay {*}$core -min 0    $outputs

# The stream inputs come from another partition's output register through
# the switch in this mode as in func, so they keep the functional minimum of 30 ps (see the functional
# constraints).
set_input_delay  {*}$core -min 30   [get_ports -filter "direction == input" {fwd_* turn_* result_*}]
