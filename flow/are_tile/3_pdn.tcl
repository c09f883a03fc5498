# =============================================================================
# 3_pdn.tcl -- are_tile power grid from the bumps to the rails
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${synth_partition}_$corner.lib
}

read_db $results/2_floorplan.odb
source flow/common/estimates.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_low  [expr {[$core xMin] / double($dbu)}]
set die_side  [expr {[$die dx] / double($dbu)}]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Bump grid
# -----------------------------------------------------------------------------

# The bump array comes from the die size alone, and the sign-off power
# sources are written from the same array. A bundle of M9 straps runs
# through every bump column and a bundle of M8 straps through every bump row.
source flow/$design/bumps.tcl
set bumps        [bump_array $die_side $core_low]
set bump_count   [dict get $bumps count]
set bump_offset  [expr {[lindex [dict get $bumps VDD] 0] - $core_low}]
set bump_spacing [expr {$bump_pitch_um / 2 - $bump_strap_width_um}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2 in the top's own rows, straps on M5 to M7, and the bump
# grid on M8 and M9. The M5 straps stop at the partitions, whose own M5
# straps take their place. M6 and M7 pass over the partitions and the
# macros, whose grids below add M6 straps between the core ones.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset] \
    -snap_to_grid
}

# The port bands beside u_port_e and u_port_w hold short rows between the
# partition halo and the core edge, whose rails reach no other strap. A band
# that the M5 pitch leaves without a strap pair gets one of its own.
set m5_pair  [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set m5_pitch [dict get $m5_strap pitch]
foreach {name side} {u_port_e east u_port_w west} {
  set box [[$block findInst $name] getBBox]
  if {$side eq "east"} {
    set x0 [expr {[$box xMax] / double($dbu) + $partition_halo_um}]
    set x1 [expr {[$core xMax] / double($dbu)}]
  } else {
    set x0 $core_low
    set x1 [expr {[$box xMin] / double($dbu) - $partition_halo_um}]
  }
  set first [expr {$core_low + [dict get $m5_strap offset] + ceil(($x0 - $core_low - [dict get $m5_strap offset]) / $m5_pitch) * $m5_pitch}]
  if {$first + $m5_pair <= $x1} {
    puts [format "pdn: %s port band %.2f to %.2f um, M5 straps at %.2f um" $name $x0 $x1 $first]
    continue
  }
  set band_offset [expr {($x0 + $x1 - $m5_pair) / 2 - $core_low}]
  add_pdn_stripe -grid core -layer M5 \
    -width   [dict get $m5_strap width] \
    -spacing [dict get $m5_strap spacing] \
    -pitch   $m5_pitch \
    -offset  $band_offset \
    -number_of_straps 1 \
    -snap_to_grid
  puts [format "pdn: %s port band %.2f to %.2f um, own M5 straps at %.2f um" $name $x0 $x1 [expr {$core_low + $band_offset}]]
}

# One set of straps for each place in the bundle, each set one strap a rail
# every bump pitch
foreach layer {M8 M9} {
  foreach bundle_offset [bump_bundle_offsets] {
    add_pdn_stripe -grid core -layer $layer \
      -width       $bump_strap_width_um \
      -spacing     $bump_spacing \
      -pitch       $bump_pitch_um \
      -offset      [expr {$bump_offset + $bundle_offset}] \
      -starts_with POWER
  }
}

# Gap straps: each gap between two bundles holds one strap in its middle, VSS
# in the gap after a VDD bundle and VDD in the gap after a VSS bundle, so each
# rail gets one more M8 and M9 strap every bump pitch. They carry no bump and
# shorten the run on M7 from the partitions to the mesh.
set half_pitch [expr {$bump_pitch_um / 2}]
set gap_centre [expr {$half_pitch / 2}]
foreach layer {M8 M9} {
  foreach {net centre} [list VSS $gap_centre VDD [expr {$half_pitch + $gap_centre}]] {
    add_pdn_stripe -grid core -layer $layer -nets $net \
      -width  $bump_strap_width_um \
      -pitch  $bump_pitch_um \
      -offset [expr {$bump_offset + $centre}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# Each staging macro and partition gets a grid of its own. Its straps lie on
# the core straps' tracks at a finer pitch, so the core straps stay in place
# and the new ones fall between them.
proc track_offset {edge strap pitch} {
  global core_low
  set offset [expr {fmod($core_low + [dict get $strap offset] - $edge, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

proc macro_grid {inst straps} {
  global dbu pdn_halo_um m6_strap m7_strap cut_pitch_m6_m7 cut_pitch_m7_m8
  set name [$inst getName]
  set box  [$inst getBBox]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances "^$name\$" \
    -halo [lrepeat 4 $pdn_halo_um]
  foreach {layer strap} $straps {
    if {$layer eq "M6"} {
      set edge [expr {[$box yMin] / double($dbu)}]
      set core $m6_strap
    } else {
      set edge [expr {[$box xMin] / double($dbu)}]
      set core $m7_strap
    }
    set pitch [dict get $strap pitch]
    add_pdn_stripe -grid $name -layer $layer \
      -width   [dict get $strap width] \
      -spacing [dict get $strap spacing] \
      -pitch   $pitch \
      -offset  [track_offset $edge $core $pitch] \
      -snap_to_grid
  }
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  if {[dict exists $straps M7]} {
    add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
  }
  return $name
}

# The staging macros' supply pins are M4 bars across the macro. The core M5
# straps pass over them and take vias down to every bar.
# The partitions' supply pins are their M5 straps, which take vias up to the
# M6 straps crossing them.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set grid [macro_grid $inst [list M6 $sram_m6_strap]]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
  } elseif {$master eq $synth_partition} {
    set grid [macro_grid $inst [list M6 $partition_m6_strap]]
    add_pdn_connect -grid $grid -layers {M5 M6}
  }
}

pdngen

# -----------------------------------------------------------------------------
# Partition pin edges
# -----------------------------------------------------------------------------

# A supply strap on M6 along a partition's horizontal edge covers the ends of
# its M5 pins there and left them without an escape: on route 5 a VSS strap
# lay on u_port_s's inner edge and the detailed router stopped (DRT-0255).
# Straps and their vias are cut back over each such edge.
proc cut_strap_span {box x0 x1} {
  set swire [$box getSWire]
  set layer [$box getTechLayer]
  set type  [$box getWireShapeType]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  odb::dbSBox_destroy $box
  if {$bx0 < $x0} {
    odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 $type
  }
  if {$bx1 > $x1} {
    odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 $type
  }
}

set edge_keepout [expr {round($pin_edge_keepout_um * $dbu)}]
set cut_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synth_partition} {
    continue
  }
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] - $edge_keepout}]
  set x1  [expr {[$box xMax] + $edge_keepout}]
  foreach edge [list [$box yMin] [$box yMax]] {
    set y0 [expr {$edge - $edge_keepout}]
    set y1 [expr {$edge + $edge_keepout}]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        set straps {}
        set vias   {}
        foreach wire [$swire getWires] {
          if {[$wire yMax] <= $y0 || [$wire yMin] >= $y1 || [$wire xMax] <= $x0 || [$wire xMin] >= $x1} {
            continue
          }
          if {[$wire isVia]} {
            lappend vias $wire
          } elseif {[[$wire getTechLayer] getName] eq "M6"} {
            lappend straps [list $wire [$wire yMin] [$wire yMax]]
          }
        }
        foreach strap $straps {
          lassign $strap wire sy0 sy1
          foreach via $vias {
            if {[$via yMin] < $sy1 && [$via yMax] > $sy0 && [$via xMin] >= $x0 && [$via xMax] <= $x1} {
              odb::dbSBox_destroy $via
            }
          }
          cut_strap_span $wire $x0 $x1
          incr cut_count
        }
      }
    }
  }
}
puts "pdn: $cut_count M6 straps cut back over partition pin edges"

