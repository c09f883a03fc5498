# =============================================================================
# libraries.tcl -- corners and Liberty
# =============================================================================

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The kit's Liberty has timing groups on output pins (STA-1212), and its FF
# views of the XOR, XNOR and half-adder cells name arcs by another timing type
# than the SS views (STA-1111). Neither changes a delay.
suppress_message STA 1212
suppress_message STA 1111

define_corners {*}$corners

# The memory set has a typical view only, read at both corners. Its 10% derate
# stands in the constraints.
foreach corner $corners {
  foreach vt $vt_list {
    foreach file [dict get $liberty $corner $vt] {
      read_liberty -corner $corner $file
    }
  }
  foreach lib $memory_libs {
    read_liberty -corner $corner $lib
  }
}
