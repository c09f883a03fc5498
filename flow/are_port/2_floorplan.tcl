# =============================================================================
# 2_floorplan.tcl -- are_port outline, partial bank, pins and taps
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
source flow/common/libraries.tcl

read_verilog $results/1_synth.v
link_design $synth_top
source flow/common/estimates.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# The twin has two more pins, which odb's swapMaster refuses, so each flop is
# created again under its own name. The swap comes ahead of the outline, so
# the starting utilization counts the scan flops.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {plain twin} $scan_twins {
    if {![regsub "^${plain}_" $master "${twin}_" twin_master]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin_master] $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr scan_flops
  }
}

set plain_left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain_left [$inst getName]
  }
}
if {[llength $plain_left] > 0} {
  error "[llength $plain_left] flops have no scan twin, first [lrange $plain_left 0 4]"
}
puts "scan: $scan_flops flops replaced by their scan twins"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Square core at the starting utilization, from the synthesized cells and the
# macros, rounded up to a whole number of rows. A row height is five sites,
# so the side is on both grids.
set cell_area  0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}

set core_side [expr {ceil(sqrt($cell_area / $core_utilization) / $row_height) * $row_height}]
set die_side  [expr {$core_side + 2 * $core_margin_um}]
set core_low  $core_margin_um
set core_high [expr {$core_margin_um + $core_side}]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low $core_high $core_high] \
  -site      $site
make_level_tracks

puts [format "floorplan: cell and macro area %.1f um2, core %.2f um, die %.2f um" $cell_area $core_side $die_side]

# -----------------------------------------------------------------------------
# Partial bank
# -----------------------------------------------------------------------------

# The two halves of the bank share one address. They stand one above the other
# against the right core edge, centred in its height, with their left-edge M4
# pins toward the lane logic. The inner pins run the whole bottom edge, so the
# stack stands off it and leaves room under it for the wires and cells of the
# pins there. The x position is on the site grid and the y position on the M4
# pitch, which puts the pins on tracks.
# Abutted, the upper half's lowest pin was routed along the lower half's
# obstruction, and detailed routing left two markers there after 64 passes,
# so the halves stand a few M4 tracks apart.
set m4       [[ord::get_db_tech] findLayer M4]
set m4_pitch [expr {[$m4 getPitch] / double($dbu)}]
set stack_height [expr {-$macro_stack_gap_um}]
foreach inst $macros {
  set stack_height [expr {$stack_height + [[$inst getMaster] getHeight] / double($dbu) + $macro_stack_gap_um}]
}
set stack_y  [expr {round(($core_low + ($core_side - $stack_height) / 2) / $m4_pitch) * $m4_pitch}]
puts [format "floorplan: partial bank stack %.2f um high from y %.2f um" $stack_height $stack_y]
foreach name [lsort -decreasing [lmap inst $macros {$inst getName}]] {
  set master [[$block findInst $name] getMaster]
  set width  [expr {[$master getWidth]  / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x      [expr {$core_high - ceil($width / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $stack_y] -orientation R0
  set stack_y [expr {$stack_y + $height + $macro_stack_gap_um}]
}

# No rows within the halo, so the pin edge stays clear for access.
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pin slots on the vertical layers along one edge, between two x positions,
# every pin_spacing_tracks tracks, clear of the M5 supply straps. With
# clear_vias, the M3 slots also keep clear of the straps, whose via stacks
# put an M3 pad on every row under them. The link group fills every slot,
# and in route 12 and in its repeat five of its M3 pins stood over one strap
# pair; the router left its 3 and 5 violations beside those via stacks.
proc edge_slots {x_low x_high {clear_vias 0}} {
  global pin_layers_vertical pin_spacing_tracks strap_layer strap_offset_um
  global strap_pitch_um strap_width_um strap_spacing_um core_low
  set slots {}
  foreach layer $pin_layers_vertical {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid       [[ord::get_db_block] findTrackGrid $tech_layer]
    set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch      [expr {[$tech_layer getPitchX] / double($dbu)}]
    set offset     [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
    set step       [expr {$pitch * $pin_spacing_tracks}]
    set x          [expr {$offset + ceil(($x_low - $offset) / $step) * $step}]
    for {} {$x <= $x_high} {set x [expr {$x + $step}]} {
      if {$layer eq $strap_layer || $clear_vias} {
        set phase [expr {fmod($x - $core_low - $strap_offset_um, $strap_pitch_um)}]
        if {$phase < 0} {
          set phase [expr {$phase + $strap_pitch_um}]
        }
        # The strap pair plus two tracks either side, since pdngen snaps
        # the straps to the track grid.
        set keep_out [expr {2 * $strap_width_um + $strap_spacing_um + 2 * $pitch}]
        if {$phase < $keep_out || $phase > $strap_pitch_um - 2 * $pitch} {
          continue
        }
      }
      lappend slots [list $x $layer [expr {[$tech_layer getWidth] / double($dbu)}]]
    }
  }
  return [lsort -real -index 0 $slots]
}

# Ports in pattern order, each bus in bit order, each port once.
set placed {}
proc ports_of {patterns} {
  upvar placed placed
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$port ni $placed} {
        lappend names $port
        lappend placed $port
      }
    }
  }
  return $names
}

set link_pins  [ports_of $link_pin_patterns]
set inner_pins [ports_of $inner_pin_patterns]

foreach port [lmap port [get_ports *] {get_full_name $port}] {
  if {$port ni $placed} {
    error "port $port is in no pin group"
  }
}

# Link group on the top edge, centred at three quarters of the width.
set center   [expr {$link_pin_center * $die_side}]
set slots    [edge_slots [expr {$die_side / 2}] [expr {$die_side - $core_margin_um}] 1]
set nearest  [lsearch -real -sorted -bisect -index 0 $slots $center]
set first    [expr {$nearest - [llength $link_pins] / 2}]
if {$first < 0 || $first + [llength $link_pins] > [llength $slots]} {
  error "link group of [llength $link_pins] pins does not fit the right half of the top edge"
}
foreach port $link_pins slot [lrange $slots $first [expr {$first + [llength $link_pins] - 1}]] {
  lassign $slot x layer width
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$die_side - $pin_length_um / 2}]] -pin_size [list $width $pin_length_um] -force_to_die_boundary
}

