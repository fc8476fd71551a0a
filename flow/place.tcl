source [file dirname [info script]]/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
read_db $results/floorplan.odb
set_dont_use $dont_use
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# placement, timing driven, then repair of slews and loads
global_placement -timing_driven -density 0.60

# scan chains stitched by placement, before repair sees the scan nets
source [file dirname [info script]]/scan_stitch.tcl

# a buffer at every port that switches, the clocks aside, whose trees begin with one. The resizer passes by inputs
# that a mode holds constant and outputs that the wrapper drives, so those get one by hand.
set port_buffer BUFx4f_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set clock_ports {clk pclk wrck}
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $::clock_ports} continue
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 0 || [lsearch -glob $masters TIE*] >= 0} continue
    if {[llength $masters] > 1 || ![string match BUF* [lindex $masters 0]]} {
      lappend ports $bterm
    }
  }
  return $ports
}
foreach bterm [unbuffered_ports] {
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_[regsub -all {[][\\]} [$bterm getName] _]
}
set unbuffered [lmap bterm [unbuffered_ports] {$bterm getName}]
if {[llength $unbuffered]} {
  error "[llength $unbuffered] ports without a buffer, such as [lrange $unbuffered 0 4]"
}
puts "ports: [llength [$block getBTerms]], each with a buffer but the clocks"

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# legality and supplies of the new cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set stage place
source [file dirname [info script]]/report_timing.tcl

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
