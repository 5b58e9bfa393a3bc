# ----------------------------------------------------------------------------
# handoff_load.tcl  Routed database at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set build   $::env(PNR_BUILD)
set handoff $::env(PNR_HANDOFF)
set tag     $::env(PNR_CORNER)

# One corner a session. With a second one loaded, a generated clock takes the
# slow corner's latency up to its gate, and a fast model would carry the slow
# clock-to-output.
define_corners $tag

# Cell libraries go first, because the first file sets the time unit
set libraries {}
foreach flavor $vt_flavors {
  set vt [dict get {L LVT SL SLVT R RVT} $flavor]
  foreach group {AO INVBUF OA SIMPLE} {
    set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
    lappend libraries [lindex [lsort $file] 0]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master $macro_masters {
  lappend libraries $platform/lib/NLDM/$master.lib
}
foreach file $libraries {
  read_liberty $file
}

read_db $build/final.odb
