# scan chains by placement
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chains 16

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / $::micron}] [expr {$y / $::micron}]
}

# each register's clock root, traced through buffers, inverters, clock gates and the clock muxes' functional input
set roots {}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $::roots $net]} { return [dict get $::roots $net] }
  set leaf $net
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      set ports [$net getBTerms]
      set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
      break
    }
    set cell [$iterm getInst]
    switch -glob [[$cell getMaster] getName] {
      ICG* { set net [[$cell findITerm CLK] getNet] }
      AO22* { set net [[$cell findITerm A1] getNet] }
      BUF* - HB* - INV* - CKINV* { set net [[$cell findITerm A] getNet] }
      default {
        set root [$cell getName]
        break
      }
    }
  }
  dict set ::roots $leaf $root
  return $root
}

# registers of the chains; a module that holds a register with an asynchronous clear is a reset synchronizer,
# whose ordinary stages stay out of the chains
set registers {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] already has a scan input"
    }
    lappend registers $inst
  } elseif {[string match DFFASR* $master]} {
    dict set synchronizers [regsub {\.[^.]*$} [$inst getName] {}] 1
  }
}
set excluded {}
set scan {}
foreach inst $registers {
  if {[dict exists $synchronizers [regsub {\.[^.]*$} [$inst getName] {}]]} {
    lappend excluded $inst
  } else {
    dict set scan $inst [clock_root $inst]
  }
}
set domains [lsort -unique [dict values $scan]]
if {[llength $domains] > 2} {
  error "scan registers on more than two clocks: $domains"
}

# boundary cells: the first register behind each functional input and the one in front of each functional output;
# a ready pin that drives enables has its own observe register
proc input_register {port} {
  set nets [list [$port getNet]]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set found {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} { dict set found $inst 1 }
        } elseif {![[$inst getMaster] isBlock] && ![regexp {^(DFF|DLL|DHL|ICG)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    if {[dict size $found]} { return [dict keys $found] }
    set nets $next
  }
  return {}
}

proc output_register {port} {
  set net [$port getNet]
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} { return "" }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

# the outline counter-clockwise from its north-west corner, as a list of edges
set outline [[$block getDieAreaPolygon] getPoints]
if {[llength [lindex $outline 0]] != 2} {
  set vertices {}
  for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    lappend vertices [list [$point x] [$point y]]
  }
  set outline $vertices
}
set outline [lmap point $outline { lmap value $point { expr {$value / $micron} } }]
set area 0.0
foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  set area [expr {$area + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
}
if {$area < 0} { set outline [lreverse $outline] }
set corner 0
foreach point $outline index [lsearch -all $outline *] {
  lassign [lindex $outline $corner] sx sy
  lassign $point x y
  if {$x < $sx || ($x == $sx && $y > $sy)} { set corner $index }
}
set outline [concat [lrange $outline $corner end] [lrange $outline 0 [expr {$corner - 1}]] [lrange $outline $corner $corner]]

proc perimeter_position {x y} {
  set best ""
  set walked 0.0
  foreach a [lrange $::outline 0 end-1] b [lrange $::outline 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set dx [expr {($bx - $ax) / $length}]
    set dy [expr {($by - $ay) / $length}]
    set along [expr {min($length, max(0.0, ($x - $ax) * $dx + ($y - $ay) * $dy))}]
    set px [expr {$ax + $dx * $along}]
    set py [expr {$ay + $dy * $along}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set position [expr {$walked + $along}]
    }
    set walked [expr {$walked + $length}]
  }
  return $position
}

set boundary {}
set unread {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(ing|egr|rep|mtr|apb)_} $name]} continue
  if {[$port getIoType] eq "OUTPUT"} {
    set cells [output_register $port]
  } else {
    set cells [input_register $port]
  }
  if {[llength $cells] > 1} {
    set cells {}
    foreach inst [dict keys $scan] {
      if {[string match ${name}_observe* [$inst getName]]} { lappend cells $inst }
    }
  }
  if {[llength $cells] == 0 && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    lappend unread $name
    continue
  }
  if {[llength $cells] != 1 || ![dict exists $scan [lindex $cells 0]]} {
    error "no single boundary register for port $name"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set position [perimeter_position [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  lappend boundary [list $position [lindex $cells 0] $name]
}
set boundary [lsort -real -index 0 $boundary]
if {[llength [lsort -unique [lmap cell $boundary { lindex $cell 1 }]]] != [llength $boundary]} {
  error "a register is the boundary cell of two ports"
}

# boundary segments: one sixteenth of the cells each, in order around the outline
set segments {}
set count [llength $boundary]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {round($chain * $count / double($chains))}]
  set last [expr {round(($chain + 1) * $count / double($chains)) - 1}]
  dict set segments $chain boundary [lmap cell [lrange $boundary $first $last] { lindex $cell 1 }]
  foreach cell [lrange $boundary $first $last] {
    dict set segments $chain ports [lindex $cell 1] [lindex $cell 2]
  }
}

