source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $::env(THREADS)
set package $::env(PACKAGE)
set copy $::env(COPY)

# the kit's views at the three corners and the packaged netlist
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[regsub {VT$} $vt {}]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $package/$design.v
link_design $design

# the signed-off copy needs the packaged parasitics and the built tree before the helper measures the arrivals
if {$copy eq "signed"} {
  foreach corner $corners {
    read_spef -corner $corner $package/${design}_$corner.spef
  }
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set helper [concat [info commands at_mean_arrival] [info commands mean_clock_arrival]]
if {$copy eq "resolved" && [llength $helper]} {
  error "$::env(SDC) loaded the clock arrival helper ($helper)"
}

write_sdc $::env(OUT)
puts "$copy constraints: $::env(SDC) written as $::env(OUT)"
