# figures of a finished layout for the integration notes, one session (PART) at a time; report joins them
source [file dirname [info script]]/../flow/settings.tcl
set part $::env(PART)
set build $::env(BUILD)
set out $::env(OUT)
file mkdir $out

proc save {values} {
  set file [open $::out/$::part.dict w]
  puts $file $values
  close $file
}

proc read_views {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_list {
    read_lef $::platform/lef/asap7sc7p5t_28_[regsub {VT$} $vt {}]_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform/lef/$macro.lef
  }
}

# cell and macro area over the core of the outline; the core lies a uniform margin inside the die, so for a
# rectilinear outline of area A and perimeter P its area is A - m P + 4 m^2
proc utilization {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength [lindex $points 0]] != 2} {
    set vertices {}
    for {set index 0} {$index < [$points size]} {incr index} {
      set point [$points get $index]
      lappend vertices [list [$point x] [$point y]]
    }
    set points $vertices
  }
  set outline [lmap point $points { lmap value $point { expr {$value / $micron} } }]
  if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }
  set area 0.0
  set perimeter 0.0
  foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    set area [expr {$area + $ax * $by - $bx * $ay}]
    set perimeter [expr {$perimeter + abs($bx - $ax) + abs($by - $ay)}]
  }
  set area [expr {abs($area) / 2}]

  set die [$block getDieArea]
  set margins {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend margins [expr {([$box xMin] - [$die xMin]) / $micron}] [expr {([$box yMin] - [$die yMin]) / $micron}] \
      [expr {([$die xMax] - [$box xMax]) / $micron}] [expr {([$die yMax] - [$box yMax]) / $micron}]
  }
  if {![llength $margins]} { error "no rows in the layout" }
  set margin [tcl::mathfunc::min {*}$margins]
  set core [expr {$area - $margin * $perimeter + 4 * $margin ** 2}]

  set totals [dict create cells 0 cell_area 0.0 macros 0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      dict incr totals macros
      dict set totals macro_area [expr {[dict get $totals macro_area] + $cell_area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      dict incr totals cells
      dict set totals cell_area [expr {[dict get $totals cell_area] + $cell_area}]
    }
  }
  dict set totals core_area $core
  dict set totals margin $margin
  dict set totals utilization [expr {100 * ([dict get $totals cell_area] + [dict get $totals macro_area]) / $core}]
  return $totals
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_hold {inst} { string match hold* [$inst getName] }

# hold cells in front of a pin, back through buffers and inverters to the cell that drives the path
proc hold_cells_before {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set source [driver $net]] ne ""} {
    set inst [$source getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
    if {[is_hold $inst]} { lappend found $inst }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

switch $part {
  floorplan {
    read_views
    read_def $build/floorplan.def
    save [utilization [ord::get_db_block]]
  }

  layout {
    read_views
    read_def $build/layout/final.def
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set figures [utilization $block]

    # clock tree: every cell between a clock port and the clock pins of registers, latches and macros
    set tree {}
    set nets {}
    foreach port {clk pclk wrck} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} { error "no clock port $port" }
      lappend nets [$bterm getNet]
    }
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} continue
        dict set tree $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }

    # area by kind; hold cells are those that hold repair placed, named hold by it
    set kinds [dict create logic {0 0.0} hold {0 0.0} clock_tree {0 0.0}]
    set slvt 0
    set delay_cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
      set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
      if {[is_hold $inst]} {
        set kind hold
      } elseif {[dict exists $tree $inst]} {
        set kind clock_tree
      } else {
        set kind logic
      }
      lassign [dict get $kinds $kind] count total
      dict set kinds $kind [list [incr count] [expr {$total + $area}]]
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
      if {[$master getName] in $hold_cells} { incr delay_cells }
    }
    dict for {kind values} $kinds {
      lassign $values count area
      dict set figures ${kind}_cells $count
      dict set figures ${kind}_area $area
    }
    dict set figures slvt_cells $slvt
    dict set figures slvt_percent [expr {100.0 * $slvt / [dict get $figures cells]}]
    dict set figures delay_cells $delay_cells

    # hold cells on scan hops: in front of each scan input and each lockup latch
    set scan_hold {}
    set hops 0
    set delayed_hops 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set pin [$inst findITerm SI]
      } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
        set pin [$inst findITerm D]
      } else {
        continue
      }
      if {[$pin getNet] eq "NULL"} { error "[$inst getName] has an open scan input" }
      incr hops
      set cells [hold_cells_before $pin]
      if {[llength $cells]} { incr delayed_hops }
      foreach cell $cells { dict set scan_hold $cell 1 }
    }

    # hold cells on the macros' inputs
    set macro_hold {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        foreach cell [hold_cells_before $iterm] { dict set macro_hold $cell 1 }
      }
    }
    # clock gates: the registers below each one, through the tree's buffers, and its distance from their centre
    set gates {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set nets [list [[$inst findITerm GCLK] getNet]]
      set registers 0
      set sum_x 0.0
      set sum_y 0.0
      while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set sink [$iterm getInst]
          set master [[$sink getMaster] getName]
          if {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach output [$sink getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
          } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
            incr registers
            lassign [$sink getLocation] x y
            set sum_x [expr {$sum_x + $x / $micron}]
            set sum_y [expr {$sum_y + $y / $micron}]
          }
        }
      }
      lassign [$inst getLocation] x y
      set distance [expr {$registers ? hypot($x / $micron - $sum_x / $registers, $y / $micron - $sum_y / $registers) : 0.0}]
      dict set gates [string map {\\ {}} [$inst getName]] [dict create registers $registers distance $distance]
    }
    dict set figures gates $gates

    dict set figures scan_hops $hops
    dict set figures delayed_scan_hops $delayed_hops
    dict set figures scan_hold_cells [dict size $scan_hold]
    dict set figures macro_hold_cells [dict size $macro_hold]
    save $figures
  }

  ss - ff {
    # one corner a session: with both loaded, generated clocks and timing models were seen to take one corner's
    # latencies for the other
    set corner $part
    define_corners $corner
    read_views
    set process [string toupper $corner]
    foreach vt $vt_list {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    set_thread_count $::env(THREADS)
    read_def $build/layout/final.def
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)

    source [file dirname [info script]]/../flow/clocks.tcl

    # every register reached by one clock alone under the mode's constants; clock_arrival is the rising edge's
    # latency midway between early and late, as the port budgets count it
    set figures [dict create]
    set reached {}
    foreach clock {clk pclk wrck} {
      set latencies {}
      dict for {name pin} [clock_registers $clock] {
        dict lappend reached $name
        set arrival [clock_arrival $pin $corner $clock]
        if {$arrival eq ""} continue
        dict lappend reached $name $clock
        lappend latencies $arrival
      }
      if {![llength $latencies]} { error "$clock reaches no register" }
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      dict set figures $clock [dict create registers [llength $latencies] min $low max $high mean $mean skew [expr {$high - $low}]]
    }
    dict for {name clocks} $reached {
      if {[llength $clocks] != 1} { error "$name is clocked by [expr {[llength $clocks] ? [join $clocks { and }] : {no clock}}]" }
    }

    # registers behind a clock gate of their own, apart from the rest, and each gate's enable slack (setup at the
    # slow corner; none at the fast one, where only hold is judged)
    set gated {}
    set free {}
    set enables {}
    dict for {name pin} [clock_registers clk] {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} continue
      set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      while {[llength $source] && [regexp {^(BUF|INV|CKINV)} [get_property [get_property $source instance] ref_name]]} {
        set input [get_pins -of_objects [get_property $source instance] -filter "direction == input"]
        set source [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      }
      set gate [expr {[llength $source] ? [get_full_name [get_property $source instance]] : ""}]
      if {[string match ICG* [expr {$gate ne "" ? [get_property [get_cells $gate] ref_name] : ""}]] \
          && $gate ni {u_clk_gate.u_icg u_pclk_gate.u_icg}} {
        lappend gated $arrival
      } else {
        lappend free $arrival
      }
    }
    foreach {group arrivals} [list gated $gated free $free] {
      if {![llength $arrivals]} continue
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set figures clk_$group [dict create registers [llength $arrivals] min [tcl::mathfunc::min {*}$arrivals] \
        max [tcl::mathfunc::max {*}$arrivals] mean $mean]
    }
    if {$corner eq "ss"} {
      foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set paths [find_timing_paths -to [get_pins [get_full_name $cell]/ENA] -path_delay max]
        dict set enables [get_full_name $cell] [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      }
      dict set figures enable_slack $enables
    }

    # macros against the mean of the core clock's registers
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set name [string map {\\ {}} [$inst getName]]
      set arrival [clock_arrival [get_pins $name/clk] $corner]
      if {$arrival eq ""} { error "clk does not reach $name" }
      dict set leads $name [expr {[dict get $figures clk mean] - $arrival}]
    }
    if {[dict size $leads] != 9} { error "found [dict size $leads] macro clock pins, not 9" }
    dict set figures macro_lead $leads
    save $figures
  }

  report {
    package require json::write
    json::write indented 1
    json::write aligned 0
    set parts {}
    foreach name {floorplan layout ss ff} {
      if {![file exists $out/$name.dict]} { error "no $name figures in $out: run that session first" }
      set file [open $out/$name.dict]
      dict set parts $name [read $file]
      close $file
    }
    set lines {}
    proc lookup {args} {
      if {![dict exists $::parts {*}$args]} { error "no figure [lrange $args 1 end] from the [lindex $args 0] session" }
      dict get $::parts {*}$args
    }
    proc figure {args} {
      set value [lookup {*}$args]
      if {![string is double -strict $value]} { error "figure [lrange $args 1 end] is not a number: $value" }
      return $value
    }

    set floorplan [figure floorplan utilization]
    set final [figure layout utilization]
    set core [figure layout core_area]
    set checksum [lindex [exec sha256sum $build/layout/final.def] 0]
    lappend lines "layout $build/layout/final.def (sha256 $checksum)"
    lappend lines "timing $::env(SDC) with $::env(SPEF) at both corners"
    lappend lines ""
    lappend lines [format "utilization at the floorplan: %.1f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2)" $floorplan \
      [figure floorplan cells] [figure floorplan cell_area] [figure floorplan macro_area] \
      [figure floorplan core_area]]
    lappend lines [format "utilization of the final layout: %.1f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2)" $final \
      [figure layout cells] [figure layout cell_area] [figure layout macro_area] $core]
    set split {}
    foreach {kind label} {logic logic hold "hold cells" clock_tree "clock tree"} {
      set area [figure layout ${kind}_area]
      set count [figure layout ${kind}_cells]
      lappend lines [format "  %-11s %6d cells %8.0f um2 %5.1f%% of the core" $label $count $area [expr {100 * $area / $core}]]
      dict set split $kind [json::write object cells $count area_um2 [format %.1f $area] \
        percent_of_core [format %.2f [expr {100 * $area / $core}]]]
    }
    set macro_area [figure layout macro_area]
    lappend lines [format "  %-11s %6d       %8.0f um2 %5.1f%% of the core" macros [figure layout macros] $macro_area \
      [expr {100 * $macro_area / $core}]]
    dict set split macros [json::write object count [figure layout macros] area_um2 [format %.1f $macro_area] \
      percent_of_core [format %.2f [expr {100 * $macro_area / $core}]]]
    lappend lines [format "SLVT cells: %d of %d, %.1f%%" [figure layout slvt_cells] [figure layout cells] \
      [figure layout slvt_percent]]
    lappend lines [format "hold cells: %d on scan paths, in %d of %d scan hops; %d on macro inputs" \
      [figure layout scan_hold_cells] [figure layout delayed_scan_hops] [figure layout scan_hops] \
      [figure layout macro_hold_cells]]
    lappend lines [format "delay cells (%s) of any origin: %d" HB [figure layout delay_cells]]
    lappend lines "latencies are midway between early and late arrival, from the clock pin, with the mode's 5% derates"

    set clocks {}
    foreach clock {clk pclk wrck} {
      set corners {}
      foreach corner {ss ff} {
        set values {}
        foreach key {registers min max mean skew} {
          dict set values $key [figure $corner $clock $key]
        }
        lappend lines [format "%-4s at %s: %5d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock \
          [string toupper $corner] {*}[dict values $values]]
        dict set corners $corner [json::write object registers [dict get $values registers] \
          {*}[concat {*}[lmap key {min max mean skew} { list ${key}_ps [format %.1f [dict get $values $key]] }]]]
      }
      dict set clocks $clock [json::write object {*}$corners]
    }

    foreach corner {ss ff} {
      foreach group {gated free} {
        if {![dict exists $parts $corner clk_$group]} continue
        set values [lookup $corner clk_$group]
        lappend lines [format "clk at %s, %s registers: %5d, latency %.1f to %.1f ps, mean %.1f ps" [string toupper $corner] \
          $group {*}[lmap key {registers min max mean} { dict get $values $key }]]
      }
    }

    # clock gates, each with its registers, its distance from their centre and its enable slack at SS
    set gates [lookup layout gates]
    set slacks [lookup ss enable_slack]
    set gate_list {}
    set worst ""
    lappend lines "clock gates: [dict size $gates]; enable slack at SS is setup in $::env(SDC)"
    foreach name [lsort -dictionary [dict keys $gates]] {
      if {![dict exists $slacks $name]} { error "no enable slack for $name" }
      set slack [dict get $slacks $name]
      set registers [dict get $gates $name registers]
      set distance [dict get $gates $name distance]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 1])} { set worst [list $name $slack] }
      lappend lines [format "  %-44s %5d registers %6.1f um from their centre, enable slack %s" $name $registers $distance \
        [expr {[string is double -strict $slack] ? [format "%+.1f ps" $slack] : "unconstrained"}]]
      lappend gate_list [json::write object name [json::write string $name] registers $registers \
        distance_um [format %.1f $distance] enable_slack_ss_ps \
        [expr {[string is double -strict $slack] ? [format %.1f $slack] : "null"}]]
    }
    if {$worst ne ""} { lappend lines [format "worst enable slack at SS: %+.1f ps (%s)" [lindex $worst 1] [lindex $worst 0]] }

    set leads {}
    foreach corner {ss ff} {
      set macros [lookup $corner macro_lead]
      set values [dict values $macros]
      lappend lines [format "macros at %s lead the clk registers' mean by %.1f to %.1f ps" [string toupper $corner] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      foreach name [lsort [dict keys $macros]] {
        lappend lines [format "  %-14s %.1f ps" $name [dict get $macros $name]]
      }
      dict set leads $corner [json::write object min_ps [format %.1f [tcl::mathfunc::min {*}$values]] \
        max_ps [format %.1f [tcl::mathfunc::max {*}$values]] \
        macros [json::write object {*}[concat {*}[lmap name [lsort [dict keys $macros]] {
          list $name [format %.1f [dict get $macros $name]]
        }]]]]
    }

    set text [join $lines \n]
    puts $text
    set file [open $out/figures.txt w]
    puts $file $text
    close $file
    set file [open $out/figures.json w]
    puts $file [json::write object \
      layout [json::write string $build/layout/final.def] \
      layout_sha256 [json::write string $checksum] \
      spef [json::write string $::env(SPEF)] \
      sdc [json::write string $::env(SDC)] \
      latency [json::write string "midway between early and late arrival at the clock pins, 5% derates"] \
      utilization_floorplan_percent [format %.2f $floorplan] \
      utilization_final_percent [format %.2f $final] \
      core_area_um2 [format %.1f $core] \
      area [json::write object {*}$split] \
      cells [figure layout cells] \
      slvt_cells [figure layout slvt_cells] \
      slvt_percent [format %.2f [figure layout slvt_percent]] \
      delay_cells [figure layout delay_cells] \
      scan_hops [figure layout scan_hops] \
      delayed_scan_hops [figure layout delayed_scan_hops] \
      scan_hold_cells [figure layout scan_hold_cells] \
      macro_hold_cells [figure layout macro_hold_cells] \
      clocks [json::write object {*}$clocks] \
      macro_lead [json::write object {*}$leads] \
      clock_gates [json::write array {*}$gate_list]]
    close $file
  }

  default { error "unknown part $part" }
}
