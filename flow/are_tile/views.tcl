# =============================================================================
# views.tcl -- are_tile abstract and timing view, one corner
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
read_liberty -corner $corner $partition_views/${synth_partition}_$corner.lib

# -----------------------------------------------------------------------------
# Database and parasitics
# -----------------------------------------------------------------------------

# Views come from the routed tile. Views of the placed tile (VIEW_STAGE=4_place)
# carry placement estimates and ideal clocks, for early integration only.
set stage $::env(VIEW_STAGE)
if {$stage ni {8_final 4_place}} {
  error "view stage $stage is neither 8_final nor 4_place"
}
set database $results/$stage.odb
set spef     $results/8_final.spef
foreach file [expr {$stage eq "8_final" ? [list $database $spef] : [list $database]}] {
  if {![file exists $file]} {
    error "$file is missing: the $stage views need the built tile"
  }
}
read_db $database

# The SDC leaves out set_driving_cell while writing_views is set, because
# write_timing_model would add the clock driver's delay to every arc.
set ::writing_views 1
if {$stage eq "8_final"} {
  # The SDC times the ports from the registers' mean arrival, so the final
  # stage's SPEF is read ahead of it, and again after it so that the wire
  # models take the SDC's loads.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $spef
  report_parasitic_annotation
} else {
  source flow/common/estimates.tcl
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  read_sdc $::env(SDC)
  estimate_parasitics -placement

  # Before the tree is built, one clock gate drives a whole register bank,
  # and the model would take its delay as the insertion of every register.
  # The gates are set to zero delay, as in the partition's placement view.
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
