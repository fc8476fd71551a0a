# scan flops in place of the plain ones; scan_replace fails on this kit, so the masters are swapped here
# flops on the wrapper clock (instruction, bypass and status registers) stay plain, and scan inputs are left for stitching
# the scan enable is the net on the test enable of the packet buffer's clock gates
foreach inst [$block getInsts] {
  if {[string match u_buffer.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
set wrapper_clock [[$block findBTerm wrck] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[[$inst findITerm CLK] getNet] eq $wrapper_clock} {
    incr kept
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, plain flops on the wrapper clock: $kept"
