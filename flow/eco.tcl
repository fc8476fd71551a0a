source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
set results $::env(RESULTS)
set from $::env(ECO_FROM)
set mode $::env(ECO_MODE)
set_thread_count $::env(THREADS)
read_db $results/$from.odb
set_dont_use $dont_use
unset_dont_use $hold_cells
set ::clock_tree_built 1

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
lassign [split $signal_layers -] bottom top

proc extract {name def} {
  extract_routes $def $::results/$name.spef
  read_routes $::results/$name.spef
}
extract ${from}_$mode $results/$from.def

# the rules round reads no constraints: the timer gives a net that a mode holds constant, such as a scan
# enable, no real slew, yet the net switches in another mode and its slew counts in every one. The others read
# theirs on the extracted wires, because the port budgets count from the register nearest the mean clock arrival:
# ranked on the placement's estimate, the pick at FF was clocked 5.5 ps later than sign-off's, which left an input
# port's hold 3 ps short of the margin
if {$mode ne "rules"} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# nets that the router left with a marker against other metal, in the first round only; markers against an
# obstruction alone stay, since no wire mends them
set marked {}
if {$from eq "route"} {
  set file [open $results/reports/route.drc.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources] && ![string match *obstruction* $sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set marked $name 1
      }
    }
  }
  close $file
}

# a round of repair on the extracted routes, in the mode of the constraints read, where setup or a limit fails,
# hold falls short of its ECO margin or the router left markers: the fillers make way, the global routes follow
# the changed cells, the marked nets lose their wires, and the router mends what is left open
set failing [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $eco_hold_margin || [sta::max_slew_violation_count] > 0 \
  || [sta::max_capacitance_violation_count] > 0 || [sta::max_fanout_violation_count] > 0 || [dict size $marked] > 0}]
if {$failing} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -hold_missed_only
  detailed_placement
  foreach name [dict keys $marked] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/reports/eco_$mode.drc.rpt
}
puts "eco_$mode: [expr {$failing ? {repair round made} : {nothing failed, no repair}}], [dict size $marked] nets with markers"

write_db $results/eco.odb
write_def $results/eco.def

if {$failing} {
  extract eco_$mode $results/eco.def
}
set stage eco_$mode
if {$mode eq "rules"} {
  puts [format "eco_rules: limits: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return
}
set functional [expr {$mode eq "func"}]
source [file dirname [info script]]/report_corners.tcl
