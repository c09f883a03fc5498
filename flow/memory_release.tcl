# =============================================================================
# memory_release.tcl -- memory set and run-time platform from the kit
# =============================================================================

set kit      $::env(FLOW_HOME)/platforms/asap7
set build    [lindex $argv 0]
set memories [file join $build memories]
set platform [file join $build platform]

# -----------------------------------------------------------------------------
# Memory set
# -----------------------------------------------------------------------------

# The release withdrew fakeram_256x128. Only the shapes listed here are copied,
# so a netlist that still names the withdrawn shape has no master at link.
set released {fakeram_256x64}

file delete -force $memories
file mkdir $memories

foreach memory $released {
  file copy [file join $kit lef $memory.lef]      [file join $memories $memory.lef]
  file copy [file join $kit lib NLDM $memory.lib] [file join $memories $memory.lib]
}

foreach view [glob -directory $memories *] {
  if {[file rootname [file tail $view]] ni $released} {
    error "memory set holds [file tail $view], which is not released"
  }
}

# -----------------------------------------------------------------------------
# Merged Liberty, one file a threshold voltage and corner
# -----------------------------------------------------------------------------

set families {
  SEQ    220123
  AO     211120
  INVBUF 220122
  OA     211120
  SIMPLE 211120
}

proc read_view {path} {
  set channel [open "|zcat -f $path"]
  set text [read $channel]
  close $channel
  return $text
}

file delete -force [file join $platform lib]
file mkdir [file join $platform lib]

foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    set header    ""
    set extra     ""
    set templates {}
    set cells     ""

    foreach {family stamp} $families {
      set view  [glob [file join $kit lib NLDM asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib*]]
      set text  [read_view $view]
      set start [string first "\n  cell (" $text]
      set end   [string last "\n\}" $text]
      set head  [string range $text 0 $start]

      # The families name their table templates apart (delay_template_7x7
      # against delay_template_7x7_x1), so each template is carried over once.
      set block ""
      foreach line [split $head "\n"] {
        if {[regexp {^  (lu_table_template|power_lut_template) \(([^)]+)\)} $line -> kind name]} {
          set block "$line\n"
          continue
        }
        if {$block ne ""} {
          append block "$line\n"
          if {$line eq "  \}"} {
            if {$name ni $templates} {
              lappend templates $name
              if {$header ne ""} {
                append extra $block
              }
            }
            set block ""
          }
        }
      }

      if {$header eq ""} {
        regsub {library \([^)]+\)} $head "library (asap7_${vt}_${corner})" header
      }
      append cells [string range $text $start+1 $end]
    }

    set channel [open [file join $platform lib asap7_${vt}_${corner}.lib] w]
    puts -nonewline $channel $header
    puts -nonewline $channel $extra
    puts -nonewline $channel $cells
    puts $channel "\}"
    close $channel
  }
}

# -----------------------------------------------------------------------------
# Release record
# -----------------------------------------------------------------------------

set record [open [file join $memories release.txt] w]
foreach view [lsort [concat [glob -directory $memories *.lef *.lib] [glob -directory [file join $platform lib] *.lib]]] {
  puts $record "[lindex [exec md5sum $view] 0]  [file tail $view]"
}
close $record
