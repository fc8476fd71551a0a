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

# hold margin of the ECO rounds on the routed layout. It stood at 12 ps while the layout's timer read the router's
# own extraction, which put some hold paths several ps above sign-off's figure; with sign-off's extraction it is
# the same as the earlier stages'
set eco_hold_margin 8

# parasitics from the routes: the layout's stages read them from OpenROAD's extractor run on the DEF that they
# wrote (flow/extract.tcl), which is how sign-off extracts. The router's own extraction gave other networks on
# the same routes (a clock net of 2.4 kohm in 58 resistors where sign-off has 35, one of 1.16 kohm) and read
# hold up to 7.6 ps better than sign-off on paths between the pclk and clk trees in the serial mode. The
# resistance of one via cut (ohm), which the technology LEF leaves at zero, is the kit's RC settings' figure
# (given there in kohm); V9 joins only the supply bumps and keeps none.
set flow_dir [file dirname [file normalize [info script]]]
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
proc extract_routes {def spef} {
  file delete $spef
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_splash -threads 1 -exit $::flow_dir/extract.tcl > $spef.log 2>@1
  if {![file exists $spef] || [catch {exec grep -q "^extract: " $spef.log}]} {
    error "extraction of $def failed: see $spef.log"
  }
  puts [exec grep "^extract: " $spef.log]
}

# the extracted parasitics into the timer. The extraction leaves out nets without wires, the outputs that drive
# nothing, and once the router has run the timer counts such a net as untimed, so every net first takes the
# placement estimate, which the file then replaces
proc read_routes {spef} {
  estimate_parasitics -placement
  read_spef $spef
}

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
