# =============================================================================
# estimates.tcl -- cell use and wire parasitic estimates
# =============================================================================

# -----------------------------------------------------------------------------
# Cell use
# -----------------------------------------------------------------------------

foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------

source $kit/setRC.tcl

# The kit's clock estimate of 51 ohm/um is the average of the thin layers. The
# tree is routed on M5 (19 ohm/um), so the clock takes that layer's figures.
set_wire_rc -clock -layer M5
