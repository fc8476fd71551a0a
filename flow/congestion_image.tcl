# congestion map of a placed DEF from OpenROAD's own global route, supplies and nets hidden; run with
# QT_QPA_PLATFORM=offscreen
source [file dirname [info script]]/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[regsub {VT$} $vt {}]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $::env(REPORT)

# the heat map is drawn only in a window of the viewer
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.25 $::env(IMAGE)
} false
