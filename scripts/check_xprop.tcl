# =============================================================================
# check_xprop.tcl -- four-state reset simulation of are_tile
# =============================================================================

set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set work    [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks/xprop"}]

proc cannot_run {reason} {
  puts "NOT RUN xprop: $reason"
  exit 2
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    cannot_run "$tool not found"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  cannot_run "FLOW_HOME is not set"
}

# The kit's sequential models hold the ICG cell behind are_clock_gate.
set kit_model $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
set bench     scripts/are_tile_xprop_tb.sv
set memory    tb/fakeram_256x64.v
foreach file [list $kit_model $bench $memory $rtl_dir/are_pkg.sv $rtl_dir/are_tile.sv] {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
}

set sources [list $rtl_dir/are_pkg.sv $bench]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ne "are_pkg.sv"} {
    lappend sources $file
  }
}
lappend sources $memory $kit_model

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

file mkdir $work
set image $work/are_tile_xprop.vvp
file delete -force $image

set status [catch {exec iverilog -g2012 -o $image -s are_tile_xprop_tb {*}$sources >& $work/compile.log}]
set log [open $work/compile.log]
set compile_lines [split [string trimright [read $log]] \n]
close $log

# Icarus reports these and simulates correctly: a process sensitive to a
# whole vector, the kit's edge-sensitive ifnone paths and assertions in
# always_ff. Any other message is a limitation or an error and stops the run.
set known {
  {sorry: constant selects in always_\* processes are not fully supported}
  {sorry: ifnone with an edge-sensitive path is not supported}
  {warning: System task \(\$error\) cannot be synthesized in an always_ff process}
}
set unknown {}
foreach line $compile_lines {
  if {$line eq ""} {
    continue
  }
  set matched 0
  foreach pattern $known {
    if {[regexp $pattern $line]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    lappend unknown $line
  }
}
if {$status || ![file exists $image] || [llength $unknown] > 0} {
  foreach line [lrange $unknown 0 19] {
    puts "  $line"
  }
  cannot_run "iverilog stopped or reported [llength $unknown] unexpected lines, see $work/compile.log"
}

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------

set status [catch {exec vvp -n $image >& $work/simulate.log}]
set log [open $work/simulate.log]
set sim_lines [split [string trimright [read $log]] \n]
close $log
if {$status} {
  cannot_run "vvp exited with an error, see $work/simulate.log"
}

set result   ""
set unknowns {}
foreach line $sim_lines {
  if {[regexp {^RESULT (PASS|FAIL) } $line]} {
    set result $line
  } elseif {[regexp {^UNKNOWN cycle \d+ \S+ [01xz]+$} $line]} {
    lappend unknowns $line
  } elseif {[regexp {^RELEASE cycle \d+$} $line]} {
    continue
  } elseif {[regexp {: \$finish called at} $line]} {
    continue
  } else {
    cannot_run "unparsed simulation line: $line"
  }
}
if {$result eq ""} {
  cannot_run "the simulation gave no result, see $work/simulate.log"
}

foreach line $unknowns {
  puts $line
}
puts [regsub {^RESULT (PASS|FAIL) } $result {\1 xprop }]
exit [expr {[string match "RESULT PASS*" $result] ? 0 : 1}]
