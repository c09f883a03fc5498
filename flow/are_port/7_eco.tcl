# =============================================================================
# 7_eco.tcl -- are_port threshold-voltage ECO on the routed database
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

# An ECO that inserted cells had its detailed route start over from new
# guides for every net (1.3 million violations in the first pass), so the
# ECO keeps every cell's footprint and changes only threshold voltages, which
# needs no routing. The flavours from fast to slow are SL, L and R.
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

foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  puts [format "eco: hold miss left at %s, %.1f ps" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

write_db $results/7_eco.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
report_stage 7_eco
