source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
read_db $results/global_route.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# fillers and decaps go in ahead of the router, so that it sees the decaps' M1 shapes
filler_placement $fill_cells
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/reports/route.drc.rpt
check_antennas -report_file $results/reports/route.antenna.rpt

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $results/route.odb
write_def $results/route.def

# the kit has one set of extraction rules, which serves both corners
extract_routes $results/route.def $results/route.spef
read_routes $results/route.spef
set stage route
source [file dirname [info script]]/report_corners.tcl
