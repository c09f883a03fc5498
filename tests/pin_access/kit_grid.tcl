# =============================================================================
# kit_grid.tcl -- the top floorplan's track alignment on the kit's grid
# =============================================================================
#
# Runs the top's floorplan stage with the kit's track grid (KIT_TRACKS=1),
# whose M3 and M5 offsets differ by 3 nm, against the partition built on the
# level grid, whose offsets differ by 6 nm. No origin of a copy then puts both
# its M3 and M5 pins on the top's tracks, and the stage must stop with its
# alignment error before it writes anything. The stage's write_db is
# replaced by an exit, so a stage that wrongly passes leaves the build as it
# was. The test exits non-zero unless the stage stops there.

set work build/tests/pin_access
file mkdir $work
set wrapper [file join [pwd] $work/kit_grid_floorplan.tcl]
set log     [file join [pwd] $work/kit_grid_floorplan.log]
set f [open $wrapper w]
puts $f {rename write_db kit_grid_write_db}
puts $f {proc write_db {args} { puts "kit grid test: the stage reached write_db"; exit 3 }}
puts $f {source flow/are_tile/2_floorplan.tcl}
close $f

set status [catch {exec env KIT_TRACKS=1 DESIGN=are_tile SDC=constraints/are_tile.func.sdc \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 $wrapper >& $log}]
set g [open $log]
set text [read $g]
close $g

if {![regexp {no origin puts the M3 and M5 pins of a (\S+) copy on track} $text -> orientation]} {
  puts "kit grid test: FAIL, the floorplan did not stop on the alignment (exit $status, log $log)"
  exit 1
}
if {$status == 0 || [regexp {reached write_db} $text]} {
  puts "kit grid test: FAIL, the floorplan went on past the alignment (log $log)"
  exit 1
}
puts "kit grid test: PASS, with the kit's grid the floorplan stops on the $orientation copy's alignment"
exit 0
