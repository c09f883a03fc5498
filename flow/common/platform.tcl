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
