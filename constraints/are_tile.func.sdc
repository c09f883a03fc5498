# ==============================================================================
# are_tile.func.sdc
# Tile constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 909   [get_ports clk_core]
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

# Hold scan_en low so that the scan muxes select functional data and the clock
# gates follow their enables. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# Views for integration are written with writing_views set: write_timing_model
# would otherwise count the clock ports' driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5  [get_ports -filter "direction == output" {lnk_* tm_*}]
set_load 10 [get_ports -filter "direction == output" {ring_* scan_out*}]

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Links, PHY at the edge
set link_in  [get_ports -filter "direction == input"  lnk_*]
set link_out [get_ports -filter "direction == output" lnk_*]
set_input_delay  {*}$core -max 450 $link_in
set_input_delay  {*}$core -min 0   $link_in
set_output_delay {*}$core -max 450 $link_out
set_output_delay {*}$core -min 0   $link_out

# Tile memory, ingest and read-back
set memory_in  [get_ports -filter "direction == input"  tm_*]
set memory_out [get_ports -filter "direction == output" tm_*]
set_input_delay  {*}$core -max 320 $memory_in
set_input_delay  {*}$core -min 0   $memory_in
set_output_delay {*}$core -max 320 $memory_out
set_output_delay {*}$core -min 0   $memory_out

# Configuration ring, and the ring's scan chain
set ring_ports {ring_* scan_in[39] scan_out[39]}
set ring_in  [get_ports -filter "direction == input"  $ring_ports]
set ring_out [get_ports -filter "direction == output" $ring_ports]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# The core scan chains carry no data in this mode. They take the budget of the
# tile-memory ports beside them on the south edge, so every endpoint stays timed.
set core_scan {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_in  [get_ports -filter "direction == input"  $core_scan]
set scan_out [get_ports -filter "direction == output" $core_scan]
set_input_delay  {*}$core -max 320 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 320 $scan_out
set_output_delay {*}$core -min 0   $scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set resets [get_ports {rst_core_n rst_ring_n}]

# Both resets assert asynchronously at the are_reset_sync registers and are
# released through their two stages. Bound the assertion to one core cycle.
set_max_delay 909 -ignore_clock_latency -from $resets

# The release is retimed by the synchronizer, so no removal check applies.
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Ring and core crossing
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Only the load request and acknowledge cross, each
# through are_sync, and the configuration words, held while the request is
# pending. One core cycle keeps every crossing path shorter than the two
# synchronizer stages, so a held word settles before its request is seen.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The acknowledge into the ring takes the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# A synchronizer's first stage may miss hold across asynchronous clocks and
# resolve a cycle later, so no hold check applies from the ring.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The same holds from the core into the ring.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
