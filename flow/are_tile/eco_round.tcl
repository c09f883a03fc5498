# =============================================================================
# eco_round.tcl -- one pass of the are_tile timing ECO, in a session of its own
# =============================================================================

# The stages 7_eco_clock, 7_eco_first and 7_eco each run this script once,
# as one pass of the ECO (7_eco_clock.tcl). The environment names the pass:
#   ECO_FROM   database the pass starts from, in the results folder
#   ECO_TO     database it writes, and the name of its reports
#   ECO_SPEF   stage whose extraction of ECO_FROM the pass before wrote
#              (ECO_SPEF.spef), or empty to extract ECO_FROM here
#   ECO_FEEDS  1: the partition and macro clock feeds are set on the mean
#   ECO_PORTS  1: the port registers are set on the mean
#   ECO_REPAIR 1: swaps, upsizing, repeaters and delay cells for the data
#   ECO_PASS   a tag of the pass in the names of new clock cells

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl

foreach name {ECO_FROM ECO_TO ECO_SPEF ECO_FEEDS ECO_PORTS ECO_REPAIR ECO_PASS} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set; the ECO's stage scripts run this script"
  }
}
set eco_from   $::env(ECO_FROM)
set eco_to     $::env(ECO_TO)
set eco_spef   [expr {$::env(ECO_SPEF) eq "" ? "" : "$results/$::env(ECO_SPEF).spef"}]
set eco_feeds  $::env(ECO_FEEDS)
set eco_ports  $::env(ECO_PORTS)
set eco_repair $::env(ECO_REPAIR)
set eco_pass   $::env(ECO_PASS)

# Sign-off times hold at TT as well, so the ECO works at every corner.
set corners                {SS TT FF}
set eco_hold_margin_ps     2
set eco_setup_margin_ps    2
set eco_passes             3
set eco_route_last_pass    20
set eco_hold_cells_max     6
set eco_hold_setup_room_ps 40
set eco_hold_reach_um      4
# The staging macros' pins crowd one edge, and a partition pin has no row
# beside it, so a delay cell in front of a macro or partition pin lands
# farther away: 41 of 59 at staging macro pins moved more than 4 um on
# route 9's database, and every one at u_port_e's scan inputs was taken out
# again on route 14's.
set eco_hold_block_reach_um 12
set eco_upsize_rounds      4
source flow/common/libraries.tcl
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${synth_partition}_$corner.lib
}

# Nothing of an earlier run of the pass is read again.
file delete -force $results/$eco_to.odb $results/$eco_to.spef $results/${eco_to}_before.spef
if {$eco_spef ne "" && ![file exists $eco_spef]} {
  error "eco: no extraction $eco_spef of $eco_from"
}

read_db $results/$eco_from.odb
source flow/common/estimates.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
source flow/are_tile/eco_procs.tcl

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the session, and a database
# written after it lost 7,300 minimum-area patches on M2 to M4. The routed
# database is extracted in a session of its own, and its SPEF is read back
# for each corner, as sign-off does. Left as extracted, a session timed SS
# hold 15 ps worse than sign-off.
if {$eco_spef eq ""} {
  set eco_spef $results/${eco_to}_before.spef
  exec openroad -no_init -exit -threads [thread_count] << [join [list \
    "read_db $results/$eco_from.odb" \
    "extract_parasitics -ext_model_file $kit/$extraction_rules" \
    "write_spef $eco_spef"] \n] >@ stdout 2>@ stderr
}
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
unset_case_analysis [get_ports scan_en]
report_stage ${eco_to}_before

# Every edit below runs inside incremental global routing, so that only the
# touched nets get new guides.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental -allow_congestion

# -----------------------------------------------------------------------------
# Partition clock feeds
# -----------------------------------------------------------------------------

