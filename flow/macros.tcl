# the macros by their wrapper instance, with their sizes in um
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(\w+)\.u_ram$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
proc macro_width {inst} { expr {double([[$inst getMaster] getWidth]) / $::micron} }
proc macro_height {inst} { expr {double([[$inst getMaster] getHeight]) / $::micron} }

# a channel in front of a pin edge holds the input and output registers and five hold buffers an input,
# at half density over the macro's height, and never less than a few rows of cells between the halos
proc channel {inst} {
  set inputs 0
  set pins 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getName] eq "clk"} continue
    incr pins
    if {[$term getIoType] eq "INPUT"} { incr inputs }
  }
  set area [expr {$inputs * 5 * 0.0729 + $pins * 0.3645}]
  set width [expr {max($::channel_least, $area / (0.5 * [macro_height $inst]) + 2 * $::halo)}]
  expr {ceil($width / 0.216) * 0.216}
}

# west arm: the two VNI macros back to back in one column, pins facing out, set in behind the ingress strip
# and hanging from under the north strip down into the south-west quarter
set ingress_strip 21.6
set north_strip 10.8
set vni0 [dict get $macros u_vni0]
set vni1 [dict get $macros u_vni1]
set top [expr {$far - $north_strip}]
set x [expr {$margin + $ingress_strip}]
set y [expr {$top - [macro_height $vni0]}]
place_macro -macro_name [$vni0 getName] -location [list $x $y] -orientation R0
set x [expr {$x + [macro_width $vni0]}]
place_macro -macro_name [$vni1 getName] -location [list $x $y] -orientation MY
set x [expr {$x + [macro_width $vni1]}]

# endpoint column facing the VNI column over a shared channel, next-hop column back to back with it,
# its pins toward the lookup logic at the inner corner
# stacked macros keep a gap, since the pins next to their edges can't be reached across an abutting macro
set stack_gap 1.08
set ep0 [dict get $macros u_ep0]
set ep1 [dict get $macros u_ep1]
set x [expr {$x + [channel $vni1] + [channel $ep0]}]
place_macro -macro_name [$ep0 getName] -location [list $x [expr {$top - [macro_height $ep0]}]] -orientation R0
place_macro -macro_name [$ep1 getName] -location [list $x [expr {$top - [macro_height $ep0] - $stack_gap - [macro_height $ep1]}]] -orientation R0
set x [expr {$x + [macro_width $ep0]}]
set y [expr {$top - [macro_height $ep0] - $stack_gap - [macro_height $ep1]}]
foreach name {u_nh1 u_nh0} {
  set inst [dict get $macros $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set y [expr {$y + [macro_height $inst] + $stack_gap}]
}
set hub [expr {$inner - $x - [macro_width $inst]}]
if {$hub < [channel $inst]} {
  error "west arm too narrow: [format %.2f $hub] um left for the lookup logic"
}

# south arm, east half: attribute, bitmap and template macros in a row under the notch, each with its channel to the west
set notch_strip 10.8
set east_strip 10.8
set top [expr {$inner - $notch_strip}]
set x $half
foreach name {u_attr u_bmap u_tmpl} {
  set inst [dict get $macros $name]
  set x [expr {$x + [channel $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - [macro_height $inst]}]] -orientation R0
  set x [expr {$x + [macro_width $inst]}]
}
if {$x > $far - $east_strip} {
  error "south arm too narrow for the attribute, bitmap and template row"
}

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
  puts [format "%-14s %-18s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $micron}] [expr {double([lindex [$inst getLocation] 1]) / $micron}] [$inst getOrient]]
}
