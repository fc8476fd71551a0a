source [file dirname [info script]]/settings.tcl
set results $::env(RESULTS)

# views of the macros for this stage alone, with an insertion delay inside each clock pin that the tree builder
# balances against the registers, so that the pins are clocked ahead of them; timing checks never count it
set macro_liberty_dir $results/cts_views
file mkdir $macro_liberty_dir
set delay [format %.3f [expr {$macro_insertion_delay / 1000.0}]]
set arcs ""
foreach side {max min} {
  append arcs "\n    timing() {\n      timing_type : ${side}_clock_tree_path;\n      timing_sense : positive_unate;"
  append arcs "\n      cell_rise(scalar) { values (\"$delay\"); }\n      cell_fall(scalar) { values (\"$delay\"); }\n    }"
}
foreach macro $macro_masters {
  set file [open $platform/lib/NLDM/$macro.lib]
  set text [read $file]
  close $file
  if {![regsub {pin\(clk\)\s*\{} $text "&$arcs" text]} {
    error "$macro.lib has no clock pin clk"
  }
  set file [open $macro_liberty_dir/$macro.lib w]
  puts -nonewline $file $text
  close $file
}

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
set_thread_count $::env(THREADS)
read_db $results/place.odb
set_dont_use $dont_use
unset_dont_use $hold_cells
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

clock_tree_synthesis -buf_list $clock_buffers {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the wrapper clock's input of each clock mux straight from the port: the tree builder may hang one of them on a
# leaf of the wrapper clock's own tree, which would delay that tree behind the other in the serial instructions;
# buffers left without a load go
set wrapper_clock [[$block findBTerm wrck] getNet]
foreach mux {u_clk_mux.u_mux u_pclk_mux.u_mux} {
  set inst [$block findInst $mux]
  set pin [$inst findITerm B1]
  set net [$pin getNet]
  if {$net eq $wrapper_clock} continue
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $wrapper_clock
  $inst setDoNotTouch 1
  puts "$mux: wrapper clock taken from the port"
  while {$net ne $wrapper_clock && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
estimate_parasitics -placement

set clk_registers [clock_registers clk]
set pclk_registers [clock_registers pclk]

# apb tree delayed to the core tree's mean: in the scan modes both carry one test clock, and the table
# handshake between them is then timed for hold; the gate is under dont_touch, so the chain is wired here
set gate [$block findInst u_pclk_gate.u_icg]
lassign [$gate getLocation] gate_x gate_y
set target [mean_arrival $clk_registers slow]
set gap [expr {$target - [mean_arrival $pclk_registers slow pclk]}]
set step 0
set count 0
while {$gap > $step / 2} {
  set net [[$gate findITerm GCLK] getNet]
  place_inst -name pclk_delay_$count -cell $clock_delay_buffer \
    -location [list [expr {double($gate_x) / $micron}] [expr {double($gate_y) / $micron}]]
  set buffer [$block findInst pclk_delay_$count]
  set delayed [odb::dbNet_create $block pclk_delayed_$count]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  incr count
  estimate_parasitics -placement
  set last $gap
  set gap [expr {$target - [mean_arrival $pclk_registers slow pclk]}]
  set step [expr {$last - $gap}]
  if {$step < 1} break
}
puts [format "apb tree: %d delay buffers, %.1f ps from the core tree's mean at the slow corner" $count [expr {-$gap}]]

detailed_placement
estimate_parasitics -placement

# scan chains by leaf net before hold repair
source [file dirname [info script]]/scan_reorder.tcl

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
detailed_placement
global_connect
check_placement -verbose

set stage cts
source [file dirname [info script]]/report_corners.tcl

write_db $results/cts.odb
write_def $results/cts.def
