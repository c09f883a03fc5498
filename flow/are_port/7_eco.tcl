# =============================================================================
# 7_eco.tcl -- are_port ECO on the routed database: threshold-voltage swaps,
# then drivers sized up for slew, delay cells for hold and the router's
# markers routed again, in incremental routing
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl

# Sign-off times hold at TT as well, so the ECO works at every corner.
set corners                {SS TT FF}
# Sign-off read setup on the link inputs' delay chains 5.7 ps worse than the
# ECO did (route 5: +2.7 ps here, -3.0 ps there), so setup keeps 8 ps.
set eco_hold_margin_ps     2
set eco_setup_margin_ps    8
set eco_passes             3
# Sizing for slew aims this many per cent under the limit, as the route
# stage's electrical repair does.
set eco_slew_margin_pct    $route_slew_margin_pct
set eco_hold_cells_max     4
set eco_hold_setup_room_ps 40
set eco_route_last_pass    10
set eco_route_attempts     5
source flow/common/libraries.tcl

read_db $results/6_route.odb
source flow/common/estimates.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the session, and a database
# written after it lost 7,300 minimum-area patches on M2 to M4. The routed
# database is extracted in a session of its own, and its SPEF is read back
# for each corner, as sign-off does. Left as extracted, a session timed SS
# hold 15 ps worse than sign-off.
exec openroad -no_init -exit -threads [thread_count] << [join [list \
  "read_db $results/6_route.odb" \
  "extract_parasitics -ext_model_file $kit/$extraction_rules" \
  "write_spef $results/7_eco_before.spef"] \n] >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $results/7_eco_before.spef
}
unset_case_analysis [get_ports scan_en]
report_stage 7_eco_before

# -----------------------------------------------------------------------------
# Threshold-voltage swaps
# -----------------------------------------------------------------------------

# Swaps keep every cell's footprint and change only threshold voltages, which
# needs no routing, so they come first and do most of the work. The flavours
# from fast to slow are SL, L and R.
set flavours {SL L R}

proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# The cell of the next flavour in a direction (1 slower, -1 faster), or ""
proc next_flavour {inst direction} {
  global db flavours
  set name [flavour_of [[$inst getMaster] getName]]
  if {$name eq "" || [$inst isDoNotTouch]} {
    return ""
  }
  lassign $name stem flavour
  set index [expr {[lsearch $flavours $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set master [$db findMaster $stem[lindex $flavours $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Cells on the worst path of a kind to an endpoint, latest first
proc path_cells {pin kind} {
  set cells {}
  foreach path_end [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend cells [sta::sta_to_db_inst $cell]
      }
    }
  }
  return [lreverse [lsort -unique $cells]]
}

# Endpoints below a margin, with their pins kept apart from the path ends,
# which lapse once the netlist changes
proc failing {kind margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path_end endpoint]
  }
  return $ends
}

# A swap stays only if the endpoint improves and its other check keeps its
# margin, so a hold swap never costs setup below the margin and back.
proc swap_path {pin kind direction margin other other_margin} {
  set kept 0
  foreach inst [path_cells $pin $kind] {
    set before [get_property $pin [expr {$kind eq "min" ? "slack_min" : "slack_max"}]]
    if {$before >= $margin} {
      break
    }
    set master [next_flavour $inst $direction]
    if {$master eq ""} {
      continue
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    set after      [get_property $pin [expr {$kind eq "min" ? "slack_min" : "slack_max"}]]
    set other_side [get_property $pin $other]
    if {$after <= $before || $other_side < $other_margin} {
      $inst swapMaster $old
    } else {
      incr kept
    }
  }
  return $kept
}

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set hold_swaps  0
  set setup_swaps 0
  foreach pin [failing min $eco_hold_margin_ps] {
    incr hold_swaps [swap_path $pin min 1 $eco_hold_margin_ps slack_max $eco_setup_margin_ps]
  }
  foreach pin [failing max $eco_setup_margin_ps] {
    incr setup_swaps [swap_path $pin max -1 $eco_setup_margin_ps slack_min $eco_hold_margin_ps]
  }
  puts "eco: pass $pass, $hold_swaps swaps for hold, $setup_swaps for setup"
  if {$hold_swaps + $setup_swaps == 0} {
    break
  }
}

# Slew: each driver of a net over its limit goes to the faster flavour
tee -file $results/reports/7_eco_slew.rpt -quiet {report_check_types -max_slew -violators}
set slew_pins {}
set report [open $results/reports/7_eco_slew.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend slew_pins $name
  }
}
close $report
set slew_swaps 0
foreach name $slew_pins {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [next_flavour $inst -1]
    if {$master ne ""} {
      $inst swapMaster $master
      incr slew_swaps
    }
  }
}
puts "eco: $slew_swaps drivers swapped for slew"

# -----------------------------------------------------------------------------
# Edits in incremental routing
# -----------------------------------------------------------------------------

