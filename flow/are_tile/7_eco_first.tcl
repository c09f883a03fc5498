# =============================================================================
# 7_eco_first.tcl -- are_tile ECO, pass 2: feeds, port registers and repairs
# =============================================================================

# The second of the ECO's three passes (7_eco_clock.tcl), on the database and
# extraction of the clock-feed pass.

set ::env(ECO_FROM)   7_eco_clock
set ::env(ECO_TO)     7_eco_first
set ::env(ECO_SPEF)   7_eco_clock
set ::env(ECO_FEEDS)  1
set ::env(ECO_PORTS)  1
set ::env(ECO_REPAIR) 1
set ::env(ECO_PASS)   2
source flow/are_tile/eco_round.tcl
