# core segments by clock leaf net: two registers on one leaf share nearly all of their clock path, so the hop
# between them meets hold at the fast corner without a delay cell
set block [ord::get_db_block]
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

proc leaf {inst} {
  [$inst findITerm CLK] getNet
}

# a core segment from its end buffer back to the boundary segment's end buffer, through registers (SI), lockup
# latches (D) and the buffers and inverters that repair put on the scan nets
proc core_segment {chain} {
  set end [$::block findInst "gen_chain\[$chain\].u_core_end.u_buf"]
  set start [$::block findInst "gen_chain\[$chain\].u_bnd_end.u_buf"]
  if {$end eq "NULL" || $start eq "NULL"} { error "no segment ends gen_chain\[$chain\]" }
  set cells {}
  set seen {}
  set net [[$end findITerm A] getNet]
  while {1} {
    if {$net eq "NULL" || [set iterm [driver $net]] eq ""} { error "scan chain $chain has an undriven scan net" }
    set inst [$iterm getInst]
    if {[dict exists $seen $inst]} { error "scan chain $chain runs in a loop at [$inst getName]" }
    dict set seen $inst 1
    switch -glob [[$inst getMaster] getName] {
      SDFH* {
        lappend cells $inst
        set net [[$inst findITerm SI] getNet]
      }
      DLL* {
        lappend cells $inst
        set net [[$inst findITerm D] getNet]
      }
      BUF* - HB* - INV* - CKINV* {
        if {$inst eq $start} break
        set net [[$inst findITerm A] getNet]
      }
      default { error "scan chain $chain: the core segment does not start at its boundary segment's end" }
    }
  }
  if {![llength $cells] || ![string match SDFH* [[[lindex $cells end] getMaster] getName]]} {
    error "scan chain $chain: the core segment does not start on a register"
  }
  lreverse $cells
}

proc registers {cells} {
  lmap inst $cells { if {[string match DLL* [[$inst getMaster] getName]]} continue; set inst }
}

proc measure {cells} {
  set shared 0
  set wire 0.0
  set registers [registers $cells]
  foreach a [lrange $registers 0 end-1] b [lrange $registers 1 end] {
    if {[leaf $a] eq [leaf $b]} { incr shared }
    lassign [location $a] ax ay
    lassign [location $b] bx by
    set wire [expr {$wire + abs($ax - $bx) + abs($ay - $by)}]
  }
  list $shared $wire
}

# units: single registers, and each two-stage synchronizer as its first stage followed by its second
proc units {registers} {
  set units {}
  foreach inst $registers {
    set name [$inst getName]
    set first [regsub {\.q(\\?\[\d+\\?\])?\$} $name {.meta\1$}]
    if {$first ne $name && [llength $units] && [[lindex $units end end] getName] eq $first} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc nearest {units x y} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach unit $units {
    lassign [location [lindex $unit 0]] ux uy
    set distance [expr {abs($ux - $x) + abs($uy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

# the middle of a run by leaf net, groups and their members each in nearest-neighbour order
proc leaf_order {units x y} {
  set groups {}
  foreach unit $units { dict lappend groups [leaf [lindex $unit 0]] $unit }
  set order {}
  while {[dict size $groups]} {
    set rest [concat {*}[dict values $groups]]
    set net [leaf [lindex $rest [nearest $rest $x $y] 0]]
    set group [dict get $groups $net]
    dict unset groups $net
    while {[llength $group]} {
      set index [nearest $group $x $y]
      set unit [lindex $group $index]
      set group [lreplace $group $index $index]
      lappend order $unit
      lassign [location [lindex $unit end]] x y
    }
  }
  return $order
}

# new nets are numbered on from the stitching's
set nets 0
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    while {[$::block findNet scan_net_[incr ::nets]] ne "NULL"} {}
    set net [odb::dbNet_create $::block scan_net_$::nets]
    $iterm connect $net
  }
  return $net
}

# buffers of the old hops that drive nothing now
proc remove_unloaded {inst} {
  set count 0
  while {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr count
    if {$input eq "NULL" || [set iterm [driver $input]] eq ""} break
    set inst [$iterm getInst]
  }
  return $count
}

set totals {0 0 0.0 0.0}
set removed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set before [core_segment $chain]

  # runs split at the lockup latches, each keeping its first and last unit in place
  set after {}
  set run {}
  foreach inst [concat $before [list ""]] {
    if {$inst ne "" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend run $inst
      continue
    }
    set units [units $run]
    if {[llength $units] > 3} {
      lassign [location [lindex $units 0 end]] x y
      set units [concat [lrange $units 0 0] [leaf_order [lrange $units 1 end-1] $x $y] [lrange $units end end]]
    }
    foreach unit $units { lappend after {*}$unit }
    if {$inst ne ""} { lappend after $inst }
    set run {}
  }
  if {[lsort $after] ne [lsort $before]} {
    error "scan chain $chain: the new order does not hold the same cells"
  }

  # scan inputs on the new predecessor's output, where it changed
  set previous {}
  foreach a [lrange $before 0 end-1] b [lrange $before 1 end] { dict set previous $b $a }
  foreach a [lrange $after 0 end-1] b [lrange $after 1 end] {
    if {[string match DLL* [[$b getMaster] getName]] || [dict get $previous $b] eq $a} continue
    set pin [$b findITerm SI]
    set old [driver [$pin getNet]]
    $pin disconnect
    $pin connect [output_net [$a findITerm QN]]
    if {$old ne ""} { incr removed [remove_unloaded [$old getInst]] }
  }

  set traced [core_segment $chain]
  if {$traced ne $after} {
    error "scan chain $chain: the rewired segment traces to [llength [registers $traced]] registers, not the [llength [registers $after]] ordered"
  }
  lassign [measure $before] shared_before wire_before
  lassign [measure $after] shared_after wire_after
  puts [format "scan reorder chain %2d: %4d core registers, same-leaf hops %4d to %4d, %6.0f to %6.0f um" $chain \
    [llength [registers $after]] $shared_before $shared_after $wire_before $wire_after]
  set totals [lmap total $totals value [list $shared_before $shared_after $wire_before $wire_after] { expr {$total + $value} }]
}
puts [format "scan reorder: same-leaf hops %d to %d, %.0f to %.0f um, %d unloaded buffers removed" {*}$totals $removed]