# The swaps above keep every cell's footprint and pins. The edits below do
# not, so they run inside incremental global routing, and only the nets of
# new, resized or moved cells and the nets named in the router's markers are
# routed again; every other cell is locked while the new ones are legalized.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental -allow_congestion

# Pins over their slew limit as rows of name and limit, written to a report
proc slew_violators {file} {
  tee -file $file -quiet {report_check_types -max_slew -violators}
  set rows {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
      lappend rows $name $limit
    }
  }
  close $report
  return $rows
}

# The worst slew on the cell pins that a net drives, at any corner
proc net_slew {net_name} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The next stronger cell of a driver: the same stem before its drive field,
# the same flavour and the same pins, the smallest larger area, not a cell
# that the flow keeps out of use; or "".
proc stronger_master {inst} {
  global db dont_use
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$inst isDoNotTouch] || ![regexp {^([A-Z0-9]+)x[0-9p]+f?(_ASAP7_75t_(?:SL|L|R))$} $name -> stem flavour]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best ""
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {$candidate_name eq $name || ![regexp "^${stem}x\[0-9p\]+f?${flavour}\$" $candidate_name]} {
        continue
      }
      set kept_out 0
      foreach pattern $dont_use {
        if {[string match $pattern $candidate_name]} {
          set kept_out 1
        }
      }
      if {$kept_out || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
        set best      $candidate
        set best_area $candidate_area
      }
    }
  }
  return $best
}

# Slew: a net over its limit with more than eco_split_loads cell loads is
# split. Its loads, in order along the longer side of their box, go in
# groups of at most eco_split_loads to a buffer of eco_split_buffer's size
# in the driver's flavour at each group's centre. Route 12 left a 94-load
# net at 462 ps against 320 ps at SS, spread over 41 x 20 um from a driver
# at one corner; a trial that sized its driver up to BUFx24 read 435 ps, so
# that net's wire, not its driver, sets the slew. The driver of a smaller
# net goes up a drive strength at a time until the worst slew on its loads
# is eco_slew_margin_pct under the smallest limit among them.
set eco_split_loads  16
set eco_split_buffer BUFx4f
set slew_limits [dict create]
foreach {name limit} [slew_violators $results/reports/7_eco_slew_sizing.rpt] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
  if {$net eq ""} {
    error "eco: no net found at the slew violator $name"
  }
  set net_name [get_full_name $net]
  if {![dict exists $slew_limits $net_name] || $limit < [dict get $slew_limits $net_name]} {
    dict set slew_limits $net_name $limit
  }
}
set slew_upsized 0
set split_buffers 0
dict for {net_name limit} $slew_limits {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: clock net $net_name over the slew limit is left as built"
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    puts "eco: net $net_name over the slew limit has no driving cell"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
    }
  }
  set start [net_slew $net_name]
  set first [[$driver getMaster] getName]
  if {[llength $loads] > $eco_split_loads} {
    set flavour [lindex [flavour_of $first] 1]
    set buffer_cell [lindex [get_lib_cells */${eco_split_buffer}_ASAP7_75t_$flavour] 0]
    if {$buffer_cell eq ""} {
      error "eco: no cell ${eco_split_buffer}_ASAP7_75t_$flavour to split $net_name"
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads  [lsort -real -index $axis $loads]
    set groups [expr {([llength $loads] + $eco_split_loads - 1) / $eco_split_loads}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
      set pins [lmap load $members {
        set iterm [lindex $load 2]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name eco_split_$split_buffers -net_name eco_split_net_$split_buffers
      incr split_buffers
    }
    puts [format "eco: net %s (%d loads, %.1f ps at worst) split in %d groups under %s buffers" \
      $net_name [llength $loads] $start $groups [get_full_name $buffer_cell]]
    continue
  }
  set target [expr {$limit * (1 - $eco_slew_margin_pct / 100.0)}]
  while {[net_slew $net_name] > $target} {
    set master [stronger_master $driver]
    if {$master eq ""} {
      break
    }
    $driver swapMaster $master
    incr slew_upsized
  }
  puts [format "eco: net %s (%d loads), driver %s from %s to %s, slew %.1f -> %.1f against a limit of %.1f" \
    $net_name [llength $loads] [$driver getName] $first [[$driver getMaster] getName] \
    $start [net_slew $net_name] $limit]
}
puts "eco: $split_buffers buffers to split nets, $slew_upsized drive-strength steps for slew"

# Hold: an endpoint still below the margin after the swaps gets delay cells
# beside it, while its setup keeps eco_hold_setup_room_ps. Route 12 left
# scan_in[7] 3.1 ps short of hold at FF at its chain's first register, whose
# path holds one buffer of the slow flavour and nothing to swap.
set hold_master [lindex [get_lib_cells $hold_cells] 0]
set released_nets {}
set hold_pins {}
foreach endpoint [failing min $eco_hold_margin_ps] {
  set name [get_full_name $endpoint]
  set pin  [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: hold miss at the output $name is left to the top"
    continue
  }
  lappend hold_pins $name
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released_nets $net
  }
}
set hold_count 0
foreach name $hold_pins {
  set iterm    [sta::sta_to_db_pin [get_pins $name]]
  set box      [$iterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set start    [get_property [get_pins $name] slack_min]
  set cells    0
  while {$cells < $eco_hold_cells_max} {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $eco_hold_margin_ps || [get_property $pin slack_max] < $eco_hold_setup_room_ps} {
      break
    }
    insert_buffer -buffer_cell $hold_master -load_pins $pin -location $location \
      -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    incr cells
    incr hold_count
  }
  puts [format "eco: %s hold %.1f -> %.1f ps with %d delay cells, setup %.1f ps" \
    $name $start [get_property [get_pins $name] slack_min] $cells [get_property [get_pins $name] slack_max]]
}
foreach net $released_nets {
  $net setDoNotTouch 1
}
puts "eco: $hold_count delay cells for hold"

# The router's markers: the signal nets that they name are routed again.
set marker_nets [dict create]
set marker_report $results/reports/6_route_drc.rpt
if {![file exists $marker_report]} {
  error "eco: the route stage's marker report $marker_report is missing"
}
set report [open $marker_report]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(\S+)$} $source -> net_name]} {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set marker_nets $net_name $net
        }
      }
    }
  }
}
close $report
puts "eco: [dict size $marker_nets] signal nets named in the route stage's markers: [dict keys $marker_nets]"

