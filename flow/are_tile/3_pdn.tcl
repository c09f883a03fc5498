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
# straps take their place. M6 and M7 pass over the partitions and the macros.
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

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The staging macros' supply pins are M4 bars across the macro. The core M5
# straps pass over them and take vias down to every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [lrepeat 4 $pdn_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

# The partitions' supply pins are their M5 straps. The core M6 straps cross
# them and take vias down.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $synth_partition \
  -halo [lrepeat 4 $pdn_halo_um]
add_pdn_connect -grid partition -layers {M5 M6}

pdngen
file mkdir $results/reports

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# The bump feed points are the crossings of a rail's M8 and M9 straps under
# its bumps, the bundle's straps crossing each other. Each becomes a supply
# pin of the tile on M9, the size of the crossing. The straps must lie where
# the bump array puts them, or the sign-off power sources written from it
# miss the grid.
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

set m9   [[ord::get_db_tech] findLayer M9]
set half [expr {round($bump_strap_width_um * $dbu / 2)}]
foreach {net type} {VDD POWER VSS GROUND} {
  set xs [strap_centres $net M9 1]
  set ys [strap_centres $net M8 0]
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
