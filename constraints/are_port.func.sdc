# ==============================================================================
# are_port.func.sdc
# Port partition constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk]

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

# Views for the top are written with writing_views set: write_timing_model
# would otherwise count the clock port's driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Link, wired straight to the die edge
set link_in  [get_ports -filter "direction == input"  {rx_* tx_* up_*}]
set link_out [get_ports -filter "direction == output" {rx_* tx_* up_*}]
# The link inputs run straight from the die edge to these pins, so at the top
# their data counts from the top's mean arrival and reaches the partition's
# registers through the top's tree and this one. With the top's tree built
# (tile_clock_tree run, after repair) they missed hold by up to 22.7 ps at SS
# and 22.1 ps at FF against a minimum of 0 here. The minimum of -45 ps makes
# the partition carry that delay, with room for routing and for the 4 to 6 ps
# that flat timing reads worse than the partition alone. The maximum is the
# top's 450 ps link budget with 50 ps for the wire from the die edge, since
# the delay cells that the minimum brings take setup room at SS (-11.9 ps at
# the clock tree with 530 ps). The top's link budget is unchanged.
set_input_delay  {*}$core -max 500 $link_in
set_input_delay  {*}$core -min -45 $link_in
set_output_delay {*}$core -max 530 $link_out
set_output_delay {*}$core -min 0   $link_out

# Operand request, to the request register at the centre
set request [get_ports opd_req_*]
set_output_delay {*}$core -max 650 $request
set_output_delay {*}$core -min 0   $request

# Stream and queue credits, through the switch to another partition's input
# register. The input and output budgets differ because they share one path,
# on which the sending side keeps 209 ps and the receiving side 144 ps.
set stream     {fwd_* turn_* result_*}
set stream_in  [get_ports -filter "direction == input"  $stream]
set stream_out [get_ports -filter "direction == output" $stream]
set_input_delay  {*}$core -max 735 $stream_in
set_input_delay  {*}$core -min 0   $stream_in

# The forward stream enters straight into the ungated stream registers, whose
# window between SS setup and FF hold was about 35 ps after 5% OCV on both
# branches of the tree: the routed partition missed both sides (setup -9.6 ps
# at SS, hold -5.7 ps at FF). On the top the forward path from the sending
# partition through the switch had 262 ps of setup slack at SS and 55.7 ps of
# hold slack at FF against this partition's view (tile_clock_tree run,
# placement parasitics), so its window moves 35 ps toward the top on setup
# and 30 ps on hold. The top's timing and flat timing check the whole path.
set fwd_in [get_ports -filter "direction == input" fwd_*]
set_input_delay  {*}$core -max 700 $fwd_in
set_input_delay  {*}$core -min 30  $fwd_in

# The turned sums and the stream credits enter the same way, from another
# partition's output register through the switch straight into input
# registers here. After route 3 they
# missed hold by up to 11.7 ps at FF (124 endpoints, turn_in_data and
# turn_credit_in), and turn_in_data setup by 2.3 ps at SS. On the top every
# stream input had at least 57.7 ps of hold slack at FF against this
# partition's view (turn_in_data and turn_credit_in, route 2's tree on
# placement parasitics), while turn_in_data had only 23.0 ps of setup slack at
# SS. Their minimum therefore moves 30 ps toward the top, as the forward
# stream's did, and their maximum stays. The top's timing and flat timing
# check the whole path.
set stream_rest [get_ports -filter "direction == input" {turn_* result_*}]
set_input_delay  {*}$core -min 30  $stream_rest
set_output_delay {*}$core -max 670 $stream_out
set_output_delay {*}$core -min 0   $stream_out

# Operand data, tracker, read-back and configuration
set inner     {opd_data* pb_* trk_* cfg_* reset}
set inner_in  [get_ports -filter "direction == input"  $inner]
set inner_out [get_ports -filter "direction == output" $inner]
set_input_delay  {*}$core -max 550 $inner_in
set_input_delay  {*}$core -min 0   $inner_in
set_output_delay {*}$core -max 550 $inner_out
set_output_delay {*}$core -min 0   $inner_out

# Scan ports carry no data in this mode. They take the inner budget, so every
# endpoint stays timed and the chains end near their pins.
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max 550 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 550 $scan_out
set_output_delay {*}$core -min 0   $scan_out
