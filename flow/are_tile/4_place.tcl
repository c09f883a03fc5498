# =============================================================================
# 4_place.tcl -- are_tile placement and electrical repair
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${synth_partition}_$corner.lib
}

read_db $results/3_pdn.odb
source flow/common/estimates.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Operand registers
# -----------------------------------------------------------------------------

# A group's read data crosses its bank mux into the operand registers in the
# read cycle. Left free, a register follows its partition's pins and the read
# cycle runs across the die, so each group's registers and their clock gates
# are spread over a box beside its mux, and the hop to the partition falls in
# the next cycle. They are held in place through global placement, so that
# the mux logic settles between them and the macros, and are legalized with
# the rest. A fence group made global placement diverge (GPL-0305).
set operand_registers {}
foreach {name ports box} $read_boxes {
  lassign $box x0 y0 x1 y1
  set members {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[regexp {^operand_data\\\[(\d+)\\\]_reg$} $inst_name -> bit]} {
      set port [expr {$bit / 128}]
    } elseif {![regexp {^u_xbar\.g_port\\\[(\d)\\\]\.u_operand\.} $inst_name -> port]} {
      continue
    }
    if {$port in $ports} {
      lappend members $inst
    }
  }
  if {[llength $members] != [llength $ports] * 130} {
    error "$name has [llength $members] operand register cells"
  }

  set rows    [expr {int(($y1 - $y0) / $row_height)}]
  set columns [expr {int(ceil([llength $members] / double($rows)))}]
  set pitch   [expr {($x1 - $x0) / $columns}]
  set index   0
  foreach inst $members {
    set x [expr {$x0 + ($index / $rows) * $pitch}]
    set y [expr {$y0 + ($index % $rows) * $row_height}]
    $inst setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] [expr {round($y / $row_height) * round($row_height * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend operand_registers $inst
    incr index
  }
  puts "place: $name operand registers, [llength $members] cells in $columns columns of $rows"
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The partitions are timed by their views, so placement pulls each
# boundary's logic toward the partition pins that its paths use.
remove_buffers

set_placement_padding -global -left $place_pad_left -right $place_pad_right

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

foreach inst $operand_registers {
  $inst setPlacementStatus PLACED
}

# The channel density limits only steer global placement. The detailed
# placer treats every blockage that is not soft as full, so they are removed
# before repair puts its repeaters into the channels.
set channel_cells 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      incr channel_cells
    }
  }
  odb::dbBlockage_destroy $blockage
}
puts "place: $channel_cells cells in the channels after global placement"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# One slice of a list cut into equal parts, for bands and lanes
proc slice {items parts index} {
  set count [llength $items]
  return [lrange $items [expr {$index * $count / $parts}] [expr {($index + 1) * $count / $parts - 1}]]
}

# Clock port behind a clock net, through the clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  error "no clock port behind [$net getName]"
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box   [$inst getBBox]
  set net   [[$inst findITerm CLK] getNet]
  dict lappend domains [clock_source $net] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName]]
}
set flop_count [tcl::mathop::+ {*}[lmap {source flops} $domains {llength $flops}]]

# Chains for each domain, the largest domain taking what rounding leaves
set shares    {}
set allocated 0
foreach source [lsort [dict keys $domains]] {
  set share [expr {max(1, int(round($scan_chains * [llength [dict get $domains $source]] / double($flop_count))))}]
  lappend shares $source $share
  incr allocated $share
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $scan_chains - $allocated}]