# core units: single registers, and each two-stage synchronizer as one pair so that its first stage feeds only its second
set taken {}
foreach cell $boundary { dict set taken [lindex $cell 1] 1 }
set units {}
foreach inst [dict keys $scan] {
  if {[dict exists $taken $inst]} continue
  set name [$inst getName]
  if {[regexp {^(.*)\.q(\\?\[\d+\\?\])?\$} $name]} {
    set first [$block findInst [regsub {\.q(\\?\[\d+\\?\])?\$} $name {.meta\1$}]]
    if {$first ne "NULL" && [dict exists $scan $first]} continue
  }
  set members [list $inst]
  if {[regexp {^(.*)\.meta(\\?\[\d+\\?\])?\$} $name]} {
    set second [$block findInst [regsub {\.meta(\\?\[\d+\\?\])?\$} $name {.q\1$}]]
    if {$second eq "NULL" || ![dict exists $scan $second] || [dict get $scan $second] ne [dict get $scan $inst]} {
      error "synchronizer stage $name has no second stage on its clock"
    }
    lappend members $second
  }
  lappend units [list $members {*}[location $inst] [dict get $scan $inst]]
}

# chain lengths within one register of each other; each core segment prefers the clock of its last boundary cell
set total [dict size $scan]
set anchors {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [dict get $segments $chain boundary]
  set length [expr {round(($chain + 1) * $total / double($chains)) - round($chain * $total / double($chains))}]
  dict set segments $chain room [expr {$length - [llength $cells]}]
  dict set segments $chain clock [dict get $scan [lindex $cells end]]
  set step [expr {max(1, [llength $cells] / 12)}]
  set points {}
  for {set index 0} {$index < [llength $cells]} {incr index $step} {
    lappend points [location [lindex $cells $index]]
  }
  dict set anchors $chain $points
}

# core registers to chains by distance to the chain's boundary cells, the most constrained first;
# a register on the other clock pays a fixed distance, so the clocks mix in few chains. A clock whose own chains
# have room for all of its registers keeps them there, and its registers are placed first, because with the
# fixed distance alone a few of them near another chain's boundary make one more chain cross between the trees.
set clock_penalty 100.0
set confined_penalty 1e6
set supply {}
set capacity {}
foreach unit $units {
  dict incr supply [lindex $unit 3] [llength [lindex $unit 0]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  dict incr capacity [dict get $segments $chain clock] [dict get $segments $chain room]
}
set confined {}
foreach clock [dict keys $supply] {
  dict set confined $clock [expr {[dict exists $capacity $clock] && [dict get $supply $clock] <= [dict get $capacity $clock]}]
}
set costs {}
foreach unit $units {
  lassign $unit members x y clock
  set penalty [expr {[dict get $confined $clock] ? $confined_penalty : $clock_penalty}]
  set row {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set best 1e9
    foreach point [dict get $anchors $chain] {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best} { set best $distance }
    }
    if {$clock ne [dict get $segments $chain clock]} { set best [expr {$best + $penalty}] }
    lappend row [list $chain $best]
  }
  set row [lsort -real -index 1 $row]
  lappend costs [list [expr {[lindex $row 1 1] - [lindex $row 0 1]}] [expr {![dict get $confined $clock]}] $unit $row]
}
set assigned {}
foreach entry [lsort -integer -index 1 [lsort -real -decreasing -index 0 $costs]] {
  lassign $entry regret rank unit row
  set size [llength [lindex $unit 0]]
  set choice [lindex $row 0 0]
  foreach candidate $row {
    if {[dict get $segments [lindex $candidate 0] room] >= $size} {
      set choice [lindex $candidate 0]
      break
    }
  }
  dict set segments $choice room [expr {[dict get $segments $choice room] - $size}]
  dict lappend assigned $choice $unit
}

