# parasitics of a routed layout as sign-off extracts them: OpenROAD's extractor on the layout's DEF read back, with
# the kit's extraction rules and the resistance of each via cut. Run by openroad in a session of its own, from
# extract_routes in settings.tcl.
source [file dirname [info script]]/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[regsub {VT$} $vt {}]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets of $::env(EXTRACT_DEF) into $::env(EXTRACT_SPEF)"
