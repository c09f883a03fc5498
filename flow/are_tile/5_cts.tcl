# =============================================================================
# 5_cts.tcl -- are_tile clock tree, partition feeds and timing repair
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${synth_partition}_$corner.lib
}

read_db $results/4_place.odb
source flow/common/estimates.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Macro and partition clock pins
# -----------------------------------------------------------------------------

# The staging macros and the partitions leave the core clock net while the
# tree is built. A macro on the tree builder's own macro tree is clocked well
# ahead of the flops. A partition carries its own tree of about 150 ps at SS,
# so its pin must be reached that much before the top's registers, which the
# builder does not do for a timing model.
set clock_net  [[$block findBTerm clk_core] getNet]
set macro_pins {}
set port_pins  {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $synth_partition} {
    lappend port_pins $iterm
    $iterm disconnect
  } elseif {[$master isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
if {[llength $port_pins] != $synth_partition_count} {
  error "[llength $port_pins] partition clock pins on clk_core"
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  replace_cell $gate $cts_clock_gate
}

# Each staging queue entry's clock gate drove about 146 registers spread over
# 170 x 110 um of the south half in route 6. The builder clocked the gates
# early on its macro tree and gave each gate an H-tree of its own, 230 to
# 340 ps from gate to register at SS: the longest branch, which set the top's
# latest register, and which the ungated registers were delayed to match
# (192 ps of balancing buffers). The gates' enables were timed against that
# early gate clock, and the worst setup paths ended there. A gate whose
# registers spread wider than the gate group diameter is therefore copied
# before the tree is built, one copy beside each group of its registers on
# the gate's own clock, enable and test enable, so that each group hangs one
# short leaf behind its own gate. Sign-off's equivalence proves clock gates
# as enables, so a copy is one more gate on the same enable.
set gate_span    [expr {round($cts_gate_group_diameter * $dbu)}]
set gates_copied 0
set gate_copies  0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $gate_span &&
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $gate_span &&
      [llength $sinks] <= $cts_gate_group_size} {
    continue
  }

  # Groups of at most the gate group size within a square of the gate group
  # diameter, each started from the leftmost register left over; the gate
  # itself moves to the first group.
  set remaining [lsort -integer -index 1 $sinks]
  set group     0
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] iterm seed_x seed_y
    set members {}
    set rest    {}
    foreach sink $remaining {
      lassign $sink iterm x y
      if {$x - $seed_x <= $gate_span && 2 * abs($y - $seed_y) <= $gate_span && [llength $members] < $cts_gate_group_size} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set remaining $rest
    set center_x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members]}]
    if {$group == 0} {
      $gate setLocation $center_x $center_y
      $gate setPlacementStatus PLACED
    } else {
      set copy   [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$group]
      set output [odb::dbNet_create $block [$gated getName]_copy$group]
      $output setSigType [$gated getSigType]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $output
      $copy setLocation $center_x $center_y
      $copy setPlacementStatus PLACED
      foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr gate_copies
    }
    incr group
  }
  incr gates_copied
}
puts "cts: $gates_copied spread clock gates copied, $gate_copies copies"

# The default double spacing on each branch's root net made global routing
# drop the rule net by net (GRT-0273), five rip-up rounds each, and it had not
# finished after an hour. The clock nets route at the default rule.
clock_tree_synthesis \
  -apply_ndr                    none \
  -buf_list                     $cts_buffers \
  -root_buf                     $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size         $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -repair_clock_nets

# Ungated tree of the core clock, level by level from the port
set levels [list [list $clock_net]]
while {1} {
  set next {}
  foreach net [lindex $levels end] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $next] == 0} {
    break
  }
  lappend levels $next
}
puts "cts: core tree of [llength $levels] levels"

# -----------------------------------------------------------------------------
# Macro and partition feeds
# -----------------------------------------------------------------------------

# Each staging macro and partition clock pin gets a feed buffer of its own
# beside the pin, fed from the ungated tree at the level whose arrival comes
# nearest to the pin's target. On each level the net whose driver stands
# nearest to the pin is tried. The leaves of the ungated tree stand up to
# 200 um from the macros, so the partition's scheme of a buffer beside a leaf
# does not serve here.
set feed_master [[ord::get_db] findMaster $cts_feed_buffer]

