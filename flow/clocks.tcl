# arrival of a clock's rising edge at a pin at one corner, midway between early and late, as sign-off counts it
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# instances whose clock pins a rising clock edge reaches, macros and clock gates aside
proc clock_registers {clock} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {$master in $::macro_masters || [string match ICG* $master]} continue
    dict set registers [get_full_name $cell] $pin
  }
  return $registers
}

proc mean_arrival {registers corner {clock clk}} {
  set arrivals [lmap pin [dict values $registers] { clock_arrival $pin $corner $clock }]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# registers that start or end a path at the ports, found through the logic between them; the database
# escapes brackets in names, the timer does not
proc port_registers {ports registers} {
  set found {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $registers $name]} {
          dict set found $name 1
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  dict keys $found
}
