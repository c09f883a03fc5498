# =============================================================================
# report.tcl -- stage report: cells, area, timing
# =============================================================================

proc report_stage {stage} {
  global results
  file mkdir $results/reports
  set file $results/reports/$stage.rpt

  # Cell counts
  set counts [dict create total 0 flops 0 clock_gates 0 macros 0 taps 0 buffers 0 LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    switch -glob $name {
      DFF*  - SDF* { dict incr counts flops }
      ICG*         { dict incr counts clock_gates }
      BUF*  - HB*  { dict incr counts buffers }
    }
    switch -glob $name {
      *_75t_L  { dict incr counts LVT }
      *_75t_R  { dict incr counts RVT }
      *_75t_SL { dict incr counts SLVT }
    }
  }
  set slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]

  set channel [open $file w]
  puts $channel "stage $stage"
  dict for {key value} $counts {
    puts $channel [format "%-12s %8d" $key $value]
  }
  puts $channel [format "%-12s %8.1f" slvt_pct $slvt_pct]
  close $channel

  # Area and timing, setup worst at SS and hold worst at FF
  tee -file $file -append -quiet {report_design_area}
  tee -file $file -append -quiet {report_worst_slack -max -digits 1}
  tee -file $file -append -quiet {report_tns -digits 1}
  tee -file $file -append -quiet {report_worst_slack -min -digits 1}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $file -append -quiet {report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew input_pins} -format full -digits 1}
}

# Insertion delay and skew of the built tree, each corner alone. The mean is
# the one that the port budgets count from.
proc report_tree {stage} {
  global results corners
  set file $results/reports/${stage}_clock.rpt
  close [open $file w]
  foreach corner $corners {
    set channel [open $file a]
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      puts $channel [format "%s %s mean register arrival %.1f" $name $corner [mean_clock_arrival $name $corner]]
    }
    close $channel
    tee -file $file -append -quiet [list report_clock_latency -scenes $corner -digits 1]
    tee -file $file -append -quiet [list report_clock_skew -scenes $corner -digits 1]
  }
}