# Inner group over the whole bottom edge between the core corners, spread
# evenly over the free slots, first pattern at the low end. Packed into 37.5 um
# at the middle of the edge (route 3 and 4), the strip's wires left through the
# top's channel mouths, where the top's detailed router failed; spread over the
# edge, the top's placement estimate had 14 congestion markers in place of 90
# (are_tile placement against moved inner pins, trial B).
set slots    [edge_slots $core_margin_um [expr {$die_side - $core_margin_um}]]
set count    [llength $inner_pins]
if {$count > [llength $slots]} {
  error "inner group of $count pins does not fit the bottom edge ([llength $slots] slots)"
}
set chosen {}
for {set i 0} {$i < $count} {incr i} {
  lappend chosen [lindex $slots [expr {round($i * ([llength $slots] - 1) / double($count - 1))}]]
}
foreach port $inner_pins slot $chosen {
  lassign $slot x layer width
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_length_um / 2}]] -pin_size [list $width $pin_length_um] -force_to_die_boundary
}
puts [format "floorplan: %d inner pins from %.3f to %.3f um (%d slots)" $count [lindex $chosen 0 0] [lindex $chosen end 0] [llength $slots]]

# -----------------------------------------------------------------------------
# Pin keep-outs
# -----------------------------------------------------------------------------

# No cell stands in front of a pin group, so that its wires leave the edge
# before they meet the cells' own pins. With cells up to the core edge the
# first detailed routing pass left 9,900 of its 11,700 violations in the two
# pin strips.
set keepouts {}
foreach {group edge} [list $link_pins top $inner_pins bottom] {
  set xs [lmap port $group {[[$block findBTerm $port] getBBox] xCenter}]
  set x_low  [expr {[tcl::mathfunc::min {*}$xs] - round($pin_keepout_um * $dbu)}]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + round($pin_keepout_um * $dbu)}]
  set core   [$block getCoreArea]
  if {$edge eq "top"} {
    set y_low  [expr {[$core yMax] - round($pin_keepout_um * $dbu)}]
    set y_high [$core yMax]
  } else {
    set y_low  [$core yMin]
    set y_high [expr {[$core yMin] + round($pin_keepout_um * $dbu)}]
  }
  set keepout [odb::dbBlockage_create $block [expr {max($x_low, [$core xMin])}] $y_low [expr {min($x_high, [$core xMax])}] $y_high]
  lappend keepouts [$keepout getBBox]
  puts [format "floorplan: %s pins kept clear over %.1f x %.1f um" $edge \
    [expr {($x_high - $x_low) / double($dbu)}] $pin_keepout_um]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# A row that lies wholly under a pin keep-out holds no cell, and its taps
# would stand in the blockage, so the row is removed. The inner pins'
# keep-out spans the whole bottom edge: its rows, left in without taps, lay
# over 30 um from any tap, and sign-off's early run failed 3.7% of the rows
# (pin_plan_route).
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax] &&
        [$box yMin] >= [$keepout yMin] && [$box yMax] <= [$keepout yMax]} {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}
puts "floorplan: $removed_rows rows under the pin keep-outs removed"

tapcell \
  -distance       $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

# The other rows run on under the keep-outs, and their taps there would stand
# in a blockage. Every cell outside stays within reach of a tap further along.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

report_stage 2_floorplan
write_db $results/2_floorplan.odb
