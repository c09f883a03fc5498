# =============================================================================
# check_floorplan.tcl -- floorplan and scan targets of both levels
# =============================================================================

set port_results [expr {[info exists ::env(PORT_RESULTS)] ? $::env(PORT_RESULTS) : "build/are_port"}]
set tile_results [expr {[info exists ::env(TILE_RESULTS)] ? $::env(TILE_RESULTS) : "build/are_tile"}]

# The top is checked once its floorplan is built. LEVELS names the levels
# explicitly, and a named level that cannot be read fails.
if {[info exists ::env(LEVELS)]} {
  set levels $::env(LEVELS)
} else {
  set levels are_port
  if {[file exists $tile_results/2_floorplan.odb]} {
    lappend levels are_tile
  } else {
    puts [format "%-7s %-8s %-20s %s" "NOT RUN" are_tile "all items" "no $tile_results/2_floorplan.odb"]
  }
}

set failures 0

proc report {verdict level item figure} {
  global failures
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts [format "%-7s %-8s %-20s %s" $verdict $level $item $figure]
}

# The body returns a pass flag and the figure. A body that cannot finish
# fails with its error.
proc item {level name body} {
  if {[catch {uplevel 1 $body} outcome]} {
    report FAIL $level $name "cannot check: $outcome"
    return
  }
  lassign $outcome pass figure
  report [expr {$pass ? "PASS" : "FAIL"}] $level $name $figure
}

