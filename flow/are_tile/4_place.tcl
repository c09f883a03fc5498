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

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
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
