# =============================================================================
# eco_procs.tcl -- are_tile ECO procedures, shared by both ECO rounds
# =============================================================================

# The flavours from fast to slow are SL, L and R.
set flavours {SL L R}

# The next stronger cell of a driver: the same stem before its drive field,
# the same flavour and the same pins, the smallest larger area; or "".
proc stronger_master {inst} {
  global db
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
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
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

proc pin_driver {iterm} {
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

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

# Pins over their slew limit, from the timer's violator report
proc slew_violators {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
