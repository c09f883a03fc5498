# =============================================================================
# padding.tcl -- are_port placement padding for the stages after placement
# =============================================================================

# Padding is a setting of the session, not of the database, so every stage
# that legalizes sets it again before it does.
#
# The link inputs' hold cells stand under the top-edge link pin strip. Route
# 11 legalized 206 of them with 98 port buffers into 56 um2 there (75% of the
# area) and its router kept 14 violations after 20 passes; with the global
# padding of one site route 12 held 109 of them at 65% and kept 3, all on M4
# beside the VSS and VDD via stacks of one M5 strap (tile_route12 run
# record). Hold cells within link_band_um of the top edge therefore get
# link_hold_pad_sites on each side, which the legalizer keeps free.
proc set_stage_padding {} {
  global place_pad_left place_pad_right link_band_um link_hold_pad_sites
  set_placement_padding -global -left $place_pad_left -right $place_pad_right

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set band  [expr {[[$block getDieArea] yMax] - round($link_band_um * $dbu)}]
  set padded {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] >= $band} {
        lappend padded [$inst getName]
      }
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] \
      -left $link_hold_pad_sites -right $link_hold_pad_sites
  }
  puts "padding: $place_pad_left and $place_pad_right sites, [llength $padded] hold cells within $link_band_um um of the link edge at $link_hold_pad_sites"
  return [llength $padded]
}
