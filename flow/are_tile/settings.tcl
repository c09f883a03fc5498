# =============================================================================
# settings.tcl -- are_tile implementation settings
# =============================================================================

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# The first threshold voltage gives the flops.
set vt_list                {LVT RVT SLVT}
set clock_period_ps        909

# Scan twins by master stem, as in the partition
set scan_twins             {DFFHQNx1 SDFHx1}

# -----------------------------------------------------------------------------
# 1 Synthesis
# -----------------------------------------------------------------------------

set synth_top              are_tile
set synth_partition        are_port
set synth_partition_count  4
set synth_abc_target_ps    909
set synth_abc_driver       BUFx2_ASAP7_75t_L
set synth_abc_load_ff      3.9

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# Written from the routed partition (from the placed one on request, for
# early placement), one corner a session.
set partition_results      build/$synth_partition
set partition_views        $partition_results/views
set partition_lef          $partition_views/$synth_partition.lef

# -----------------------------------------------------------------------------
# 2 Floorplan
# -----------------------------------------------------------------------------

# Outline. The channels are planned close to their limit, so that each keeps
# rows for repeaters after the partition halo on both sides.
set top_utilization        0.53
set channel_planned_um     11.7
set channel_max_um         12.0
set partition_side_est_um  90.0
set core_margin_um         1.08

# Partitions, pinwheel order with orientation
set partition_places {
  u_port_n  R0
  u_port_e  MX
  u_port_s  R180
  u_port_w  MY
}
set partition_halo_um      2.16

# Each partition stands a band of rows in from the core edge, beyond its
# halo, and the buffer of every link port is placed there beside its pin.
# The n and s links bring 296 pins out on 12.6 um of edge, and nine rows
# hold a BUFx2 with its padding for each of them over 25 um at half density.
# The rows of the e and w bands run across the band and are only about
# 2.5 um long. At eight rows the w band kept no row after the cut. Nine
# rows put u_port_s's inner pins across the edge of a detailed-route box
# (route 5), and eleven keep every partition pin inside one box.
set port_band_rows         11

# The global router's gcell side, and the detailed router's boxes of seven
# gcells from the die origin. A partition pin that a box edge crosses along
# its depth had no path in either box (route 5, DRT-0255), so the floorplan
# keeps every partition pin this far from a box edge.
set route_gcell_um         0.57
set route_box_gcells       7
set route_box_clearance_um 0.1

# Staging macros by corner pocket, each group in two pockets beside one
# another, so that its bank mux stays on one side of the die.
set staging_pockets {
  NE  {g0_b0 g0_b1}
  SE  {g0_b2}
  SW  {g1_b0 g1_b1}
  NW  {g1_b2}
}
set staging_pattern        u_staging.u_bank_%s_%s.u_macro
set macro_halo_um          2.16
set macro_channel_um       4.32
set row_min_width_um       2.16

# Channels keep rows, but global placement may fill them only to this per
# cent, so that repair finds room for repeaters on the wires crossing them.
set channel_max_density    40

# Pins
set pin_layers_vertical    {M3 M5}
set pin_layers_horizontal  {M4 M6}
set pin_layers_over        {M6}
set pin_spacing_tracks     2
set pin_length_um          0.192
set tap_distance_um        25

# The ingest port and the scan pins in the south-west pocket take every
# second slot. At every slot, their 300 wires left a 12 um strip of the edge
# between the staging macros and u_port_s, and the detailed router's report of
# route 2 held 3,932 violations in the 10 um square there (tile_route).
set south_west_pin_stride  2

# -----------------------------------------------------------------------------
# 3 Power grid
# -----------------------------------------------------------------------------

set rail_width_um          0.018

# The core straps stop this far from a macro or partition, inside the row
# halo, so that the first row beside it still reaches a strap.
set pdn_halo_um            1.08
set m5_strap               {width 0.12  spacing 0.072 pitch 5.4   offset 1.08}
set m6_strap               {width 0.288 spacing 0.096 pitch 10.8  offset 2.7}
set m7_strap               {width 0.544 spacing 0.544 pitch 10.8  offset 2.7}

# Macro grids, on the core straps' tracks. Sign-off feeds a partition at the
# middle of each of its M5 straps, so a copy's current enters along one line
# across it and runs along the M5 straps to the nearest M6 strap. Route 4's
# grid read up to 5.1% there and 2.6% at the staging macros.
set partition_m6_strap     {width 0.288 spacing 0.096 pitch 5.4}
set sram_m6_strap          {width 0.288 spacing 0.096 pitch 5.4}
set sram_m7_reach_um       6.0

