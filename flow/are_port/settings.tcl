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

# Scan twins by master stem. SDFHx1 has QN only, as DFFHQNx1 has, so the
# functional polarity holds and every scan stage inverts.
set scan_twins             {DFFHQNx1 SDFHx1}

# Margin and halo are whole rows (four and eight), and the gap between the
# partial bank's halves is twelve M4 tracks.
set core_utilization       0.53
set core_margin_um         1.08
set macro_halo_um          2.16
set macro_stack_gap_um     0.576

# Inner pins are listed from the low end of the bottom edge: the streams and
# the operand first, the tracker, configuration and scan last.
set link_pin_center        0.75
set link_pin_patterns      {rx_* tx_* up_*}
set inner_pin_patterns     {fwd_* turn_* *credit* opd_* clk reset pb_* trk_* cfg_* scan_*}
set pin_layers_vertical    {M3 M5}
set pin_spacing_tracks     2
set pin_length_um          0.192
set tap_distance_um        25
set pin_keepout_um         3.24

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

# Input buffers are drawn back to within this distance of their pins
set port_buffer_reach_um   12

# Chains are cut from the flops sorted by height, one band each, chain 0 at
# the bottom next to the scan pins. A band is walked in an even number of
# lanes from the side of the scan pins, so that its chain starts and ends
# there. First stages of a synchronizer never end a chain.
set scan_chains            8
set scan_lanes             2
set scan_end_excluded      {*metastable*}

# -----------------------------------------------------------------------------
# 5 Clock tree
# -----------------------------------------------------------------------------

# LVT buffers, as the flops. The partition's share of the tile's insertion
# delay is 250 ps.
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer        BUFx12f_ASAP7_75t_L
set cts_clock_gate         ICGx2_ASAP7_75t_L
set cts_macro_buffer       BUFx12f_ASAP7_75t_L
set cts_macro_feed_level   2
set cts_cluster_size       20
set cts_cluster_diameter   20
set cts_insertion_limit_ps 250
set setup_margin_ps        0
set hold_margin_ps         10
set hold_cells             {*/HB1xp67_ASAP7_75t_R}
set port_register_sizes    {SDFHx1 SDFHx4}
set hold_buffer_percent    40

# Repair keeps slews this many per cent under the limits. Without it the
# scan-enable loads (clock-gate and flop SE pins) left repair at the limit and
# read 341 ps at SS against 320 after detailed routing (route 2).
set repair_slew_margin_pct 15

# On the global routes the margin is wider. Route 3 kept 15% there, and one
# 45-load net then read 335 ps at FF against 320 after detailed routing, 23%
# above its estimate, where the routed ECO cannot insert buffers: a trial
# that buffered it on the routed database lost the pin access of untouched
# scan pins in the detailed router (DRT-1231, port_route_budgets run).
set route_slew_margin_pct  25

# -----------------------------------------------------------------------------
# 6 Routing
# -----------------------------------------------------------------------------

# No capacity is held back from the global router. The inner pin strip on
# the bottom edge (878 pins in 40 um, their port buffers and the inputs'
# hold cells) needs every track: with 15% held back on M2 and M3 and 10% on
# M4 and M5, 89 of its cells overflowed, and none elsewhere.
set route_adjustments {
  M2 0.0
  M3 0.0
  M4 0.0
  M5 0.0
}
set extraction_rules       rcx_patterns.rules

# -----------------------------------------------------------------------------
# 8 Final
# -----------------------------------------------------------------------------

# Fillers of every flavour, because a gap takes its neighbours' implant.
set fill_cells             {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