# Net of a tree level whose driver stands nearest to a point
proc nearest_net {level pin_x pin_y} {
  set nearest ""
  foreach net $level {
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    if {$driver eq ""} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x   [$box xCenter]
      set y   [$box yCenter]
    } else {
      lassign [$driver getLocation] x y
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest          $net
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Free ground for the launch chains: a grid of squares of the feed grid
# side, a square blocked where a partition (with its halo) or a staging
# macro covers its centre.
set feed_grid [expr {round($cts_feed_grid_um * $dbu)}]
set die_box   [$block getDieArea]
set feed_cols [expr {[$die_box xMax] / $feed_grid}]
set feed_rows [expr {[$die_box yMax] / $feed_grid}]
set feed_blocked [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [expr {round(([[$inst getMaster] getName] eq $synth_partition ? $partition_halo_um : $cts_feed_macro_clearance_um) * $dbu)}]
  for {set col [expr {max(0, ([$box xMin] - $halo) / $feed_grid)}]} {$col <= min($feed_cols - 1, ([$box xMax] + $halo) / $feed_grid)} {incr col} {
    for {set row [expr {max(0, ([$box yMin] - $halo) / $feed_grid)}]} {$row <= min($feed_rows - 1, ([$box yMax] + $halo) / $feed_grid)} {incr row} {
      set x [expr {$col * $feed_grid + $feed_grid / 2}]
      set y [expr {$row * $feed_grid + $feed_grid / 2}]
      if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
        dict set feed_blocked $col,$row 1
      }
    }
  }
}

# Distances over free ground from a macro clock pin to every free square, by
# a breadth-first walk, kept for the pin.
set feed_distances [dict create]
proc pin_distances {pin_x pin_y} {
  global feed_grid feed_cols feed_rows feed_blocked feed_distances
  set key $pin_x,$pin_y
  if {[dict exists $feed_distances $key]} {
    return [dict get $feed_distances $key]
  }
  set start [list [expr {min($feed_cols - 1, $pin_x / $feed_grid)}] [expr {min($feed_rows - 1, $pin_y / $feed_grid)}]]
  # The pin lies on the macro's edge: the walk starts from the nearest free
  # square.
  set best ""
  for {set col [expr {[lindex $start 0] - 3}]} {$col <= [lindex $start 0] + 3} {incr col} {
    for {set row [expr {[lindex $start 1] - 3}]} {$row <= [lindex $start 1] + 3} {incr row} {
      if {$col < 0 || $row < 0 || $col >= $feed_cols || $row >= $feed_rows || [dict exists $feed_blocked $col,$row]} {
        continue
      }
      set d [expr {abs($col - [lindex $start 0]) + abs($row - [lindex $start 1])}]
      if {$best eq "" || $d < $best_d} {
        set best "$col,$row"
        set best_d $d
      }
    }
  }
  if {$best eq ""} {
    error "no free ground beside the clock pin at [um $pin_x] [um $pin_y]"
  }
  set distance [dict create $best 0]
  set front [list $best]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      lassign [split $cell ,] col row
      set d [expr {[dict get $distance $cell] + 1}]
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set c [expr {$col + $dc}]
        set r [expr {$row + $dr}]
        if {$c < 0 || $r < 0 || $c >= $feed_cols || $r >= $feed_rows} {
          continue
        }
        if {[dict exists $feed_blocked $c,$r] || [dict exists $distance $c,$r]} {
          continue
        }
        dict set distance $c,$r $d
        lappend next $c,$r
      }
    }
    set front $next
  }
  dict set feed_distances $key $distance
  return $distance
}

