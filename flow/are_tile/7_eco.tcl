# =============================================================================
# 7_eco.tcl -- are_tile ECO, pass 3: the same again on the first repair's routes
# =============================================================================

# The last of the ECO's three passes (7_eco_clock.tcl), on the database and
# extraction of the first repair pass. Its reports are 7_eco.rpt and
# 7_eco_*.rpt.

set ::env(ECO_FROM)   7_eco_first
set ::env(ECO_TO)     7_eco
set ::env(ECO_SPEF)   7_eco_first
set ::env(ECO_FEEDS)  1
set ::env(ECO_PORTS)  1
set ::env(ECO_REPAIR) 1
set ::env(ECO_PASS)   3
source flow/are_tile/eco_round.tcl
