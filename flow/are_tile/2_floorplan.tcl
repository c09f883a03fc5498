# =============================================================================
# 2_floorplan.tcl -- are_tile outline, pinwheel, staging macros and pins
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs [list $partition_lef]] {
  read_lef $lef
}
source flow/common/libraries.tcl
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${synth_partition}_$corner.lib
}

read_verilog $results/1_synth.v
link_design $synth_top
source flow/common/estimates.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# -----------------------------------------------------------------------------
# Partition outline
# -----------------------------------------------------------------------------

# The abstract gives the side. It must match the partition's own floorplan,
# or the views are older than the partition.
set partition_master [[ord::get_db] findMaster $synth_partition]
set partition_side   [um [$partition_master getWidth]]
if {[$partition_master getWidth] != [$partition_master getHeight]} {
  error "partition $synth_partition is not square"
}

set partition_floorplan $partition_results/2_floorplan.odb
if {[file exists $partition_floorplan]} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $partition_floorplan
  set partition_die [[[$partition_db getChip] getBlock] getDieArea]
  set floorplan_side [um [$partition_die dx]]
  odb::dbDatabase_destroy $partition_db
  if {abs($floorplan_side - $partition_side) > 0.001} {
    error "partition floorplan is $floorplan_side um, its abstract $partition_side um: write the views again"
  }
} else {
  puts "floorplan: no partition floorplan, side $partition_side um from the abstract"
}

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

# The reset synchronizers keep their asynchronous flops, which have no twin,
# and stay out of the chains.
set plain_left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASR* $master]} {
    lappend plain_left [$inst getName]
  }
}
if {[llength $plain_left] > 0} {
  error "[llength $plain_left] flops have no scan twin, first [lrange $plain_left 0 4]"
}
puts "scan: $scan_flops flops replaced by their scan twins"

# -----------------------------------------------------------------------------
# Die size
# -----------------------------------------------------------------------------

# The top's own area (outside the partitions) holds its cells and the staging
# macros at the starting utilization. The pinwheel needs at least 2.5 sides,
# two planned channels and a port band on either side. The larger of the two
# sets the die, rounded up to whole rows, and what is left over widens the
# channels.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $synth_partition} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set own_area     [expr {($cell_area + $macro_area) / $top_utilization}]
set side_by_area [expr {sqrt(4 * $partition_side ** 2 + $own_area)}]
set port_band    [expr {$partition_halo_um + $port_band_rows * $row_height}]
set side_by_fit  [expr {2.5 * $partition_side + 2 * $channel_planned_um + 2 * $port_band}]
set core_side    [expr {ceil(max($side_by_area, $side_by_fit) / $row_height - 1e-6) * $row_height}]
set die_side     [expr {$core_side + 2 * $core_margin_um}]
set channel      [expr {($core_side - 2.5 * $partition_side - 2 * $port_band) / 2}]

if {$channel > $channel_max_um} {
  error [format "channel %.2f um is wider than %.1f um" $channel $channel_max_um]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin_um $core_margin_um [expr {$die_side - $core_margin_um}] [expr {$die_side - $core_margin_um}]] \
  -site      $site
make_level_tracks

puts [format "floorplan: cells %.0f um2, staging macros %.0f um2, own area needed %.0f um2" $cell_area $macro_area $own_area]
puts [format "floorplan: side by area %.2f um, by pinwheel %.2f um, die %.2f um, channel %.2f um, port band %.2f um" \
  $side_by_area $side_by_fit $die_side $channel $port_band]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Pinwheel: each partition sits on its own edge, shifted along it by a
