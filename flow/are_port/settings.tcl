# =============================================================================
# settings.tcl -- are_port implementation settings
# =============================================================================

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# The first threshold voltage gives the flops.
set vt_list                {LVT RVT SLVT}

# -----------------------------------------------------------------------------
# 1 Synthesis
# -----------------------------------------------------------------------------

set synth_top              are_port
set synth_abc_driver       BUFx2_ASAP7_75t_L
set synth_abc_load_ff      3.9

# The target leaves the 30 ps uncertainty, about 75 ps of flop clock-to-output
# and setup, and about 165 ps for wires and repair out of the period.
set synth_abc_target_ps    640

# With the kit's adder map (FAx1, HAxp5) the placed partition was 190 ps
# slower, so adders go through the Kogge-Stone carry map instead.
set synth_adder_map        0

# -----------------------------------------------------------------------------
# 2 Floorplan
# -----------------------------------------------------------------------------

# Margin and halo are whole rows (four and eight).
set core_utilization       0.53
set core_margin_um         1.08
set macro_halo_um          2.16

# Inner pins are listed from the middle of the bottom edge outward: the
# streams and the operand face the centre, the tracker and configuration
# face the corner.
set link_pin_center        0.75
set link_pin_patterns      {rx_* tx_* up_*}
set inner_pin_patterns     {fwd_* turn_* *credit* opd_* clk reset pb_* trk_* cfg_* scan_*}
set pin_layers_vertical    {M3 M5}
set pin_spacing_tracks     2
set pin_length_um          0.192
set tap_distance_um        25

# -----------------------------------------------------------------------------
# 3 Power grid
# -----------------------------------------------------------------------------

# Straps every twenty rows, pitch and offset in um.
set rail_width_um          0.018
set strap_layer            M5
set strap_width_um         0.12
set strap_spacing_um       0.072
set strap_pitch_um         5.4
set strap_offset_um        1.08

# -----------------------------------------------------------------------------
# 4 Placement
# -----------------------------------------------------------------------------

# The partition owns M1 to M5. M1 holds the cell pins and rails, so signals
# route from M2, and the clock on M4 and M5 as its parasitic estimate assumes.
set signal_layers          M2-M5
set clock_layers           M4-M5
set place_density          0.60
set place_pad_left         1
set place_pad_right        1
set image_resolution_um    0.1
