# =============================================================================
# 5_cts.tcl -- are_port clock tree and timing repair
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl

read_db $results/4_place.odb
source flow/common/estimates.tcl
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Padding is a setting of the session, not of the database, so the stages
# after placement set it again. Without it, route 11 legalized 206 hold
# cells and 98 port buffers into 56 um2 under the link pin strip (75% of
# the area), and its detailed router kept 14 violations there after 20
# passes.
set_placement_padding -global -left $place_pad_left -right $place_pad_right

# -----------------------------------------------------------------------------
# Partial bank clock pins
# -----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops and costs hold buffers at every SRAM input. Their clock
# pins leave the net while the tree is built and join the register tree after.
set clock_net    [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The RTL's ICGx1 drove its first tree buffer with a 40 ps slew, which put
# the gated flops 15 ps later and set the whole tree's insertion delay.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  replace_cell $gate $cts_clock_gate
}

clock_tree_synthesis \
  -buf_list                     $cts_buffers \
  -root_buf                     $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

# Ungated tree: nets reached from the clock port through buffers alone. A
# net is a leaf where it drives flops, and the net above it drives leaf
# buffers.
set fronts       [list $clock_net]
set leaf_buffers {}
while {[llength $fronts] > 0} {
  set next {}
  foreach net $fronts {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          foreach load [[$output getNet] getITerms] {
            if {[[$load getInst] findITerm SI] ne "NULL"} {
              lappend leaf_buffers $inst
              break
            }
          }
        }
      }
    }
  }
  set fronts $next
}

# Each macro clock pin gets a buffer of its own, so that its large pin loads
# no leaf net. The buffer is fed from the tree a set number of levels above
# the leaf buffer nearest to the macro, and stands beside the tree buffer
# that shares its input. A feed at the leaf level clocked the partial bank
# 45 ps after the flops at SS. A buffer beside the macro hung 30 um of wire
# on the tree net and slowed the registers behind it by 25 ps.
foreach iterm $macro_clocks {
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set best ""
  foreach inst [lsort -unique $leaf_buffers] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the register tree for [[$iterm getInst] getName]"
  }

  set tap  $best
  set feed [[$tap findITerm A] getNet]
  for {set level 1} {$level < $cts_macro_feed_level} {incr level} {
    foreach driver [$feed getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tap  [$driver getInst]
        set feed [[$tap findITerm A] getNet]
        break
      }
    }
  }

  $iterm connect $feed
  set name [[$iterm getInst] getName]
  lassign [$tap getLocation] tap_x tap_y
  insert_buffer \
    -buffer_cell $cts_macro_buffer \
    -net         [$feed getName] \
    -load_pins   [get_pins $name/[[$iterm getMTerm] getName]] \
    -location    [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
    -buffer_name clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $name _]
  puts [format "cts: %s clock fed from %s beside %s, %.1f um from the macro" $name [$feed getName] \
    [$tap getName] [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]]
}

# Timing repair changed the threshold voltage of three tree buffers, one of
# them over half the gated tree, which put the ungated registers 21 ps after
# the gated ones once extracted. The tree is held as built.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# -----------------------------------------------------------------------------
# Propagated clock and port budgets
# -----------------------------------------------------------------------------

# The budgets count from the mean arrival at the registers, which the SDC
# measures on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Scan flops may be resized, never brought in, so SDFH is freed for repair.
# scan_en is free, so that shift paths get hold repair too.
unset_dont_use [get_lib_cells */SDFH*]
unset_case_analysis [get_ports scan_en]

# repair_timing changes a flop's threshold voltage but not its size. Output
# registers that miss setup take the size that the port budgets were derived
# with.
set resized {}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -slack_max 0 \
                    -group_path_count 10000 -endpoint_path_count 1] {
  set register [get_cells -of_objects [get_property $path_end startpoint]]
  set master   [get_property $register ref_name]
  if {[regsub "^[lindex $port_register_sizes 0]_" $master "[lindex $port_register_sizes 1]_" larger]} {
    replace_cell $register $larger
    lappend resized [get_full_name $register]
  }
}
puts "cts: [llength [lsort -unique $resized]] output registers resized to [lindex $port_register_sizes 1]"
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

# Every scan stage is a short path, so hold repair first takes the kit's
# smallest delay cell, which gives more delay a cell than a buffer. Hold
# repair puts one cell type everywhere, and on the stream inputs the delay
# cell takes more than setup leaves. Setup repair then shrinks it, and a
# second round of hold repair finishes with plain buffers.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells $hold_cells]

# Legalizing 2,000 hold cells in the pin strip moved them far enough to cost
# the stream inputs 16 ps of setup, so the second round follows legalization.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage 5_cts
report_tree 5_cts
write_db $results/5_cts.odb
