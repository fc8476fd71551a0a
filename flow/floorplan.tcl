source [file dirname [info script]]/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
read_verilog $::env(NETLIST)
link_design $design
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# area of the cells as scan flops, and of the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# side of the square box, fixed at RTL freeze; the north-east quarter is cut away, and the core keeps a margin
# inside the L
set margin 1.08
set side $outline_side
set half [expr {$side / 2}]
set inner [expr {$half - $margin}]
set far [expr {$side - $margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, side %.2f um, utilization %.1f%%" $cell_area $macro_area $side \
  [expr {100 * ($cell_area + $macro_area) / (($side - 2 * $margin) ** 2 - $half ** 2)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side 0 $side $half $half $half $half $side 0 $side] \
  -core_area [list $margin $margin $far $margin $far $inner $inner $inner $inner $far $margin $far]
source $platform/openRoad/make_tracks.tcl

source [file dirname [info script]]/scan_replace.tcl
source [file dirname [info script]]/macros.tcl

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_[regsub {VT$} [lindex $vt_list 0] {}] \
  -endcap_master TAPCELL_ASAP7_75t_[regsub {VT$} [lindex $vt_list 0] {}] -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl

# cells of the clock gate, clock mux and keep buffer wrappers stay as they are; marked after the supplies are
# connected, since global connection passes over cells marked so
set_dont_touch [get_cells {*.u_icg *.u_buf *.u_mux *.u_select_inv}]
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/floorplan.odb
write_def $results/floorplan.def
