set design vgw_slice
set platform $::env(FLOW_HOME)/platforms/asap7

# thresholds, the first of which gives the flops
set vt_list {LVT RVT SLVT}
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_64x256}

# weak drives, scan and gate cells (the flow places them), falling-edge flops and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
foreach vt [lrange $vt_list 1 end] {
  lappend dont_use DFF*_ASAP7_75t_[regsub {VT$} $vt {}]
}

# layers: signals up to M7, M8 and M9 carry only power
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set supply_layers {M8 M9}

# keep-out around the macros, and the least channel in front of their pins
set halo 2.16
set channel_least 8.64

# starting utilization of the scan-replaced cells and macros over the core
set utilization_target 0.50
