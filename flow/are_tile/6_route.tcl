# =============================================================================
# 6_route.tcl -- are_tile global and detailed routing
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${synth_partition}_$corner.lib
}

read_db $results/5_cts.odb
source flow/common/estimates.tcl
# The placement's padding, which lives in the session, for every
# legalization of this stage.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Partition output buffers
# -----------------------------------------------------------------------------

# A partition output has no row beside its pin inside the partition, and its
# net crosses or skirts the partition to its loads. Repair buffered such nets
# only at the far end: on route 6 the worst slew at SS, 596 ps, was at a
# buffer 110 um from u_port_w's output that drove it. Each output whose
# loads stand farther than the reach gets a buffer of its own on the row
# beside its pin, which takes the long wire, before the nets are routed and
# repaired. Link nets, held on both sides of their port buffers, stay as
# they are.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($partition_output_reach_um * $dbu)}]
set step  [expr {round(($partition_halo_um + $partition_output_offset_um) * $dbu)}]
set output_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synth_partition} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin   [$iterm getBBox]
    set pin_x [$pin xCenter]
    set pin_y [$pin yCenter]
    set far   0
    foreach term [$net getITerms] {
      if {$term eq $iterm} {
        continue
      }
      lassign [[$term getInst] getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        set far 1
      }
    }
    foreach bterm [$net getBTerms] {
      set port [$bterm getBBox]
      if {abs([$port xCenter] - $pin_x) + abs([$port yCenter] - $pin_y) > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    # Beside the pin, outside the partition's nearest edge
    set edges [list \
      [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $step}]] \
      [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $step}]] \
      [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $pin_y] \
      [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $step}] $pin_y]]
    set place [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    insert_buffer -buffer_cell $partition_output_buffer -net [get_nets [$net getName]] \
      -location [lmap value $place {expr {$value / double($dbu)}}] \
      -buffer_name partition_output_buffer_$output_buffers \
      -net_name partition_output_net_$output_buffers
    incr output_buffers
  }
}
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
puts "route: $output_buffers partition outputs with loads beyond $partition_output_reach_um um buffered beside their pins"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow left after the rip-up rounds is reported and passed on to the
# detailed router, which has the last word on it. Over the partitions the
# global router counts half of M6, the only layer below M7 that it may use
# there, so its overflow there is an upper bound.
proc route_globally {label} {
  global results route_rip_up_rounds
  tee -file $results/reports/6_global_route_$label.log -quiet [list \
    global_route \
      -allow_congestion \
      -congestion_iterations  $route_rip_up_rounds \
      -congestion_report_file $results/reports/6_congestion_markers_$label.rpt \
      -verbose]
}
route_globally first

# The floorplan kept the partition pins inside the detailed router's boxes
# for this grid.
set gcell_grid [[ord::get_db_block] getGCellGrid]
foreach {axis lines} [list x [$gcell_grid getGridX] y [$gcell_grid getGridY]] {
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  if {[lindex $lines 0] != 0 || $step != round($route_gcell_um * [[ord::get_db_block] getDbUnitsPerMicron])} {
    error "gcell grid in $axis starts at [lindex $lines 0] with a step of $step, not at 0 with $route_gcell_um um"
  }
}

# -----------------------------------------------------------------------------
# Repair on the global routes
# -----------------------------------------------------------------------------

# Global routing's detours took the top from +1 ps after the tree to -88 ps,
# with slews up to 656 ps on the detoured nets (trial run of tile_route 2).
# Repair inside incremental global routing ran single-threaded for 50 minutes
# without finishing its first pass (tile_route), so the top repairs on the
# first routes' parasitics, legalizes, and routes again from scratch.
# Slews are kept this many per cent under the limits, and setup repair is
# bounded to this share of the failing endpoints.
set repair_slew_margin_pct 15
set route_repair_tns_pct   50

set block [ord::get_db_block]
estimate_parasitics -global_routing
report_stage 6_global_route_before_repair

unset_dont_use [get_lib_cells */SDFH*]
unset_case_analysis [get_ports scan_en]

# The clock gates are held with the tree, so repair could not buffer ahead of
# their SE pins on the scan-enable net. For electrical repair the gates are
# released and the clock nets held instead, so that no clock net or tree
# driver changes.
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
repair_design -slew_margin $repair_slew_margin_pct
foreach inst $released_gates {
  $inst setDoNotTouch 1
}
foreach net $held_clock_nets {
  $net setDoNotTouch 0
}
puts "route: [llength $released_gates] clock gates released and [llength $held_clock_nets] clock nets held for electrical repair"

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $route_repair_tns_pct -verbose
# Hold is not repaired on the first global routes. The link inputs run on
# nets that the top holds on both sides of their port buffers, so repair
# cannot mend them; with them left out, the other 647 misses still took
# about 5 seconds an iteration, and the repair had not ended after 10 minutes
# and 220 iterations, bounded or not (route 2). The clock-tree stage repaired hold on the placement's
# wires, and the ECO swaps threshold voltages on the extracted result.
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

route_globally second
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

# The passes are bounded, so that a congested top ends with its markers
# reported rather than running on.
detailed_route \
  -output_drc     $results/reports/6_route_drc.rpt \
  -droute_end_iter $route_end_iterations \
  -verbose        1

set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  puts "route: $antenna_violations antenna violations after detailed route"
}

write_db $results/6_route.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the session, so it follows the
# database.
extract_parasitics -ext_model_file $kit/$extraction_rules
report_stage 6_route
