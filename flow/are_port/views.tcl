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
# routed, so that the top can be placed early. A view from the partition's
# tree stage (VIEW_STAGE=5_cts, by hand only) lets the top's tree start
# while the partition routes; it times the built tree on placement
# parasitics.
set stage $::env(VIEW_STAGE)
if {$stage ni {8_final 5_cts 4_place}} {
  error "view stage $stage is neither 8_final, 5_cts nor 4_place"
}
read_db $results/$stage.odb

# The SDC leaves out set_driving_cell while writing_views is set, because
# write_timing_model would add the clock driver's delay to every arc.
set ::writing_views 1
if {$stage eq "8_final"} {
  # The timer sees only parasitics read from SPEF: extract_parasitics alone
  # leaves every wire at zero, and the views then carried pin loads only.
  # The SDC times the registers' mean arrival, so the SPEF is read ahead of
  # it, and again after it so that the wire models take the SDC's loads.
  read_spef $results/8_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $results/8_final.spef
  report_parasitic_annotation
} elseif {$stage eq "5_cts"} {
  # As from SPEF, the wires are estimated ahead of the SDC's mean arrival.
  source flow/common/estimates.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  estimate_parasitics -placement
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

# Clock insertion of the partition's registers and macros from its clock
# pin, for the top's tree, which reaches the pin that much ahead of the top's
# mean register arrival. It is read here without the clock port's driving
# cell, as the top's own feed buffer drives the pin: the partition's own
# sign-off, whose SDC drives every input from a BUFx4, reads its insertion
# about 10 ps later at SS. Arrivals carry the SDC's late derate, as the top's
# own do. The placement view has ideal clocks and writes zeros.
set clock_pins [all_registers -clock clk_core -clock_pins]
if {[llength $clock_pins] == 0} {
  error "no register clock pins on clk_core"
}
set arrivals {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no arrival at [get_full_name $pin]"
  }
  lappend arrivals $arrival
}
set insertion_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set channel [open $views/${design}_$corner.clock w]
puts $channel "# Clock insertion of $design at $corner from its clk pin, late arrivals in ps (views.tcl)"
puts $channel [format "sinks %d" [llength $arrivals]]
puts $channel [format "min %.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $channel [format "mean %.1f" $insertion_mean]
puts $channel [format "max %.1f" [tcl::mathfunc::max {*}$arrivals]]
close $channel
puts [format "views: %s insertion %.1f to %.1f ps, mean %.1f ps over %d sinks" $corner \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $insertion_mean [llength $arrivals]]

# The abstract is the same at every corner and is written once.
if {$corner eq $abstract_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