# order within a core segment: nearest neighbour from the last boundary cell, the boundary's clock first;
# a synchronizer pair never starts a run, so its first stage follows a register on its own clock
set bucket 10.0
proc nearest_order {units x y} {
  set grid {}
  set left 0
  set singles 0
  foreach unit $units {
    lassign $unit members ux uy
    dict lappend grid "[expr {int($ux / $::bucket)}] [expr {int($uy / $::bucket)}]" $unit
    incr left
    if {[llength $members] == 1} { incr singles }
  }
  set order {}
  while {$left} {
    set cx [expr {int($x / $::bucket)}]
    set cy [expr {int($y / $::bucket)}]
    set best ""
    set best_distance 1e9
    for {set ring 0} {1} {incr ring} {
      for {set gx [expr {$cx - $ring}]} {$gx <= $cx + $ring} {incr gx} {
        for {set gy [expr {$cy - $ring}]} {$gy <= $cy + $ring} {incr gy} {
          if {max(abs($gx - $cx), abs($gy - $cy)) != $ring || ![dict exists $grid "$gx $gy"]} continue
          foreach unit [dict get $grid "$gx $gy"] {
            lassign $unit members ux uy
            if {[llength $order] == 0 && [llength $members] > 1 && $singles} continue
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list "$gx $gy" $unit]
            }
          }
        }
      }
      if {$best ne "" && $best_distance <= $ring * $::bucket} break
    }
    lassign $best key unit
    set rest [lsearch -all -inline -not -exact [dict get $grid $key] $unit]
    if {[llength $rest]} { dict set grid $key $rest } else { dict unset grid $key }
    lappend order $unit
    lassign $unit members x y
    incr left -1
  }
  return $order
}

# the segment's last register is on the clock that follows it in the serial order, so that a lockup latch never
# stands between it and the wrapper's multiplexer: there it would hold wpo until the falling edge. Where the core
# starts and ends on one clock and holds the other, the other's registers go between two runs of the first.
proc split_index {order others} {
  set best_index 0
  set best_distance 1e9
  set index 0
  foreach unit [lrange $order 0 end-1] {
    lassign $unit members x y
    foreach other $others {
      set distance [expr {abs($x - [lindex $other 1]) + abs($y - [lindex $other 2])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
    }
    incr index
  }
  return $best_index
}

for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [location [lindex [dict get $segments $chain boundary] end]] x y
  set preferred [dict get $segments $chain clock]
  set following ""
  if {$chain < $chains - 1} {
    set following [dict get $scan [lindex [dict get $segments [expr {$chain + 1}] boundary] 0]]
  }
  set groups {}
  foreach clock [concat [list $preferred] [lsearch -all -inline -not -exact $domains $preferred]] {
    set group [lsearch -all -inline -index 3 -exact [dict get $assigned $chain] $clock]
    if {[llength $group]} { lappend groups $group }
  }
  set runs {}
  if {[llength $groups] == 2 && [lindex $groups 0 0 3] eq $following && [llength [lindex $groups 0]] > 1} {
    set first [nearest_order [lindex $groups 0] $x $y]
    set index [split_index $first [lindex $groups 1]]
    lappend runs [lrange $first 0 $index]
    lassign [lindex $first $index] members x y
    lappend runs [nearest_order [lindex $groups 1] $x $y]
    lassign [lindex $runs end end] members x y
    lappend runs [nearest_order [lrange $first [expr {$index + 1}] end] $x $y]
  } else {
    foreach group $groups {
      lappend runs [nearest_order $group $x $y]
      lassign [lindex $runs end end] members x y
    }
  }
  set core {}
  foreach run $runs {
    foreach unit $run { lappend core {*}[lindex $unit 0] }
  }
  dict set segments $chain core $core
}

# wiring: each segment from the net at its end buffer's input through its registers to that input;
# a lockup latch on the launching register's clock net goes wherever the clock root changes
set nets 0
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_net_[incr ::nets]]
    $iterm connect $net
  }
  return $net
}