# Each partition has one strip on a horizontal edge that holds 296 link pins
# on M5 within 12.6 um, about 23 pins a um against 8 on its other pin edge.
# The top reaches them from M6 and M7, and 12.6 um holds about 197 M7 tracks,
# of which the grid's M7 straps over the strip took about a fifth. On route 6
# the detailed router left 337 and 295 of its 669 violations at the strips of
# u_port_w and u_port_s. The M7 straps and their vias are cut back over each
# strip, from pin_strip_inner_um inside the edge to pin_strip_outer_um
# beyond it; the M6 and M8 straps join both ends of each cut strap.
proc dense_pin_strips {inst} {
  global dbu pin_strip_density pin_strip_bin_um
  set box  [$inst getBBox]
  set bin  [expr {round($pin_strip_bin_um * $dbu)}]
  set reach [expr {round(2 * $dbu)}]
  set strips {}
  foreach edge [list [$box yMin] [$box yMax]] {
    set bins [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {abs([$pin yMax] - $edge) > $reach && abs([$pin yMin] - $edge) > $reach} {
        continue
      }
      dict incr bins [expr {[$pin xCenter] / $bin}]
    }
    set dense [lsort -integer [dict keys [dict filter $bins script {key count} {
      expr {$count >= $pin_strip_density * $pin_strip_bin_um}
    }]]]
    if {[llength $dense] == 0} {
      continue
    }
    set x0 [expr {[lindex $dense 0] * $bin}]
    set x1 [expr {([lindex $dense end] + 1) * $bin}]
    set pins 0
    foreach key $dense {
      incr pins [dict get $bins $key]
    }
    lappend strips [list $edge $x0 $x1 $pins]
  }
  return $strips
}