# quarter side plus a channel, so that it clears the next one clockwise. The
# centre square between them is half a side plus two channels wide. The
# partitions stand the port band in from the core boundary, and the band's
# rows between their outer edge and the die edge hold the link port buffers.
set low        $core_margin_um
set high       [expr {$die_side - $core_margin_um}]
set inner_low  [expr {$low + $port_band}]
set inner_high [expr {$high - $port_band}]
set side       $partition_side
set origins [dict create \
  u_port_n [list [expr {$inner_low + $side / 2 + $channel}] [expr {$inner_high - $side}]] \
  u_port_e [list [expr {$inner_high - $side}]               [expr {$inner_low + $side + $channel}]] \
  u_port_s [list [expr {$inner_low + $side + $channel}]     $inner_low] \
  u_port_w [list $inner_low                                 [expr {$inner_low + $side / 2 + $channel}]]]

set partitions {}
foreach inst [get_cells -filter "ref_name == $synth_partition"] {
  lappend partitions [get_full_name $inst]
}
if {[lsort $partitions] ne [lsort [dict keys $partition_places]]} {
  error "partition instances [lsort $partitions] do not match the pinwheel"
}

# A copy mirrored in x puts a pin at x of the partition on x0 + w - x of the
# top. With the level track grid (platform.tcl), whose M3 and M5 offsets
# differ by 6 nm, one origin in every 144 nm (the two pitches' common
# multiple) puts both layers' pins of a copy on the top's tracks, mirrored or
# not. Each copy is moved by less than 0.15 um to that origin, and the stage
# stops if a pin of either layer would stand off track. With the kit's grid
# one layer's pins stood 6 nm off on the mirrored copies: with the M5 pins
# on track, the detailed router found no access point for an 18 nm M3 pin of
# each (DRT-0073, tile_route run); with the M3 pins on track, the M5 link
# pins caused most of route 7's router markers and shorts.
proc pin_centre {master layer} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $layer && [$mterm getSigType] eq "SIGNAL"} {
          return [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      }
    }
  }
  error "[$master getName] has no signal pin on $layer"
}

proc track_miss {layer x} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid       [[ord::get_db_block] findTrackGrid $tech_layer]
  set pitch      [$tech_layer getPitchX]
  set offset     [lindex [$grid getGridX] 0]
  set miss       [expr {($x - $offset) % $pitch}]
  return [expr {min($miss, $pitch - $miss)}]
}

proc aligned_x {master x orientation low high} {
  set width   [$master getWidth]
  set flipped [expr {$orientation in {MY R180}}]
  set m5      [pin_centre $master M5]
  set m3      [pin_centre $master M3]
  set best    $x
  set cost    1e9
  for {set step -143} {$step < 144} {incr step} {
    set origin [expr {$x + $step}]
    if {$origin < $low || $origin + $width > $high} {
      continue
    }
    set miss5  [track_miss M5 [expr {$flipped ? $origin + $width - $m5 : $origin + $m5}]]
    set miss3  [track_miss M3 [expr {$flipped ? $origin + $width - $m3 : $origin + $m3}]]
    set score  [expr {1000000 * $miss3 + 1000 * $miss5 + abs($step)}]
    if {$score < $cost} {
      set cost $score
      set best $origin
    }
  }
  if {$cost >= 1000} {
    error "no origin puts the M3 and M5 pins of a $orientation copy on track"
  }
  return $best
}

# A partition pin that a detailed-route box edge crosses along its depth has
# no path in either box (route 5, DRT-0255). The pins stand on the
# partition's horizontal edges, so each copy is moved in y by the least
# multiple of 9 nm, at most 0.25 um, that keeps every pin the clearance
# inside one box. The channel check below bounds the move. A partition grown
# to 107.46 um put all 886 inner pins of u_port_w across a box edge.
proc clear_y {master orientation y} {
  global route_box_gcells route_gcell_um route_box_clearance_um
  set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
  set box_side  [expr {round($route_box_gcells * $route_gcell_um * $dbu)}]
  set clearance [expr {round($route_box_clearance_um * $dbu)}]
  set height    [$master getHeight]
  set flipped   [expr {$orientation in {MX R180}}]
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMax] - [$shape yMin] >= [$shape xMax] - [$shape xMin]} {
          if {$flipped} {
            lappend spans [list [expr {$height - [$shape yMax]}] [expr {$height - [$shape yMin]}]]
          } else {
            lappend spans [list [$shape yMin] [$shape yMax]]
          }
        }
      }
    }
  }
  set step [expr {round(0.009 * $dbu)}]
  set moves {0}
  for {set k 1} {$k * $step <= round(0.25 * $dbu)} {incr k} {
    lappend moves [expr {-$k * $step}] [expr {$k * $step}]
  }
  foreach move $moves {
    set clear 1
    foreach span $spans {
      lassign $span low high
      set low  [expr {$y + $move + $low}]
      set high [expr {$y + $move + $high}]
      if {$low / $box_side != ($high - 1) / $box_side ||
          min($low % $box_side, ($box_side - $high % $box_side) % $box_side) < $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [expr {$y + $move}]
    }
  }
  error "no move within 0.25 um keeps the pins of the $orientation copy inside one detailed-route box"
}

