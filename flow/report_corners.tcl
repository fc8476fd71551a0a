# timing of a stage at each corner, the trees' arrivals against their means, the macros' lead and the hold buffers
# in front of the macros; $stage names the reports
set reports $results/reports
file mkdir $reports
set report [open $reports/$stage.clocks.rpt w]
proc note {text} {
  puts $::report $text
  puts "$::stage: $text"
}

foreach corner [dict keys $corners] {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/$stage.$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/$stage.$corner.hold.rpt
  note [format "%s setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
report_design_area > $reports/$stage.area.rpt
note [format "limits: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# every endpoint constrained in the functional mode, but for the scan inputs that wait for stitching and ports that
# drive nothing (the timer counts an unloaded input whose delay has a reference pin as an endpoint)
if {![info exists functional] || $functional} {
  check_setup -verbose -unconstrained_endpoints > $reports/$stage.unconstrained.rpt
  set unconstrained {}
  set file [open $reports/$stage.unconstrained.rpt]
  foreach line [split [read $file] \n] {
    set pin [string trim $line]
    if {![string match "  *" $line] || [string match */SI $pin]} continue
    set bterm [[ord::get_db_block] findBTerm $pin]
    if {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]] == 0} continue
    lappend unconstrained $pin
  }
  close $file
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
}

# registers on port paths within 5% of the period or 30 ps of their clock's mean, in the functional mode
set block [ord::get_db_block]
if {[info exists functional] && !$functional} {
  close $report
  return
}
set means {}
foreach {clock patterns} {clk {ing_* egr_* rep_* mtr_*} pclk {apb_*} wrck {wsi wso selectwir capturewr updatewr}} {
  set registers [clock_registers $clock]
  set ports {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend ports [$bterm getName] }
    }
  }
  set on_ports [port_registers $ports $registers]
  foreach corner [dict keys $corners] {
    set arrivals [dict filter [dict map {name pin} $registers { clock_arrival $pin $corner $clock }] value {[0-9-]*}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict set means $clock $corner $mean
    set spread 0.0
    set count 0
    foreach name $on_ports {
      if {![dict exists $arrivals $name]} continue
      set spread [expr {max($spread, abs([dict get $arrivals $name] - $mean))}]
      incr count
    }
    note [format "%s at %s: %d registers, mean %.1f ps, from %.1f to %.1f ps; %d port registers within %.1f ps of the mean" \
      $clock $corner [dict size $arrivals] $mean [tcl::mathfunc::min {*}[dict values $arrivals]] \
      [tcl::mathfunc::max {*}[dict values $arrivals]] $count $spread]
  }
}

# macros against the core tree's mean, and the buffers that hold repair put on their inputs
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set leads {}
  foreach corner [dict keys $corners] {
    lappend leads $corner [format %.1f [expr {[dict get $means clk $corner] - [clock_arrival $name/clk $corner]}]]
  }
  set buffers 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} break
      incr buffers
      set net [[$driver findITerm A] getNet]
    }
  }
  incr hold_buffers $buffers
  note [format "%s leads the core tree by %s ps, %d hold buffers on its inputs" $name $leads $buffers]
}
note "hold buffers on macro inputs: $hold_buffers"
close $report
