# =============================================================================
# 1_synth.tcl -- are_tile synthesis, partitions as black boxes
# =============================================================================

yosys -import
source flow/common/platform.tcl
source flow/$design/settings.tcl

# -----------------------------------------------------------------------------
# Libraries and memory set
# -----------------------------------------------------------------------------

set setup_libs {}
foreach vt $vt_list {
  lappend setup_libs [dict get $liberty SS $vt]
}
set flop_lib [dict get $liberty SS [lindex $vt_list 0]]

foreach {vt tag} $vt_tags {
  read_liberty -lib [dict get $liberty SS $vt]
}
foreach lib $memory_libs {
  read_liberty -lib $lib
}

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

set package  rtl/are_pkg.sv
set units    [lsort [glob rtl/*.sv]]
set sources  [concat $package [lsearch -all -inline -exact -not $units $package]]

# The hardened partition keeps its ports only. Its netlist and views come from
# its own flow.
read_slang --top $synth_top --ignore-assertions --blackboxed-module $synth_partition {*}$sources
hierarchy -check -top $synth_top

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

setattr -set keep 1 t:ICG*
synth -flatten -top $synth_top -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt_clean -purge

splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

file mkdir $results
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell $synth_abc_driver"
puts $constraints "set_load $synth_abc_load_ff"
close $constraints

set liberty_args {}
foreach lib $setup_libs {
  lappend liberty_args -liberty $lib
}

abc -D $synth_abc_target_ps -constr $results/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge

# -----------------------------------------------------------------------------
# Checks and netlist
# -----------------------------------------------------------------------------

foreach lib $memory_libs {
  lappend liberty_args -liberty $lib
}

# A partition that was elaborated would have been flattened away here.
select -assert-count $synth_partition_count t:$synth_partition

check -assert -mapped
file mkdir $results/reports
tee -o $results/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