# Injection spines (3_pdn.tcl). Sign-off draws each partition copy's
# current at the middle of each of its M5 supply pins, and each staging
# macro's at the middle of each of its M4 supply bars, so a block's whole
# current enters along one line across it. Route 9's sign-off read 21.6 mV
# (3.09%) at u_port_s and 23.2 mV (3.31%) at u_port_w, most of it in the
# 0.12 um M5 pins, their two-cut vias and the M7 straps from that line to
# the nearest M8 strap. Along each partition's line lie spine_m6_straps M6
# straps of each rail, with vias to every M5 pin and M7 strap they cross, and
# an M8 strap of each rail unless one already lies within spine_m8_skip_um.
# Where the bump straps leave no room for that M8 strap near the line, short
# M7 straps every spine_m7_pitch_um join the rail's M6 straps at the line to
# its nearest M8 strap. Along each macro's line lies an M5 strap of each
# rail, with vias to every bar and M6 strap. Such straps drawn into route 9's routed database read
# 1.87% and 1.85% in sign-off's drop check (the partitions 10.5 mV at most),
# against 3.09% and 3.31%; that trial's M8 straps stood nearer the line than
# the spacing rules allow here (tile_route10, section 1).
set spine_m6_straps        2
set spine_m6_width_um      0.288
set spine_m6_pitch_um      0.384
set spine_m8_width_um      1.6
set spine_m8_spacing_um    1.0
set spine_m8_reach_um      6.0
set spine_m8_skip_um       2.5
set spine_m7_pitch_um      2.7
set spine_m5_width_um      0.12
set spine_m5_pitch_um      0.192

# No M6 supply within this distance of a partition's horizontal edge
set pin_edge_keepout_um    1.0
# Dense partition pin strips (3_pdn.tcl): a 1 um bin holding this many pins
# or more on a horizontal edge belongs to a strip, whose M7 straps are cut
# back from the inner reach inside the edge to the outer reach beyond it.
set pin_strip_density      15
set pin_strip_bin_um       1.0
set pin_strip_margin_um    1.0
set pin_strip_inner_um     2.0
set pin_strip_outer_um     8.0
# Partition outputs whose loads stand farther than the reach get a buffer
# on the row beside the pin, this far beyond the partition halo (6_route.tcl).
set partition_output_reach_um  40
set partition_output_offset_um 0.5
set partition_output_buffer    BUFx6f_ASAP7_75t_L

# Bump grid: each rail's bumps on a square pitch, VDD and VSS interleaved by
# half a pitch, the whole pattern centred on the die. A bundle of M8 and M9
# straps runs through every bump row and column, under the bump's pad, and
# each crossing of the bundle's straps is a feed point of the bump. One strap
# a bump read 3.4% of static drop at the top's cells and 6.1% at the
# partitions (tile_route, section 7), the mesh of M8 and M9 straps carrying
# the current from the bumps; three straps a bundle give that mesh three
# times the metal, and feed it over the pad rather than at its centre. The
# bundle spans 9.6 um, which the pattern of 8 bumps a rail leaves room for in
# the 288.9 um core. Its straps stand 2.4 um apart: the grid generator left
# out every second strap of a bundle at 1.6 and 1.8 um (pin_plan_route,
# grid trial), although the deck asks 1 um beside wide edges.
set bump_pitch_um          37.0
set bump_strap_width_um    1.6
set bump_bundle_straps     3
set bump_bundle_pitch_um   4.0
set band_strap_spacing_um  1.0

# Cut pitches that keep the via arrays of the upper grid legal: V6 and V7
# need 45 nm between cuts, and the default V8 arrays break the GDS writer.
set cut_pitch_m6_m7        0.078
set cut_pitch_m7_m8        0.078
set cut_pitch_m8_m9        0.114

# The platform gives M8 and M9 no resistance, which stops power analysis.
set upper_layer_rc         {M8 8.4e-3 M9 8.9e-3}

# -----------------------------------------------------------------------------
# 4 Placement
# -----------------------------------------------------------------------------

# The top owns M1 to M7 and routes over the partitions on M6 and M7.
set signal_layers          M2-M7
set clock_layers           M4-M7
set place_density          0.60
set place_pad_left         1
set place_pad_right        1
set place_max_displacement {1000 200}

# The e and w port buffers drive about 45 um over the partition. In RVT they
# took 65 ps of an e or w link input at SS against the 50 ps that the
# partition's budget leaves the top, and in LVT 53 ps.
set port_buffer            BUFx2_ASAP7_75t_L

# Operand register boxes (x0 y0 x1 y1 in um), one for each staging group
# beside its bank mux, with the partitions that group reads.
set read_boxes {
  group0  {1 3}  {196.020 229.50 224.100 241.65}
  group1  {0 2}  { 62.046  47.25  92.016  59.13}
}

# The top's own chains follow the partitions' 32 on scan_in and scan_out.
# Each clock domain gets chains in proportion to its flops, at least one.
set scan_chain_first       32
set scan_chains            8
set scan_lanes             2
set scan_end_excluded      {*metastable*}

set image_resolution_um    0.25
set congestion_iterations  10

# -----------------------------------------------------------------------------
# 5 Clock tree
# -----------------------------------------------------------------------------

