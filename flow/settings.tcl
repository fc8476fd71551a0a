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

# starting utilization of the scan-replaced cells and macros over the core, and the side of the L's square
# box that it gave at RTL freeze (a multiple of the 2.16 um grid); the outline no longer follows the netlist
set utilization_target 0.50
set outline_side 289.44

# corners from the clock tree on: slow for setup, fast for hold
set corners {slow SS fast FF}

# clock tree: clock wires are estimated on M5, where they are routed, and the tree's buffers share the flops'
# threshold, the first. The macros' views get an insertion delay (ps) inside their clock pins, which the tree
# builder balances, so that the pins lead the registers' mean by about 55 ps at the fast corner. Buffers of the
# delay that brings the apb tree to the core tree's latency:
set clock_wire_layer M5
set clock_buffers {}
foreach size {4f 6f 8 10 12f 16f 24} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_[regsub {VT$} [lindex $vt_list 0] {}]
}
set macro_insertion_delay 100
set clock_delay_buffer BUFx4f_ASAP7_75t_L

# slack that repairs keep in hand (ps), and the delay cells that hold repair may use, which the weak-drive pattern
# above bars. Hold repair pads only the ends that miss its margin and keeps the setup margin: a delay cell costs
# about three times its fast-corner delay at the slow corner, and the port registers, which need tens of ps of
# hold against the mean clock arrival, were padded again at each stage until their setup margin was gone.
set setup_margin 100
set hold_margin 8
set hold_cells {}
foreach vt $vt_list {
  foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_[regsub {VT$} $vt {}]
  }
}

# the ECO rounds on the routed layout aim higher for hold: sign-off's own extraction read up to 3.6 ps less
# hold slack than the layout's timer, on paths between the pclk and clk trees in the test modes
set eco_hold_margin 12

# global routing keeps a quarter of each signal layer's tracks for the detailed router
set routing_adjustment 0.25

# fillers and decaps of every threshold, one site wide and up
set fill_cells {}
foreach vt $vt_list {
  set suffix [regsub {VT$} $vt {}]
  lappend fill_cells FILLERxp5_ASAP7_75t_$suffix FILLER_ASAP7_75t_$suffix
  foreach size {1 2 4 6 10} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$suffix
  }
}
