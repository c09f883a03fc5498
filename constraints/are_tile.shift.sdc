# ==============================================================================
# are_tile.shift.sdc
# Tile constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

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
set ring [at_mean_arrival clk_ring]

# Chains 0 to 38 shift on clk_core, chain 39 on clk_ring
set core_ports {lnk_* tm_*}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ring_ports {ring_* scan_in[39] scan_out[39]}

# Core clock
set core_in  [get_ports -filter "direction == input"  $core_ports]
set core_out [get_ports -filter "direction == output" $core_ports]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# Ring clock
set ring_in  [get_ports -filter "direction == input"  $ring_ports]
set ring_out [get_ports -filter "direction == output" $ring_ports]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set resets [get_ports {rst_core_n rst_ring_n}]

# Both resets assert asynchronously at the are_reset_sync registers and are
# released through their two stages. Bound the assertion to one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from $resets

# The release is retimed by the synchronizer, so no removal check applies.
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Ring and core crossing
# ------------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses between them. The
# functional crossings keep a bound of one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The acknowledge into the ring takes the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# A synchronizer's first stage may miss hold across asynchronous clocks and
# resolve a cycle later, so no hold check applies from the ring.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The same holds from the core into the ring.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
