source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
read_db $results/cts.odb
set_dont_use $dont_use
unset_dont_use $hold_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# a route that ends with overflow stops the stage; the report shows where
file mkdir $results/reports
global_route -congestion_report_file $results/reports/global_route.congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes, which are kept up to date around the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
estimate_parasitics -global_routing

set stage global_route
source [file dirname [info script]]/report_corners.tcl

write_db $results/global_route.odb
write_def $results/global_route.def
write_guides $results/global_route.guide
