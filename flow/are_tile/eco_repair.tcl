# =============================================================================
# eco_repair.tcl -- are_tile timing ECO, second round on the first's routes
# =============================================================================

# The flow no longer calls this round: 7_eco.tcl now puts in its repeaters
# and delay cells before its own incremental route. It reads the database
# and extraction named by ECO_REPAIR_FROM and writes ECO_REPAIR_TO. The first
# round works on the extracted routes of the route stage, but its own edits
# (clock feeds, upsized drivers, delay cells) are timed on estimates until
# they are routed: route 9's sign-off found a setup miss at copied clock
# gates, hold misses at two staging macros and slew misses that the first
# round's session had not seen (tile_route9, section 6). This round reads
# them on extracted wires and mends them by cells placed on the routed
# database:
#
# - threshold-voltage swaps for setup and hold, as in the first round;
# - repeaters along a long signal net that breaks the slew limit, or that
#   takes more than repair_wire_ps from its driver to a load on a failing
#   setup path, one for every repair_step_um of its length, so that each
#   driver sees only the wire up to the next; clock nets are left to the
#   first round, which sets the clock feeds after its own repeater;
# - delay cells at hold misses, as in the first round, kept within
#   eco_hold_block_reach_um of a macro's pin, whose edge has little room.
#
# Repeaters and delay cells land on new nets without parasitics, so the
# session cannot time them: the closing extraction does.

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl

set corners                {SS TT FF}
set eco_passes             3
set eco_route_last_pass    6
set eco_hold_cells_max     6
set eco_hold_setup_room_ps 40
set eco_hold_reach_um      4
# The staging macros' pins crowd one edge: a delay cell placed beside the
# driver instead broke the slew limit on the wire to the pin (654 ps), and
# 41 of 59 at the pin moved more than 4 um (route 9's database).
set eco_hold_block_reach_um 12
source flow/common/libraries.tcl
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${synth_partition}_$corner.lib
}

# The round reads the database and extraction named by ECO_REPAIR_FROM and
# writes the one named by ECO_REPAIR_TO (7_eco_first and 7_eco by default).
set repair_from [expr {[info exists ::env(ECO_REPAIR_FROM)] ? $::env(ECO_REPAIR_FROM) : "7_eco_first"}]
set repair_to   [expr {[info exists ::env(ECO_REPAIR_TO)] ? $::env(ECO_REPAIR_TO) : "7_eco"}]
read_db $results/$repair_from.odb
source flow/common/estimates.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
source flow/are_tile/eco_procs.tcl

foreach corner $corners {
  read_spef -corner $corner $results/$repair_from.spef
}
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set hold_master [lindex [get_lib_cells $hold_cells] 0]

set repair_margin_ps     2
set repair_wire_ps       25
set repair_route_attempts 5

set repeater_master [$db findMaster $repair_repeater]
if {$repeater_master eq "NULL"} {
  error "eco repair: no master $repair_repeater"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental -allow_congestion

# -----------------------------------------------------------------------------
# Partition clock feeds
# -----------------------------------------------------------------------------

# The first round sets the partition pins on target with the repeater of the
# chains' root net still without parasitics; on route 10 the partitions'
# registers then came 52 to 76 ps after the top's mean at SS. Each round
# takes delay buffers from the end of a partition's chain again while its
# pin is later than the target by more than the tolerance and the buffer's
# input lies nearer the target, on the extracted routes.
set clock_file [open $partition_views/${synth_partition}_SS.clock]
if {![regexp {mean ([0-9.]+)} [read $clock_file] -> partition_insertion]} {
  error "no mean in the SS clock insertion of $synth_partition"
}
close $clock_file
set top_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
  if {[get_property [lindex [get_property $pin clocks] 0] full_name] eq "clk_core"} {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_mean    [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set feed_target [expr {$top_mean - $partition_insertion}]
set feed_tolerance_ps 5
set feed_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synth_partition} {
    continue
  }
  set name    [$inst getName]
  set iterm   [$inst findITerm clk]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set start   $arrival
  set removed 0
  while {$arrival > $feed_target + $feed_tolerance_ps} {
    set driver [pin_driver $iterm]
    if {$driver eq "" || !([string match clkbuf_chain_*_delay_* [$driver getName]] || [string match clkbuf_eco_feed_* [$driver getName]])} {
      break
    }
    set input_arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
    if {abs($input_arrival - $feed_target) >= abs($arrival - $feed_target)} {
      break
    }
    set input  [[$driver findITerm A] getNet]
    set output [$iterm getNet]
    if {[llength [$output getITerms]] != 2} {
      break
    }
    $iterm disconnect
    $driver setDoNotTouch 0
    $output setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    $iterm connect $input
    dict set feed_nets [$input getName] $input
    set arrival $input_arrival
    incr removed
  }
  puts [format "eco repair: %s clock pin %.1f ps against %.1f ps (top mean %.1f ps), %d delay buffers removed, %.1f ps expected" \
    $name $start $feed_target $top_mean $removed $arrival]
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set hold_swaps  0
  set setup_swaps 0
  foreach pin [failing min $repair_margin_ps] {
    incr hold_swaps [swap_path $pin min 1 $repair_margin_ps slack_max $repair_margin_ps]
  }
  foreach pin [failing max $repair_margin_ps] {
    incr setup_swaps [swap_path $pin max -1 $repair_margin_ps slack_min $repair_margin_ps]
  }
  puts "eco repair: pass $pass, $hold_swaps swaps for hold, $setup_swaps for setup"
  if {$hold_swaps + $setup_swaps == 0} {
    break
  }
}

# -----------------------------------------------------------------------------
# Repeaters on long nets
# -----------------------------------------------------------------------------

init_free_ground

# Nets over the slew limit at any corner
set repeated [dict create]
set slew_nets {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco repair: slew violator $name not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![dict exists $repeated [$net getName]]} {
    dict set repeated [$net getName] 1
    lappend slew_nets $net
  }
}
foreach net $slew_nets {
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco repair: clock net [$net getName] over the slew limit is left to the first round"
    continue
  }
  repeat_net $net slew
}

