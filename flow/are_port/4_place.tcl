# =============================================================================
# 4_place.tcl -- are_port placement and electrical repair
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl

read_db $results/3_pdn.odb
source flow/common/estimates.tcl
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The buffers that ABC put in without wires are taken out, and repair_design
# puts in what the placed wires need.
remove_buffers

set_placement_padding -global -left $place_pad_left -right $place_pad_right

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, and repair_design leaves a net
# under case analysis alone. The flow frees it, so that its fanout to every
# clock gate and scan mux is buffered and shift paths are repaired later.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage 4_place
write_db $results/4_place.odb

# Congestion estimate only, after the database is written.
tee -file $results/reports/4_place_congestion.rpt -quiet {
  global_route -allow_congestion -verbose -congestion_report_file $results/reports/4_place_congestion_markers.rpt
}

save_image -resolution $image_resolution_um \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $results/reports/4_place.png
