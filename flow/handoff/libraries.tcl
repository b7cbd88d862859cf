# Cell libraries of one corner

# Read the kit's cells and the given macro views for a corner
# A macro view's path may hold {corner} (slow, typical, fast) or {view} (ss,
# tt, ff), which are replaced by the corner's names.
# The kit holds its SIMPLE_RVT_FF library under two names, one a link to the
# other, so only the first file of each family and flavour is read.
# Start a session of one corner alone: its cells and macro views, the
# database and its parasitics
proc read_corner_session {corner macro_libs odb spef} {
  define_corners $corner
  read_corner $corner $macro_libs
  read_db $odb
  read_spef $spef
}

proc read_corner {corner macro_libs} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
      set found [lsort [glob $nldm/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  set view [dict get {slow ss typical tt fast ff} $corner]
  foreach lib $macro_libs {
    read_liberty -corner $corner [string map [list "{corner}" $corner "{view}" $view] $lib]
  }
}
