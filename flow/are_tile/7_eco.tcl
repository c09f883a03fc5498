# =============================================================================
# 7_eco.tcl -- are_tile timing ECO on the routed database
# =============================================================================

# The ECO runs in three passes, each a session of eco_round.tcl that reads
# the database and the extraction of the pass before, edits, legalizes the
# new and resized cells, routes the touched nets incrementally, writes its
# database and extracts it:
#
#   7_eco_clock  the partition and macro clock feeds alone, so that the
#                passes after it measure the new clock cells on routed and
#                extracted wires
#   7_eco_first  the feeds again, the port registers on the mean, and the
#                swaps, upsizing, repeaters and delay cells for the data
#   7_eco        the same on the first repair's routes, for what the routes
#                of its new cells left
#
# Each pass's reports are named after the database that it writes; the
# reports of the last pass are 7_eco.rpt and 7_eco_*.rpt.

source flow/common/platform.tcl
source flow/$design/settings.tcl

set passes {
  7_eco_clock 6_route     0 1 0 0 1
  7_eco_first 7_eco_clock 1 1 1 1 2
  7_eco       7_eco_first 1 1 1 1 3
}

# Nothing of an earlier run of the stage is read again.
foreach {to from spef feeds ports repair pass} $passes {
  file delete -force $results/$to.odb $results/$to.spef $results/${to}_before.spef
}

set threads [thread_count]
foreach {to from spef feeds ports repair pass} $passes {
  puts "eco: pass $pass from $from to $to"
  set ::env(ECO_FROM)   $from
  set ::env(ECO_TO)     $to
  set ::env(ECO_SPEF)   [expr {$spef ? "$results/$from.spef" : ""}]
  set ::env(ECO_FEEDS)  $feeds
  set ::env(ECO_PORTS)  $ports
  set ::env(ECO_REPAIR) $repair
  set ::env(ECO_PASS)   $pass
  exec openroad -no_init -exit -threads $threads flow/are_tile/eco_round.tcl >@ stdout 2>@ stderr
  if {![file exists $results/$to.odb] || ![file exists $results/$to.spef]} {
    error "eco: pass $pass wrote no $to.odb or $to.spef"
  }
}