# Legalization with every unchanged cell locked, and the placement's padding
# set again (a session setting, see 5_cts.tcl)
set locked {}
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_insts
  }
}
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched $marker_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_insts new or resized cells, [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $results/reports/7_eco_congestion_markers.rpt

# A pin whose access the new cells take away stops the router (DRT-1231 on
# a trial that buffered a routed net, see settings.tcl), and route 15's ECO
# stopped so on three untouched scan pins in turn. Routed again in the same
# session, each attempt started from the last one's partial routes and the
# fourth ended at 766 violations. Each attempt therefore runs in a session
# of its own on the database as the edits left it, with the wires of every
# net whose pin stopped an earlier attempt removed.
write_db $results/7_eco_edits.odb
set ripped {}
for {set attempt 1} {1} {incr attempt} {
  set script [list "read_db $results/7_eco_edits.odb" "set block \[ord::get_db_block\]"]
  foreach name $ripped {
    lappend script "odb::dbWire_destroy \[\[\$block findNet {$name}\] getWire\]"
  }
  lappend script \
    "set_routing_layers -signal $signal_layers -clock $clock_layers" \
    "if {\[catch {detailed_route -output_drc $results/reports/7_eco_drc.rpt -droute_end_iter $eco_route_last_pass -verbose 1}\]} {exit 1}" \
    "write_db $results/7_eco.odb"
  file delete -force $results/7_eco.odb
  set route_log $results/logs/7_eco_route_$attempt.log
  catch {exec openroad -no_init -exit -threads [thread_count] << [join $script \n] > $route_log 2>@1}
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  puts "eco: route attempt $attempt, [lmap line [regexp -all -inline {Number of violations = \d+} $text] {lindex $line end}] violations by pass"
  if {[file exists $results/7_eco.odb]} {
    break
  }
  if {$attempt >= $eco_route_attempts || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "eco: detailed route failed on attempt $attempt ($route_log)"
  }
  # The database keeps the escapes of bracketed names, and the router's
  # message sometimes drops them.
  set slash [string last / $pin_name]
  set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for the pin without access point $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getName] in $ripped} {
    error "eco: the pin without access point $pin_name has no routed net to route again"
  }
  lappend ripped [$net getName]
  puts "eco: $pin_name has no access point (attempt $attempt), [$net getName] routed again from the start"
}

set route_violations 0
set report [open $results/reports/7_eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr route_violations
  }
}
close $report
if {$route_violations > 0} {
  puts "eco: WARNING $route_violations detailed-route violations left after pass $eco_route_last_pass (reports/7_eco_drc.rpt)"
} else {
  puts "eco: no detailed-route violations left"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# On the ECO's own extraction, in a session of its own as above
exec openroad -no_init -exit -threads [thread_count] << [join [list \
  "read_db $results/7_eco.odb" \
  "extract_parasitics -ext_model_file $kit/$extraction_rules" \
  "write_spef $results/7_eco_after.spef"] \n] >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $results/7_eco_after.spef
}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  puts [format "eco: hold miss left at %s, %.1f ps" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
puts "eco: [expr {[llength [slew_violators $results/reports/7_eco_slew_after.rpt]] / 2}] pins over the slew limit after the ECO"

set_case_analysis 0 [get_ports scan_en]
report_stage 7_eco