# Points every feed spacing along a shortest path over free ground from a
# tree driver to a macro clock pin, in database units, the driver's own
# point first and the pin's square last left out. The path keeps its
# direction while it can, so that it turns as seldom as a route would.
proc launch_points {driver_x driver_y pin_x pin_y} {
  global feed_grid feed_cols feed_rows cts_feed_spacing_um dbu
  set distance [pin_distances $pin_x $pin_y]
  set cell "[expr {min($feed_cols - 1, $driver_x / $feed_grid)}],[expr {min($feed_rows - 1, $driver_y / $feed_grid)}]"
  if {![dict exists $distance $cell]} {
    # A driver on blocked ground starts from the nearest free square
    set best ""
    lassign [split $cell ,] col row
    dict for {free d} $distance {
      lassign [split $free ,] c r
      set gap [expr {abs($c - $col) + abs($r - $row)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $free
        set best_gap $gap
      }
    }
    set cell $best
  }
  set step  [expr {max(1, round($cts_feed_spacing_um * $dbu / $feed_grid))}]
  set points {}
  set walked 0
  set heading {}
  while {[dict get $distance $cell] > 0} {
    lassign [split $cell ,] col row
    set d [dict get $distance $cell]
    set moves {}
    foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
      set c [expr {$col + $dc}]
      set r [expr {$row + $dr}]
      if {[dict exists $distance $c,$r] && [dict get $distance $c,$r] == $d - 1} {
        lappend moves [list $dc $dr]
      }
    }
    set move [lindex $moves 0]
    if {$heading in $moves} {
      set move $heading
    }
    set heading $move
    set cell "[expr {$col + [lindex $move 0]}],[expr {$row + [lindex $move 1]}]"
    incr walked
    if {$walked % $step == 0 && [dict get $distance $cell] > $step / 2} {
      lassign [split $cell ,] c r
      lappend points [list [expr {$c * $feed_grid + $feed_grid / 2}] [expr {$r * $feed_grid + $feed_grid / 2}]]
    }
  }
  return $points
}

# Feed buffer beside the pin from a net; the pin's arrival with it in place.
# A net whose driver stands farther away gets a launch buffer beside the
# driver and a repeater every feed spacing along a path over free ground,
# which take the long wire. Hung on a leaf net, the long wire of route 2
# slowed the whole leaf, its routed delay to u_port_n came 73 ps over the
# estimate, and the slews at the staging macros' feeds reached 502 ps. In
# route 8 one launch buffer in the centre drove the whole wire, 100 to
# 245 um to each macro, and u_bank_g1_b0_lo's clock came 134 ps after the
# tree stage's estimate at sign-off (tile_route8, section 6).
proc connect_feed {iterm net name} {
  global block feed_master cts_feed_buffer cts_launch_distance_um dbu
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne ""} {
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $cts_launch_distance_um * $dbu} {
      set count 0
      foreach point [list [list $driver_x $driver_y] {*}[launch_points $driver_x $driver_y $pin_x $pin_y]] {
        set launch [odb::dbInst_create $block [[ord::get_db] findMaster $cts_feed_buffer] clkbuf_launch_${name}_$count]
        set long   [odb::dbNet_create $block ${name}_launch_net_$count]
        $launch setLocation {*}$point
        $launch setPlacementStatus PLACED
        [$launch findITerm A] connect $net
        [$launch findITerm Y] connect $long
        $long setSigType CLOCK
        set net $long
        incr count
      }
    }
  }
  set buffer [odb::dbInst_create $block $feed_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $output setSigType CLOCK
  $iterm connect $output
  estimate_parasitics -placement
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc disconnect_feed {iterm} {
  set output [$iterm getNet]
  $iterm disconnect
  foreach term [$output getITerms] {
    set buffer [$term getInst]
  }
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  while {[string match *_launch_net_* [$input getName]]} {
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set launch [$term getInst]
      }
    }
    set upper [[$launch findITerm A] getNet]
    odb::dbInst_destroy $launch
    odb::dbNet_destroy $input
    set input $upper
  }
}