set lockups 0
proc lockup {source} {
  set threshold [regsub {^.*_ASAP7_75t_} [[$source getMaster] getName] {}]
  set latch [odb::dbInst_create $::block [$::db findMaster DLLx1_ASAP7_75t_$threshold] scan_lockup_[incr ::lockups]]
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net [$source findITerm QN]]
  $latch setLocation {*}[$source getLocation]
  $latch setPlacementStatus PLACED
  return [output_net [$latch findITerm Q]]
}

proc first_clock {chain part} {
  dict get $::scan [lindex [dict get $::segments [expr {$chain % $::chains}] $part] 0]
}

set latches {}
set ending {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach part {boundary core} end {u_bnd_end u_core_end} {
    set cells [dict get $segments $chain $part]
    set buffer [$block findInst "gen_chain\[$chain\].$end.u_buf"]
    if {$buffer eq "NULL"} { error "no segment end gen_chain\[$chain\].$end" }
    set input [$buffer findITerm A]
    set net [$input getNet]
    $buffer setDoNotTouch 0
    $input disconnect
    set previous ""
    foreach inst $cells {
      if {$previous ne "" && [dict get $scan $previous] ne [dict get $scan $inst]} {
        set net [lockup $previous]
        dict lappend latches $chain [list [$previous getName] [$inst getName]]
      }
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
      set previous $inst
    }

    # the register after the segment end: the next segment of this chain, or of the next chain in the serial order
    set clock [dict get $scan $previous]
    if {$part eq "boundary"} {
      set next [list [first_clock $chain core] [first_clock [expr {$chain + 1}] boundary]]
    } else {
      set next [list [first_clock [expr {$chain + 1}] boundary]]
    }
    if {$chain == $chains - 1} { set next [lrange $next 0 end-1] }
    if {[llength [lsearch -all -inline -not -exact $next $clock]]} {
      set net [lockup $previous]
      dict lappend latches $chain [list [$previous getName] $end]
      lappend ending "gen_chain\[$chain\].$end"
    }
    $input connect $net
    $buffer setDoNotTouch 1
  }
}
if {$lockups} {
  set_dont_touch [get_cells scan_lockup_*]
}

# reset synchronizer stages shift their own data
foreach inst $excluded {
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
}

# summary
set lengths {}
set wire_total 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [concat [dict get $segments $chain boundary] [dict get $segments $chain core]]
  set wire 0.0
  foreach a [lrange $cells 0 end-1] b [lrange $cells 1 end] {
    lassign [location $a] ax ay
    lassign [location $b] bx by
    set wire [expr {$wire + abs($ax - $bx) + abs($ay - $by)}]
  }
  set wire_total [expr {$wire_total + $wire}]
  lappend lengths [llength $cells]
  set count 0
  if {[dict exists $latches $chain]} { set count [llength [dict get $latches $chain]] }
  puts [format "scan chain %2d: %4d boundary, %4d core, length %4d, %d lockups, ports %s to %s, %.0f um" $chain \
    [llength [dict get $segments $chain boundary]] [llength [dict get $segments $chain core]] [llength $cells] $count \
    [lindex [dict values [dict get $segments $chain ports]] 0] [lindex [dict values [dict get $segments $chain ports]] end] $wire]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan chains: %d registers, %d boundary cells, lengths %d to %d (%.2f%%), %d lockup latches, %d registers left out, %.0f um" \
  $total [llength $boundary] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $lockups [llength $excluded] $wire_total]
if {[llength $unread]} {
  puts "scan chains: unread inputs without a boundary cell: $unread"
}
if {[llength $ending]} {
  puts "scan chains: lockup latches in front of segment ends, which hold wpo until the falling edge: $ending"
}
if {$longest > 1.02 * $shortest} {
  error "the longest chain is more than the specification's 2% longer than the shortest"
}
