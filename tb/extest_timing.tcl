set part $::env(PART)
set out $::env(OUT)
set def $::env(DEF)
set chains 16
file mkdir $out

if {$part ne "report"} {
  source [file dirname [info script]]/../flow/settings.tcl
  lassign [split $part :] mode corner
  set sdc $::env(SDC)

  # one corner a session
  define_corners $corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[regsub {VT$} $vt {}]_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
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
  read_def $def

  # clock tree present
  set registers 0
  set buffered 0
  set buffered_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr registers
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $buffered_nets $net]} {
      set masters [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        [[$iterm getInst] getMaster] getName
      }]
      dict set buffered_nets $net [regexp {^(BUF|INV|CKINV)} [lindex $masters 0]]
    }
    incr buffered [dict get $buffered_nets $net]
  }
  set tree [expr {2 * $buffered > $registers}]

  # openroad's timer drops the kit's clock gates' only rising arc once the mode's constants make a conditional arc
  # hold, so the registers behind them launch nothing. Those gates' enables are left free instead, after the SDC's
  # case analysis alone and before its port delays measure the clock.
  proc open_gates {} {
    set pins {}
    foreach gate [get_cells -filter "ref_name =~ ICG*"] {
      set name [get_full_name $gate]
      if {"1" in [lmap pin {ENA SE} { sta::pin_sim_logic_value [get_pins $name/$pin] }]} {
        lappend pins $name/ENA $name/SE
      }
    }
    return $pins
  }
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_case_analysis\s} $line]} {
      eval $line
    }
  }
  close $file
  set enables [open_gates]
  if {[llength $enables]} {
    set_logic_dc [get_pins $enables]
  }

  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  set missed [open_gates]
  if {[llength $missed]} {
    error "[lindex $missed 0] is held open by a constraint other than a plain case analysis line"
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement

  proc driver {pin} {
    get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"
  }

  proc master {pin} {
    get_property [get_cells -of_objects $pin] ref_name
  }

  # a search frees the paths of the one before, so their slack is taken at once
  proc worst {paths} {
    if {![llength $paths]} {
      return ""
    }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
  }

  # first arc toward the port that constants disable
  proc blocking {pin port} {
    set queue [list [list $pin {}]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry output hops
      set net [get_nets -quiet -of_objects $output]
      if {![llength $net] || [dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      if {$port in [lmap found [get_ports -quiet -of_objects $net] { get_full_name $found }]} {
        foreach {input next} $hops {
          set held {}
          set open 0
          set edges [[lindex [[get_pins $input] vertices] 0] out_edge_iterator]
          while {[$edges has_next]} {
            set edge [$edges next]
            if {[get_full_name [$edge to_pin]] ne $next} continue
            if {![$edge is_disabled_constant]} {
              set open 1
            }
            foreach constant [$edge disabled_constant_pins] {
              dict set held [get_full_name $constant] [sta::pin_sim_logic_value $constant]
            }
          }
          $edges finish
          if {!$open} {
            return [list $input $next $held]
          }
        }
        return [list {} {} {}]
      }
      if {[llength $hops] >= 16} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_macro] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [get_property $cell ref_name]]} continue
        foreach next [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [list $next [concat $hops [list [get_full_name $load] [get_full_name $next]]]]
        }
      }
    }
    return {}
  }

  set details [open $out/${mode}_$corner.paths.rpt w]
  set results {}

  # scan-out paths from each boundary segment's last cell
  if {[llength [get_ports {wpo[*]}]] != $chains} {
    error "[llength [get_ports {wpo[*]}]] wpo pins, not $chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port "wpo\[$chain\]"
    set end [get_cells -quiet "gen_chain\[$chain\].u_bnd_end.u_buf"]
    if {![llength $end]} {
      dict set results $port [dict create from "" status missing setup "" hold "" note "no end buffer of the segment"]
      continue
    }
    set source [driver [get_pins [get_full_name $end]/A]]
    while {[llength $source] && [regexp {^(BUF|HB|INV|CKINV)} [master $source]]} {
      set source [driver [get_pins [get_full_name [get_cells -of_objects $source]]/A]]
    }
    if {![llength $source] || ![regexp {^(SDFH|DLL)} [master $source]]} {
      dict set results $port [dict create from "" status missing setup "" hold "" \
        note "no register or lockup latch in front of the segment's end buffer"]
      continue
    }
    set last [get_full_name [get_cells -of_objects $source]]
    set from [get_pins $last/CLK]
    set through [get_pins [get_full_name $end]/Y]
    set to [get_ports $port]

    set setup [worst [find_timing_paths -from $from -through $through -to $to -path_delay max]]
    set hold [worst [find_timing_paths -from $from -through $through -to $to -path_delay min]]
    set entry [dict create from $last setup $setup hold $hold note ""]
    if {$setup ne "" && $hold ne ""} {
      dict set entry status timed
      puts $details "$port from $last"
      with_output_to_variable text [list report_checks -from $from -through $through -to $to -path_delay min_max \
        -format full_clock_expanded -digits 1]
      puts $details $text
    } elseif {$setup ne "" || $hold ne ""} {
      dict set entry status untimed
      dict set entry note "timed for [expr {$setup ne "" ? "setup" : "hold"}] alone"
    } elseif {[llength [find_timing_paths -unconstrained -from $from -through $through -to $to]]} {
      dict set entry status unconstrained
      puts $details "$port from $last, unconstrained"
      with_output_to_variable text [list report_checks -unconstrained -from $from -through $through -to $to \
        -format full_clock_expanded -digits 1]
      puts $details $text
    } else {
      set found [blocking $through $port]
      if {![llength $found]} {
        dict set entry status missing
        dict set entry note "the segment's end buffer does not reach $port"
      } elseif {[lindex $found 0] eq ""} {
        dict set entry status missing
        dict set entry note "no path in the timer, although no arc to $port is held by a constant"
      } else {
        lassign $found input output held
        dict set entry status blocked
        dict set entry note "[file tail $input] to [file tail $output] of [file dirname $input] held by\
          [join [lmap {pin value} $held { string cat [file tail $pin] = $value }] {, }]"
      }
    }
    dict set results $port $entry
  }

  # ready pins into the logic that they hold
  if {$mode eq "capture"} {
    set limit [expr {[llength [all_registers]] + [llength [all_outputs]] + 1}]
    foreach port {egr_ready rep_ready} {
      set observe ${port}_observe
      set entry [dict create from "" note ""]
      foreach side {max min} check {setup hold} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count $limit \
          -endpoint_path_count 1]
        if {[llength $paths] >= $limit} {
          error "$port: $limit $check paths or more, so the count is cut short"
        }
        set inner [lmap path $paths {
          if {[string match $observe* [get_full_name [get_property $path endpoint]]]} continue
          set path
        }]
        dict set entry ${check}_endpoints [llength $inner]
        dict set entry $check [worst $inner]
      }
      set unconstrained [lmap path [find_timing_paths -unconstrained -from [get_ports $port] -group_path_count $limit \
        -endpoint_path_count 1] {
        if {![$path is_unconstrained]} continue
        get_full_name [get_property $path endpoint]
      }]
      set setup_endpoints [dict get $entry setup_endpoints]
      set hold_endpoints [dict get $entry hold_endpoints]
      if {[llength $unconstrained]} {
        dict set entry status unconstrained
        dict set entry note "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
      } elseif {!$setup_endpoints && !$hold_endpoints} {
        dict set entry status blocked
        dict set entry note "no endpoint but $observe"
      } elseif {$setup_endpoints != $hold_endpoints} {
        dict set entry status untimed
        dict set entry note "$setup_endpoints endpoints past $observe for setup, $hold_endpoints for hold"
      } else {
        dict set entry status timed
        dict set entry note "$setup_endpoints endpoints past $observe"
        puts $details "$port, the worst paths"
        with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay min_max \
          -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1]
        puts $details $text
      }
      dict set results $port $entry
    }
  }
  close $details

  set file [open $out/${mode}_$corner.dict.new w]
  puts $file [dict create sdc $sdc tree $tree gates [expr {[llength $enables] / 2}] results $results]
  close $file
  file rename -force $out/${mode}_$corner.dict.new $out/${mode}_$corner.dict
  puts "extest timing: $mode at $corner, [dict size $results] paths"

} else {
  # report of all sessions
  set lines {}
  set failures {}
  foreach mode {shift capture} {
    foreach corner {ss ff} {
      set name ${mode}_$corner
      set label "$mode at [string toupper $corner]"
      if {![file exists $out/$name.dict]} {
        lappend lines "$label: no result, see $out/$name.log"
        lappend failures [list $label "no result"]
        continue
      }
      set file [open $out/$name.dict]
      set session [read $file]
      close $file
      lappend lines "$label with [dict get $session sdc], [expr {[dict get $session tree] ? "propagated" : "ideal"}]\
        clocks, enables of [dict get $session gates] clock gates left free"

      set expected {}
      for {set chain 0} {$chain < $chains} {incr chain} {
        lappend expected "wpo\[$chain\]"
      }
      if {$mode eq "capture"} {
        lappend expected egr_ready rep_ready
      }
      set results [dict get $session results]
      foreach path $expected {
        if {![dict exists $results $path]} {
          lappend lines "  $path not reported"
          lappend failures [list $label "not reported"]
          continue
        }
        set entry [dict get $results $path]
        set status [dict get $entry status]
        set slacks {}
        foreach check {setup hold} {
          set slack [dict get $entry $check]
          if {$slack eq ""} {
            lappend slacks -
          } else {
            lappend slacks [format %.1f $slack]
            if {$status eq "timed" && $slack < 0} {
              set status failing
            }
          }
        }
        lappend lines [string trimright [format "  %-9s %-13s %9s %9s  %-40s %s" $path $status {*}$slacks \
          [dict get $entry from] [dict get $entry note]]]
        if {$status ne "timed"} {
          lappend failures [list $label $status]
        }
      }
    }
  }

  set header [list "extest timing of $def (sha256 [lindex [exec sha256sum $def] 0])" \
    "scan-out paths from the last cell of each boundary segment to wpo, in shift and capture; paths from the ready" \
    "pins past their boundary registers, in capture; slack in ps" \
    [format "  %-9s %-13s %9s %9s  %-40s %s" path result setup hold from note]]
  set lines [concat $header $lines]
  if {[llength $failures]} {
    set counts {}
    foreach failure $failures {
      dict incr counts [join $failure " "]
    }
    lappend lines "EXTEST TIMING FAIL: [join [lmap {group count} $counts { string cat "$count $group" }] {, }]"
  } else {
    lappend lines "EXTEST TIMING PASS"
  }
  set file [open $out/extest_timing.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}