set m7_cut_count 0
set m7_via_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synth_partition} {
    continue
  }
  set box [$inst getBBox]
  foreach strip [dense_pin_strips $inst] {
    lassign $strip edge sx0 sx1 pins
    set x0 [expr {$sx0 - round($pin_strip_margin_um * $dbu)}]
    set x1 [expr {$sx1 + round($pin_strip_margin_um * $dbu)}]
    set inner [expr {round($pin_strip_inner_um * $dbu)}]
    set outer [expr {round($pin_strip_outer_um * $dbu)}]
    if {$edge == [$box yMax]} {
      set y0 [expr {$edge - $inner}]
      set y1 [expr {$edge + $outer}]
    } else {
      set y0 [expr {$edge - $outer}]
      set y1 [expr {$edge + $inner}]
    }
    set cuts 0
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        set straps {}
        set vias   {}
        foreach wire [$swire getWires] {
          if {[$wire yMax] <= $y0 || [$wire yMin] >= $y1 || [$wire xMax] <= $x0 || [$wire xMin] >= $x1} {
            continue
          }
          if {[$wire isVia]} {
            lappend vias $wire
          } elseif {[[$wire getTechLayer] getName] eq "M7"} {
            lappend straps $wire
          }
        }
        foreach wire $straps {
          lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] bx0 by0 bx1 by1
          set layer [$wire getTechLayer]
          set type  [$wire getWireShapeType]
          foreach via $vias {
            if {[$via xMin] >= $bx0 && [$via xMax] <= $bx1 && [$via yMin] >= $y0 && [$via yMax] <= $y1} {
              odb::dbSBox_destroy $via
              incr m7_via_count
            }
          }
          odb::dbSBox_destroy $wire
          if {$by0 < $y0} {
            odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 $y0 $type
          }
          if {$by1 > $y1} {
            odb::dbSBox_create $swire $layer $bx0 $y1 $bx1 $by1 $type
          }
          incr cuts
        }
      }
    }
    incr m7_cut_count $cuts
    puts [format "pdn: %s pin strip of %d pins at x %.2f to %.2f um on edge y %.2f um, %d M7 straps cut over y %.2f to %.2f um" \
      [$inst getName] $pins [expr {$sx0 / double($dbu)}] [expr {$sx1 / double($dbu)}] [expr {$edge / double($dbu)}] \
      $cuts [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}
if {$m7_cut_count == 0} {
  error "no M7 strap cut over a partition pin strip"
}
puts "pdn: $m7_cut_count M7 straps and $m7_via_count vias cut over partition pin strips"
file mkdir $results/reports

# -----------------------------------------------------------------------------
# Injection spines
# -----------------------------------------------------------------------------

# Sign-off draws a partition copy's current at the middle of each of its M5
# supply pins and a staging macro's at the middle of each of its M4 bars
# (settings.tcl, injection spines). Straps along that line, with vias to
# every pin and strap they cross, take the current up without the runs along
# the pins. The vias are the grid generator's own for the same widths.

# Supply shapes of a net on a layer, as {x0 y0 x1 y1} in dbu
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# A block's supply pin shapes on a layer, in the top's dbu. Only the four
# orientations without a turn are handled.
proc pin_boxes {inst net layer} {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] stands at $orient, which the spines do not handle"
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                          [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
  }
  if {[llength $boxes] == 0} {
    error "[$inst getName] has no $net pin on $layer"
  }
  return $boxes
}

# True if a box comes nearer than the spacing to any supply shape on its
# layer, other than one equal to it on the same net
proc spine_conflict {layer net candidate spacing} {
  lassign $candidate cx0 cy0 cx1 cy1
  foreach other {VDD VSS} {
    foreach box [supply_boxes $other $layer] {
      if {$other eq $net && $box eq $candidate} {
        continue
      }
      lassign $box x0 y0 x1 y1
      if {$x0 < $cx1 + $spacing && $x1 > $cx0 - $spacing && $y0 < $cy1 + $spacing && $y1 > $cy0 - $spacing} {
        return 1
      }
    }
  }
  return 0
}

proc find_block_via {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    error "the grid has no via $name for the spines"
  }
  return $via
}

# Track centres of a layer in dbu, across the direction of its straps
set track_cache [dict create]
proc tracks {layer} {
  global track_cache
  if {![dict exists $track_cache $layer]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {$grid eq "NULL"} {
      error "no tracks on $layer"
    }
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      dict set track_cache $layer [lsort -integer -unique [$grid getGridY]]
    } else {
      dict set track_cache $layer [lsort -integer -unique [$grid getGridX]]
    }
  }
  return [dict get $track_cache $layer]
}
proc snap_track {layer value} {
  set best ""
  foreach track [tracks $layer] {
    if {$best eq "" || abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}
proc track_pitch {layer} {
  set list [tracks $layer]
  return [expr {[lindex $list 1] - [lindex $list 0]}]
}

set via_m5_m6   [find_block_via via5_6_120_288_1_2_58_322]
set via_m6_m7   [find_block_via via6_7_544_288_4_7_78_78]
set via_m7_m8   [find_block_via via7_8_544_1600_21_7_78_78]
set via_m8_m9   [find_block_via via8_9_1600_1600_14_14_114_114]
set via_m4_m5   [find_block_via VIA45_1_2_58_58]
set m6_width    [expr {round($spine_m6_width_um * $dbu)}]
set m6_pitch    [expr {round($spine_m6_pitch_um * $dbu)}]
set m8_width    [expr {round($spine_m8_width_um * $dbu)}]
set m8_spacing  [expr {round($spine_m8_spacing_um * $dbu)}]
set m6_spacing  [expr {$m6_pitch - $m6_width}]
set m5_width    [expr {round($spine_m5_width_um * $dbu)}]
set m5_pitch    [expr {round($spine_m5_pitch_um * $dbu)}]
set m6_step     [track_pitch M6]
set m8_step     [track_pitch M8]
set m5_step     [track_pitch M5]

# Vias of a net where a strap crosses shapes of the net on another layer:
# the via's centre at the crossing's centre.
proc crossing_vias {net strap layer via min_width vertical_strap} {
  set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
  lassign $strap sx0 sy0 sx1 sy1
  set count 0
  foreach box [supply_boxes $net $layer] {
    lassign $box x0 y0 x1 y1
    if {$vertical_strap} {
      if {$y1 - $y0 < $min_width || $x0 > $sx0 || $x1 < $sx1 || $y0 < $sy0 || $y1 > $sy1} {
        continue
      }
    } else {
      if {$x1 - $x0 < $min_width || $y0 > $sy0 || $y1 < $sy1 || $x0 < $sx0 || $x1 > $sx1} {
        continue
      }
    }
    odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2 * $vertical_strap + ($x0 + $x1) / 2 * !$vertical_strap}] \
      [expr {($sy0 + $sy1) / 2 * !$vertical_strap + ($y0 + $y1) / 2 * $vertical_strap}] STRIPE
    incr count
  }
  return $count
}

