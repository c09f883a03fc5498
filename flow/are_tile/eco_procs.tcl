# =============================================================================
# eco_procs.tcl -- are_tile ECO procedures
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

# -----------------------------------------------------------------------------
# Repeaters
# -----------------------------------------------------------------------------

# Repeaters go at least repair_block_gap_um from a partition or macro, on
# nets whose farthest load lies repair_min_um or more from the driver, one for
# every repair_step_um of the line to the far loads (twice that on a clock
# net).
set repair_min_um        30
set repair_block_gap_um  2
set repair_step_um       80
set repair_search_um     30
set repair_repeater      BUFx12f_ASAP7_75t_SL
set repeater_count       0

# Centre of an instance pin in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Ground a cell may not stand on: partitions and macros with a gap, in
# microns, and the core's edge
proc init_free_ground {} {
  global blocked_boxes core_um repair_block_gap_um
  set block [ord::get_db_block]
  set blocked_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked_boxes [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $repair_block_gap_um}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $repair_block_gap_um}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $repair_block_gap_um}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $repair_block_gap_um}]]
    }
  }
  set core_box [$block getCoreArea]
  set core_um [list [ord::dbu_to_microns [$core_box xMin]] [ord::dbu_to_microns [$core_box yMin]] \
                    [ord::dbu_to_microns [$core_box xMax]] [ord::dbu_to_microns [$core_box yMax]]]
}

proc free_point {x y} {
  global blocked_boxes core_um
  lassign $core_um cx0 cy0 cx1 cy1
  if {$x < $cx0 + 1 || $x > $cx1 - 1 || $y < $cy0 + 1 || $y > $cy1 - 1} {
    return 0
  }
  foreach box $blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Repeaters for the far loads of a net, one for every repair_step_um of the
# line from the driver to their centre, each on free ground nearest its place
# on that line or on the two L-shaped paths along it. Loads nearer the driver
# than half the farthest stay on it. Returns the number of repeaters placed.

proc free_near {dx dy cx cy t} {
  set candidates {}
  foreach dt {0 -0.05 0.05 -0.1 0.1 -0.15 0.15 -0.2 0.2} {
    set u [expr {$t + $dt}]
    if {$u <= 0.05 || $u >= 0.95} {
      continue
    }
    lappend candidates [list [expr {$dx + $u * ($cx - $dx)}] [expr {$dy + $u * ($cy - $dy)}]]
    # The same share of the Manhattan length along either L-shaped path
    set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set along  [expr {$u * $length}]
    foreach first {x y} {
      if {$first eq "x"} {
        set run [expr {abs($cx - $dx)}]
        if {$along <= $run} {
          lappend candidates [list [expr {$dx + ($cx > $dx ? 1 : -1) * $along}] $dy]
        } else {
          lappend candidates [list $cx [expr {$dy + ($cy > $dy ? 1 : -1) * ($along - $run)}]]
        }
      } else {
        set run [expr {abs($cy - $dy)}]
        if {$along <= $run} {
          lappend candidates [list $dx [expr {$dy + ($cy > $dy ? 1 : -1) * $along}]]
        } else {
          lappend candidates [list [expr {$dx + ($cx > $dx ? 1 : -1) * ($along - $run)}] $cy]
        }
      }
    }
  }
  foreach point $candidates {
    if {[free_point {*}$point]} {
      return $point
    }
  }
  # Farther afield: rings every 2 um around the place on the line, out to
  # repair_search_um. On route 10 the second repeater of the net to the
  # enables of copied clock gates found no free ground near its line, and
  # the net kept 140 ps of wire.
  global repair_search_um
  set px [expr {$dx + $t * ($cx - $dx)}]
  set py [expr {$dy + $t * ($cy - $dy)}]
  for {set r 2.0} {$r <= $repair_search_um} {set r [expr {$r + 2.0}]} {
    set steps [expr {max(8, int(3.14159265 * $r))}]
    for {set k 0} {$k < $steps} {incr k} {
      set angle [expr {2 * 3.14159265 * $k / $steps}]
      set x [expr {$px + $r * cos($angle)}]
      set y [expr {$py + $r * sin($angle)}]
      if {[free_point $x $y]} {
        return [list $x $y]
      }
    }
  }
  return ""
}

proc repeat_net {net reason {clock_cell ""}} {
  global repair_min_um repeater_count repair_repeater repair_step_um
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} {
    return 0
  }
  # A clock net takes the cell given for it and stays a clock net
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  if {$clock && $clock_cell eq ""} {
    return 0
  }
  set cell  [expr {$clock ? $clock_cell : $repair_repeater}]
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return 0
  }
  lassign [iterm_centre $driver] dx dy
  set far_um 0
  foreach load $loads {
    lassign [iterm_centre $load] lx ly
    set far_um [expr {max($far_um, abs($lx - $dx) + abs($ly - $dy))}]
  }
  if {$far_um < $repair_min_um} {
    return 0
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign [iterm_centre $load] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) >= $far_um / 2} {
      lappend far $load
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  # A clock net takes one repeater for twice the length, as each adds a
  # buffer's delay to every register below it
  set step  [expr {$clock ? 2 * $repair_step_um : $repair_step_um}]
  set count [expr {max(1, int(round($far_um / $step)))}]
  set pins {}
  foreach load $far {
    lappend pins [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
  }
  set placed 0
  # Cells and nets held since the tree stage or placement are released for
  # the insertion and held again after it; the repeater of a held net is
  # held too.
  set held {}
  foreach iterm [concat [list $driver] $far] {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend held [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  # From the loads back towards the driver, each repeater driving the last
  set first [lindex $far 0]
  set repeaters {}
  for {set i $count} {$i >= 1} {incr i -1} {
    set location [free_near $dx $dy $cx $cy [expr {double($i) / ($count + 1)}]]
    if {$location eq ""} {
      puts [format "eco repair: %s (%s), repeater %d of %d has no free ground, %.0f um" [$net getName] $reason $i $count $far_um]
      continue
    }
    set tag eco_repeater_$repeater_count
    if {[catch {insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                  -buffer_name $tag -net_name ${tag}_net} message]} {
      puts "eco repair: no repeater on [$net getName] ($reason): $message"
      break
    }
    # The new repeater drives the first far load; it takes a number after
    # the name given.
    set repeater ""
    foreach term [[$first getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set repeater [$term getInst]
      }
    }
    if {$repeater eq "" || ![string match ${tag}* [$repeater getName]]} {
      error "eco repair: the repeater $tag on [$net getName] is not found"
    }
    if {$clock} {
      [[$repeater findITerm Y] getNet] setSigType CLOCK
    }
    lappend repeaters $repeater
    set pins  [get_pins [$repeater getName]/A]
    set first [$repeater findITerm A]
    incr repeater_count
    incr placed
    puts [format "eco repair: repeater %s on %s (%s), %d of %d loads, %.0f um, at %.1f %.1f" \
      [$repeater getName] [$net getName] $reason [llength $far] [llength $loads] $far_um {*}$location]
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch $net_held
  if {$net_held} {
    foreach repeater $repeaters {
      $repeater setDoNotTouch 1
      [[$repeater findITerm Y] getNet] setDoNotTouch 1
    }
  }
  return $placed
}
