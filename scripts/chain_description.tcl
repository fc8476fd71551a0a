# scan chain and wrapper instruction description, traced from a stitched DEF; writes JSON to $OUT
package require json::write
json::write indented 0
json::write aligned 0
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

# netlist names, without the escapes that DEF keeps
proc name {object} { string map {\\ {}} [$object getName] }

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set roots {}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $::roots $net]} { return [dict get $::roots $net] }
  set leaf $net
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      set ports [$net getBTerms]
      set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : [name $net]}]
      break
    }
    set cell [$iterm getInst]
    switch -glob [[$cell getMaster] getName] {
      ICG* { set net [[$cell findITerm CLK] getNet] }
      AO22* { set net [[$cell findITerm A1] getNet] }
      BUF* - HB* - INV* - CKINV* { set net [[$cell findITerm A] getNet] }
      default {
        set root [name $cell]
        break
      }
    }
  }
  dict set ::roots $leaf $root
  return $root
}

# the functional port of a boundary register: the output that its QN drives through buffers and inverters,
# else the nearest functional input in the fan-in of D
proc boundary_port {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if {[regexp {^(ing|egr|rep|mtr|apb)_} [$port getName]]} { return [$port getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6} {incr level} {
    set next {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[regexp {^(ing|egr|rep|mtr|apb)_} [$port getName]]} { return [$port getName] }
      }
      set iterm [driver $net]
      if {$iterm eq ""} continue
      set cell [$iterm getInst]
      if {[regexp {^(SDFH|DFF|DLL|DHL|ICG)} [[$cell getMaster] getName]] || [[$cell getMaster] isBlock]} continue
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set nets $next
  }
  return ""
}

# a segment, traced back from its end buffer through registers (SI), lockup latches (D), buffers and inverters
# (clock inverters among them, which repair may put on a scan path);
# buffers and inverters in front of the first register count only where they follow the previous segment's end
proc segment {end stop} {
  set cells {}
  set inversions 0
  set net [[$end findITerm A] getNet]
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} break
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend cells [list register $cell $inversions]
      incr inversions
      set net [[$cell findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      lappend cells [list lockup $cell $inversions]
      set net [[$cell findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $cell ne $stop} {
      set ahead $cell
      set flips 0
      while {[regexp {^(BUF|HB|INV|CKINV)} [[$ahead getMaster] getName]] && $ahead ne $stop} {
        if {[regexp {^(INV|CKINV)} [[$ahead getMaster] getName]]} { incr flips }
        set source [driver [[$ahead findITerm A] getNet]]
        if {$source eq ""} break
        set ahead [$source getInst]
      }
      if {$ahead ne $stop && ![regexp {^(SDFH|DLL)} [[$ahead getMaster] getName]]} break
      incr inversions $flips
      if {$ahead eq $stop} break
      if {[string match SDFH* [[$ahead getMaster] getName]]} {
        lappend cells [list register $ahead $inversions]
        incr inversions
        set net [[$ahead findITerm SI] getNet]
      } else {
        lappend cells [list lockup $ahead $inversions]
        set net [[$ahead findITerm D] getNet]
      }
    } else {
      break
    }
  }
  list [lreverse $cells] $inversions
}

# segment ends by instance name
set ends {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_chain\\?\[(\d+)\\?\]\.u_(bnd|core)_end\.u_buf$} [$inst getName] -> chain kind]} {
    dict set ends $chain $kind $inst
  }
}
set chains [dict size $ends]