# Arrival grows with the level, so the first level at or past the target
# is found by bisection, and the nearer of it and the level above is kept.
proc feed_pin {iterm target sizes} {
  global block levels feed_master cts_feed_buffer cts_feed_tolerance_ps cts_chain_delay_buffer cts_chain_delay_limit
  set name  [[$iterm getInst] getName]
  set feed  clkbuf_feed_[regsub -all {[^A-Za-z0-9]} $name _]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]

  set arrivals [dict create]
  set low  0
  set high [expr {[llength $levels] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    set arrival [connect_feed $iterm [nearest_net [lindex $levels $middle] $pin_x $pin_y] $feed]
    disconnect_feed $iterm
    dict set arrivals $middle $arrival
    if {$arrival >= $target} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  # The level at or past the target is kept if it comes within the feed
  # tolerance, else the level above it, which delay buffers then bring up to
  # the target. With repeaters on the launch path, neighbouring levels came
  # 20 to 60 ps apart, and the nearer of the two left a macro 56 ps late.
  foreach level [list [expr {$low - 1}] $low] {
    if {$level >= 0 && ![dict exists $arrivals $level]} {
      dict set arrivals $level [connect_feed $iterm [nearest_net [lindex $levels $level] $pin_x $pin_y] $feed]
      disconnect_feed $iterm
    }
  }
  if {[dict get $arrivals $low] <= $target + $cts_feed_tolerance_ps || $low == 0} {
    set best $low
  } else {
    set best [expr {$low - 1}]
  }

  set net [nearest_net [lindex $levels $best] $pin_x $pin_y]
  set best_miss ""
  foreach size $sizes {
    set feed_master [[ord::get_db] findMaster $size]
    set arrival [connect_feed $iterm $net $feed]
    disconnect_feed $iterm
    if {$best_miss eq "" || abs($arrival - $target) < $best_miss} {
      set best_miss [expr {abs($arrival - $target)}]
      set best_size $size
    }
  }
  set feed_master [[ord::get_db] findMaster $best_size]
  set arrival [connect_feed $iterm $net $feed]
  set feed_master [[ord::get_db] findMaster $cts_feed_buffer]

  # Delay buffers beside the pin, ahead of the feed buffer, while the pin is
  # early, and one fewer if that comes nearer
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
    }
  }
  set delays  0
  while {$arrival < $target - $cts_feed_tolerance_ps && $delays < $cts_chain_delay_limit} {
    set input [[$buffer findITerm A] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cts_chain_delay_buffer] ${feed}_delay_$delays]
    set delay_net [odb::dbNet_create $block ${feed}_delay_net_$delays]
    $delay_net setSigType CLOCK
    $delay setLocation $pin_x $pin_y
    $delay setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $delay_net
    [$buffer findITerm A] connect $delay_net
    set previous $arrival
    set arrival  [pin_arrival $iterm]
    incr delays
  }
  if {$delays > 0 && abs($previous - $target) < abs($arrival - $target)} {
    set input [[$delay findITerm A] getNet]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    [$buffer findITerm A] connect $input
    set arrival [pin_arrival $iterm]
    incr delays -1
  }
  puts [format "cts: %s fed from %s at level %d by %s and %d delay buffers, pin arrival %.1f ps against %.1f ps" \
    $name [$net getName] $best $best_size $delays $arrival $target]
}

# -----------------------------------------------------------------------------
# Leaf clusters
# -----------------------------------------------------------------------------

# Route 4's builder left the leaf buffers of the staging queues' gated trees
# on the row above u_port_s's halo, up to 150 um from their registers. A trim
# buffer at such a driver carried the whole group on one long wire, and the
# clock-pin slew at TT reached 325 ps against 60 ps. A leaf net whose
# registers and clock gates lie beyond the reach from its driver, or spread
# wider than the cluster diameter, is therefore regrouped by location before
# the trims, each group with a buffer of its own at its centre.
set leaf_master  [[ord::get_db] findMaster $cts_leaf_buffer]
set reach        [expr {round($cts_leaf_reach_um * $dbu)}]
set span         [expr {round($cts_cluster_diameter * $dbu)}]
set split_nets   0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks  {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      lappend sinks [list $iterm {*}[$inst getLocation]]
    } else {
      incr others
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set far [lmap x $xs y $ys {
    expr {abs($x - $driver_x) + abs($y - $driver_y) > $reach ? 1 : [continue]}
  }]
  set compact [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span &&
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span}]
  if {[llength $far] == 0 && $compact} {
    continue
  }

  # A buffer that drives these sinks alone is copied, one copy at the centre
  # of each group on the buffer's own input, so that no stage is added and
  # the branch keeps its delay. Any other driver gets a new buffer a group.
  if {$others == 0 && [string match BUF* [[$driver getMaster] getName]]} {
    set input  [[$driver findITerm A] getNet]
    set master [$driver getMaster]
  } else {
    set input  $net
    set master $leaf_master
  }

  # Groups of at most the cluster size within a square of the cluster
  # diameter, each started from the leftmost sink left over
  set remaining [lsort -integer -index 1 $sinks]
  set split     0
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] iterm seed_x seed_y
    set members {}
    set rest    {}
    foreach sink $remaining {
      lassign $sink iterm x y
      if {$x - $seed_x <= $span && 2 * abs($y - $seed_y) <= $span && [llength $members] < $cts_cluster_size} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set remaining $rest

    set sum_x 0
    set sum_y 0
    foreach sink $members {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    if {$input ne $net && $split == 0} {
      $driver setLocation $center_x $center_y
      $driver setPlacementStatus PLACED
      set output $net
    } else {
      set name   leaf_${split_nets}_$split
      set buffer [odb::dbInst_create $block $master clkbuf_$name]
      set output [odb::dbNet_create $block clknet_$name]
      $output setSigType CLOCK
      $buffer setLocation $center_x $center_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      incr leaf_buffers
    }
    foreach sink $members {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $output} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    incr split
  }
  incr split_nets
}
puts "cts: $split_nets spread leaf nets regrouped with $leaf_buffers new buffers"

