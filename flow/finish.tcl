source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clocks.tcl
set results $::env(RESULTS)
set layout $results/layout
file mkdir $layout
set_thread_count $::env(THREADS)
read_db $results/eco.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# every row filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells $fill_cells $layout/final.v
write_sdc $layout/final.sdc

extract_routes $layout/final.def $layout/final.spef
read_routes $layout/final.spef

set stage finish
source [file dirname [info script]]/report_corners.tcl