# LVT buffers, as in the partitions. Each partition pin and staging macro has
# a feed buffer of its own.
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer        BUFx12f_ASAP7_75t_L
set cts_clock_gate         ICGx2_ASAP7_75t_L
# A clock gate whose registers spread wider than this square is copied, one
# copy for each group of at most the group size within it (5_cts.tcl).
set cts_gate_group_size     32
set cts_gate_group_diameter 40
# The builder's tree over the clock gates: with its default clusters of 4
# within about 212 um, the gates' average sink wire was 254.6 um in route 6.
set cts_gate_cluster_size     10
set cts_gate_cluster_diameter 50
# The top's registers are held at or after the latest partition pin's floor
# plus the partition insertion, less this allowance for the trim step.
set cts_top_floor_allowance_ps 10
set cts_feed_buffer        BUFx12f_ASAP7_75t_L
set cts_feed_sizes         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_launch_distance_um 30
# A feed whose tree driver stands farther than the launch distance from its
# macro runs along a shortest path over free ground, found on a grid of
# squares of this side, with a repeater every feed spacing. Squares within
# the clearance of a staging macro, or the halo of a partition, are blocked.
set cts_feed_grid_um            4.0
set cts_feed_macro_clearance_um 1.0
set cts_feed_spacing_um         100
# A macro's feed takes the tree level whose arrival comes at most this much
# past its target, and delay buffers beside the pin while it is earlier.
set cts_feed_tolerance_ps       8

# Partition pins are fed by chains of their own from the clock port. The
# longest, to u_port_e, runs about 380 um and sets the floor of the
# partitions' arrival once the queue gates are copied. In a trial of the
# tree stage on route 6's placement it reached its pin at 290.0 ps with a
# buffer every 60 um and at 258.2 ps with one every 100 um (40 um had given
# 307 ps on route 3), so the buffers stood 100 um apart up to route 8. On
# route 8's placement (placement estimates, u_port_e's chain alone, from its
# first buffer to the pin) the chain read 223.7 ps with LVT buffers every
# 100 um, 203.4 ps every 130 um, and 187.4 and 170.4 ps with SLVT buffers;
# the slew at the pin stayed at 18 to 20 ps. The chain buffers are therefore
# SLVT, 130 um apart: the chains' floor sets the whole tile's insertion
# (route 8: 618.7 ps against 600 ps). The delay buffers stay LVT.
set cts_chain_buffer       BUFx12f_ASAP7_75t_SL
set cts_chain_delay_buffer BUFx4_ASAP7_75t_L
set cts_chain_spacing_um   130
set cts_chain_offset_um    4
set cts_chain_delay_limit  12

# Early leaf nets are delayed until the top's registers lie within the trim
# window at SS, which leaves the rest of the 100 ps skew limit to the
# partitions' own spread around the window's middle.
set cts_trim_buffer        BUFx4_ASAP7_75t_L
set cts_trim_window_ps     60
set cts_trim_rounds        8
set cts_late_derate        1.05
set cts_cluster_size       20
set cts_cluster_diameter   20

# A leaf net with a sink beyond the reach from its driver, or spread wider
# than the cluster diameter, is regrouped into clusters of the size and
# diameter above, each under a buffer of its own.
set cts_leaf_buffer        BUFx4_ASAP7_75t_L
set cts_leaf_reach_um      20

# Setup is repaired 20 ps past zero at the clock tree: global routing's
# detours took the top from -35 ps to -73 ps at SS, and repair on the global
# routes of the top did not finish (tile_route run).
set setup_margin_ps        20
set hold_margin_ps         10
set hold_cells             {*/HB1xp67_ASAP7_75t_R}
set hold_buffer_percent    40

# -----------------------------------------------------------------------------
# 6 Routing
# -----------------------------------------------------------------------------

# Part of M2 to M5 is held back from the global router. With every track
# counted, it filled M4 to M6 nearly to the last track at the channel mouths
# and at the read-out mux beside u_port_s's inner pins, reported almost no
# overflow there, and route 4 left most of its 8,350 violations in those
# squares. With only the nets of those squares routed, pass 1 of the
# detailed router ended at 1,387 violations with this setting and at 15,346
# without it. M6 and M7 stay whole, because over the partitions the global
# router already counts only about half of M6.
set route_adjustments {
  M2 0.3
  M3 0.3
  M4 0.2
  M5 0.2
  M6 0.0
  M7 0.0
}
set route_rip_up_rounds    8

# Detailed routing passes. Over the congested global routes of route 2 the
# top's violations went 61,735, 41,241, 40,855 and 31,437 over the first four
# passes, at 10 to 15 minutes each, and the bound keeps a run that does not
# converge from running on. Route 14 stopped after pass 6 with 97 left
# (237, 121, 115 and 97 after passes 3 to 6), most of them at u_port_w's
# lower inner corner, where sign-off later found shorts; the partition's
# router took 137 to 3 between its passes 7 and 20 (route 12), each pass on
# only what was left.
set route_end_iterations   20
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
