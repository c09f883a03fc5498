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

proc match_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock cells of a feed, from the pin back while their names match one of
# patterns, go to the faster flavour while that brings the pin's arrival at
# SS nearer target; a swap that does not is taken back. The walk stops at a
# cell that drives more than the next cell of the feed, such as the root of
# the four partition chains, since a swap there moves the other feeds
# unseen. Returns the count of swaps and the pin's arrival.
proc quicken_feed {pin_name iterm patterns target tolerance max_cells} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  set cell    [pin_driver $iterm]
  set swapped 0
  set visited 0
  while {$arrival > $target + $tolerance && $cell ne "" && [match_any $patterns [$cell getName]] && $visited < $max_cells} {
    set output_term [$cell findITerm Y]
    set output [expr {$output_term eq "NULL" ? "NULL" : [$output_term getNet]}]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2} {
      break
    }
    incr visited
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set master [next_flavour $cell -1]
    if {$master ne ""} {
      set old [$cell getMaster]
      $cell swapMaster $master
      set faster [get_property [get_pins $pin_name] arrival_max_rise]
      if {abs($faster - $target) < abs($arrival - $target)} {
        set arrival $faster
        incr swapped
      } else {
        $cell swapMaster $old
      }
    }
    $cell setDoNotTouch $held
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set cell [pin_driver $input]
  }
  return [list $swapped $arrival]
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

# -----------------------------------------------------------------------------
# Port registers on the mean
# -----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period
# (45.45 ps) of the mean clock arrival at every corner. The mean is that of
# the port budgets (at_mean_arrival): every register of the top, midway
# between early and late, with the partitions and staging macros, which
# sign-off times by their views, left out. Arrivals are in ps at each
# corner.

# Arrival of a register clock pin at each corner, in ps: {corner ps ...}
proc pin_arrivals {pin} {
  # Arrivals are brought up to date after an edit before paths are read
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk_core]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found clk_core] {expr {$seconds * 1e12}}]
}

# Mean register arrival at each corner, in ps
proc register_means {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk_core]} {
    error "no register on clk_core"
  }
  set sums   [dict create]
  set counts [dict create]
  dict for {pin by_corner} [dict get $latencies clk_core] {
    dict for {corner seconds} $by_corner {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict incr counts $corner
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds * 1e12}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
}

# Clock pins of the top's registers on port paths in func: those that a data
# input reaches and those that reach an output. scan_en is held low, as in
# the mode.
proc port_register_pins {} {
  set_case_analysis 0 [get_ports scan_en]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_ring rst_core_n rst_ring_n scan_en}} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach name [dict keys $cells] {
    set pin [get_pins $name/CLK]
    set arrivals [pin_arrivals $pin]
    if {[llength $arrivals]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Offset from the mean of a pin: the one of largest size over the corners
proc pin_offset {pin means} {
  set worst 0.0
  dict for {corner ps} [pin_arrivals $pin] {
    set offset [expr {$ps - [dict get $means $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Largest size of offset over a set of pins
proc worst_offset {pins means} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, abs([pin_offset $pin $means]))}]
  }
  return $worst
}

# Buffers and clock gates from a register's clock pin up to the port, the
# leaf first
proc clock_path {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [pin_driver $iterm]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
    lappend cells $driver
  }
  return $cells
}

# Register instances below a clock cell, by a walk of the tree
proc clock_cell_registers {inst} {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    set name [[$cell getMaster] getName]
    if {[regexp {^(DFF|SDF)} $name] && [[$load getMTerm] getName] eq "CLK"} {
      lappend registers $cell
    } elseif {[regexp {^(BUF|ICG)} $name]} {
      lappend registers {*}[clock_cell_registers $cell]
    }
  }
  return $registers
}

# The ECO's parasitics come from the extracted SPEF and stay on the nets
# through a swap of flavour; a session on estimated parasitics estimates
# them again here.
proc clock_cell_swapped {} {
}

# A clock cell below which lie more registers than this is shared by too
# much of the tree for a port register's branch to be moved through it.
set eco_port_branch_max 400

# Moves the branches of port registers that lie more than the window from
# the mean at some corner: a late register's clock cells, from its leaf
# upwards, go to the faster flavour and an early register's to the slower
# one, each kept only if the largest offset of the port registers below it
# falls. A swap of flavour keeps the cell's footprint, pins and routes. Returns the number of cells changed.
proc balance_port_registers {port_pins window rounds} {
  global eco_port_branch_max
  set port_of [dict create]
  foreach pin $port_pins {
    dict set port_of [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set changed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [register_means]
    set outliers {}
    foreach pin $port_pins {
      set offset [pin_offset $pin $means]
      if {abs($offset) > $window} {
        lappend outliers [list $pin $offset]
      }
    }
    puts [format "eco: port registers round %d, mean %s, %d of %d beyond %.0f ps, worst %.1f ps" \
      $round [join [dict values [dict map {corner ps} $means {format "%s %.1f" $corner $ps}]] ", "] \
      [llength $outliers] [llength $port_pins] $window [worst_offset $port_pins $means]]
    if {![llength $outliers]} {
      break
    }
    set touched [dict create]
    set round_changed 0
    foreach outlier [lsort -real -decreasing -index 1 [lmap item $outliers {list [lindex $item 0] [expr {abs([lindex $item 1])}]}]] {
      set pin [lindex $outlier 0]
      set offset [pin_offset $pin $means]
      if {abs($offset) <= $window} {
        continue
      }
      set direction [expr {$offset > 0 ? -1 : 1}]
      foreach inst [clock_path [sta::sta_to_db_pin $pin]] {
        if {[dict exists $touched [$inst getName]]} {
          continue
        }
        set registers [clock_cell_registers $inst]
        if {[llength $registers] > $eco_port_branch_max} {
          break
        }
        set below {}
        foreach register $registers {
          set name [$register getName]
          if {[dict exists $port_of $name]} {
            lappend below [dict get $port_of $name]
          }
        }
        set before [worst_offset $below $means]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach master [list [next_flavour $inst $direction]] {
          if {$master eq ""} {
            continue
          }
          set old [$inst getMaster]
          $inst swapMaster $master
          clock_cell_swapped
          set after [worst_offset $below $means]
          if {$after < $before - 0.5} {
            puts [format "eco: port registers, %s %s to %s, %d port registers below from %.1f to %.1f ps" \
              [$inst getName] [$old getName] [$master getName] [llength $below] $before $after]
            set before $after
            dict set touched [$inst getName] 1
            incr round_changed
          } else {
            $inst swapMaster $old
            clock_cell_swapped
          }
        }
        $inst setDoNotTouch $held
        if {abs([pin_offset $pin $means]) <= $window} {
          break
        }
      }
    }
    incr changed $round_changed
    if {$round_changed == 0} {
      break
    }
  }
  return $changed
}

# Offsets of the port registers from the mean at each corner, printed
proc report_port_registers {port_pins label} {
  set means [register_means]
  set worst ""
  dict for {corner mean} $means {
    set high ""
    set low ""
    foreach pin $port_pins {
      set arrivals [pin_arrivals $pin]
      set offset [expr {[dict get $arrivals $corner] - $mean}]
      if {$high eq "" || $offset > [lindex $high 1]} {
        set high [list [get_full_name $pin] $offset]
      }
      if {$low eq "" || $offset < [lindex $low 1]} {
        set low [list [get_full_name $pin] $offset]
      }
    }
    puts [format "eco: %s port registers at %s, mean %.1f ps: latest %s %+.1f ps, earliest %s %+.1f ps" \
      $label $corner $mean {*}$high {*}$low]
  }
}
