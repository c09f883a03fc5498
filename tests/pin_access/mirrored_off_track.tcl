# =============================================================================
# mirrored_off_track.tcl -- the floorplan's pin-access check on a bad copy
# =============================================================================
#
# Reads the top's floorplan and moves each copy mirrored in x (MY, R180) by
# 6 nm, which puts its M3 pins off track (with the kit's track grid, the
# floorplan once placed them so to put their M5 pins on track). The
# floorplan stage's pin-access check must then stop with DRT-0073; the
# copies as placed must pass it. The test exits non-zero unless both hold.

set results   build/are_tile
set odb       $results/2_floorplan.odb
if {![file exists $odb]} {
  puts "pin access test: NOT RUN, $odb is missing"
  exit 1
}

# One run of the check in a child session: the placed copies, or the copies
# moved by the offsets given (instance and nm).
proc access_check {label moves} {
  global odb
  set script [file join [pwd] build/tests/pin_access/$label.tcl]
  file mkdir [file dirname $script]
  set f [open $script w]
  puts $f "read_db $odb"
  puts $f {set block [ord::get_db_block]}
  puts $f {foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst } }}
  foreach {name nm} $moves {
    puts $f "set inst \[\$block findInst $name\]"
    puts $f {lassign [$inst getLocation] x y}
    puts $f {$inst setPlacementStatus PLACED}
    puts $f "\$inst setLocation \[expr {\$x + $nm}\] \$y"
    puts $f {$inst setPlacementStatus FIRM}
  }
  puts $f {set_routing_layers -signal M2-M7}
  puts $f {pin_access -verbose 1}
  close $f
  set log [file rootname $script].log
  set status [catch {exec openroad -exit -no_init -threads 4 $script >& $log}]
  set text [read [set g [open $log]]]
  close $g
  set misses [regexp -all {No access point for} $text]
  set complete [regexp {Complete pin access} $text]
  puts [format "pin access test: %-8s exit %d, %d pins without access, %s" $label $status $misses \
    [expr {$complete ? "complete" : "not complete"}]]
  return [list $status $misses $complete]
}

# The bad copies stand 6 nm off the M3 grid (pitch 36 nm), in opposite
# directions for the two mirrored copies.
lassign [access_check placed {}] good_status good_misses good_complete
lassign [access_check bad {u_port_w -6 u_port_s 6}] bad_status bad_misses bad_complete

set ok 1
if {$good_status != 0 || $good_misses != 0 || !$good_complete} {
  puts "pin access test: FAIL, the placed copies do not pass"
  set ok 0
}
if {$bad_status == 0 || $bad_misses == 0} {
  puts "pin access test: FAIL, the off-track copies pass"
  set ok 0
}
if {$ok} {
  puts "pin access test: PASS, the check passes the placed copies and stops on the off-track ones"
  exit 0
}
exit 1
