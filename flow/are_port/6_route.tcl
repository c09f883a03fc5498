# =============================================================================
# 6_route.tcl -- are_port global and detailed routing
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl

read_db $results/5_cts.odb
set block [ord::get_db_block]
source flow/common/estimates.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

tee -file $results/reports/6_global_route.log -quiet {
  global_route \
    -congestion_report_file $results/reports/6_congestion_markers.rpt \
    -verbose
}

# -----------------------------------------------------------------------------
# Repair on the routed wires
# -----------------------------------------------------------------------------

# The placement estimate missed the long branches that the router takes, so
# electrical and timing repair run again on the global routes, with scan_en
# free as at the clock tree.
estimate_parasitics -global_routing
report_stage 6_global_route_before_repair

unset_dont_use [get_lib_cells */SDFH*]
unset_case_analysis [get_ports scan_en]

global_route -start_incremental

# The clock gates are held with the tree, so repair could not buffer ahead of
# their SE pins on the scan-enable net (RSZ-3006). For electrical repair the
# gates are released and the clock nets held instead: repair then buffers
# the scan-enable net but cannot touch a clock net or its drivers.
set released_gates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend released_gates $inst
  }
}
set held_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_clock_nets $net
  }
}
repair_design -slew_margin $route_slew_margin_pct
foreach inst $released_gates {
  $inst setDoNotTouch 1
}
foreach net $held_clock_nets {
  $net setDoNotTouch 0
}
puts "route: [llength $released_gates] clock gates released and [llength $held_clock_nets] clock nets held for electrical repair"
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose
# The placement's padding holds for the repair cells too (see 5_cts.tcl).
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/6_congestion_markers_repair.rpt
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage 6_global_route

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode, so repair can
# only add jumpers, and runs only where the check finds a violation.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only -iterations 3
  check_placement -verbose
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Route 11 went from 16,279 violations to 14 by pass 20 and 6 by pass 36,
# and kept those 6 through pass 43, at 2 to 9 minutes a pass; route 8 was
# clean after pass 8. Routing again the nets named in the 14 violations
# (one round of ten passes) took them to 224 and back to 69 by its sixth
# pass. The router therefore stops after a bounded number of passes, and a
# violation left is reported here and judged by sign-off's routing and DRC
# items; the database is written either way.
set route_end_iterations 20

detailed_route \
  -output_drc      $results/reports/6_route_drc.rpt \
  -droute_end_iter $route_end_iterations \
  -verbose         1
write_db $results/6_route.odb

set route_violations 0
set report [open $results/reports/6_route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr route_violations
  }
}
close $report
if {$route_violations > 0} {
  puts "route: WARNING $route_violations detailed-route violations left after pass $route_end_iterations (reports/6_route_drc.rpt)"
} else {
  puts "route: no detailed-route violations left"
}

set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  puts "route: $antenna_violations antenna violations after detailed route"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the session, so it follows the
# database.
extract_parasitics -ext_model_file $kit/$extraction_rules
report_stage 6_route
