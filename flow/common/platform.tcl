# =============================================================================
# platform.tcl -- ASAP7 kit paths, memory set and cell lists
# =============================================================================

set design   $::env(DESIGN)
set results  build/$design
set kit      $::env(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

set tech_lef     $kit/lef/asap7_tech_1x_201209.lef
set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054

set vt_tags      {LVT L RVT R SLVT SL}
set cell_lefs    {}
foreach {vt tag} $vt_tags {
  lappend cell_lefs $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Built by flow/memory_release.tcl: the released shapes only.
set memory_lefs  [lsort [glob -nocomplain build/memories/*.lef]]
set memory_libs  [lsort [glob -nocomplain build/memories/*.lib]]
if {[llength $memory_lefs] == 0 || [llength $memory_libs] == 0} {
  error "memory set missing under build/memories: run make memories"
}

# -----------------------------------------------------------------------------
# Routing tracks
# -----------------------------------------------------------------------------

# The kit's track grid, read from its track file at run time, with the M5
# grid and M6's grid across it moved from 12 nm to 15 nm. A partition copy
# mirrored in x (u_port_w MY, u_port_s R180) puts a pin at x of the
# partition on x0 + w - x of the top. Its M3 and M5 pins can then stand on
# the top's tracks together only if the two layers' offsets differ by a
# multiple of 6 nm (half the 12 nm that divides both pitches); the kit's
# 9 nm and 12 nm differ by 3, so one layer's pins stood 6 nm off. Both
# levels use this grid. KIT_TRACKS=1 builds the kit's grid unchanged, for
# the test of the top floorplan's alignment check.
set track_offsets [dict create M5 {-x_offset 0.015} M6 {-x_offset 0.015}]
if {[info exists ::env(KIT_TRACKS)] && $::env(KIT_TRACKS) eq "1"} {
  set track_offsets [dict create]
}

proc make_level_tracks {} {
  global kit track_offsets
  set channel [open $kit/openRoad/make_tracks.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set changed {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[lindex $line 0] ne "make_tracks"} {
      error "kit track file: unexpected line '$line'"
    }
    set layer   [lindex $line 1]
    set options [lrange $line 2 end]
    if {[dict exists $track_offsets $layer]} {
      dict for {option value} [dict get $track_offsets $layer] {
        set index [lsearch -exact $options $option]
        if {$index < 0} {
          error "kit track file: $layer has no $option"
        }
        lset options [expr {$index + 1}] $value
      }
      lappend changed $layer
    }
    make_tracks $layer {*}$options
  }
  if {[lsort -unique $changed] ne [lsort [dict keys $track_offsets]]} {
    error "kit track file: layers [dict keys $track_offsets] expected, [lsort -unique $changed] found"
  }
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

# One merged Liberty file a threshold voltage and corner, under build/platform.
# SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold.
set corners      {SS FF}
set liberty      [dict create]
foreach corner $corners {
  foreach {vt tag} $vt_tags {
    dict set liberty $corner $vt build/platform/lib/asap7_${vt}_${corner}.lib
  }
}

# TT (0.7 V, 25 C) only for the typical view that a level hands on, read
# from the kit's own files, one a family.
set view_families {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach {vt tag} $vt_tags {
  dict set liberty TT $vt [lmap {family stamp} $view_families {
    glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_${stamp}.lib*
  }]
}

# -----------------------------------------------------------------------------
# Cell use
# -----------------------------------------------------------------------------

# Flops are mapped only to DFFHQN, whose scan twin is SDFH. DFFHQx4 and the
# low-phase flops have none. ICG and SDF cells enter only by instance or by
# scan insertion. The xp and x1p sizes are weak drivers with crowded pins.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DHL*
  DLL*
}

set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}
set tap_cell     TAPCELL_ASAP7_75t_R
