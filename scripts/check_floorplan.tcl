# holds a placed DEF and the flow's settings to the floorplan and scan targets; prints each failure and ends with a verdict
source [file dirname [info script]]/../flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[regsub {VT$} $vt {}]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set misses 0

# targets that the design is known to miss, each with its reason: such a failure is reported as a listed miss and
# leaves the verdict alone, while any other failure ends the check in failure
set listed {
  starting_utilization {the outline was fixed at RTL freeze for a start of 50% with the planned netlist, and the
    clock gates of release 1.3, kept on that outline, took the hold multiplexers of 10,600 registers out of it}
}
proc fail {text {item ""}} {
  if {$item ne "" && [dict exists $::listed $item]} {
    puts "MISS $text; listed: [regsub -all {\s+} [dict get $::listed $item] { }]"
    incr ::misses
    return
  }
  puts "FAIL $text"
  incr ::failures
}
proc um {value} { expr {$value / $::micron} }

# outline: a square with its north-east quarter cut away
set die [$block getDieArea]
set side [um [$die dx]]
set half [expr {$side / 2}]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [um [$point x]] [um [$point y]]]
}
set outline [lmap point [lsort -unique $outline] { format "%.3f %.3f" {*}$point }]
set expected [lmap point [list {0 0} [list $side 0] [list $side $half] [list $half $half] [list $half $side] [list 0 $side]] {
  format "%.3f %.3f" {*}$point
}]
if {[lsort $outline] ne [lsort $expected] || [$die dx] != [$die dy]} {
  fail "outline is not the L: $outline"
}

# utilization of cells and macros over the L's core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set margin [um [$core xMin]]
set core_area [expr {($side - 2 * $margin) ** 2 - $half ** 2}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "outline %.2f um, core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" $side $core_area $cell_area $macro_area $utilization]
set range [format "%.0f%% to %.0f%% (the start and what placement may add)" [expr {100 * $utilization_target - 0.5}] \
  [expr {100 * $utilization_target + 5}]]
if {$utilization < 100 * $utilization_target - 0.5} {
  fail [format "utilization %.1f%% lies below its range, %s" $utilization $range] starting_utilization
} elseif {$utilization > 100 * $utilization_target + 5} {
  fail [format "utilization %.1f%% lies above its range, %s" $utilization $range]
}

# thresholds: SLVT at most a quarter of the cells
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.25 * $cells} { fail "SLVT cells over 25%" }

# macros: R0 or MY, inside the core, no cell within the halo, pins facing a channel free of other macros
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { fail "$name is $orient, not R0 or MY" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMax] > $half * $micron && [$box yMax] > $half * $micron} { fail "$name reaches into the notch" }
  set xl [expr {[$box xMin] - $halo * $micron}]
  set xh [expr {[$box xMax] + $halo * $micron}]
  set yl [expr {[$box yMin] - $halo * $micron}]
  set yh [expr {[$box yMax] + $halo * $micron}]
  if {$orient eq "R0"} {
    set front [list [expr {[$box xMin] - $channel_least * $micron}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_least * $micron}] [$box yMax]]
  }
  lassign $front fxl fyl fxh fyh
  if {$fxl < [$core xMin] || $fxh > [$core xMax]} { fail "$name faces the core edge with its pins" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < $fxh && [$obox xMax] > $fxl && [$obox yMin] < $fyh && [$obox yMax] > $fyl} {
      fail "$name faces [$other getName] within [format %.2f $channel_least] um of its pins"
    }
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $xh && [$cbox xMax] > $xl && [$cbox yMin] < $yh && [$cbox yMax] > $yl} { incr intruders }
  }
  if {$intruders} { fail "$intruders cells within the $halo um halo of $name" }
}

# pins: each group on its edge, horizontal pins on the horizontal layers and vertical ones on the vertical layers
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
  set edge 0.5
  if {$x < $edge} { return [list west $y horizontal] }
  if {$y < $edge} { return [list south $x vertical] }
  if {$x > $::side - $edge} { return [list east $y horizontal] }
  if {$y > $::side - $edge} { return [list north $x vertical] }
  if {abs($y - $::half) < $edge && $x > $::half} { return [list notch $x vertical] }
  if {abs($x - $::half) < $edge && $y > $::half} { return [list notch $y horizontal] }
  return [list inside 0 none]
}
set rules {
  ing_*  west  0 1
  egr_*  south 0 0.5
  rep_*  east  0 0.5
  mtr_*  notch 0.5 0.6
  *      north 0 0.5
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern edge low high} $rules {
    if {[string match $pattern $name]} break
  }
  lassign [pin_place $bterm] found along direction
  if {$found ne $edge || $along < $low * $side || $along > $high * $side} {
    fail "pin $name is on the $found edge at [format %.1f $along] um, not on the $edge edge from [format %.1f [expr {$low * $side}]] to [format %.1f [expr {$high * $side}]] um"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set layers [expr {$direction eq "horizontal" ? $pin_layers_horizontal : $pin_layers_vertical}]
  if {$layer ni $layers} { fail "pin $name is on $layer, not on $layers" }
}

# supplies: every supply pin on its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { fail "$open supply pins are not connected" }

# routing layers: the router's signal layers end at M7, and M8 and M9 hold supply wires alone
lassign [split $signal_layers -] low high
if {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] > 7} { fail "signals may route up to $high" }
if {$supply_layers ne {M8 M9}} { fail "supply layers are $supply_layers" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[[$sbox getTechLayer] getName] in $supply_layers} { fail "signal net [$net getName] has a wire on [[$sbox getTechLayer] getName]" }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { dict set layers [[$sbox getTechLayer] getName] 1 }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} { fail "$net has no mesh on $layer" }
  }
}

# scan: every flop outside the wrapper clock is a scan flop on the scan enable, behind its buffer tree
# the scan enable is the net on the test enable of the packet buffer's clock gates
foreach scan_gate [$block getInsts] {
  if {[string match u_buffer.* [$scan_gate getName]] && [string match ICG* [[$scan_gate getMaster] getName]]} break
}
proc tree_root {net} {
  set inverted 0
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} { return [list $net $inverted] }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [list $net $inverted] }
    if {[regexp {^(CK)?INV} $master]} { set inverted [expr {!$inverted}] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set scan_root [tree_root [[$scan_gate findITerm SE] getNet]]
set wrapper_clock [list [[$block findBTerm wrck] getNet] 0]
set scan 0
set plain 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    if {[tree_root [[$inst findITerm SE] getNet]] ne $scan_root} { fail "[$inst getName] has its scan enable elsewhere" }
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
  } elseif {[string match DFFHQN* $master]} {
    if {[tree_root [[$inst findITerm CLK] getNet]] ne $wrapper_clock} { fail "[$inst getName] is a plain flop outside the wrapper clock" }
    incr plain
  }
}
puts "scan flops $scan, plain flops on the wrapper clock $plain, scan inputs connected $stitched"
if {$stitched == 0} {
  puts "NOT CHECKED chain lengths: the chains are not stitched yet"
}

if {$failures} {
  puts "floorplan checks failed: $failures"
  exit 1
}
puts "floorplan checks passed[expr {$misses ? ", $misses listed [expr {$misses > 1 ? {misses} : {miss}}]" : {}}]"