set spine_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synth_partition} {
    continue
  }
  set box  [$inst getBBox]
  set x0   [expr {[$box xMin] + round(0.5 * $dbu)}]
  set x1   [expr {[$box xMax] - round(0.5 * $dbu)}]
  set pins [dict create]
  set mids {}
  foreach net {VDD VSS} {
    dict set pins $net [pin_boxes $inst $net M5]
    foreach pin [dict get $pins $net] {
      lappend mids [expr {([lindex $pin 1] + [lindex $pin 3]) / 2.0}]
    }
  }
  set mid [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]

  # M6: the rails' straps side by side on the tracks, in either order, each
  # kept where it is clear of other supply shapes; of all shifts up to 2.7 um
  # the one where the farther rail's nearest M6 strap (a spine strap or one
  # of the grid's) lies nearest the line wins, then the one with most straps.
  set window [expr {round(4.0 * $dbu)}]
  set local {}
  foreach net {VDD VSS} {
    foreach box [supply_boxes $net M6] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $mid - $window && $by0 < $mid + $window} {
        lappend local [list $net {*}$box]
      }
    }
  }
  set placed ""
  set best_score ""
  for {set shift [expr {-round(2.7 * $dbu)}]} {$shift <= round(2.7 * $dbu)} {incr shift $m6_step} {
    foreach {low high} {VDD VSS VSS VDD} {
      set centre [snap_track M6 [expr {$mid + $shift - $m6_pitch / 2.0}]]
      set wanted {}
      for {set i 0} {$i < $spine_m6_straps} {incr i} {
        lappend wanted $low [expr {$centre - $i * $m6_pitch}] $high [expr {$centre + ($i + 1) * $m6_pitch}]
      }
      set straps {}
      set shapes $local
      foreach {net y} $wanted {
        set cy0 [expr {$y - $m6_width / 2}]
        set cy1 [expr {$y + $m6_width / 2}]
        set clear 1
        foreach shape $shapes {
          lassign $shape other bx0 by0 bx1 by1
          if {$other eq $net && $by0 == $cy0 && $by1 == $cy1} {
            continue
          }
          if {$by0 < $cy1 + $m6_spacing && $by1 > $cy0 - $m6_spacing} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend straps $net $y
          lappend shapes [list $net $x0 $cy0 $x1 $cy1]
        }
      }
      set score 0
      foreach net {VDD VSS} {
        set nearest [expr {10.0 * $dbu}]
        foreach shape $shapes {
          lassign $shape other bx0 by0 bx1 by1
          if {$other eq $net && $bx1 - $bx0 > ($x1 - $x0) / 2} {
            set nearest [expr {min($nearest, abs(($by0 + $by1) / 2.0 - $mid))}]
          }
        }
        set score [expr {max($score, $nearest)}]
      }
      set score [expr {$score + 0.1 * $dbu * (2 * $spine_m6_straps - [llength $straps] / 2) + 0.01 * abs($shift)}]
      if {[llength $straps] > 0 && ($best_score eq "" || $score < $best_score)} {
        set best_score $score
        set placed $straps
      }
    }
  }
  if {$placed eq ""} {
    error "no place for the M6 spine of [$inst getName] within 2.7 um of its line"
  }
  set m6_layer [[ord::get_db_tech] findLayer M6]
  set vias 0
  foreach {net y} $placed {
    set strap [list $x0 [expr {$y - $m6_width / 2}] $x1 [expr {$y + $m6_width / 2}]]
    odb::dbSBox_create [lindex [[$block findNet $net] getSWires] 0] $m6_layer {*}$strap STRIPE
    foreach pin [dict get $pins $net] {
      lassign $pin px0 py0 px1 py1
      if {$py0 <= [lindex $strap 1] && $py1 >= [lindex $strap 3]} {
        odb::dbSBox_create [lindex [[$block findNet $net] getSWires] 0] $via_m5_m6 \
          [expr {($px0 + $px1) / 2}] $y STRIPE
        incr vias
      }
    }
    incr vias [crossing_vias $net $strap M7 $via_m6_m7 [expr {round(0.544 * $dbu)}] 0]
  }

  # M8: a strap of each rail beside the line, unless the rail's own bump or
  # gap strap already lies near it
  set m8_layer [[ord::get_db_tech] findLayer M8]
  set m8_note {}
  foreach net {VDD VSS} sign {-1 1} {
    set near 0
    foreach strap [supply_boxes $net M8] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $sx1 >= $x1 && abs(($sy0 + $sy1) / 2.0 - $mid) <= $spine_m8_skip_um * $dbu} {
        set near 1
      }
    }
    if {$near} {
      lappend m8_note "$net own strap"
      continue
    }
    set done 0
    for {set shift [expr {$m8_spacing / 2 + $m8_width / 2}]} {$shift <= $spine_m8_reach_um * $dbu && !$done} {incr shift $m8_step} {
      foreach direction [list $sign [expr {-$sign}]] {
        set y [snap_track M8 [expr {$mid + $direction * $shift}]]
        set strap [list $x0 [expr {$y - $m8_width / 2}] $x1 [expr {$y + $m8_width / 2}]]
        if {![spine_conflict M8 $net $strap $m8_spacing]} {
          odb::dbSBox_create [lindex [[$block findNet $net] getSWires] 0] $m8_layer {*}$strap STRIPE
          set up   [crossing_vias $net $strap M9 $via_m8_m9 $m8_width 0]
          set down [crossing_vias $net $strap M7 $via_m7_m8 [expr {round(0.544 * $dbu)}] 0]
          incr vias [expr {$up + $down}]
          lappend m8_note [format "%s at %.2f um, %d M9 and %d M7 vias" $net [expr {$y / double($dbu)}] $up $down]
          set done 1
          break
        }
      }
    }
    if {!$done} {
      lappend m8_note "$net none"
    }
  }
  # M7: where a rail's nearest M8 strap lies farther than spine_m8_skip_um
  # from the line, its current climbs the M7 straps all the way to it. Short
  # M7 straps every spine_m7_pitch_um between the grid's own join that
  # rail's M6 straps near the line to that M8 strap.
  set m7_layer [[ord::get_db_tech] findLayer M7]
  set m7_width [expr {round(0.544 * $dbu)}]
  foreach net {VDD VSS} {
    set nearest_m8 ""
    foreach strap [supply_boxes $net M8] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $sx1 >= $x1 && ($nearest_m8 eq "" || abs(($sy0 + $sy1) / 2.0 - $mid) < abs(([lindex $nearest_m8 1] + [lindex $nearest_m8 3]) / 2.0 - $mid))} {
        set nearest_m8 $strap
      }
    }
    if {$nearest_m8 eq "" || abs(([lindex $nearest_m8 1] + [lindex $nearest_m8 3]) / 2.0 - $mid) <= $spine_m8_skip_um * $dbu} {
      continue
    }
    # The stub spans the rail's M6 straps within 1.5 um of the line and the
    # M8 strap.
    set sy0 [lindex $nearest_m8 1]
    set sy1 [lindex $nearest_m8 3]
    foreach strap [supply_boxes $net M6] {
      lassign $strap bx0 by0 bx1 by1
      if {$bx0 <= $x0 + ($x1 - $x0) / 4 && $bx1 >= $x1 - ($x1 - $x0) / 4 && abs(($by0 + $by1) / 2.0 - $mid) <= 1.5 * $dbu} {
        set sy0 [expr {min($sy0, $by0)}]
        set sy1 [expr {max($sy1, $by1)}]
      }
    }
    set sy0 [expr {$sy0 - round(0.1 * $dbu)}]
    set sy1 [expr {$sy1 + round(0.1 * $dbu)}]
    set stubs 0
    set stub_vias 0
    for {set x [expr {$x0 + $m7_width}]} {$x <= $x1 - $m7_width} {incr x [expr {round($spine_m7_pitch_um * $dbu)}]} {
      set cx [snap_track M7 $x]
      set stub [list [expr {$cx - $m7_width / 2}] $sy0 [expr {$cx + $m7_width / 2}] $sy1]
      if {[spine_conflict M7 $net $stub $m7_width]} {
        continue
      }
      odb::dbSBox_create [lindex [[$block findNet $net] getSWires] 0] $m7_layer {*}$stub STRIPE
      incr stub_vias [crossing_vias $net $stub M6 $via_m6_m7 $m6_width 1]
      incr stub_vias [crossing_vias $net $stub M8 $via_m7_m8 $m8_width 1]
      incr stubs
    }
    incr vias $stub_vias
    lappend m8_note [format "%s M7 stubs to %.2f um: %d, %d vias" $net [expr {($sy0 + $sy1) / 2.0 / $dbu}] $stubs $stub_vias]
  }

  incr spine_count
  puts [format "pdn: %s spine at line %.3f um, M6 straps %s, farther rail %.3f um off, %d vias; M8: %s" [$inst getName] \
    [expr {$mid / $dbu}] [lmap {net y} $placed {format "%s %.3f" $net [expr {$y / double($dbu)}]}] \
    [expr {$best_score / $dbu}] $vias [join $m8_note {; }]]
}