# Database units of the level being checked
set dbu 1000

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Settings of a level, read in an interpreter of their own
proc settings_of {level} {
  set reader [interp create]
  $reader eval [list source flow/$level/settings.tcl]
  set values [dict create]
  foreach name [$reader eval {info vars}] {
    if {[$reader eval [list array exists $name]]} {
      continue
    }
    dict set values $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $values
}

proc open_block {file} {
  if {![file exists $file]} {
    error "$file not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  return [$chip getBlock]
}

proc level_number {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Highest routing layer of a setting such as M2-M5
proc top_of_range {tech range} {
  return [level_number $tech [lindex [split $range -] end]]
}

# Signal ports of a block with their pin boxes, {name {box ...}}
proc port_pins {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    lappend ports [$bterm getName] $boxes
  }
  return $ports
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Edge of a box that a pin shape lies on, or "none"
proc edge_of {die box} {
  if {[$box yMax] == [$die yMax]} {
    return N
  }
  if {[$box yMin] == [$die yMin]} {
    return S
  }
  if {[$box xMax] == [$die xMax]} {
    return E
  }
  if {[$box xMin] == [$die xMin]} {
    return W
  }
  return none
}

# =============================================================================
# Port partition
# =============================================================================

proc check_port {} {
  global port_results
  set level are_port
  if {[catch {set settings [settings_of $level]} message]} {
    report FAIL $level settings "cannot read: $message"
    return
  }
  set placed   $port_results/4_place.odb
  set floorplan_file $port_results/2_floorplan.odb

  if {[catch {
    set floorplan [open_block $floorplan_file]
    suppress_message STA 1212
    suppress_message STA 1111
    foreach vt [dict get $settings vt_list] {
      read_liberty build/platform/lib/asap7_${vt}_SS.lib
    }
    foreach lib [glob build/memories/*.lib] {
      read_liberty $lib
    }
    if {![file exists $placed]} {
      error "$placed not found"
    }
    read_db $placed
  } message]} {
    report FAIL $level database "cannot read: $message"
    return
  }
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set ::dbu [$block getDbUnitsPerMicron]
  set dbu   $::dbu

  set macros {}
  set cells  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      lappend cells $inst
    }
  }

  # ---------------------------------------------------------------------------
  # Utilization at floorplan
  # ---------------------------------------------------------------------------

  # Synthesized cells and macros over the core, taps left out
  item $level utilization {
    set area 0.0
    foreach inst [$floorplan getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_WELLTAP"} {
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      }
    }
    set core [$floorplan getCoreArea]
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    list [expr {abs($utilization - 53.0) <= 1.0}] \
      [format "%.2f %% of the core at floorplan (53 +- 1), setting %.2f" $utilization [dict get $settings core_utilization]]
  }

  # ---------------------------------------------------------------------------
  # Macros
  # ---------------------------------------------------------------------------

  # Keep-out: no row and no cell within the halo of a macro
  item $level "macro keep-outs" {
    set halo [expr {round([dict get $settings macro_halo_um] * $dbu)}]
    set intruders {}
    foreach macro $macros {
      set box [$macro getBBox]
      set x0 [expr {[$box xMin] - $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
          lappend intruders "row [$row getName]"
        }
      }
      foreach cell $cells {
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
          lappend intruders "cell [$cell getName]"
        }
      }
    }
    list [expr {$halo > 0 && [llength $macros] > 0 && [llength $intruders] == 0}] \
      [format "%d macros, halo %.2f um, %d rows or cells inside%s" [llength $macros] [um $halo] \
        [llength $intruders] [expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]]
  }

  # Pin edge toward the centroid of the placed logic
  item $level "macro pin edge" {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      set c [$cell getBBox]
      set sum_x [expr {$sum_x + ([$c xMin] + [$c xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$c yMin] + [$c yMax]) / 2.0}]
    }
    set logic_x [expr {$sum_x / [llength $cells]}]
    set logic_y [expr {$sum_y / [llength $cells]}]
    set pass [expr {[llength $macros] > 0}]
    set figures {}
    foreach macro $macros {
      set box [$macro getBBox]
      set px 0.0
      set py 0.0
      set count 0
      foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        foreach shape [$iterm getGeometries] {
          set rect [lindex $shape 1]
          set px [expr {$px + ([$rect xMin] + [$rect xMax]) / 2.0}]
          set py [expr {$py + ([$rect yMin] + [$rect yMax]) / 2.0}]
          incr count
        }
      }
      set px [expr {$px / $count}]
      set py [expr {$py / $count}]
      set distances [dict create \
        W [expr {$px - [$box xMin]}] E [expr {[$box xMax] - $px}] \
        S [expr {$py - [$box yMin]}] N [expr {[$box yMax] - $py}]]
      set pin_edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set dx [expr {$logic_x - ([$box xMin] + [$box xMax]) / 2.0}]
      set dy [expr {$logic_y - ([$box yMin] + [$box yMax]) / 2.0}]
      if {abs($dx) >= abs($dy)} {
        set toward [expr {$dx < 0 ? "W" : "E"}]
      } else {
        set toward [expr {$dy < 0 ? "S" : "N"}]
      }
      if {$pin_edge ne $toward} {
        set pass 0
      }
      lappend figures "[$macro getName] [$macro getOrient] pins $pin_edge, logic $toward"
    }
    list $pass [join $figures "; "]
  }

  # ---------------------------------------------------------------------------
  # Pins
  # ---------------------------------------------------------------------------

  set die_mid [expr {([$die xMin] + [$die xMax]) / 2}]
  set ports   [port_pins $block]
  set link_patterns {rx_* tx_* up_*}

  item $level "link pins" {
    set count 0
    set stray {}
    set low  1e12
    set high -1e12
    dict for {name boxes} $ports {
      if {![matches $name $link_patterns]} {
        continue
      }
      incr count
      if {[llength $boxes] == 0} {
        lappend stray $name
      }
      foreach box $boxes {
        set low  [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
        if {[edge_of $die $box] ne "N" || [$box xMin] < $die_mid || [$box xMax] > [$die xMax]} {
          lappend stray $name
        }
      }
    }
    list [expr {$count > 0 && [llength $stray] == 0}] \
      [format "%d pins, x %.2f to %.2f um, top edge right half from %.2f um, %d elsewhere%s" \
        $count [um $low] [um $high] [um $die_mid] [llength $stray] \
        [expr {[llength $stray] ? " ([lindex $stray 0])" : ""}]]
  }

  item $level "inner pins" {
    set count 0
    set stray {}
    set low  1e12
    set high -1e12
    dict for {name boxes} $ports {
      if {[matches $name $link_patterns]} {
        continue
      }
      incr count
      if {[llength $boxes] == 0} {
        lappend stray $name
      }
      foreach box $boxes {
        set low  [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
        if {[edge_of $die $box] ne "S" || [$box xMax] > [$die xMax] || [$box xMin] < [$die xMin]} {
          lappend stray $name
        }
      }
    }
    list [expr {$count > 0 && [llength $stray] == 0}] \
      [format "%d pins, x %.2f to %.2f um, bottom edge, %d elsewhere%s" \
        $count [um $low] [um $high] [llength $stray] \
        [expr {[llength $stray] ? " ([lindex $stray 0])" : ""}]]
  }

  # ---------------------------------------------------------------------------
  # Routing layers
  # ---------------------------------------------------------------------------

  item $level "routing layers" {
    set limit [level_number $tech M5]
    set top_pin 0
    dict for {name boxes} $ports {
      foreach box $boxes {
        set top_pin [expr {max($top_pin, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    set top_supply 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            set top_supply [expr {max($top_supply, [[$wire getTechLayer] getRoutingLevel])}]
          }
        }
      }
    }
    set signal [top_of_range $tech [dict get $settings signal_layers]]
    set clock  [top_of_range $tech [dict get $settings clock_layers]]
    set stored [$block getMaxRoutingLayer]
    set pass [expr {$top_pin <= $limit && $top_supply <= $limit && $signal <= $limit &&
                    $clock <= $limit && $stored <= $limit && $top_pin > 0 && $stored > 0}]
    list $pass [format "pins up to M%d, supply up to M%d, signal %s, clock %s, database M%d (limit M5)" \
      $top_pin $top_supply [dict get $settings signal_layers] [dict get $settings clock_layers] $stored]
  }

  # ---------------------------------------------------------------------------
  # Scan
  # ---------------------------------------------------------------------------

  # A flop is scan-capable when it is a scan flop or the library holds its
  # scan twin (DFFHQNx1 and SDFHx1). Macros are not flops.
  item $level "scan flops" {
    set types  [dict create]
    set orphan [dict create]
    set flops  0
    foreach cell [all_registers -edge_triggered -cells] {
      set master [get_property $cell ref_name]
      if {[[[ord::get_db] findMaster $master] isBlock]} {
        continue
      }
      incr flops
      dict incr types $master
      if {[string match SDF* $master]} {
        continue
      }
      if {![regexp {^DFF([HL])QNx([0-9]+)_(.*)$} $master -> phase size suffix] ||
          [llength [get_lib_cells -quiet */SDF${phase}x${size}_$suffix]] == 0} {
        dict incr orphan $master
      }
    }
    foreach cell [all_registers -level_sensitive -cells] {
      dict incr orphan [get_property $cell ref_name]
    }
    list [expr {$flops > 0 && [dict size $orphan] == 0}] \
      [format "%d flops (%s), %d without a scan twin%s" $flops [join [lsort [dict keys $types]] " "] \
        [tcl::mathop::+ 0 {*}[dict values $orphan]] [expr {[dict size $orphan] ? " ([dict keys $orphan])" : ""}]]
  }

  item $level "scan ports" {
    set inputs  0
    set outputs 0
    foreach name [dict keys $ports] {
      if {[string match {scan_in\[*\]} $name] || $name eq "scan_in"} {
        incr inputs
      }
      if {[string match {scan_out\[*\]} $name] || $name eq "scan_out"} {
        incr outputs
      }
    }
    list [expr {$inputs == 8 && $outputs == 8}] "$inputs scan_in and $outputs scan_out (8 each)"
  }
}

# =============================================================================
# Tile
# =============================================================================

proc check_tile {} {
  global tile_results
  set level are_tile
  if {[catch {set settings [settings_of $level]} message]} {
    report FAIL $level settings "cannot read: $message"
    return
  }

  if {[catch {set block [open_block $tile_results/2_floorplan.odb]} message]} {
    report FAIL $level database "cannot read: $message"
    return
  }
  set tech [$block getTech]
  set die  [$block getDieArea]
  set ::dbu [$block getDbUnitsPerMicron]

  set boxes [dict create]
  foreach name {u_port_n u_port_e u_port_s u_port_w} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report FAIL $level partitions "no instance $name"
      return
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Own utilization: staging macros and synthesized cells over the core
  # outside the partitions, taps left out
  item $level "own utilization" {
    set core [$block getCoreArea]
    set own  [expr {[$core dx] * double([$core dy])}]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set size   [expr {[$master getWidth] * double([$master getHeight])}]
      if {[$master getName] eq [dict get $settings synth_partition]} {
        set own [expr {$own - $size}]
      } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set area [expr {$area + $size}]
      }
    }
    set utilization [expr {100.0 * $area / $own}]
    list [expr {abs($utilization - 53.0) <= 1.0}] \
      [format "%.2f %% of the core outside the partitions at floorplan (53 +- 1), setting %.2f" \
        $utilization [dict get $settings top_utilization]]
  }

  item $level "partition orients" {
    set pass 1
    set figures {}
    foreach {name orient} {u_port_n R0 u_port_e MX u_port_s R180 u_port_w MY} {
      set actual [[$block findInst $name] getOrient]
      if {$actual ne $orient} {
        set pass 0
      }
      lappend figures "$name $actual"
    }
    list $pass "[join $figures {, }] (R0 MX R180 MY)"
  }

  # Gap between two boxes that face each other across a channel
  item $level channels {
    set pass 1
    set figures {}
    foreach {a b} {u_port_n u_port_e u_port_e u_port_s u_port_s u_port_w u_port_w u_port_n} {
      lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $b] bx0 by0 bx1 by1
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
      if {$gap <= 0 || [um $gap] > 12.0} {
        set pass 0
      }
      lappend figures [format "%s-%s %.3f" [string index $a end] [string index $b end] [um $gap]]
    }
    list $pass "[join $figures {, }] um (above 0, at most 12)"
  }

  # A group's centre misses the middle of its edge by at most half a gap in
  # its pin slots, which skip the supply straps (under 0.4 um on M6), plus
  # the partition's track alignment step (0.143 um). Anything beyond 1 um is
  # a group that is not centred.
  set ports [port_pins $block]
  item $level "link centring" {
    set tolerance 1.0
    set pass 1
    set figures {}
    foreach {side edge} {n N e E s S w W} {
      set low  1e12
      set high -1e12
      set count 0
      set stray 0
      dict for {name pin_boxes} $ports {
        if {![string match lnk_${side}_* $name]} {
          continue
        }
        incr count
        foreach box $pin_boxes {
          if {[edge_of $die $box] ne $edge} {
            incr stray
          }
          set centre [expr {$edge in {N S} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
          set low  [expr {min($low, $centre)}]
          set high [expr {max($high, $centre)}]
        }
      }
      set middle [expr {$edge in {N S} ? ([$die xMin] + [$die xMax]) / 2.0 : ([$die yMin] + [$die yMax]) / 2.0}]
      set offset [um [expr {($low + $high) / 2.0 - $middle}]]
      if {$count == 0 || $stray > 0 || abs($offset) > $tolerance} {
        set pass 0
      }
      lappend figures [format "%s %d pins %+.3f um%s" $edge $count $offset [expr {$stray ? " ($stray off the edge)" : ""}]]
    }
    list $pass "[join $figures {, }] from the edge middle (tolerance 1 um)"
  }

  item $level "south ports" {
    set count 0
    set stray {}
    dict for {name pin_boxes} $ports {
      if {![matches $name {tm_* ring_*}]} {
        continue
      }
      incr count
      if {[llength $pin_boxes] == 0} {
        lappend stray $name
      }
      foreach box $pin_boxes {
        if {[edge_of $die $box] ne "S"} {
          lappend stray $name
        }
      }
    }
    list [expr {$count > 0 && [llength $stray] == 0}] \
      "$count tm_* and ring_* pins, [llength $stray] off the south edge[expr {[llength $stray] ? " ([lindex $stray 0])" : ""}]"
  }

  # Pockets between the partitions and the die corners
  item $level "staging macros" {
    lassign [dict get $boxes u_port_n] n_x0 n_y0 n_x1 n_y1
    lassign [dict get $boxes u_port_e] e_x0 e_y0 e_x1 e_y1
    lassign [dict get $boxes u_port_s] s_x0 s_y0 s_x1 s_y1
    lassign [dict get $boxes u_port_w] w_x0 w_y0 w_x1 w_y1
    set pockets [dict create \
      NW [list [$die xMin] $w_y1 $n_x0 [$die yMax]] \
      NE [list $n_x1 $e_y1 [$die xMax] [$die yMax]] \
      SE [list $s_x1 [$die yMin] [$die xMax] $e_y0] \
      SW [list [$die xMin] [$die yMin] $s_x0 $w_y0]]
    set counts [dict create NW 0 NE 0 SE 0 SW 0]
    set outside 0
    set total 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
      }
      incr total
      set box [$inst getBBox]
      set home ""
      dict for {pocket area} $pockets {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          set home $pocket
        }
      }
      if {$home eq ""} {
        incr outside
      } else {
        dict incr counts $home
      }
    }
    set split [list [dict get $counts NW] [dict get $counts SE] [dict get $counts NE] [dict get $counts SW]]
    set pass [expr {$total == 12 && $outside == 0 &&
                    ($split eq {4 4 2 2} || $split eq {2 2 4 4})}]
    list $pass [format "%d macros: NW %d, SE %d, NE %d, SW %d, %d outside the pockets (4/4/2/2 in opposite pairs)" \
      $total {*}$split $outside]
  }

  item $level "routing layers" {
    set limit [level_number $tech M7]
    set top_pin 0
    dict for {name pin_boxes} $ports {
      foreach box $pin_boxes {
        set top_pin [expr {max($top_pin, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    set signal [top_of_range $tech [dict get $settings signal_layers]]
    set clock  [top_of_range $tech [dict get $settings clock_layers]]
    set stored [$block getMaxRoutingLayer]
    set pass [expr {$top_pin > 0 && $top_pin <= $limit && $signal <= $limit && $clock <= $limit && $stored <= $limit}]
    list $pass [format "pins up to M%d, signal %s, clock %s, database %s (limit M7)" \
      $top_pin [dict get $settings signal_layers] [dict get $settings clock_layers] \
      [expr {$stored > 0 ? "M$stored" : "unset at floorplan"}]]
  }
}

# =============================================================================
# Levels
# =============================================================================

foreach level $levels {
  switch $level {
    are_port { check_port }
    are_tile { check_tile }
    default  { report FAIL $level level "unknown level" }
  }
}

if {$failures > 0} {
  puts "check_floorplan: failed items: $failures"
  exit 1
}
puts "check_floorplan: all items pass"
exit 0