# chains
set descriptions {}
set lengths {}
set serial_extest 0
set serial_intest 0
set parity_extest 0
set parity_intest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set parts {}
  set length 0
  set parity 0
  foreach kind {bnd core} part {boundary core} {
    set stop [expr {$kind eq "core" ? [dict get $ends $chain bnd] : ""}]
    lassign [segment [dict get $ends $chain $kind] $stop] cells inversions
    set registers 0
    set lockups 0
    set clocks {}
    set entries {}
    foreach cell $cells {
      lassign $cell type inst after
      set clock [clock_root $inst]
      dict set clocks $clock 1
      set entry [list name [json::write string [name $inst]] kind [json::write string $type] clock [json::write string $clock]]
      if {$type eq "register"} {
        incr registers
        if {$part eq "boundary"} { lappend entry port [json::write string [boundary_port $inst]] }
        lappend entry inverted [expr {($parity + $inversions - $after) % 2 ? "true" : "false"}]
      } else {
        incr lockups
      }
      lappend entries [json::write object {*}$entry]
    }
    dict set parts $part [json::write object length $registers inversions $inversions lockups $lockups \
      clocks [json::write array {*}[lmap clock [dict keys $clocks] { json::write string $clock }]] \
      cells [json::write array {*}$entries]]
    dict set counts $chain $part [list $registers $inversions $lockups]
    incr length $registers
    set parity [expr {($parity + $inversions) % 2}]
    if {$part eq "boundary"} {
      incr serial_extest $registers
      set parity_extest [expr {($parity_extest + $inversions) % 2}]
    }
  }
  incr serial_intest $length
  set parity_intest [expr {($parity_intest + $parity) % 2}]
  lappend descriptions [json::write object chain $chain length $length inverted [expr {$parity ? "true" : "false"}] \
    boundary [dict get $parts boundary] core [dict get $parts core]]
  lassign [dict get $counts $chain boundary] boundary_length boundary_inversions boundary_lockups
  lassign [dict get $counts $chain core] core_length core_inversions core_lockups
  puts [format "chain %2d  boundary %3d (%d inversions)  core %4d (%d inversions)  length %4d  lockups %d" \
    $chain $boundary_length $boundary_inversions $core_length $core_inversions $length [expr {$boundary_lockups + $core_lockups}]]
  lappend lengths $length
}

# instructions: opcodes from the package, registers and clocking from the wrapper's specification
set opcodes {}
set package [open [file dirname [info script]]/../rtl/vgw_pkg.sv]
foreach line [split [read $package] \n] {
  if {[regexp {localparam\s+logic\s*\[2:0\]\s*(W[SP]_\w+)\s*=\s*3'b([01]{3})} $line -> instruction code]} {
    dict set opcodes $instruction $code
  }
}
close $package
set wrck_clocking "wrck on the clk and pclk trees through the clock muxes, passed while selectwir is low and shiftwr or capturewr is high"
set port_clocking "the scan clock on the clk and pclk pins"
set instructions [dict create \
  WS_BYPASS [list "wrapper bypass register" 1 0 none "functional clocks" "0"] \
  WS_EXTEST [list "boundary segments 0 to [expr {$chains - 1}] between wsi and wso" $serial_extest $parity_extest none $wrck_clocking shiftwr] \
  WS_INTEST_SCAN [list "chains 0 to [expr {$chains - 1}] between wsi and wso, each boundary then core" $serial_intest $parity_intest none $wrck_clocking shiftwr] \
  WP_INTEST [list "wrapper bypass register" 1 0 "chain i from wpi\[i\] to wpo\[i\]" $port_clocking wpc_shift] \
  WP_EXTEST [list "wrapper bypass register" 1 0 "boundary segment i from wpi\[i\] to wpo\[i\]" $port_clocking wpc_shift] \
  WS_MBIST [list "memory test result register (done, fail, macro, address)" 17 0 none "clk at speed for the test, wrck for the result register" "0"]]
set entries {}
foreach {instruction code} $opcodes {
  lassign [dict get $instructions $instruction] serial length inverted parallel clocking enable
  lappend entries [json::write object instruction [json::write string $instruction] opcode [json::write string $code] \
    serial_register [json::write string $serial] serial_length $length serial_inverted [expr {$inverted ? "true" : "false"}] \
    parallel [json::write string $parallel] clocking [json::write string $clocking] scan_enable [json::write string $enable]]
  puts [format "%-15s %s  serial %5d%s  %s" $instruction $code $length [expr {$inverted ? " inverted" : ""}] $parallel]
}

file mkdir [file dirname $::env(OUT)]
set file [open $::env(OUT) w]
puts $file [json::write object design [json::write string [name $block]] chains [json::write array {*}$descriptions] \
  instructions [json::write array {*}$entries] undefined_opcodes [json::write string "3'b110 and 3'b111 decode as WS_BYPASS"]]
close $file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "chains %d, lengths %d to %d (%.2f%%), written to %s" $chains $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}] $::env(OUT)]
