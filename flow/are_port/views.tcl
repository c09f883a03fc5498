# =============================================================================
# views.tcl -- are_port abstract and timing view, one corner
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl

# A session with several corners gives every view the slow clock-to-output,
# so each corner's view is written in a run of its own.
set corner $::env(CORNER)
if {![dict exists $liberty $corner]} {
  error "corner $corner is not one of [dict keys $liberty]"
}
set abstract_corner SS
set corners [list $corner]

source flow/common/libraries.tcl

# Views come from the routed partition, or from the placed one until it is
# routed, so that the top can be placed early.
set stage $::env(VIEW_STAGE)
if {$stage ni {8_final 4_place}} {
  error "view stage $stage is neither 8_final nor 4_place"
}
read_db $results/$stage.odb

# The SDC leaves out set_driving_cell while writing_views is set, because
# write_timing_model would add the clock driver's delay to every arc.
set ::writing_views 1
if {$stage eq "8_final"} {
  # The clock is propagated through the routed tree
  extract_parasitics -ext_model_file $kit/$extraction_rules
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  source flow/common/estimates.tcl
  read_sdc $::env(SDC)
  estimate_parasitics -placement

  # Before the clock tree is built, one clock gate drives a whole register
  # bank, and the model would take that delay as the insertion of every
  # register. Under ideal clocks the top subtracts the insertion from every
  # output arc, so a placement view carries no clock gate delay and a zero
  # insertion, as the partition's own placement timing does.
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    sta::set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0
  }
}
puts "views: $corner view from $stage.odb"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set views $results/views
file mkdir $views

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The abstract is the same at every corner and is written once.
if {$corner eq $abstract_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
