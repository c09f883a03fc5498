# =============================================================================
# bumps.tcl -- bump array of the tile from its die size
# =============================================================================

# Each rail has a square array of bumps at bump_pitch_um. VSS sits half a
# pitch from VDD in both directions, and the whole pattern is centred on the
# die. The count is the largest whose pattern, strap bundles included, fits
# in the core. The grid repeats its straps over the whole core, so with fewer
# bumps it would add a strap of one rail beyond the array. The result holds
# the count and, for each rail, the bump centres along one axis, which are
# the same in x and y.
proc bump_bundle_span {} {
  global bump_strap_width_um bump_bundle_straps bump_bundle_pitch_um
  return [expr {($bump_bundle_straps - 1) * $bump_bundle_pitch_um + $bump_strap_width_um}]
}

# Offsets of a bundle's strap centres from its bump's centre, in um
proc bump_bundle_offsets {} {
  global bump_bundle_straps bump_bundle_pitch_um
  set offsets {}
  for {set i 0} {$i < $bump_bundle_straps} {incr i} {
    lappend offsets [expr {($i - ($bump_bundle_straps - 1) / 2.0) * $bump_bundle_pitch_um}]
  }
  return $offsets
}

proc bump_array {die_side core_low} {
  global bump_pitch_um
  set core_side [expr {$die_side - 2 * $core_low}]
  set count [expr {int(($core_side - $bump_pitch_um / 2 - [bump_bundle_span]) / $bump_pitch_um) + 1}]
  set first [expr {$die_side / 2 - ($count - 1) * $bump_pitch_um / 2 - $bump_pitch_um / 4}]
  set array [dict create count $count]
  foreach {net shift} {VDD 0 VSS 0.5} {
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
      lappend centres [expr {round(($first + ($i + $shift) * $bump_pitch_um) * 1000) / 1000.0}]
    }
    dict set array $net $centres
  }
  return $array
}

# Strap centres of a rail's bundles along one axis, sorted, in um
proc bump_strap_centres {array net} {
  set centres {}
  foreach bump [dict get $array $net] {
    foreach offset [bump_bundle_offsets] {
      lappend centres [expr {round(($bump + $offset) * 1000) / 1000.0}]
    }
  }
  return [lsort -real $centres]
}
