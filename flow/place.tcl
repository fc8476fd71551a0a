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
