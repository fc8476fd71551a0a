# ports of a bus in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

# spreads ports evenly along one straight edge, alternating between two layers on their own tracks;
# side is where the outside lies (west, east, south, north), and each pin runs from the edge into the die
proc place_edge {names side fixed from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set length 0.4
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$::block findTrackGrid $tech_layer]
    set width [expr {double([$tech_layer getWidth]) / $::micron}]
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$side in {west east}} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set along [expr {($origin + round(($along * $::micron - $origin) / double($pitch)) * $pitch) / double($::micron)}]
    switch $side {
      west  { set location [list [expr {$fixed + $length / 2}] $along]; set size [list $length $width] }
      east  { set location [list [expr {$fixed - $length / 2}] $along]; set size [list $length $width] }
      south { set location [list $along [expr {$fixed + $length / 2}]]; set size [list $width $length] }
      north { set location [list $along [expr {$fixed - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

set corner 5.0

# ingress on the west edge, descriptor and low bytes to the south where the parser sits
set names [concat [ports ing_valid] [ports ing_ready] [ports ing_sop] [ports ing_eop] [ports ing_bytes*] [ports ing_dir] \
  [ports ing_len*] [ports ing_port*] [ports ing_bd*] [ports ing_dest*] [ports ing_data*]]
place_edge $names west 0 $corner [expr {$side - $corner}] $pin_layers_horizontal

# egress on the south edge of the south-west quarter, under the realignment and egress registers
set names [concat [ports egr_valid] [ports egr_ready] [ports egr_sop] [ports egr_eop] [ports egr_bytes*] [ports egr_dir] \
  [ports egr_len*] [ports egr_port*] [ports egr_bd*] [ports egr_dest*] [ports egr_exception*] [ports egr_color*] [ports egr_data*]]
place_edge $names south 0 $corner [expr {$half - $corner}] $pin_layers_vertical

# replication descriptor on the east edge below the notch
set names [concat [ports rep_valid] [ports rep_ready] [ports rep_bitmap*] [ports rep_bd*] [ports rep_port*] [ports rep_len*] [ports rep_dir]]
place_edge $names east $side $corner [expr {$half - $corner}] $pin_layers_horizontal

# apb, clocks and resets, and the wrapper ports on the north edge; the clocks stand mid-way
set names [concat [ports apb_*] [ports pclk] [ports presetn] [ports clk] [ports rst_n] [ports wrck] [ports wrstn] \
  [ports selectwir] [ports shiftwr] [ports capturewr] [ports updatewr] [ports wsi] [ports wso] [ports wpc_shift] [ports wpi*] [ports wpo*]]
place_edge $names north $side $corner [expr {$half - $corner}] $pin_layers_vertical

# metering on both inner edges of the notch, next to the inner corner: requests on the lower edge, responses on the upper
set names [concat [ports mtr_req_valid] [ports mtr_req_dir] [ports mtr_req_id*] [ports mtr_req_len*]]
place_edge $names north $half [expr {$half + 1.0}] [expr {$half + 1.0 + 0.5 * [llength $names]}] $pin_layers_vertical
set names [concat [ports mtr_rsp_valid] [ports mtr_rsp_color*]]
place_edge $names east $half [expr {$half + 1.0}] [expr {$half + 1.0 + 0.5 * [llength $names]}] $pin_layers_horizontal

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
