source [file dirname [info script]]/settings.tcl
set results $::env(RESULTS)
set views $::env(VIEWS)
file mkdir $views
set_thread_count $::env(THREADS)
set view $::env(VIEW)

if {$view eq "abstract"} {
  read_db $results/layout/final.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set abstract $views/[$block getName].lef
  write_abstract_lef -bloat_occupied_layers $abstract.full

  # the outline in rectangles: slabs between the polygon's y coordinates, each joined to an equal one below
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    if {$x0 == $x1} { lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
  }
  set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set outline {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set xs [lsort -integer [lmap edge $edges {
      lassign $edge x low high
      if {$low < $middle && $middle < $high} { set x } else continue
    }]]
    foreach {left right} $xs {
      for {set i 0} {$i < [llength $outline]} {incr i} {
        lassign [lindex $outline $i] x0 y0 x1 y1
        if {$x0 == $left && $x1 == $right && $y1 == $bottom} break
      }
      if {$i < [llength $outline]} {
        lset outline $i 3 $top
      } else {
        lappend outline [list $left $bottom $right $top]
      }
    }
  }
  set rectangles [lmap box $outline {
    set values [lmap value $box { string trimright [string trimright [format %.3f [expr {$value / double($micron)}]] 0] . }]
    format "     RECT  %s ;" [join $values]
  }]

  # write_abstract_lef blocks every layer over the bounding box, the notch too, where the neighbouring block
  # lies. Its pins are kept, and its obstructions give way to the L on each routing layer up to the supply
  # straps and on the OVERLAP layer. OVERLAP comes last, since the kit's technology LEF lacks the layer and a
  # reader then drops the obstructions that follow it.
  set top_level [[$tech findLayer [lindex $supply_layers end]] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend layers [$layer getName] }
  }
  set file [open $abstract.full]
  set lines [split [read $file] \n]
  close $file
  set file [open $abstract w]
  puts $file [join [lrange $lines 0 [lsearch -exact $lines "  OBS"]] \n]
  foreach layer [concat $layers OVERLAP] {
    puts $file "    LAYER $layer ;"
    puts $file [join $rectangles \n]
  }
  puts $file "  END\nEND [$block getName]\n\nEND LIBRARY"
  close $file
  file delete $abstract.full
  puts "abstract: [llength [$block getBTerms]] pins, outline [join $outline {, }], obstructions on $layers"

} elseif {$view eq "constraints"} {
  # one mode's constraints with every port delay resolved, at the three corners in one session, so that the
  # helper's register is the one nearest the mean clock arrival at all of them. The parasitics are read before
  # the SDC, because the helper measures the arrivals when the SDC calls it.
  set corners {ss tt ff}
  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach vt $vt_list {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
  read_db $results/layout/final.odb
  foreach corner $corners {
    read_spef -corner $corner $::env(PARASITICS)/[string toupper $corner].spef
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(OUT)

  # with several corners loaded, write_sdc names the first corner's library on each driving cell, which a
  # reader with another corner's libraries alone can't find, so the cell is left to be found by name as in
  # the mode's SDC
  set file [open $::env(OUT)]
  set text [read $file]
  close $file
  set file [open $::env(OUT) w]
  puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $file
  puts "resolved constraints: $::env(OUT)"

} else {
  # timing model of one corner (ss, ff or tt) and one mode in a session of its own: with several corners loaded
  # every model takes the slow corner's clock-to-output
  define_corners $view
  set process [string toupper $view]
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $results/layout/final.odb

  # the mode's constraints without driving cells, which the model would count into every arc
  set file [open $::env(SDC)]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
  close $file
  set file [file tempfile sdc .sdc]
  puts $file [join $lines \n]
  close $file
  set ::clock_tree_built 1
  read_sdc $sdc
  file delete $sdc
  set_propagated_clock [all_clocks]
  read_spef $results/layout/final.spef

  set design [[ord::get_db_block] getName]
  set model $::env(MODEL)
  write_timing_model -library_name $model -cell_name $design $views/$model.lib
  puts "timing model: $views/$model.lib"
}
