source [file dirname [info script]]/settings.tcl

# slow corner for setup, fast corner for hold; the macros have one typical view, which serves both, and
# of two releases of a library the older one is taken, as at the slow corner
# a session of one corner where a mode's generated clocks would mix the corners' latencies
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set corners [dict filter $corners script {corner process} {expr {$corner in $::env(FLOW_CORNERS)}}]
}
define_corners {*}[dict keys $corners]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[regsub {VT$} $vt {}]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

if {![info exists macro_liberty_dir]} {
  set macro_liberty_dir $platform/lib/NLDM
}
dict for {corner process} $corners {
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $macro_liberty_dir/$macro.lib
  }
}
