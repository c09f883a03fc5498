# =============================================================================
# 4_place.tcl -- are_port placement and electrical repair
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl

read_db $results/3_pdn.odb
source flow/common/estimates.tcl
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The buffers that ABC put in without wires are taken out, and repair_design
# puts in what the placed wires need.
remove_buffers

set_placement_padding -global -left $place_pad_left -right $place_pad_right

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# One slice of a list cut into equal parts, for bands and lanes.
proc slice {items parts index} {
  set count [llength $items]
  return [lrange $items [expr {$index * $count / $parts}] [expr {($index + 1) * $count / $parts - 1}]]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set box   [$inst getBBox]
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
  }
}
set flops [lsort -integer -index 2 $flops]

# The first lane starts at the side of the die where the scan pins stand.
set scan_xs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend scan_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set scan_start_right [expr {[tcl::mathop::+ {*}$scan_xs] / double([llength $scan_xs]) > [[$block getDieArea] xMax] / 2}]
puts "scan: lanes start at the [expr {$scan_start_right ? {right} : {left}}] edge, where the scan pins stand"

set summary [open $results/reports/scan_chains.rpt w]
set orders  {}
puts $summary [format "%-6s %-12s %-12s %6s %-9s %8s %13s" chain input output flops inverts wire_um clock_changes]

set tied_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band  [slice $flops $scan_chains $chain]
  set order {}

  # Lanes run left to right and back. In a lane the flops of one clock net
  # follow each other, in sweeps taken by the net's mean x. Neighbours in a
  # chain then share the tree down to their clock gate, because a scan stage
  # whose two clocks part at the root fails hold by up to 40 ps at FF.
  for {set lane 0} {$lane < $scan_lanes} {incr lane} {
    set direction [expr {($lane + $scan_start_right) % 2 ? "-decreasing" : "-increasing"}]
    set members   [dict create]
    foreach entry [slice $band $scan_lanes $lane] {
      dict lappend members [lindex $entry 3] $entry
    }
    set clocks {}
    dict for {clock entries} $members {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
      lappend clocks [list $clock $mean]
    }
    set sweep 0
    foreach clock [lsort -real $direction -index 1 $clocks] {
      set row [lsort -integer $direction -index 1 [dict get $members [lindex $clock 0]]]
      if {$sweep % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr sweep
    }
  }

  # The nearest flop that is no synchronizer's first stage goes last
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    set name     [[lindex $order $last 0] getName]
    set excluded 0
    foreach pattern $scan_end_excluded {
      set excluded [expr {$excluded || [string match $pattern $name]}]
    }
    if {!$excluded} {
      break
    }
  }
  if {$last < 0} {
    error "scan chain $chain holds only first synchronizer stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_in[i], SI to QN through the band, scan_out[i]
  set input  [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net    [$input getNet]
  set wire   0
  set x      [[$input getBBox] xCenter]
  set y      [[$input getBBox] yCenter]
  foreach entry $order {
    lassign $entry inst flop_x flop_y clock
    [$inst findITerm SI] connect $net
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    set x    $flop_x
    set y    $flop_y
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$inst getName]]
      [$inst findITerm QN] connect $net
    }
  }
  set wire [expr {$wire + abs([[$output getBBox] xCenter] - $x) + abs([[$output getBBox] yCenter] - $y)}]
  lappend tied_nets [$output getNet]
  $output disconnect
  $output connect $net

  set length [llength $order]
  set changes 0
  foreach previous [lrange $order 0 end-1] entry [lrange $order 1 end] {
    incr changes [expr {[lindex $previous 3] ne [lindex $entry 3]}]
  }
  puts $summary [format "%-6d %-12s %-12s %6d %-9s %8.0f %13d" $chain [$input getName] [$output getName] \
    $length [expr {$length % 2 ? "yes" : "no"}] [um $wire] $changes]
  lappend orders $order
}

# The RTL's tie on scan_out has no load left
foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq [lindex $tie_low 0]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Order of each chain from its input. Every stage inverts, so a flop at an
# odd position holds the inverse of the bit shifted in.
puts $summary ""
puts $summary [format "%-6s %8s %-9s %s" chain position inverted flop]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position 0
  foreach entry [lindex $orders $chain] {
    incr position
    puts $summary [format "%-6d %8d %-9s %s" $chain $position [expr {$position % 2 ? "yes" : "no"}] [[lindex $entry 0] getName]]
  }
}
close $summary
puts "scan: [llength $flops] flops in $scan_chains chains, see $results/reports/scan_chains.rpt"

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, and repair_design leaves a net
# under case analysis alone. The flow frees it, so that its fanout to every
# clock gate and scan mux is buffered and shift paths are repaired later.
# buffer_ports skips an input under case analysis for the same reason.
unset_case_analysis [get_ports scan_en]

set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin_pct

# The port buffers stood at their pins, so that legalization packed the pin
# strips to 90% and detailed routing left most of its violations there. The
# cells that repair added are placed again by incremental global placement,
# under the same density target.
foreach inst [$block getInsts] {
  if {![dict exists $placed_cells [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}
global_placement \
  -incremental \
  -timing_driven \
  -routability_driven \
  -density $place_density

# Input buffers that the placer took far from their pins left the top's
# drivers with up to 77 um of partition wire, and slews over 400 ps at the
# pins (route 6). Each is drawn back along the line to its pin to within
# port_buffer_reach_um, and legalized with the rest.
set drawn 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match input* [$inst getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set box     [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $pin_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $pin_y}]
  set distance [expr {hypot($dx, $dy)}]
  set reach    [expr {$port_buffer_reach_um * [$block getDbUnitsPerMicron]}]
  if {$distance <= $reach} {
    continue
  }
  set scale [expr {$reach / $distance}]
  $inst setLocation [expr {round($pin_x + $dx * $scale - [$box getDX] / 2)}] \
                    [expr {round($pin_y + $dy * $scale - [$box getDY] / 2)}]
  incr drawn
}
puts "place: $drawn input buffers drawn to within $port_buffer_reach_um um of their pins"

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage 4_place
write_db $results/4_place.odb

# Congestion estimate only, after the database is written.
tee -file $results/reports/4_place_congestion.rpt -quiet {
  global_route -allow_congestion -verbose -congestion_report_file $results/reports/4_place_congestion_markers.rpt
}

save_image -resolution $image_resolution_um \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $results/reports/4_place.png

source flow/common/checks.tcl