# Nets of failing setup paths whose wire takes more than repair_wire_ps at SS
set setup_nets {}
foreach path_end [find_timing_paths -path_delay max -slack_max $repair_margin_ps -group_path_count 100000 -endpoint_path_count 1 -corner SS] {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      lassign $previous previous_pin previous_arrival
      set wire_ps [expr {[get_property $point arrival] - $previous_arrival}]
      if {[get_property $previous_pin direction] eq "output" && $wire_ps > $repair_wire_ps} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {![dict exists $repeated [$net getName]]} {
          dict set repeated [$net getName] 1
          lappend setup_nets [list $net [format "setup, %.0f ps of wire" $wire_ps]]
        }
      }
    }
    set previous [list $pin [get_property $point arrival]]
  }
}
foreach item $setup_nets {
  repeat_net {*}$item
}
puts "eco repair: $repeater_count repeaters"

# -----------------------------------------------------------------------------
# Delay cells for hold
# -----------------------------------------------------------------------------

set released_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released_nets $net
  }
}

# The nets from the port buffers to the partition pins are held since
# placement as well; a delay cell needs them released (RSZ-3017 at 35 of
# u_port_n's link inputs on route 10).
set hold_endpoints [failing min $repair_margin_ps]
foreach endpoint $hold_endpoints {
  set net [[sta::sta_to_db_pin [get_pins [get_full_name $endpoint]]] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released_nets $net
  }
}

set repair_hold_count 0
set hold_targets [dict create]
foreach endpoint $hold_endpoints {
  set name     [get_full_name $endpoint]
  set iterm    [sta::sta_to_db_pin [get_pins $name]]
  set location [iterm_centre $iterm]
  set reach    [expr {[[[$iterm getInst] getMaster] isBlock] ? $eco_hold_block_reach_um : $eco_hold_reach_um}]
  for {set cell 0} {$cell < $eco_hold_cells_max} {incr cell} {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $repair_margin_ps || [get_property $pin slack_max] < $eco_hold_setup_room_ps} {
      break
    }
    if {[catch {insert_buffer -buffer_cell $hold_master -load_pins $pin -location $location \
      -buffer_name eco_repair_hold_$repair_hold_count -net_name eco_repair_hold_net_$repair_hold_count} message]} {
      puts "eco repair: no delay cell at $name: $message"
      break
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set hold_targets [[$driver getInst] getName] [list {*}$location $reach]
      }
    }
    incr repair_hold_count
  }
}
puts "eco repair: $repair_hold_count delay cells for hold"

# -----------------------------------------------------------------------------
# Legalization and routing
# -----------------------------------------------------------------------------

set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
# As in the first round, new cells keep the placement's padding.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set far_cells {}
set far_nets  {}
dict for {name target} $hold_targets {
  lassign $target target_x target_y reach
  set location [list $target_x $target_y]
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {hypot($x - [lindex $location 0], $y - [lindex $location 1]) > $reach} {
    lappend far_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend far_nets [$net getName]
      }
    }
  }
}
if {[llength $far_cells] > 0} {
  remove_buffers {*}$far_cells
}
puts "eco repair: [llength $far_cells] delay cells beyond reach of their endpoints taken out"

foreach net $released_nets {
  $net setDoNotTouch 1
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $far_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $feed_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco repair: [llength $changed_insts] new or resized cells, [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $results/reports/${repair_to}_congestion_markers.rpt

for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {
    tee -variable route_log [list detailed_route \
      -output_drc      $results/reports/${repair_to}_drc.rpt \
      -droute_end_iter $eco_route_last_pass \
      -verbose         1]
  } message]} {
    break
  }
  if {$attempt >= $repair_route_attempts || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "eco repair: detailed route failed on attempt $attempt: $message"
  }
  set slash [string last / $pin_name]
  set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "eco repair: no instance for the pin without access point $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco repair: $pin_name has no access point (attempt $attempt), wires of [$net getName] removed, detailed route again"
}

write_db $results/$repair_to.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

exec openroad -no_init -exit -threads [thread_count] << [join [list \
  "read_db $results/$repair_to.odb" \
  "extract_parasitics -ext_model_file $kit/$extraction_rules" \
  "write_spef $results/$repair_to.spef"] \n] >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $results/$repair_to.spef
}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  puts [format "eco repair: hold miss left at %s, %.1f ps" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
tee -variable slew_text -quiet {report_check_types -max_slew -violators}
puts "eco repair: [llength [slew_violators]] pins over the slew limit after the round"
set_case_analysis 0 [get_ports scan_en]
report_stage $repair_to