# The first pass sets the feeds on the extracted routes of the route stage,
# and its new clock cells and nets are routed and extracted before the next
# pass sets them again: measured before their nets had parasitics, route
# 16's chain-root repeater and feed buffers brought the partition clock pins
# 36 to 85 ps after the mean's target (tile_route16, section 4).
set feed_nets [dict create]
if {$eco_feeds} {
  # Trim buffers of the tree stage that drive long routed nets with a slew over
  # eco_clock_slew_ps at SS go one drive strength up, in up to two rounds,
  # before the feeds are set on the top's mean. In route 9 six BUFx4 trims
  # high in the tree drove 38 to 56 fF with 134 to 194 ps of slew, the leaf
  # buffers behind them took up to 170 ps, and the latest staging queue
  # registers came at 613.9 ps at SS against 534.0 ps for the mean
  # (tile_route9, section 4). After ECO 2 of route 9, which upsized those
  # above 100 ps, a BUFx4 trim still drove 27 fF with 96 ps of slew, the leaf
  # buffer behind it took 98 ps, and the tile-memory output registers under it
  # came 48 ps after the port registers' mean at sign-off, against 45.45 ps.
  set eco_clock_slew_ps 80
  set clock_upsized 0
  for {set round 1} {$round <= 2} {incr round} {
    set count 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_trim_* [$inst getName]]} {
        continue
      }
      if {[get_property [get_pins [$inst getName]/Y] slew_max_rise] <= $eco_clock_slew_ps} {
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set master [stronger_master $inst]
      if {$master ne ""} {
        $inst swapMaster $master
        incr count
      }
      $inst setDoNotTouch $held
    }
    incr clock_upsized $count
    if {$count == 0} {
      break
    }
  }
  puts "eco: $clock_upsized clock trim buffers one or two sizes up for slew"

  # The partition chains hang on one buffer beside the clock port, whose net
  # runs about 130 um to the four chains' first buffers. On route 9 it reached
  # them with 336 ps of slew at SS, over the 320 ps limit. A repeater of the
  # chains' own cell goes half-way on free ground when the slew there is over
  # eco_chain_root_slew_ps, before the feeds are set, so that they take its
  # delay in. Put in by a later ECO round instead, after the feeds, it moved
  # u_port_e's pin 82 ps earlier than u_port_w's on route 9 and cost 60 ps of
  # setup between them.
  set eco_chain_root_slew_ps 150
  init_free_ground
  set chain_root_net [$block findNet clkbuf_chain_root_net]
  if {$chain_root_net eq "NULL"} {
    error "no net clkbuf_chain_root_net from the tree stage"
  }
  set chain_root_slew 0
  foreach iterm [$chain_root_net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set chain_root_slew [expr {max($chain_root_slew, [get_property $pin slew_max_rise])}]
    }
  }
  set chain_root_repeaters 0
  if {$chain_root_slew > $eco_chain_root_slew_ps} {
    set chain_root_repeaters [repeat_net $chain_root_net [format "clock, %.0f ps of slew" $chain_root_slew] $cts_chain_buffer]
  }
  puts [format "eco: chain root net slew %.1f ps at SS, %d repeaters" $chain_root_slew $chain_root_repeaters]

  # Each partition's clock pin is set back on its target on the extracted
  # routes, by delay buffers taken from or added to the end of its chain. The
  # routed chain of u_port_e reached its pin later than the tree stage's
  # estimate (route 4), and a new partition view moves the target.
  set feed_tolerance_ps 5
  set feed_added_max    6
  set feed_faster_max   12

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
  puts [format "eco: top registers mean %.1f ps at SS, partition insertion %.1f ps, feed target %.1f ps" \
    $top_mean $partition_insertion $feed_target]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $synth_partition} {
      continue
    }
    set name    [$inst getName]
    set iterm   [$inst findITerm clk]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set start   $arrival

    # Late: the delay buffer at the pin goes while the pin comes nearer
    set removed 0
    while {$arrival > $feed_target + $feed_tolerance_ps} {
      set driver [pin_driver $iterm]
      if {$driver eq "" || ![match_any {clkbuf_chain_*_delay_* clkbuf_eco_feed*} [$driver getName]]} {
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

    # Late with no delay buffer left: the chain's cells go to the faster
    # flavour from the pin back, while that brings the pin nearer.
    lassign [quicken_feed $name/clk $iterm {clkbuf_chain_* clkbuf_eco_feed*} \
      $feed_target $feed_tolerance_ps $feed_faster_max] faster arrival

    # Early: delay buffers at the pin, each worth what the last one of the
    # chain takes
    set added 0
    set driver [pin_driver $iterm]
    if {$driver ne "" && [match_any {clkbuf_chain_* clkbuf_eco_feed*} [$driver getName]]} {
      set step [expr {$arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      set box  [$iterm getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      while {$arrival + $step / 2 < $feed_target && $added < $feed_added_max} {
        set tag clkbuf_eco_feed${eco_pass}_[regsub -all {[^A-Za-z0-9]} $name _]_$added
        insert_buffer -buffer_cell $cts_chain_delay_buffer -load_pins [get_pins $name/clk] \
          -location $location -buffer_name $tag -net_name ${tag}_net
        [$iterm getNet] setSigType CLOCK
        set previous $arrival
        set arrival  [get_property [get_pins $name/clk] arrival_max_rise]
        set step     [expr {$arrival - $previous}]
        incr added
      }
    }
    puts [format "eco: %s clock pin %.1f ps against %.1f ps, %d delay buffers removed, %d cells faster, %d added, %.1f ps expected" \
      $name $start $feed_target $removed $faster $added $arrival]
  }

  # Each staging macro's clock pin is set back on the top's mean register
  # arrival in the same way: delay buffers that the tree stage put ahead of
  # its feed buffer come out while the pin is late and that brings it nearer,
  # and delay buffers go in at the pin while it is early. In route 8 one macro's
  # clock came 134 ps after the tree stage's estimate on the routed wires, and
  # its inputs missed hold by 39.4 ps at FF (tile_route8, section 6).
  set macro_tolerance_ps 8
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $synth_partition} {
      continue
    }
    set name    [$inst getName]
    set iterm   [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "staging macro $name has no clock net"
    }
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set start   $arrival

    # Delay buffers that a pass before put in at the pin come out first
    set removed 0
    while {$arrival > $top_mean + $macro_tolerance_ps} {
      set driver [pin_driver $iterm]
      if {$driver eq "" || ![string match clkbuf_eco_feed* [$driver getName]]} {
        break
      }
      set input_arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
      if {abs($input_arrival - $top_mean) >= abs($arrival - $top_mean)} {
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

    set feed [pin_driver $iterm]
    while {$feed ne "" && $arrival > $top_mean + $macro_tolerance_ps} {
      set feed_input [[$feed findITerm A] getNet]
      set delay      ""
      foreach term [$feed_input getITerms] {
        if {[$term isOutputSignal]} {
          set delay [$term getInst]
        }
      }
      if {$delay eq "" || ![string match clkbuf_feed_*_delay_* [$delay getName]] || [llength [$feed_input getITerms]] != 2} {
        break
      }
      set step [expr {[get_property [get_pins [$feed getName]/A] arrival_max_rise] - \
                      [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
      if {abs($arrival - $step - $top_mean) >= abs($arrival - $top_mean)} {
        break
      }
      set input [[$delay findITerm A] getNet]
      set held  [list [$feed isDoNotTouch] [$input isDoNotTouch]]
      $feed setDoNotTouch 0
      $input setDoNotTouch 0
      [$feed findITerm A] disconnect
      $delay setDoNotTouch 0
      $feed_input setDoNotTouch 0
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $feed_input
      [$feed findITerm A] connect $input
      $feed setDoNotTouch [lindex $held 0]
      $input setDoNotTouch [lindex $held 1]
      dict set feed_nets [$input getName] $input
      set arrival [expr {$arrival - $step}]
      incr removed
    }

    # Still late: the feed's cells go to the faster flavour from the pin
    # back, through the launch chain that carries a far feed's long wire. On
    # route 16's final top u_bank_g0_b0_hi's clock came about 100 ps after the
    # top's mean, 73 ps of it on one launch net's routed wire, and the walk
    # had stopped at the feed buffer.
    set faster 0
    if {$arrival > $top_mean + $macro_tolerance_ps} {
      lassign [quicken_feed $name/clk $iterm {clkbuf_feed_* clkbuf_eco_feed* clkbuf_launch_*} \
        $top_mean $macro_tolerance_ps $feed_faster_max] faster arrival
    }

    set added 0
    if {$feed ne "" && $arrival < $top_mean - $macro_tolerance_ps} {
      set step [expr {$arrival - [get_property [get_pins [$feed getName]/A] arrival_max_rise]}]
      set box  [$iterm getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      while {$arrival + $step / 2 < $top_mean && $added < $feed_added_max} {
        set tag clkbuf_eco_feed${eco_pass}_[regsub -all {[^A-Za-z0-9]} $name _]_$added
        insert_buffer -buffer_cell $cts_chain_delay_buffer -load_pins [get_pins $name/clk] \
          -location $location -buffer_name $tag -net_name ${tag}_net
        [$iterm getNet] setSigType CLOCK
        set previous $arrival
        set arrival  [get_property [get_pins $name/clk] arrival_max_rise]
        set step     [expr {$arrival - $previous}]
        incr added
      }
    }
    puts [format "eco: %s clock pin %.1f ps against %.1f ps, %d delay buffers removed, %d cells faster, %d added, %.1f ps expected" \
      $name $start $top_mean $removed $faster $added $arrival]
  }
}

# -----------------------------------------------------------------------------
# Port registers on the mean
# -----------------------------------------------------------------------------

# The tree stage balances the top's registers on placement estimates of
# their wires, within its trim window, and nothing after it looks at the
# port registers. On routed wires the branches that hang on long nets come
# later: in a trial on the tree-stage database, the top's 783 port
# registers lay 15.5 ps before to 35.3 ps after the registers' mean at SS
# on the estimates, and 27.8 ps before to 40.1 ps after it on the global
# routes, where a BUFx4 trim above 31 of them drove 41.2 fF with 141.2 ps
# of slew (tile_route16). Sign-off allows 45.45 ps at every corner. The
# port registers are therefore set back on the mean here, on the extracted
# routes, once the partitions and macros are fed: the clock cells of each
# register more than eco_port_window_ps from it at some corner change
# flavour.
set eco_port_window_ps 25
set eco_port_rounds    4
set port_pins [port_register_pins]
if {$eco_ports} {
  report_port_registers $port_pins "before the swaps,"
  set port_swaps [balance_port_registers $port_pins $eco_port_window_ps $eco_port_rounds]
  puts "eco: $port_swaps clock cells of port registers swapped"
  report_port_registers $port_pins "after the swaps,"
}

# -----------------------------------------------------------------------------
# Threshold-voltage swaps
# -----------------------------------------------------------------------------

set released_nets {}
set hold_targets  [dict create]
if {$eco_repair} {

  # Swaps keep every cell's footprint and need no routing, so they go first.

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
  tee -file $results/reports/${eco_to}_slew.rpt -quiet {report_check_types -max_slew -violators}
  set slew_pins {}
  set report [open $results/reports/${eco_to}_slew.rpt]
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

  # Drivers of nets still over the limit go one drive strength up, for up to
  # eco_upsize_rounds rounds, on the extracted parasitics; the resized cells
  # are legalized and their nets routed again with the delay cells below.
  # Route 7's sign-off found 155 pins over 320 ps at SS after the swaps.
  # repair_design, tried here in route 8, sized its buffers without the
  # parasitics (EST-0027, wire load models) and left a BUFx2 driving 47 fF
  # from a u_port_w output, 606 ps of slew and the worst setup path
  # (-139.4 ps). On route 8's routed database before the ECO, two rounds of
  # upsizing took 283 pins over the limit to 79, and sign-off still found 61
  # (worst 555.1 ps, a BUFx4f two sizes short), so the rounds are four.

  set upsized [dict create]
  for {set round 1} {$round <= $eco_upsize_rounds} {incr round} {
    set violators [slew_violators]
    set count 0
    foreach name $violators {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[dict exists $upsized [$inst getName] $round]} {
          continue
        }
        set master [stronger_master $inst]
        if {$master ne ""} {
          $inst swapMaster $master
          dict set upsized [$inst getName] $round 1
          incr count
        }
      }
    }
    puts "eco: upsize round $round, [llength $violators] pins over the slew limit, $count drivers one size up"
    if {$count == 0} {
      break
    }
  }
  puts "eco: [llength [slew_violators]] pins over the slew limit after the upsizing"

  # ---------------------------------------------------------------------------
  # Repeaters on long nets
  # ---------------------------------------------------------------------------

  # A net still over the slew limit, or one whose wire takes more than
  # eco_wire_ps from its driver to a load on a failing setup path at SS, gets
  # a repeater for every repair_step_um of its length (eco_procs.tcl). Up to
  # route 10 these went in by a second round on the first round's routes,
  # whose incremental detailed route passed over the whole die once more; with
  # the first round alone, route 14's sign-off found 58 pins over the slew
  # limit, worst 627.2 ps on the scan enables of copied clock gates. Clock
  # nets keep the feeds set above.
  set eco_wire_ps 25
  set repeated [dict create]
  set slew_nets {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: slew violator $name not found"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![dict exists $repeated [$net getName]]} {
      dict set repeated [$net getName] 1
      lappend slew_nets $net
    }
  }
  foreach net $slew_nets {
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco: clock net [$net getName] over the slew limit is left as built"
      continue
    }
    repeat_net $net slew
  }

  set setup_nets {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin_ps -group_path_count 100000 -endpoint_path_count 1 -corner SS] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        lassign $previous previous_pin previous_arrival
        set wire_ps [expr {[get_property $point arrival] - $previous_arrival}]
        if {[get_property $previous_pin direction] eq "output" && $wire_ps > $eco_wire_ps} {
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
  puts "eco: $repeater_count repeaters on [llength $slew_nets] nets over the slew limit and [llength $setup_nets] long setup wires"

  # ---------------------------------------------------------------------------
  # Hold cells in incremental routing
  # ---------------------------------------------------------------------------

  # Hold misses that swaps cannot mend, such as the ports wired straight to
  # partition pins, get delay cells. Global routing runs incrementally around
  # the edits, so only the touched nets get new guides; an earlier ECO that
  # routed every net again from new guides met 1.3 million violations in its
  # first pass. Setup repair by new cells is left out: sized on the wire-load
  # estimate of nets that have no parasitics yet, its repeaters and clones
  # looked good in the session and lost up to 1.3 ns once routed.

  # Port nets into partition pins, held since placement
  set released_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released_nets $net
    }
  }
  puts "eco: [llength $released_nets] port nets released"

  # The nets from the port buffers to the partition pins are held since
  # placement as well; a delay cell needs them released (RSZ-3017 at 35 of
  # u_port_n's link inputs on route 10).
  # A delay cell goes in front of an instance pin only: a failing output port
  # keeps its miss and is listed.
  set hold_endpoints {}
  foreach endpoint [failing min $eco_hold_margin_ps] {
    if {[get_pins -quiet [get_full_name $endpoint]] eq ""} {
      puts "eco: hold miss at the output port [get_full_name $endpoint] left as it is"
      continue
    }
    lappend hold_endpoints $endpoint
  }
  foreach endpoint $hold_endpoints {
    set net [[sta::sta_to_db_pin [get_pins [get_full_name $endpoint]]] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released_nets $net
    }
  }

  # One delay cell at a time in front of each failing endpoint, placed at its
  # pin, while the endpoint keeps setup room for the cell and its new wire.
  # repair_timing -hold stalled at u_port_e's link inputs and took back all but
  # two of its buffers.
  set hold_master [lindex [get_lib_cells $hold_cells] 0]
  set hold_count  0
  set hold_targets [dict create]
  foreach endpoint $hold_endpoints {
    set name     [get_full_name $endpoint]
    set iterm    [sta::sta_to_db_pin [get_pins $name]]
    set location [iterm_centre $iterm]
    set reach    [expr {[[[$iterm getInst] getMaster] isBlock] ? $eco_hold_block_reach_um : $eco_hold_reach_um}]
    for {set cell 0} {$cell < $eco_hold_cells_max} {incr cell} {
      set pin [get_pins $name]
      if {[get_property $pin slack_min] >= $eco_hold_margin_ps || [get_property $pin slack_max] < $eco_hold_setup_room_ps} {
        break
      }
      if {[catch {insert_buffer -buffer_cell $hold_master -load_pins $pin -location $location \
        -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count} message]} {
        puts "eco: no delay cell at $name: $message"
        break
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict set hold_targets [[$driver getInst] getName] [list {*}$location $reach]
        }
      }
      incr hold_count
    }
  }
  puts "eco: $hold_count delay cells for hold"
}

# Only new and resized cells are legalized. Every other cell is locked where
# it was routed and gets its old status back afterwards.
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
# New and resized cells keep the placement's padding from their locked
# neighbours, so that the router finds access to their pins: placed without
# it, route 13's ECO left 547 router violations.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A delay cell that legalization took far from its endpoint drives a long
# wire into it, which the setup room above never saw. In route 6 cells moved
# 11 um in the crowded south pocket and cost 147 ps of setup at u_tm_in, so
# each one beyond reach is taken out again and its hold miss is left.
set far_cells {}
set far_nets  {}
dict for {name target} $hold_targets {
  lassign $target target_x target_y reach
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set dx [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $target_x}]
  set dy [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $target_y}]
  if {hypot($dx, $dy) > $reach} {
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
set kept 0
foreach name $far_cells {
  if {[$block findInst $name] ne "NULL"} {
    incr kept
  }
}
puts "eco: [llength $far_cells] delay cells beyond reach of their endpoints, $kept of them kept"

foreach net $released_nets {
  $net setDoNotTouch 1
}

# Wires of every net on a new, resized or moved cell are removed, so that the
# detailed router routes them again on their new guides.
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
dict for {name net} $feed_nets {
  dict set touched $name $net
}
foreach name $far_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_insts] new or resized cells, [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $results/reports/${eco_to}_congestion_markers.rpt

# The incremental detailed route on route 7's database stopped a minute into
# its first pass with DRT-1231 (a pin without access point) on a scan
# enable pin whose net the ECO had not touched. The net of such a pin loses
# its wires too, and the route runs again, a bounded number of times.
set eco_route_attempts 5
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {
    tee -variable route_log [list detailed_route \
      -output_drc      $results/reports/${eco_to}_drc.rpt \
      -droute_end_iter $eco_route_last_pass \
      -verbose         1]
  } message]} {
    break
  }
  if {$attempt >= $eco_route_attempts || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  set slash [string last / $pin_name]
  set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for the pin without access point $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $pin_name has no access point (attempt $attempt), wires of [$net getName] removed, detailed route again"
}

write_db $results/$eco_to.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

exec openroad -no_init -exit -threads [thread_count] << [join [list \
  "read_db $results/$eco_to.odb" \
  "extract_parasitics -ext_model_file $kit/$extraction_rules" \
  "write_spef $results/$eco_to.spef"] \n] >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $results/$eco_to.spef
}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  puts [format "eco: hold miss left at %s, %.1f ps" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
puts "eco: [llength [slew_violators]] pins over the slew limit on the extracted routes"
report_port_registers $port_pins "on the extracted routes,"
set_case_analysis 0 [get_ports scan_en]
report_stage $eco_to
