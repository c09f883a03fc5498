# =============================================================================
# 7_eco_clock.tcl -- are_tile ECO, pass 1: the clock feeds alone
# =============================================================================

# The top's timing ECO runs in three passes, each a stage of its own with its
# database, in a session of eco_round.tcl that reads the database and the
# extraction of the stage before, edits, legalizes the new and resized cells,
# routes the touched nets incrementally, writes its database and extracts it:
#
#   7_eco_clock  the partition and macro clock feeds alone, so that the
#                passes after it measure the new clock cells on routed and
#                extracted wires
#   7_eco_first  the feeds again, the port registers on the mean, and the
#                swaps, upsizing, repeaters and delay cells for the data
#   7_eco        the same on the first repair's routes, for what the routes
#                of its new cells left
#
# Each pass's reports are named after the database that it writes.

set ::env(ECO_FROM)   6_route
set ::env(ECO_TO)     7_eco_clock
set ::env(ECO_SPEF)   ""
set ::env(ECO_FEEDS)  1
set ::env(ECO_PORTS)  0
set ::env(ECO_REPAIR) 0
set ::env(ECO_PASS)   1
source flow/are_tile/eco_round.tcl