# The builder, the regrouping and the trims below place their buffers on top
# of other cells. Each step is legalized before its arrivals are read, so
# that the trims, feeds and chains are tuned where their cells will stay.
detailed_placement -max_displacement $place_max_displacement

# -----------------------------------------------------------------------------
# Early branches
# -----------------------------------------------------------------------------

# The tree builder balances the gated branches against the free ones only
# coarsely, and left the top's core registers spread over 150 ps at SS. The
# registers of a leaf net that come more than the trim window ahead of the
# latest register get a buffer at its driver, which moves them later as a
# group, round by round. The other registers of the net stay on it, so that
# no register is moved later than the window needs.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Core clock pins of the top's registers by clock net, with their arrivals.
# The non-scan flops count too: left out, the reset synchronizers stayed 50 ps
# ahead of the other registers in route 6.
proc register_clocks {} {
  set nets [dict create]
  set flops [concat [get_cells -filter "ref_name =~ SDF*"] [get_cells -filter "ref_name =~ DFF*"]]
  foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_property [lindex $clocks 0] full_name] ne "clk_core"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend nets [$iterm getNet] [list $iterm [get_property $pin arrival_max_rise]]
  }
  return $nets
}

set trim_master [[ord::get_db] findMaster $cts_trim_buffer]

# Cells that the trims never move: the partition chains, the macro feeds and
# their launch buffers hang on tree nets but are tuned on their own.
proc fixed_tree_load {inst} {
  return [regexp {^clkbuf_(chain|feed|launch)} [$inst getName]]
}

# Registers below one load pin of a tree net, through buffers and clock
# gates, by a walk of the tree; cached per net for one round. An empty list
# means that the load leads to no register that the trims time.
proc registers_below {iterm} {
  global below_cache
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
    return [list $inst]
  }
  if {[fixed_tree_load $inst] || ![regexp {^(BUF|ICG)} $master]} {
    return {}
  }
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $below_cache $net]} {
    return [dict get $below_cache $net]
  }
  set registers {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend registers {*}[registers_below $load]
    }
  }
  dict set below_cache $net $registers
  return $registers
}

# Loads of a tree net whose registers all come before the floor are moved
# together behind one trim buffer at the net's driver, so that a whole branch
# moves where the branch starts: ahead of a clock gate rather than behind it,
# and once at the root rather than once on every leaf net. Route 8 trimmed
# only leaf nets, 3,500 buffers in its second pass, and left the copied queue
# gates 302 ps ahead of their registers at sign-off, which cost the gates'
# enable paths that much (tile_route8, section 5). Other loads are walked
# down into. Returns the number of trim buffers added.
proc trim_net {net pass round floor} {
  global block trim_master arrival_of trims
  set early {}
  set later {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set registers [registers_below $load]
    if {![llength $registers]} {
      continue
    }
    set all_early 1
    foreach register $registers {
      if {![dict exists $arrival_of $register] || [dict get $arrival_of $register] >= $floor} {
        set all_early 0
        break
      }
    }
    if {$all_early} {
      lappend early $load
    } else {
      lappend later $load
    }
  }
  set added 0
  if {[llength $early]} {
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    if {$driver ne ""} {
      lassign [$driver getLocation] x y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [$box xCenter]
      set y [$box yMax]
    }
    set name   trim_${pass}_${round}_$trims
    set buffer [odb::dbInst_create $block $trim_master clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $early {
      $load disconnect
      $load connect $output
    }
    incr trims
    incr added
  }
  foreach load $later {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      incr added [trim_net $output $pass $round $floor]
    }
  }
  return $added
}

