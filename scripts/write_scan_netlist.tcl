# =============================================================================
# write_scan_netlist.tcl -- partition netlist for the scan shift simulation
# =============================================================================

set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/are_port/4_place.odb"}]
set netlist  [expr {[info exists ::env(SCAN_NETLIST)] ? $::env(SCAN_NETLIST) : "build/checks/scan/are_port_4_place.v"}]

if {![file exists $database]} {
  puts "NOT RUN scan: $database not found"
  exit 2
}
read_db $database

# Taps, fill and decaps have no function and no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    lappend physical $master
  }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "scan: $netlist written from $database without [join $physical {, }]"