set summary [open $results/reports/scan_chains.rpt w]
puts $summary [format "%-6s %-10s %-12s %-12s %6s %-9s %8s %13s" chain domain input output flops inverts wire_um clock_changes]
set orders   {}
set tied_nets {}
set chain    $scan_chain_first
dict for {source parts} $shares {
  set flops [lsort -integer -index 2 [dict get $domains $source]]
  for {set part 0} {$part < $parts} {incr part} {
    set band  [slice $flops $parts $part]
    set order {}

    # Lanes run left to right and back, and in a lane the flops of one
    # clock net follow each other, so that neighbours share their branch
    for {set lane 0} {$lane < $scan_lanes} {incr lane} {
      set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      set members   [dict create]
      foreach entry [slice $band $scan_lanes $lane] {
        dict lappend members [lindex $entry 3] $entry
      }
      set clocks {}
      dict for {clock entries} $members {
        lappend clocks [list $clock [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]]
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
      set excluded 0
      foreach pattern $scan_end_excluded {
        set excluded [expr {$excluded || [string match $pattern [[lindex $order $last 0] getName]]}]
      }
      if {!$excluded} {
        break
      }
    }
    if {$last < 0} {
      error "scan chain $chain holds only first synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # scan_in, SI to QN through the band, scan_out
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net    [$input getNet]
    set wire   0
    set x      [[$input getBBox] xCenter]
    set y      [[$input getBBox] yCenter]
    foreach entry $order {
      lassign $entry inst flop_x flop_y
      [$inst findITerm SI] connect $net
      set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
      set x    $flop_x
      set y    $flop_y
      set net  [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getName]]
        [$inst findITerm QN] connect $net
      }
    }
    set wire [expr {$wire + abs([[$output getBBox] xCenter] - $x) + abs([[$output getBBox] yCenter] - $y)}]
    lappend tied_nets [$output getNet]
    $output disconnect
    $output connect $net

    set length  [llength $order]
    set changes 0
    foreach previous [lrange $order 0 end-1] entry [lrange $order 1 end] {
      incr changes [expr {[lindex $previous 3] ne [lindex $entry 3]}]
    }
    puts $summary [format "%-6d %-10s %-12s %-12s %6d %-9s %8.0f %13d" $chain $source [$input getName] [$output getName] \
      $length [expr {$length % 2 ? "yes" : "no"}] [expr {$wire / double($dbu)}] $changes]
    lappend orders $chain $order
    incr chain
  }
}

# The RTL's tie on scan_out goes if nothing else reads it. Synthesis gives
# the top one tie cell of each kind, so its net usually has other loads.
foreach net [lsort -unique $tied_nets] {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {[llength [$net getBTerms]] > 0 || $loads > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Order of each chain from its input. Every stage inverts, so a flop at an
# odd position holds the inverse of the bit shifted in.
puts $summary ""
puts $summary [format "%-6s %8s %-9s %s" chain position inverted flop]
foreach {chain order} $orders {
  set position 0
  foreach entry $order {
    incr position
    puts $summary [format "%-6d %8d %-9s %s" $chain $position [expr {$position % 2 ? "yes" : "no"}] [[lindex $entry 0] getName]]
  }
}
close $summary
puts "scan: $flop_count flops in $scan_chains chains ([join [lmap {source parts} $shares {format "%s %d" $source $parts}] {, }]), see $results/reports/scan_chains.rpt"

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# scan_en is held low by case analysis in the functional constraints, and
# repair_design leaves constant nets alone. It switches in shift mode and
# fans out to every scan flop, so the case is lifted while nets are repaired.
# Synthesis gives the top one tie cell of each kind, whose nets reach across
# the die to the reset synchronizers and the macros. Those nets count as
# constant and repair_design skips them, so each load gets its own tie cell.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every link port gets a buffer in the port band, level with its pin, and the
# detailed placer spreads them over the band's rows. Both nets of each buffer
# are held through the rest of the flow, because repeaters and hold cells on
# the link nets were placed in the channels and overflowed global routing
# around the link ports.
set die        [$block getDieArea]
set band_depth [expr {round(($core_margin_um + $port_band_rows * $row_height / 2) * $dbu)}]
set link_buffers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match lnk_* $port]} {
    continue
  }
  set net   [$bterm getNet]
  set terms [$net getITerms]
  if {[llength $terms] != 1 || [[[[lindex $terms 0] getInst] getMaster] getName] ne $synth_partition} {
    error "link port $port is not wired straight to a partition pin"
  }

  set pin [$bterm getBBox]
  set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list \
    [expr {$y - [$die yMin]}] [list $x [expr {[$die yMin] + $band_depth}]] \
    [expr {[$die yMax] - $y}] [list $x [expr {[$die yMax] - $band_depth}]] \
    [expr {$x - [$die xMin]}] [list [expr {[$die xMin] + $band_depth}] $y] \
    [expr {[$die xMax] - $x}] [list [expr {[$die xMax] - $band_depth}] $y]]
  set place [lindex [lsort -integer -stride 2 -index 0 $edges] 1]

  set name [regsub -all {[][]} $port _]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location [lmap value $place {expr {$value / double($dbu)}}] \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set buffer [sta::sta_to_db_inst $buffer]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  lappend link_buffers $buffer $bterm
}
puts "place: [expr {[llength $link_buffers] / 2}] link ports buffered in the port bands, their nets held"