proc trim_early_branches {pass {least 0}} {
  global block clock_net cts_trim_rounds cts_trim_window_ps place_max_displacement arrival_of below_cache trims
  for {set round 1} {$round <= $cts_trim_rounds} {incr round} {
    set nets   [register_clocks]
    set arrival_of [dict create]
    dict for {net sinks} $nets {
      foreach sink $sinks {
        dict set arrival_of [[lindex $sink 0] getInst] [lindex $sink 1]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrival_of]]
    set floor  [expr {max($latest - $cts_trim_window_ps, $least)}]
    set below_cache [dict create]
    set trims 0
    set early [trim_net $clock_net $pass $round $floor]
    detailed_placement -max_displacement $place_max_displacement
    estimate_parasitics -placement
    puts [format "cts: trim pass %d round %d, latest register %.1f ps, %d early branches delayed" $pass $round $latest $early]
    if {$early == 0} {
      break
    }
  }
}

trim_early_branches 1

# -----------------------------------------------------------------------------
# Feed targets
# -----------------------------------------------------------------------------

# The top's register arrivals at SS, and their mean
proc top_arrivals {} {
  set arrivals [concat {*}[lmap {net sinks} [register_clocks] {lmap sink $sinks {lindex $sink 1}}]]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: top registers %.1f to %.1f ps at SS, mean %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  return $mean
}


