# timing of a stage at the slow corner, with the mode's derates and uncertainty; $stage names the reports
set reports $results/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/$stage.slack.rpt
report_worst_slack -min -digits 1 >> $reports/$stage.slack.rpt
report_tns -digits 1 >> $reports/$stage.slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
report_design_area > $reports/$stage.area.rpt
puts [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $stage \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# cells by threshold, taps aside
set thresholds [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr thresholds $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $thresholds]]
puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $stage $cells [dict get $thresholds L] \
  [dict get $thresholds R] [dict get $thresholds SL] [expr {100.0 * [dict get $thresholds SL] / $cells}]]

# every endpoint constrained, but for the scan inputs that wait for stitching
check_setup -verbose -unconstrained_endpoints > $reports/$stage.unconstrained.rpt
set unconstrained {}
set file [open $reports/$stage.unconstrained.rpt]
foreach line [split [read $file] \n] {
  set pin [string trim $line]
  if {[string match "  *" $line] && ![string match */SI $pin]} {
    lappend unconstrained $pin
  }
}
close $file
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
