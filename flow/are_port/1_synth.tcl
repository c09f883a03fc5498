# =============================================================================
# 1_synth.tcl -- are_port synthesis
# =============================================================================

yosys -import
source flow/common/platform.tcl
source flow/$design/settings.tcl
file mkdir $results/reports

# -----------------------------------------------------------------------------
# Libraries and memory set
# -----------------------------------------------------------------------------

set setup_libs {}
foreach vt $vt_list {
  lappend setup_libs [dict get $liberty SS $vt]
}
set flop_lib [dict get $liberty SS [lindex $vt_list 0]]

# Every flavour is read, since the clock gate wrapper instantiates an RVT cell.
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

read_slang --top $synth_top --ignore-assertions {*}$sources
hierarchy -check -top $synth_top

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Clock gates stay as instantiated
setattr -set keep 1 t:ICG*

synth -flatten -top $synth_top -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt_clean -purge

# Register cells take the name of the bit they drive, so the netlist, the
# databases and the scan chains name a flop as the RTL does.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

if {$synth_adder_map} {
  extract_fa
  techmap -map $kit/yoSys/cells_adders_[dict get $vt_tags [lindex $vt_list 0]].v
  techmap
  opt -fast -purge
}

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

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

check -assert -mapped
tee -o $results/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
