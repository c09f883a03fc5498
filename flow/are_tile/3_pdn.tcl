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