# The rest of the ports, the scan ports of the partitions among them, get
# their buffers from buffer_ports, which passes over the held nets.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

# repair_design can put a buffer on a wire where it crosses a partition. It
# has to leave the partition for the nearest row, up to half a side away.
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose

# Distance of each link port buffer from its pin, farthest for each link
set distances [dict create]
foreach {buffer bterm} $link_buffers {
  set cell [$buffer getBBox]
  set pin  [$bterm getBBox]
  set dx   [expr {([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0}]
  set dy   [expr {([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0}]
  set distance [expr {(abs($dx) + abs($dy)) / $dbu}]
  set link [string range [$bterm getName] 0 5]
  if {![dict exists $distances $link] || $distance > [lindex [dict get $distances $link] 0]} {
    dict set distances $link [list $distance [$bterm getName] [[$buffer getMaster] getName]]
  }
}
dict for {link farthest} $distances {
  puts [format "place: %s port buffers at most %.2f um from their pins (%s, %s)" $link {*}$farthest]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_place
write_db $results/4_place.odb

# Utilization of the top's own area, outside the partitions
set core_area      [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / $dbu / $dbu}]
set partition_area 0.0
set macro_area     0.0
set cell_area      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getName] eq $synth_partition} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set own_area [expr {$core_area - $partition_area}]
set channel [open $results/reports/4_place_utilization.rpt w]
puts $channel [format "%-28s %10.1f um2" "core" $core_area]
puts $channel [format "%-28s %10.1f um2" "partitions" $partition_area]
puts $channel [format "%-28s %10.1f um2" "own area" $own_area]
puts $channel [format "%-28s %10.1f um2" "staging macros" $macro_area]
puts $channel [format "%-28s %10.1f um2" "cells and taps" $cell_area]
puts $channel [format "%-28s %10.1f %%" "own utilization" [expr {100 * ($macro_area + $cell_area) / $own_area}]]
puts $channel [format "%-28s %10.1f %%" "cells over free own area" [expr {100 * $cell_area / ($own_area - $macro_area)}]]
close $channel

# Wire length of each partition interface, as the half perimeter of each net
# between the partition pin and the top's cells, macros and ports.
set interfaces {
  link       {rx_* tx_* up_*}
  stream     {fwd_* turn_* result_credit_*}
  operand    {opd_*}
  partial    {pb_*}
  tracker    {trk_*}
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set channel [open $results/reports/4_place_interfaces.rpt w]
puts $channel [format "%-10s %-10s %6s %10s %10s" partition interface nets "mean (um)" "max (um)"]
foreach name {u_port_n u_port_e u_port_s u_port_w} {
  set inst [$block findInst $name]
  dict for {interface patterns} $interfaces {
    set lengths {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          lappend lengths [expr {[net_hpwl $net] / double($dbu)}]
          break
        }
      }
    }
    if {[llength $lengths] == 0} {
      error "$name has no $interface nets"
    }
    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    set line [format "%-10s %-10s %6d %10.1f %10.1f" $name $interface [llength $lengths] $mean [tcl::mathfunc::max {*}$lengths]]
    puts $channel $line
    puts "place: $line"
  }
}
close $channel

# Operand request: partition output register, slot translation and group
# select, to the staging macro pins in one cycle.
set request_pins [get_pins -of_objects [get_cells -filter "ref_name == $synth_partition"] -filter "name =~ opd_req_*"]
report_checks -path_delay max -corner SS -through $request_pins -group_path_count 5 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} -format full -digits 1 \
  > $results/reports/4_place_operand.rpt

# Supply nets are left out of the picture so that the cells show.
save_image -resolution $image_resolution_um \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/4_place.png

# Congestion estimate only, after the database is written. The rip-up rounds
# are bounded, because the estimate needs the overflow map and not a legal
# route.
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $results/reports/4_place_congestion.rpt

source flow/common/checks.tcl