set boxes [dict create]
foreach {name orientation} $partition_places {
  lassign [dict get $origins $name] x y
  set x [um [aligned_x $partition_master [dbu $x] $orientation [dbu $inner_low] [dbu $inner_high]]]
  set y [um [clear_y $partition_master $orientation [dbu $y]]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {name} {
  global boxes
  return [dict get $boxes $name]
}

lassign [box_of u_port_n] n_x0 n_y0 n_x1 n_y1
lassign [box_of u_port_e] e_x0 e_y0 e_x1 e_y1
lassign [box_of u_port_s] s_x0 s_y0 s_x1 s_y1
lassign [box_of u_port_w] w_x0 w_y0 w_x1 w_y1
set centre [list $w_x1 $s_y1 $e_x0 $n_y0]

puts "floorplan: instance   orientation  x (um)             y (um)"
foreach {name orientation} $partition_places {
  lassign [box_of $name] x0 y0 x1 y1
  puts [format "floorplan: %-10s %-12s %7.3f to %7.3f  %7.3f to %7.3f" $name $orientation $x0 $x1 $y0 $y1]
}
puts [format "floorplan: centre square %.2f to %.2f um in x, %.2f to %.2f um in y" {*}[lmap i {0 2 1 3} {lindex $centre $i}]]

foreach {name channel_width} [list \
    n-e [expr {$e_x0 - $n_x1}] e-s [expr {$e_y0 - $s_y1}] \
    s-w [expr {$s_x0 - $w_x1}] w-n [expr {$n_y0 - $w_y1}]] {
  if {$channel_width < $channel - 0.15 || $channel_width > $channel_max_um} {
    error [format "channel %s is %.3f um" $name $channel_width]
  }
  puts [format "floorplan: channel %s %.3f um" $name $channel_width]
}

# -----------------------------------------------------------------------------
# Partition pin landing
# -----------------------------------------------------------------------------

# Extent of one partition's pins whose names match the patterns, on the top.
proc pin_extent {name patterns} {
  set inst [[ord::get_db_block] findInst $name]
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set hit 1
      }
    }
    if {!$hit || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set link_patterns  {rx_* tx_* up_*}
set inner_patterns {fwd_* turn_* result_* opd_* pb_* trk_* cfg_* clk reset scan_*}

# The n and s inner pins run along the n-w and s-e channels and must reach
# the centre square. The e and w link pins lie on a horizontal edge, and their
# wires run over the partition to the die edge.
foreach name {u_port_n u_port_s} {
  lassign [pin_extent $name $inner_patterns] x0 y0 x1 y1
  lassign $centre cx0 cy0 cx1 cy1
  set inside [expr {min($x1, $cx1) - max($x0, $cx0)}]
  set far    [expr {max($cx0 - $x0, $x1 - $cx1)}]
  if {$inside <= 0} {
    error "inner pins of $name do not reach the centre square"
  }
  puts [format "floorplan: %s inner pins %.2f to %.2f um at y %.2f, %.2f um inside the centre square, farthest %.2f um from it" \
    $name $x0 $x1 $y0 $inside $far]
}
foreach {name edge} {u_port_e east u_port_w west} {
  lassign [pin_extent $name $link_patterns] x0 y0 x1 y1
  if {$edge eq "east"} {
    set near [expr {$die_side - $x1}]
    set far  [expr {$die_side - $x0}]
  } else {
    set near $x0
    set far  $x1
  }
  puts [format "floorplan: %s link pins %.2f to %.2f um from the %s die edge, at y %.2f um" $name $near $far $edge $y0]
}

# -----------------------------------------------------------------------------
# Staging macros
# -----------------------------------------------------------------------------

# Corner pockets between the partitions and the die edge, less the partition
# halo. The vertical pockets (nw, se) are half a side plus a channel wide, the
# horizontal ones (ne, sw) half a side plus a channel high. Every macro has
# its M4 pins on the side that faces the centre square.
set halo $partition_halo_um
set pockets [dict create \
  NW [list $low                        [expr {$w_y1 + $halo}] [expr {$n_x0 - $halo}] $high] \
  NE [list [expr {$n_x1 + $halo}]      [expr {$e_y1 + $halo}] $high                  $high] \
  SE [list [expr {$s_x1 + $halo}]      $low                   $high                  [expr {$e_y0 - $halo}]] \
  SW [list $low                        $low                   [expr {$s_x0 - $halo}] [expr {$w_y0 - $halo}]]]

# The read data of a bank goes through the group's bank mux and the
# crossbar into its read register in the read cycle, so a group's banks must
# not stand in opposite pockets. Each group therefore takes two pockets on
# one side of the die, and the hop from its read register to a far partition
# has the whole next cycle.
#
# Group 0 is read by e and w. The e inner pins lie along the top of e, under
# the west end of the ne pocket and at the top of the n-e channel, so ne takes
# two of its banks (four macros) and se the third: the mux can then sit in
# ne beside the e pins, and w is reached in the next cycle through the n-e
# channel and the centre. Group 1 is read by n and s and takes the other
# side, four macros in sw and two in nw, the pockets that pair with ne and se
# under the pinwheel's half turn. The w inner pins lie along the bottom of w,
# over the east end of the sw pocket at the bottom of the s-w channel, so
# the sw row stands at the far end of its pocket and leaves that corner to
# the logic of the w interface.
#
# In a horizontal pocket the banks stand in one row against the die edge,
# from the die corner toward the centre, and the free end of the pocket faces
# the channel and the reader's inner pins. In a vertical pocket each bank is
# a column of its two halves against the die edge, at the end of the pocket
# nearer the group's other banks.
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set column_step [expr {$sram_width + $macro_channel_um}]

# Macro orientations: pins west for R0 and MX, east for MY and R180. In a
# column the low half is upright and the high half flipped, so that both
# halves have their address, enable and clock pins at the join.
proc place_staging {bank half x y orientation} {
  global staging_pattern
  set name [format $staging_pattern $bank $half]
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "staging macro $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  return [um [[$inst getBBox] yMax]]
}

# place_macro moves each macro by up to half an M4 pitch to put its pins on
# track, so a stack starts two pitches lower and its high half goes on top of
# the low half as placed. An upright and a flipped macro cannot both be on
# track when they abut, so the halves of a column stand 24 nm apart.
set m4_pitch [um [[$tech findLayer M4] getPitch]]
set placed_macros 0
dict for {pocket banks} $staging_pockets {
  lassign [dict get $pockets $pocket] px0 py0 px1 py1
  set halves {}
  foreach bank $banks {
    lappend halves $bank lo $bank hi
  }
  switch $pocket {
    NW {
      # Columns from the west die edge, pins east, at the foot of the pocket
      # over w, nearest the group's banks in sw
      set y [expr {$py0 + $m4_pitch}]
      set x $px0
      foreach bank $banks {
        set top [place_staging $bank lo $x $y MY]
        place_staging $bank hi $x $top R180
        set x [expr {$x + $column_step}]
      }
    }
    SE {
      # Half-turn image of NW, pins west, at the head of the pocket under
      # the e partition's link pins, with a strip for their vias
      set y [expr {$py1 - $macro_halo_um - 2 * $sram_height - 2 * $m4_pitch}]
      set x [expr {$px1 - $sram_width}]
      foreach bank $banks {
        set top [place_staging $bank lo $x $y R0]
        place_staging $bank hi $x $top MX
        set x [expr {$x - $column_step}]
      }
    }
    NE {
      # One row against the north edge from the east corner, pins west,
      # flipped so that the address pins face the pocket's logic below
      set y [expr {$py1 - $sram_height - 2 * $m4_pitch}]
      set x [expr {$px1 - [llength $halves] / 2 * $column_step + $macro_channel_um}]
      foreach {bank half} $halves {
        place_staging $bank $half $x $y MX
        set x [expr {$x + $column_step}]
      }
    }
    SW {
      # Mirror image of NE against the south edge from the west corner,
      # pins east
      set x [expr {$px0 + ([llength $halves] / 2 - 1) * $column_step}]
      foreach {bank half} $halves {
        place_staging $bank $half $x $py0 MY
        set x [expr {$x - $column_step}]
      }
    }
  }
  incr placed_macros [expr {[llength $halves] / 2}]
}

set sram_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    incr sram_count
    if {![$inst isPlaced]} {
      error "staging macro [$inst getName] has no pocket"
    }
  }
}
if {$placed_macros != $sram_count} {
  error "$placed_macros staging macros placed, $sram_count in the netlist"
}

