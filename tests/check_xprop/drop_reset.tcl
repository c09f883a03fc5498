# =============================================================================
# drop_reset.tcl -- reset check on RTL missing one control reset
# =============================================================================

set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/tests/check_xprop"}]

# -----------------------------------------------------------------------------
# Faulty copy
# -----------------------------------------------------------------------------

# The command-channel ready loses its reset, so it is unknown for the whole
# core reset and must be reported.
set victim  are_tm_in.sv
set removed "      tm_in_cmd_ready <= 1'b0;"

file delete -force $work
file mkdir $work/rtl
foreach file [glob rtl/*.sv] {
  file copy $file $work/rtl
}

set source [open $work/rtl/$victim]
set lines  [split [read $source] \n]
close $source
set hits [lsearch -all -exact $lines $removed]
if {[llength $hits] != 1} {
  puts "NOT RUN check_xprop test: [llength $hits] lines of $victim match the reset to be removed"
  exit 2
}
set target [open $work/rtl/$victim w]
puts -nonewline $target [join [lreplace $lines [lindex $hits 0] [lindex $hits 0]] \n]
close $target

# -----------------------------------------------------------------------------
# Check on the copy
# -----------------------------------------------------------------------------

set ::env(RTL_DIR) $work/rtl
set ::env(WORK)    $work/sim
set status [catch {exec tclsh scripts/check_xprop.tcl} output options]
set code   [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
puts [regsub {\nchild process exited abnormally$} $output ""]

if {$code == 1 && [regexp -line {^UNKNOWN cycle \d+ tm_in_cmd_ready } $output] && [regexp -line {^FAIL xprop } $output]} {
  puts "check_xprop test: the copy without the tm_in_cmd_ready reset fails, as it must"
  exit 0
}
puts "check_xprop test: the copy without the tm_in_cmd_ready reset did not fail as expected (exit $code)"
exit 1
