# =============================================================================
# checks.tcl -- placement checks: constraints, macros and supplies
# =============================================================================

# Every check runs and prints its faults, and the stage then repeats them and
# stops, so one run shows all of them. The database is already written, and
# make removes it when the stage fails.
set check_faults {}
set check_block  [ord::get_db_block]
set check_tech   [ord::get_db_tech]
set check_dbu    [$check_block getDbUnitsPerMicron]
file mkdir $results/reports

proc check_fault {message} {
  global check_faults
  lappend check_faults $message
  puts "check: FAIL $message"
}

proc check_um {value} {
  global check_dbu
  return [format %.3f [expr {$value / double($check_dbu)}]]
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# Lines of a check_setup report: a Warning line per category, then the
# objects indented.
proc setup_report {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

set timing_report $results/reports/checks_timing.rpt
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock \
  -loops -generated_clocks > $timing_report
set timing_faults 0
foreach line [setup_report $timing_report] {
  if {[string match Warning* $line]} {
    check_fault "timing setup: $line (see $timing_report)"
    incr timing_faults
  }
}

# An input without an input delay is allowed only where a path exception
# bounds every path from it, as set_max_delay does for an asynchronous reset.
set inputs_report $results/reports/checks_inputs.rpt
check_setup -verbose -no_input_delay > $inputs_report
set unbounded {}
foreach line [setup_report $inputs_report] {
  if {![regexp {^  (\S+)$} $line -> port]} {
    continue
  }
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
    -group_path_count 100 -endpoint_path_count 1]
  set bounded [expr {[llength $ends] > 0}]
  foreach path_end $ends {
    if {[$path_end is_unconstrained] || ![$path_end is_path_delay]} {
      set bounded 0
    }
  }
  if {!$bounded} {
    lappend unbounded $port
  }
}
if {[llength $unbounded] > 0} {
  check_fault "timing setup: [llength $unbounded] inputs have no input delay and no bounding exception, first [lrange $unbounded 0 4]"
  incr timing_faults
}

if {$timing_faults == 0} {
  puts "check: timing setup complete, no unconstrained endpoint or input"
}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# The stage's constraints are read again with their messages captured. An
# object query that finds nothing only warns in OpenSTA, so every warning or
# error from the file fails the stage. The constraints are the same as those
# in force, so the session's timing is unchanged.
if {[catch {tee -variable sdc_messages [list read_sdc $::env(SDC)]} message]} {
  check_fault "constraints: $::env(SDC) does not read: $message"
  set sdc_messages ""
}
set sdc_faults 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    check_fault "constraints: $line"
    incr sdc_faults
  }
}
if {$sdc_faults == 0} {
  puts "check: constraints of $::env(SDC) read without a warning"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# A track of the pin's layer, in its preferred direction, must run inside the
# pin shape, or the router reaches the pin off grid.
proc on_track {layer box} {
  global check_block
  set grid [$check_block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set low  [$box xMin]
    set high [$box xMax]
    set patterns [$grid getNumGridPatternsX]
    set pattern_of getGridPatternX
  } else {
    set low  [$box yMin]
    set high [$box yMax]
    set patterns [$grid getNumGridPatternsY]
    set pattern_of getGridPatternY
  }
  for {set i 0} {$i < $patterns} {incr i} {
    lassign [$grid $pattern_of $i] origin count step
    set index [expr {max(0, ($low - $origin + $step - 1) / $step)}]
    if {$index < $count && $origin + $index * $step <= $high} {
      return 1
    }
  }
  return 0
}

set core_area [$check_block getCoreArea]
set mfg_grid  [expr {[$check_tech hasManufacturingGrid] ? [$check_tech getManufacturingGrid] : 1}]
set macros    {}
foreach inst [$check_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  # Placed and fixed
  set status [$inst getPlacementStatus]
  if {$status in {NONE UNPLACED}} {
    check_fault "macro $name is not placed"
    continue
  }
  if {$status ni {FIRM LOCKED COVER}} {
    check_fault "macro $name is $status, not fixed by the floorplan"
  }

  # Inside the core
  if {[$box xMin] < [$core_area xMin] || [$box yMin] < [$core_area yMin] ||
      [$box xMax] > [$core_area xMax] || [$box yMax] > [$core_area yMax]} {
    check_fault "macro $name at ([check_um [$box xMin]] [check_um [$box yMin]]) to\
      ([check_um [$box xMax]] [check_um [$box yMax]]) um leaves the core"
  }

  # Manufacturing grid and pin tracks
  if {[$box xMin] % $mfg_grid != 0 || [$box yMin] % $mfg_grid != 0} {
    check_fault "macro $name origin is off the [check_um $mfg_grid] um manufacturing grid"
  }
  set off_track {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getType] eq "ROUTING" && ![on_track $layer $rect]} {
        lappend off_track "[[$iterm getMTerm] getName] ([$layer getName])"
        break
      }
    }
  }
  if {[llength $off_track] > 0} {
    check_fault "macro $name has [llength $off_track] pins off their layer's tracks, first [lindex $off_track 0]"
  }
}

# Overlap, pairwise
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check_fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros checked for place, core, grid, tracks and overlap"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# The cells that placement and repair added are joined to the rails by the
# stored global connection rules.
global_connect

set floating {}
foreach inst [$check_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  check_fault "supply: [llength $floating] supply pins are not on a supply net of their type, first [lrange $floating 0 4]"
} else {
  puts "check: every supply pin is on a supply net"
}

set supplies {}
foreach net [$check_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {[llength $supplies] == 0} {
  check_fault "supply: the block has no supply net"
}
foreach net $supplies {
  if {[catch {check_power_grid -net $net -error_file $results/reports/checks_grid_$net.rpt} message]} {
    check_fault "supply: power grid of $net: $message"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $check_faults] > 0} {
  foreach message $check_faults {
    puts "check: FAIL $message"
  }
  error "[llength $check_faults] placement checks failed"
}
puts "check: all placement checks pass"