# Staging macros: an M5 strap of each rail along the middle of the bars,
# VDD to the left and VSS to the right, with vias to every bar and to every
# M6 strap of the macro's grid that it crosses.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $synth_partition || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0  [expr {[$box yMin] + round(0.2 * $dbu)}]
  set y1  [expr {[$box yMax] - round(0.2 * $dbu)}]
  set bars [dict create]
  set mids {}
  foreach net {VDD VSS} {
    dict set bars $net [pin_boxes $inst $net M4]
    foreach bar [dict get $bars $net] {
      lappend mids [expr {([lindex $bar 0] + [lindex $bar 2]) / 2.0}]
    }
  }
  set mid [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set placed ""
  for {set shift 0} {$shift <= round(2.0 * $dbu) && $placed eq ""} {incr shift $m5_step} {
    foreach sign {1 -1} {
      set x [snap_track M5 [expr {$mid + $sign * $shift - $m5_pitch / 2.0}]]
      set straps [list VDD $x VSS [expr {$x + $m5_pitch}]]
      set clear 1
      foreach {net sx} $straps {
        set strap [list [expr {$sx - $m5_width / 2}] $y0 [expr {$sx + $m5_width / 2}] $y1]
        if {[spine_conflict M5 $net $strap [expr {$m5_pitch - $m5_width}]]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set placed $straps
        break
      }
    }
  }
  if {$placed eq ""} {
    error "no place for the M5 spine of [$inst getName] within 2 um of its middle"
  }
  set m5_layer [[ord::get_db_tech] findLayer M5]
  set vias 0
  foreach {net sx} $placed {
    set strap [list [expr {$sx - $m5_width / 2}] $y0 [expr {$sx + $m5_width / 2}] $y1]
    set swire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $m5_layer {*}$strap STRIPE
    foreach bar [dict get $bars $net] {
      lassign $bar bx0 by0 bx1 by1
      if {$bx0 <= [lindex $strap 0] && $bx1 >= [lindex $strap 2] && $by0 >= $y0 && $by1 <= $y1} {
        odb::dbSBox_create $swire $via_m4_m5 $sx [expr {($by0 + $by1) / 2}] STRIPE
        incr vias
      }
    }
    incr vias [crossing_vias $net $strap M6 $via_m5_m6 $m6_width 1]
  }
  incr spine_count
  puts [format "pdn: %s spine at x %.3f um, %d vias" [$inst getName] [expr {[lindex $placed 1] / double($dbu)}] $vias]
}
if {$spine_count != $synth_partition_count + 12} {
  error "spines on $spine_count blocks, [expr {$synth_partition_count + 12}] expected"
}

# -----------------------------------------------------------------------------
# Edge bands
# -----------------------------------------------------------------------------

# Between a core edge and the nearest bundle of the rail whose bumps stand
# farther from it, that rail had at most one M8 and one M9 strap, and the
# corner staging macros there read the tile's worst drop (route 14:
# u_bank_g0_b1_hi on VDD, u_bank_g1_b1_hi on VSS), on the M7 runs to the
# rail's first M8 strap and on the M8 and M9 runs from its last bump. Every
# gap of the strap pattern in such a band that holds a bump-width strap with
# band_strap_spacing_um on either side gets one strap of that rail, on M8 and
# on M9. The grid generator left out every strap in these gaps that stood
# less than about 1.5 um from its neighbours, which only straps of 0.6 um or
# less avoid, so they are drawn here like the spines' M8 straps. The rail's
# M8 and M9 straps are lengthened to cross them. They carry no bump.
set band_width   [expr {round($bump_strap_width_um * $dbu)}]
set band_spacing [expr {round($band_strap_spacing_um * $dbu)}]
set band_reach   [expr {[bump_bundle_span] / 2}]
set low_net      [expr {[lindex [dict get $bumps VSS] 0] > [lindex [dict get $bumps VDD] 0] ? "VSS" : "VDD"}]
set high_net     [expr {[lindex [dict get $bumps VDD] end] < [lindex [dict get $bumps VSS] end] ? "VDD" : "VSS"}]
set low_end      [expr {round(([lindex [dict get $bumps $low_net] 0] - $band_reach) * $dbu)}]
set high_start   [expr {round(([lindex [dict get $bumps $high_net] end] + $band_reach) * $dbu)}]

# Straps of a net on M8 or M9 that span most of the core, as
# {low high from to swire box}: low and high across the strap, from and to
# along it, in dbu
proc long_straps {net layer} {
  set block [ord::get_db_block]
  set horizontal [expr {$layer eq "M8"}]
  set core [$block getCoreArea]
  set span [expr {$horizontal ? [$core dx] : [$core dy]}]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$horizontal} {
        set strap [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      } else {
        set strap [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
      if {[lindex $strap 3] - [lindex $strap 2] > $span / 2} {
        lappend straps [concat $strap [list $swire $box]]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

# True if a box comes nearer than the spacing to a supply shape of the other
# rail on its layer
proc other_net_near {layer net candidate spacing} {
  lassign $candidate cx0 cy0 cx1 cy1
  foreach box [supply_boxes [expr {$net eq "VDD" ? "VSS" : "VDD"}] $layer] {
    lassign $box x0 y0 x1 y1
    if {$x0 < $cx1 + $spacing && $x1 > $cx0 - $spacing && $y0 < $cy1 + $spacing && $y1 > $cy0 - $spacing} {
      return 1
    }
  }
  return 0
}

proc strap_box {layer low high from to} {
  if {$layer eq "M8"} {
    return [list $from $low $to $high]
  }
  return [list $low $from $high $to]
}

# Band strap places, by layer
set core_edges [dict create M8 [list [$core yMin] [$core yMax]] M9 [list [$core xMin] [$core xMax]]]
set band_places [dict create M8 {} M9 {}]
foreach layer {M8 M9} {
  lassign [dict get $core_edges $layer] edge_low edge_high
  set spans [list [list $edge_low $edge_low] [list $edge_high $edge_high]]
  foreach net {VDD VSS} {
    foreach strap [long_straps $net $layer] {
      lappend spans [lrange $strap 0 1]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  foreach below [lrange $spans 0 end-1] above [lrange $spans 1 end] {
    set gap_low  [lindex $below 1]
    set gap_high [lindex $above 0]
    if {$gap_high - $gap_low < $band_width + 2 * $band_spacing} {
      continue
    }
    if {$gap_high <= $low_end} {
      set net $low_net
    } elseif {$gap_low >= $high_start} {
      set net $high_net
    } else {
      continue
    }
    set low [expr {($gap_low + $gap_high - $band_width) / 2}]
    dict lappend band_places $layer [list $net $low [expr {$low + $band_width}]]
  }
}

# The rail's straps on each layer are lengthened where they stop short of its
# band straps on the other layer, with vias where the added length crosses
# the rail's straps. Each band strap then runs as far as the rail's longest.
set other_layer [dict create M8 M9 M9 M8]
set lengthened  0
set band_vias   0
foreach layer {M8 M9} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set other      [dict get $other_layer $layer]
  foreach net {VDD VSS} {
    set ends {}
    foreach place [dict get $band_places $other] {
      if {[lindex $place 0] eq $net} {
        lappend ends {*}[lrange $place 1 2]
      }
    }
    if {[llength $ends] == 0} {
      continue
    }
    set from [tcl::mathfunc::min {*}$ends]
    set to   [tcl::mathfunc::max {*}$ends]
    foreach strap [long_straps $net $layer] {
      lassign $strap low high strap_from strap_to swire box
      set added {}
      if {$from < $strap_from} {
        lappend added [strap_box $layer $low $high $from $strap_from]
      }
      if {$to > $strap_to} {
        lappend added [strap_box $layer $low $high $strap_to $to]
      }
      if {[llength $added] == 0} {
        continue
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $tech_layer {*}[strap_box $layer $low $high [expr {min($from, $strap_from)}] [expr {max($to, $strap_to)}]] $type
      foreach piece $added {
        if {[other_net_near $layer $net $piece $band_spacing]} {
          error [format "%s %s strap at %.3f um lengthened within %.1f um of another supply shape" \
            $layer $net [expr {($low + $high) / 2.0 / $dbu}] $band_strap_spacing_um]
        }
        incr band_vias [crossing_vias $net $piece $other $via_m8_m9 $band_width [expr {$layer eq "M9"}]]
      }
      incr lengthened
    }
  }
}

set band_extent [dict create]
foreach layer {M8 M9} {
  foreach net {VDD VSS} {
    set ends {}
    foreach strap [long_straps $net $layer] {
      lappend ends {*}[lrange $strap 2 3]
    }
    dict set band_extent $layer $net [list [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
  }
}

# M9 band straps first, with vias to the rail's M8 straps; then the M8 band
# straps, with vias to the rail's M7 and M9 straps, the M9 band straps among
# them.
set band_count 0
foreach layer {M9 M8} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach place [dict get $band_places $layer] {
    lassign $place net low high
    lassign [dict get $band_extent $layer $net] from to
    set strap [strap_box $layer $low $high $from $to]
    if {[spine_conflict $layer $net $strap $band_spacing]} {
      error [format "%s band strap of %s at %.3f um within %.1f um of another supply shape" \
        $layer $net [expr {($low + $high) / 2.0 / $dbu}] $band_strap_spacing_um]
    }
    odb::dbSBox_create [lindex [[$block findNet $net] getSWires] 0] $tech_layer {*}$strap STRIPE
    if {$layer eq "M9"} {
      set vias [crossing_vias $net $strap M8 $via_m8_m9 $band_width 1]
    } else {
      set vias [crossing_vias $net $strap M9 $via_m8_m9 $band_width 0]
      incr vias [crossing_vias $net $strap M7 $via_m7_m8 [expr {round(0.544 * $dbu)}] 0]
    }
    incr band_vias $vias
    incr band_count
    puts [format "pdn: %s band strap of %s at %.3f um, %.2f to %.2f um, %d vias" $layer $net \
      [expr {($low + $high) / 2.0 / $dbu}] [expr {$from / double($dbu)}] [expr {$to / double($dbu)}] $vias]
  }
}
if {$band_count == 0} {
  error "no edge band strap drawn"
}
puts "pdn: $band_count edge band straps, $lengthened straps lengthened to them, $band_vias vias"

# -----------------------------------------------------------------------------
# Staging macro M7 straps
# -----------------------------------------------------------------------------

# A staging macro's current climbs from its M6 straps to the M7 straps, of
# which the core grid puts one of each rail every 10.8 um, two over a macro,
# and runs along them to the rail's nearest M8 strap. An M7 strap of each
# rail halfway between the rail's core straps over each macro halves that
# run. It spans the macro and its halo, and reaches on to the rail's nearest
# M8 strap beyond either edge within sram_m7_reach_um, but never into a
# partition's halo, with vias to the rail's M6 and M8 straps that it crosses.
# A macro grid on M7 cut the core straps at every macro, so these are drawn
# here.
set m7_strap_width  [expr {round([dict get $m7_strap width] * $dbu)}]
set m7_strap_space  [expr {round([dict get $m7_strap spacing] * $dbu)}]
set m7_half_pitch   [expr {round([dict get $m7_strap pitch] * $dbu / 2)}]
set sram_m7_reach   [expr {round($sram_m7_reach_um * $dbu)}]
set macro_halo      [expr {round($macro_halo_um * $dbu)}]
set sram_m7_count   0
set sram_m7_length  0
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $synth_partition} {
    set box [$inst getBBox]
    set halo [expr {round($partition_halo_um * $dbu)}]
    lappend partition_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# Macros stacked in one column, such as u_bank_g0_b2_lo and _hi, take one
# set of straps along the column.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box  [$inst getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [$inst getName]]]
  set merged {}
  foreach column $columns {
    lassign $column cx0 cy0 cx1 cy1 names
    if {$cx0 == [lindex $area 0] && $cx1 == [lindex $area 2] &&
        $cy0 <= [lindex $area 3] + 2 * $macro_halo && $cy1 >= [lindex $area 1] - 2 * $macro_halo} {
      set area [list $cx0 [expr {min($cy0, [lindex $area 1])}] $cx1 [expr {max($cy1, [lindex $area 3])}] \
        [concat $names [lindex $area 4]]]
    } else {
      lappend merged $column
    }
  }
  set columns [concat $merged [list $area]]
}

# Shapes that a strap crosses from side to side, as crossing_vias counts them
proc crossing_count {net strap layer min_width} {
  lassign $strap sx0 sy0 sx1 sy1
  set count 0
  foreach box [supply_boxes $net $layer] {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 >= $min_width && $x0 <= $sx0 && $x1 >= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
      incr count
    }
  }
  return $count
}

set grid_m7 [dict create VDD [supply_boxes VDD M7] VSS [supply_boxes VSS M7]]
foreach column $columns {
  lassign $column x_min y_min x_max y_max names
  set y0  [expr {max($y_min - $macro_halo, [$core yMin])}]
  set y1  [expr {min($y_max + $macro_halo, [$core yMax])}]
  set straps 0
  foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set core_straps {}
    foreach strap [dict get $grid_m7 $net] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 - $sx0 == $m7_strap_width && min($sy1, $y_max) - max($sy0, $y_min) > ($y_max - $y_min) / 2} {
        lappend core_straps [expr {($sx0 + $sx1) / 2}]
      }
    }
    set low  $y0
    set high $y1
    foreach strap [supply_boxes $net M8] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy1 - $sy0 < $band_width || $sx0 > $x_min || $sx1 < $x_max} {
        continue
      }
      if {$sy1 < $y0 && $sy0 >= $y0 - $sram_m7_reach} {
        set low [expr {min($low, $sy0)}]
      }
      if {$sy0 > $y1 && $sy1 <= $y1 + $sram_m7_reach} {
        set high [expr {max($high, $sy1)}]
      }
    }
    foreach partition $partition_boxes {
      lassign $partition px0 py0 px1 py1
      if {$px0 < $x_max && $px1 > $x_min} {
        if {$py1 <= $y_min} {
          set low [expr {max($low, $py1)}]
        } elseif {$py0 >= $y_max} {
          set high [expr {min($high, $py0)}]
        }
      }
    }
    set places {}
    foreach centre $core_straps {
      lappend places [expr {$centre - $m7_half_pitch}] [expr {$centre + $m7_half_pitch}]
    }
    foreach x [lsort -integer -unique $places] {
      if {$x - $m7_strap_width / 2 < $x_min || $x + $m7_strap_width / 2 > $x_max} {
        continue
      }
      set strap [list [expr {$x - $m7_strap_width / 2}] $low [expr {$x + $m7_strap_width / 2}] $high]
      if {[spine_conflict M7 $net $strap $m7_strap_space] || [crossing_count $net $strap M6 $m6_width] == 0 ||
          [crossing_count $net $strap M8 $band_width] == 0} {
        continue
      }
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] {*}$strap STRIPE
      set down [crossing_vias $net $strap M6 $via_m6_m7 $m6_width 1]
      set up   [crossing_vias $net $strap M8 $via_m7_m8 $band_width 1]
      incr straps
      incr sram_m7_length [expr {$high - $low}]
      puts [format "pdn: %s %s M7 strap at x %.3f um, y %.2f to %.2f um, %d M6 and %d M8 vias" [join $names ", "] $net \
        [expr {$x / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $down $up]
    }
  }
  if {$straps == 0} {
    error "no M7 strap over [join $names {, }]"
  }
  incr sram_m7_count $straps
}
puts [format "pdn: %d M7 straps over the staging macros, %.1f um in all" $sram_m7_count [expr {$sram_m7_length / double($dbu)}]]

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# The bump feed points are the crossings of a rail's M8 and M9 straps under
# its bumps, the bundle's straps crossing each other. Each becomes a supply
# pin of the tile on M9, the size of the crossing. The straps must lie where
# the bump array puts them, or the sign-off power sources written from it
# miss the grid. The gap straps lie outside the bundles and are skipped.
proc strap_centres {net layer vertical} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$vertical} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Strap centres that lie within a bump's bundle
proc bundle_straps {centres bumps} {
  set reach   [expr {[bump_bundle_span] / 2}]
  set bundled {}
  foreach centre $centres {
    foreach bump $bumps {
      if {abs($centre - $bump) <= $reach} {
        lappend bundled $centre
        break
      }
    }
  }
  return $bundled
}

set m9   [[ord::get_db_tech] findLayer M9]
set half [expr {round($bump_strap_width_um * $dbu / 2)}]
foreach {net type} {VDD POWER VSS GROUND} {
  set xs [bundle_straps [strap_centres $net M9 1] [dict get $bumps $net]]
  set ys [bundle_straps [strap_centres $net M8 0] [dict get $bumps $net]]
  set expected [bump_strap_centres $bumps $net]
  foreach {layer centres} [list M9 $xs M8 $ys] {
    if {[llength $centres] != [llength $expected]} {
      error "$net has [llength $centres] $layer straps, [llength $expected] expected"
    }
    foreach centre $centres bump $expected {
      if {abs($centre - $bump) > 0.0015} {
        error [format "%s %s strap at %.3f um, the bump array has %.3f um" $net $layer $centre $bump]
      }
    }
  }

  set supply [$block findNet $net]
  set bterm  [odb::dbBTerm_create $supply $net]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach y $ys {
    foreach x $xs {
      set bpin [odb::dbBPin_create $bterm]
      set cx   [expr {round($x * $dbu)}]
      set cy   [expr {round($y * $dbu)}]
      odb::dbBox_create $bpin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
      $bpin setPlacementStatus FIRM
    }
  }
  puts [format "pdn: %s bumps, %d x %d, %d straps a bundle, %d pins, straps x %.3f to %.3f um, y %.3f to %.3f um" \
    $net $bump_count $bump_count $bump_bundle_straps [expr {[llength $xs] * [llength $ys]}] \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $results/reports/3_pdn_VDD.rpt
check_power_grid -net VSS -error_file $results/reports/3_pdn_VSS.rpt

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Every partition and macro must be joined to both rails by vias, not only
# named on the net.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach net {VDD VSS} {
    set box   [$inst getBBox]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      error "[$inst getName] has no $net via from the grid"
    }
  }
}

report_stage 3_pdn
write_db $results/3_pdn.odb