# Every macro must lie inside its pocket.
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set inside ""
  dict for {pocket area} $pockets {
    lassign $area px0 py0 px1 py1
    if {[um [$box xMin]] >= $px0 - 0.001 && [um [$box xMax]] <= $px1 + 0.001 &&
        [um [$box yMin]] >= $py0 - 0.001 && [um [$box yMax]] <= $py1 + 0.001} {
      set inside $pocket
    }
  }
  if {$inside eq ""} {
    error "staging macro [$inst getName] leaves its pocket"
  }
  puts [format "floorplan: %-34s %-4s %-4s %7.3f %7.3f" [$inst getName] $inside [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Rows are cut back around the partitions and macros by the halo. The
# channels keep their rows for the repeaters of the wires that cross them, and
# a density limit keeps global placement from filling them with logic.
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um -row_min_width $row_min_width_um

# Sites of the rows that lie inside an area
proc row_sites {area} {
  lassign [lmap value $area {dbu $value}] x0 y0 x1 y1
  set sites 0
  foreach row [[ord::get_db_block] getRows] {
    set box     [$row getBBox]
    set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$overlap > 0 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      incr sites [expr {$overlap / [[$row getSite] getWidth]}]
    }
  }
  return $sites
}

set channels [dict create \
  w-n [list $n_x0 $w_y1 $w_x1 $n_y0] \
  n-e [list $n_x1 $n_y0 $e_x0 $e_y1] \
  e-s [list $e_x0 $s_y1 $s_x1 $e_y0] \
  s-w [list $w_x1 $w_y0 $s_x0 $s_y1]]
dict for {name area} $channels {
  set sites [row_sites $area]
  if {$sites == 0} {
    error "channel $name has no row"
  }
  create_blockage -region $area -max_density $channel_max_density
  puts [format "floorplan: channel %s %d sites, placement density at most %d %%" $name $sites $channel_max_density]
}

set sites [row_sites $centre]
if {$sites == 0} {
  error "the centre square has no row"
}
puts "floorplan: centre square $sites sites"

# Port bands are blocked for global placement, so that the port buffers
# added after it find the rows beside their pins free. Placement removes
# these blockages with those of the channels.
set bands [dict create \
  n [list $n_x0                  [expr {$n_y1 + $halo}] $n_x1                  $high] \
  e [list [expr {$e_x1 + $halo}] $e_y0                  $high                  $e_y1] \
  s [list $s_x0                  $low                   $s_x1                  [expr {$s_y0 - $halo}]] \
  w [list $low                   $w_y0                  [expr {$w_x0 - $halo}] $w_y1]]
dict for {name area} $bands {
  set sites [row_sites $area]
  if {$sites == 0} {
    error "port band $name has no row"
  }
  create_blockage -region $area
  puts [format "floorplan: port band %s %.2f to %.2f um in x, %.2f to %.2f um in y, %d sites" \
    $name {*}[lmap i {0 2 1 3} {lindex $area $i}] $sites]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Slots for pins along one edge between two positions, on the given layers,
# every pin_spacing_tracks tracks, clear of the power straps of that layer.
proc edge_slots {edge low high layers} {
  global pin_spacing_tracks core_margin_um m5_strap m6_strap
  set block [ord::get_db_block]
  set slots {}
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid       [$block findTrackGrid $tech_layer]
    if {$edge in {N S}} {
      set offset [um [lindex [$grid getGridX] 0]]
      set pitch  [um [$tech_layer getPitchX]]
    } else {
      set offset [um [lindex [$grid getGridY] 0]]
      set pitch  [um [$tech_layer getPitchY]]
    }
    set strap  [dict create M5 $m5_strap M6 $m6_strap]
    set step   [expr {$pitch * $pin_spacing_tracks}]
    set first  [expr {$offset + ceil(($low - $offset) / $step) * $step}]
    for {set position $first} {$position <= $high} {set position [expr {$position + $step}]} {
      if {[dict exists $strap $layer]} {
        set pair   [dict get $strap $layer]
        set phase  [expr {fmod($position - $core_margin_um - [dict get $pair offset], [dict get $pair pitch])}]
        if {$phase < 0} {
          set phase [expr {$phase + [dict get $pair pitch]}]
        }
        set keep_out [expr {2 * [dict get $pair width] + [dict get $pair spacing] + $pitch}]
        if {$phase < $keep_out || $phase > [dict get $pair pitch] - $pitch} {
          continue
        }
      }
      lappend slots [list $position $layer [um [$tech_layer getWidth]]]
    }
  }
  return [lsort -real -index 0 $slots]
}

# Free slots of each edge. A group takes the run of free slots whose middle is
# nearest its target, and the run's slots are then taken out.
set free [dict create]

# With a stride above 1 the group takes every stride-th slot of its run, and
# the slots between stay empty.
proc take_slots {edge low high count target {stride 1}} {
  global free
  set slots {}
  foreach slot [dict get $free $edge] {
    if {[lindex $slot 0] >= $low && [lindex $slot 0] <= $high} {
      lappend slots $slot
    }
  }
  set span [expr {($count - 1) * $stride + 1}]
  if {[llength $slots] < $span} {
    error "edge $edge has [llength $slots] free slots from $low to $high um, $span needed"
  }
  set best     0
  set distance 1e9
  for {set i 0} {$i + $span <= [llength $slots]} {incr i} {
    set middle [expr {([lindex $slots $i 0] + [lindex $slots [expr {$i + $span - 1}] 0]) / 2}]
    if {abs($middle - $target) < $distance} {
      set distance [expr {abs($middle - $target)}]
      set best     $i
    }
  }
  set taken [lrange $slots $best [expr {$best + $span - 1}]]
  set run   {}
  for {set i 0} {$i < $span} {incr i $stride} {
    lappend run [lindex $taken $i]
  }
  set rest {}
  foreach slot [dict get $free $edge] {
    if {$slot ni $taken} {
      lappend rest $slot
    }
  }
  dict set free $edge $rest
  return $run
}

proc put_pin {port edge slot} {
  global die_side pin_length_um
  lassign $slot position layer width
  set half [expr {$pin_length_um / 2}]
  switch [string index $edge 0] {
    N { set location [list $position [expr {$die_side - $half}]]; set size [list $width $pin_length_um] }
    S { set location [list $position $half];                       set size [list $width $pin_length_um] }
    E { set location [list [expr {$die_side - $half}] $position];  set size [list $pin_length_um $width] }
    W { set location [list $half $position];                       set size [list $pin_length_um $width] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Ports in pattern order, each bus in bit order.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]] {
      if {$port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}

proc place_group {ports edge range target {stride 1}} {
  set run [take_slots $edge {*}$range [llength $ports] $target $stride]
  foreach port $ports slot $run {
    put_pin $port $edge $slot
  }
  puts [format "floorplan: %-24s %4d pins, edge %s, %.2f to %.2f um" \
    "[lindex $ports 0] ..." [llength $ports] $edge [lindex $run 0 0] [lindex $run end 0]]
}

# Partition pins that a group of top ports is wired to, with the port names.
proc partition_pins {name prefix {complete 1}} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {[string match ${prefix}* $port]} {
      lappend pins [list $port $iterm]
    }
  }
  if {$complete && [llength $pins] != [llength [get_ports ${prefix}*]]} {
    error "[llength $pins] of [llength [get_ports ${prefix}*]] $prefix ports reach $name directly"
  }
  return $pins
}

# Stretches of each edge that border a corner pocket. Only the link pins lie
# outside them.
set pocket_ranges [dict create \
  N [list [list $low [expr {$n_x0 - $halo}]] [list [expr {$n_x1 + $halo}] $high]] \
  E [list [list $low [expr {$e_y0 - $halo}]] [list [expr {$e_y1 + $halo}] $high]] \
  S [list [list $low [expr {$s_x0 - $halo}]] [list [expr {$s_x1 + $halo}] $high]] \
  W [list [list $low [expr {$w_y0 - $halo}]] [list [expr {$w_y1 + $halo}] $high]]]

dict for {edge ranges} $pocket_ranges {
  set layers [expr {$edge in {N S} ? $pin_layers_vertical : $pin_layers_horizontal}]
  dict set free $edge [edge_slots $edge $low $high $layers]
}

# North and south links: each top pin stands straight over the partition's
# pin, on the same layer, across the port band.
foreach {name edge prefix} {u_port_n N lnk_n_ u_port_s S lnk_s_} {
  set xs {}
  foreach pair [partition_pins $name $prefix] {
    lassign $pair port iterm
    set box   [$iterm getBBox]
    set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    put_pin $port $edge [list $x [$layer getName] [um [$layer getWidth]]]
    lappend xs $x
  }
  set xs [lsort -real $xs]
  puts [format "floorplan: %s pins %.2f to %.2f um, centred at %.2f um (die centre %.2f um)" \
    $prefix [lindex $xs 0] [lindex $xs end] [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {$die_side / 2}]]
}

# East and west links, on M6 over the partition, centred on the die edge. The
# partition pin nearest the die edge takes the slot farthest from the
# partition's pin edge, so that the link wires have about the same length.
foreach {name edge prefix} {u_port_e E lnk_e_ u_port_w W lnk_w_} {
  lassign [box_of $name] x0 y0 x1 y1
  dict set free ${edge}_over [edge_slots $edge [expr {$y0 + $halo}] [expr {$y1 - $halo}] $pin_layers_over]

  set pins {}
  foreach pair [partition_pins $name $prefix] {
    lassign $pair port iterm
    set box [$iterm getBBox]
    set x   [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_edge [um [$box yMin]]
    lappend pins [list $port [expr {$edge eq "E" ? $die_side - $x : $x}]]
  }
  set pins [lsort -real -index 1 $pins]

  set run [take_slots ${edge}_over $y0 $y1 [llength $pins] [expr {$die_side / 2}]]
  set ys  [lsort -real [lmap slot $run {lindex $slot 0}]]
  set run [lsort -real -decreasing -index 3 [lmap slot $run {
    linsert $slot end [expr {abs([lindex $slot 0] - $pin_edge)}]
  }]]
  foreach pin $pins slot $run {
    put_pin [lindex $pin 0] $edge [lrange $slot 0 2]
  }
  puts [format "floorplan: %s pins %.2f to %.2f um, centred at %.2f um (die centre %.2f um)" \
    $prefix [lindex $ys 0] [lindex $ys end] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] [expr {$die_side / 2}]]
}

# Clock, resets and the tile-memory ports beside the south link: the clock,
# core reset and ingest in the south-west pocket, the read-back port and the
# ring in the south-east pocket.
set south_west [lindex [dict get $pocket_ranges S] 0]
set south_east [lindex [dict get $pocket_ranges S] 1]
place_group {clk_core rst_core_n scan_en} S $south_west [lindex $south_west 1]
place_group [ports_of {tm_in_*}]         S $south_west [lindex $south_west 1] $south_west_pin_stride
place_group [ports_of {tm_out_*}]        S $south_east [lindex $south_east 0]
place_group [ports_of {ring_* clk_ring rst_ring_n}] S $south_east [lindex $south_east 0]

# Scan chains of each partition on the pocket edge nearest its scan pins.
foreach name {u_port_n u_port_e u_port_s u_port_w} {
  lassign [pin_extent $name {scan_in* scan_out*}] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set best {}
  set distance 1e9
  dict for {edge ranges} $pocket_ranges {
    foreach range $ranges {
      lassign $range from to
      set along [expr {$edge in {N S} ? $x : $y}]
      set along [expr {min(max($along, $from), $to)}]
      switch $edge {
        N { set d [expr {abs($x - $along) + $die_side - $y}] }
        S { set d [expr {abs($x - $along) + $y}] }
        E { set d [expr {abs($y - $along) + $die_side - $x}] }
        W { set d [expr {abs($y - $along) + $x}] }
      }
      if {$d < $distance} {
        set distance $d
        set best [list $edge $range $along]
      }
    }
  }
  set ports {}
  foreach prefix {scan_in scan_out} {
    foreach pair [partition_pins $name $prefix 0] {
      lappend ports [lindex $pair 0]
    }
  }
  set ports [lsort -dictionary $ports]
  place_group $ports {*}$best [expr {[lindex $best 0] eq "S" && [lindex $best 1] eq $south_west ? $south_west_pin_stride : 1}]
}

# The top's own chains beside the clock.
set ports {}
foreach port [ports_of {scan_in* scan_out*}] {
  if {[llength [[$block findBTerm $port] getBPins]] == 0} {
    lappend ports $port
  }
}
place_group $ports S $south_west [lindex $south_west 1] $south_west_pin_stride

foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      error "port [get_full_name $port] has no pin"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [get_full_name $port] has no pin"
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

# -----------------------------------------------------------------------------
# Partition pins and route boxes
# -----------------------------------------------------------------------------

set box_side  [expr {round($route_box_gcells * $route_gcell_um * $dbu)}]
set clearance [expr {round($route_box_clearance_um * $dbu)}]
set crossed   {}
set nearest   $box_side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synth_partition} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box dy] >= [$box dx]} {
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
    }
    if {$low / $box_side != ($high - 1) / $box_side} {
      set distance 0
    } else {
      set distance [expr {min($low % $box_side, ($box_side - $high % $box_side) % $box_side)}]
    }
    set nearest [expr {min($nearest, $distance)}]
    if {$distance < $clearance} {
      lappend crossed [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $crossed]} {
  error [format "%d partition pins within %.2f um of a detailed-route box edge, such as %s" \
    [llength $crossed] $route_box_clearance_um [join [lrange $crossed 0 2] {, }]]
}
puts [format "floorplan: every partition pin at least %.3f um inside a detailed-route box" [expr {$nearest / double($dbu)}]]

report_stage 2_floorplan
write_db $results/2_floorplan.odb

# -----------------------------------------------------------------------------
# Pin access of the partitions
# -----------------------------------------------------------------------------

# The detailed router must find an access point on every pin of every
# partition copy in its orientation, which is decided here and not at
# routing an hour later. The check runs on the partitions alone: the cells
# are taken out of the session's copy after the database is written. A pin
# without access stops the stage (DRT-0073).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set_routing_layers -signal $signal_layers
pin_access -verbose 1
puts "floorplan: every partition and macro pin has an access point"