# The partition's registers are centred on the top's mean arrival, which the
# port budgets count from, because the link ports run straight to them. Its
# own insertion at SS is the mean clock arrival of its registers and macros
# from its clock pin, which the view session measures on the routed tree
# (views.tcl); the mean of the view's min and max clock tree paths, which
# this stage read before, is printed beside it. Both carry the late derate,
# as the top's arrivals do.
set view_file [open $partition_views/${synth_partition}_SS.lib]
set view      [read $view_file]
close $view_file
set tree_paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $view -> value]} {
    error "no $type in the SS view of $synth_partition"
  }
  lappend tree_paths $value
}
set clock_file [open $partition_views/${synth_partition}_SS.clock]
set insertion  [dict create]
foreach line [split [read $clock_file] "\n"] {
  if {[regexp {^(sinks|min|mean|max) ([0-9.]+)$} $line -> key value]} {
    dict set insertion $key $value
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "unread line in the SS clock insertion of $synth_partition: $line"
  }
}
close $clock_file
foreach key {sinks min mean max} {
  if {![dict exists $insertion $key]} {
    error "no $key in the SS clock insertion of $synth_partition"
  }
}
if {[dict get $insertion mean] <= 0} {
  error "the SS clock insertion of $synth_partition is zero: its views come from the placed partition"
}
set partition_insertion [dict get $insertion mean]
puts [format "cts: partition insertion at SS %.1f to %.1f ps, mean %.1f ps over %d sinks; view clock tree paths %.1f ps" \
  [dict get $insertion min] [dict get $insertion max] $partition_insertion [dict get $insertion sinks] \
  [expr {$cts_late_derate * ([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2}]]
set top_mean [top_arrivals]
puts [format "cts: partition insertion %.1f ps" $partition_insertion]

# A partition pin must be reached that much ahead of the top's registers,
# about 260 ps at SS. A feed from the tree hangs a long unbuffered wire on the
# nearest net of a level, and route 3's feeds came 330.7 to 367.2 ps. Each
# partition pin therefore gets a chain of its own from the clock port, a
# buffer every cts_chain_spacing_um along a path through the s-w channel, the
# centre square and the n-e channel, which have rows; then delay buffers
# beside the pin while it is early, and the last buffer sized to the target.
# With a buffer every 40 um, a trial on the placed top (tile_clock_feed)
# reached the last buffer of the 155 um chains of u_port_s and u_port_w at
# about 145 ps and of the 375 um chain of u_port_e at 307 ps.
proc box_of_inst {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [box_of_inst u_port_n] n_x0 n_y0 n_x1 n_y1
lassign [box_of_inst u_port_e] e_x0 e_y0 e_x1 e_y1
lassign [box_of_inst u_port_s] s_x0 s_y0 s_x1 s_y1
lassign [box_of_inst u_port_w] w_x0 w_y0 w_x1 w_y1
set clock_port [[$block findBTerm clk_core] getBBox]
set port_x [um [$clock_port xCenter]]
set port_y [expr {[um [$clock_port yCenter]] + $cts_chain_offset_um}]
set sw_x   [expr {($w_x1 + $s_x0) / 2}]
set ne_x   [expr {($n_x1 + $e_x0) / 2}]

# Path of a partition's chain, as corner points in um from the clock port
proc chain_path {name pin_x pin_y} {
  global port_x port_y sw_x ne_x cts_chain_offset_um n_y0 e_y1 s_y1 w_y0
  set above_s [expr {$s_y1 + $cts_chain_offset_um}]
  switch $name {
    u_port_s { return [list $port_x $port_y $sw_x $port_y $sw_x $above_s $pin_x $above_s $pin_x $pin_y] }
    u_port_n { return [list $port_x $port_y $sw_x $port_y $sw_x $above_s $pin_x $above_s $pin_x $pin_y] }
    u_port_w {
      set below_w [expr {$w_y0 - $cts_chain_offset_um}]
      return [list $port_x $port_y $sw_x $port_y $sw_x $below_w $pin_x $below_w $pin_x $pin_y]
    }
    u_port_e {
      set above_e [expr {$e_y1 + $cts_chain_offset_um}]
      return [list $port_x $port_y $sw_x $port_y $sw_x $above_s $ne_x $above_s $ne_x $above_e $pin_x $above_e $pin_x $pin_y]
    }
  }
  error "no chain path for $name"
}

# Points every spacing along a path, ending at its last corner
proc chain_points {path spacing} {
  set points {}
  set left $spacing
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at 0.0
    while {$at + $left <= $length} {
      set at   [expr {$at + $left}]
      set left $spacing
      set f    [expr {$at / $length}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    }
    set left [expr {$left - ($length - $at)}]
  }
  lappend points [lrange $path end-1 end]
  return $points
}

proc chain_buffer {name master x y input} {
  global block dbu
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  return [list $inst $output]
}

proc pin_arrival {iterm} {
  estimate_parasitics -placement
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The chains hang on one buffer beside the clock port. Hung on the port net
# itself, their first wires took it from about 30 ps to 54 ps at SS, and
# every register of the top with it.
set chain_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_chain_buffer] clkbuf_chain_root]
set chain_net  [odb::dbNet_create $block clkbuf_chain_root_net]
$chain_net setSigType CLOCK
$chain_root setLocation [expr {round($port_x * $dbu)}] [expr {round($port_y * $dbu)}]
$chain_root setPlacementStatus PLACED
[$chain_root findITerm A] connect $clock_net
[$chain_root findITerm Y] connect $chain_net

proc feed_chain {iterm target} {
  global chain_net cts_chain_buffer cts_chain_spacing_um cts_chain_delay_buffer cts_feed_sizes cts_chain_delay_limit
  set name  [[$iterm getInst] getName]
  set tag   clkbuf_chain_[regsub -all {[^A-Za-z0-9]} $name _]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set path  [chain_path $name [um $pin_x] [um $pin_y]]
  set net   $chain_net
  set count 0
  foreach point [chain_points $path $cts_chain_spacing_um] {
    lassign [chain_buffer ${tag}_$count $cts_chain_buffer {*}$point $net] last net
    incr count
  }
  $iterm connect $net
  set arrival [pin_arrival $iterm]

  # Delay buffers beside the pin while the pin is early, and one fewer if
  # that comes nearer
  set delays 0
  while {$arrival < $target && $delays < $cts_chain_delay_limit} {
    $iterm disconnect
    lassign [chain_buffer ${tag}_delay_$delays $cts_chain_delay_buffer [um $pin_x] [um $pin_y] $net] last net
    $iterm connect $net
    set previous $arrival
    set arrival  [pin_arrival $iterm]
    incr delays
  }
  if {$delays > 0 && abs($previous - $target) < abs($arrival - $target)} {
    set input [[$last findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $net
    set net $input
    $iterm connect $net
    incr delays -1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set last [$term getInst]
      }
    }
  }

  # The size of the buffer that drives the pin takes the rest; the chain's
  # own buffer is among the sizes, so that a chain without delay buffers keeps
  # its speed to the pin.
  set best_size ""
  foreach size [lsort -unique [concat $cts_feed_sizes $cts_chain_buffer]] {
    $last swapMaster [[ord::get_db] findMaster $size]
    set arrival [pin_arrival $iterm]
    if {$best_size eq "" || abs($arrival - $target) < $best_miss} {
      set best_size $size
      set best_miss [expr {abs($arrival - $target)}]
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best_size]
  set arrival [pin_arrival $iterm]
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts [format "cts: %s chain of %d buffers over %.0f um and %d delay buffers, last %s, pin arrival %.1f ps against %.1f ps" \
    $name $count $length $delays $best_size $arrival $target]
  return $arrival
}

# Chain of one partition pin, removed
proc remove_chain {iterm} {
  global block
  set tag clkbuf_chain_[regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
  $iterm disconnect
  foreach inst [$block getInsts] {
    if {[string match ${tag}_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# The top's registers must not come earlier than the latest partition pin
# can be reached plus the partition's insertion, or that partition's
# registers come late against the top's and the other copies. With the
# queue gates copied, the top's registers came at about 390 to 450 ps at SS
# in a trial on route 6's placement, and the partition target fell to about
# 190 ps, below the chain of u_port_e (about 295 ps over 380 um). Each chain
# is therefore built once without delay buffers to find its floor, and the
# top's early branches are delayed up to the latest floor plus the partition
# insertion, less the trim allowance, before the macros and pins are fed.
# The chains hang on one root buffer and load one another, so the floors are
# read with all four built and legalized: read one at a time, u_port_e's
# floor was 258.2 ps in route 7, and its pin came at 280.6 ps once the other
# chains were in, 19 ps after its target.
foreach iterm $port_pins {
  feed_chain $iterm 0
}
detailed_placement -max_displacement $place_max_displacement
set floors {}
foreach iterm $port_pins {
  lappend floors [pin_arrival $iterm]
}
foreach iterm $port_pins {
  remove_chain $iterm
}
set chain_floor [tcl::mathfunc::max {*}$floors]
set top_floor   [expr {$chain_floor + $partition_insertion - $cts_top_floor_allowance_ps}]
set top_mean    [top_arrivals]
puts [format "cts: partition pins reached no earlier than %s ps, top registers held at %.1f ps or later" \
  [join [lmap floor $floors {format %.1f $floor}] ", "] $top_floor]
trim_early_branches 2 $top_floor

# The SRAMs are clocked at the top's mean register arrival. Their feeds load
# the tree and move some registers later, so the early branches are trimmed
# once more before the partitions are fed.
set top_mean [top_arrivals]
foreach iterm $macro_pins {
  feed_pin $iterm $top_mean $cts_feed_buffer
}
detailed_placement -max_displacement $place_max_displacement
trim_early_branches 3 $top_floor
set top_mean [top_arrivals]

# Each chain loads the chains built before it, and the top's mean moves as
# the chains and their legalization go in. Route 6's pins came 321.0 to
# 342.3 ps against 332.8 ps for that reason, so every chain is built a second
# time with the others in place and the top's mean read again.
foreach iterm $port_pins {
  feed_chain $iterm [expr {$top_mean - $partition_insertion}]
}
detailed_placement -max_displacement $place_max_displacement
set top_mean [top_arrivals]
foreach iterm $port_pins {
  remove_chain $iterm
  feed_chain $iterm [expr {$top_mean - $partition_insertion}]
}
detailed_placement -max_displacement $place_max_displacement
estimate_parasitics -placement
set top_mean [top_arrivals]
foreach iterm $port_pins {
  puts [format "cts: %s pin arrival %.1f ps legalized, target %.1f ps" \
    [[$iterm getInst] getName] [pin_arrival $iterm] [expr {$top_mean - $partition_insertion}]]
}

# Timing repair changed the threshold voltage of tree buffers in the
# partition, which moved the gated registers against the free ones. The tree
# is held as built, and its cells stay where they were legalized while this
# stage repairs. The later stages resize clock gates and buffers and must be
# free to legalize them, so the cells are placed again at the end. The clock
# gates stay in place but are not held: with the gates copied, an enable net
# reaches up to a dozen gates, and setup repair buffers ahead of their enable
# pins, which it cannot do on a held cell (RSZ-3006).
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      $inst setPlacementStatus FIRM
      lappend tree_cells $inst
    }
  }
}

# -----------------------------------------------------------------------------
# Propagated clock and port budgets
# -----------------------------------------------------------------------------

read_sdc $::env(SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

unset_dont_use [get_lib_cells */SDFH*]
unset_case_analysis [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells $hold_cells]

detailed_placement -max_displacement $place_max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose

detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage 5_cts
report_tree 5_cts
write_db $results/5_cts.odb
