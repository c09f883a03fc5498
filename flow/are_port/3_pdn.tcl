# =============================================================================
# 3_pdn.tcl -- are_port power grid up to M5
# =============================================================================

source flow/common/platform.tcl
source flow/$design/settings.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl

read_db $results/2_floorplan.odb
source flow/common/estimates.tcl
read_sdc $::env(SDC)

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top joins them from its
# own M6 straps, so the grid stops at M5 and needs no ring.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $strap_layer \
  -width   $strap_width_um \
  -spacing $strap_spacing_um \
  -pitch   $strap_pitch_um \
  -offset  $strap_offset_um \
  -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# -----------------------------------------------------------------------------
# Partial bank
# -----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. The core straps
# pass over it on M5 and take vias down to every bar.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $results/reports/3_pdn_VDD.rpt
check_power_grid -net VSS -error_file $results/reports/3_pdn_VSS.rpt

foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

report_stage 3_pdn
write_db $results/3_pdn.odb
