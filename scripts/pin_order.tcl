# signal pins in order round the outline, clockwise from the south-west corner, read from a DEF ($DEF);
# writes CSV to $OUT with the edge, the layer and the pin's centre along the edge in um
set file [open $::env(DEF)]
set pins {}
set section ""
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> micron]} continue
  if {[regexp {^DIEAREA (.*);} $line -> text]} {
    set outline [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $text]
    set outline [lmap point $outline { string trim $point "() " }]
    continue
  }
  if {[regexp {^PINS } $line]} {
    set section pins
    continue
  }
  if {$line eq "END PINS"} break
  if {$section ne "pins"} continue

  if {[regexp {^\s*- (\S+)} $line -> pin]} {
    set direction INPUT
    set use SIGNAL
    regexp {\+ DIRECTION (\w+)} $line -> direction
    regexp {\+ USE (\w+)} $line -> use
    dict set pins $pin [dict create direction $direction use $use]
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    if {![dict exists $pins $pin layer]} {
      dict set pins $pin layer $layer
      dict set pins $pin box [list $x0 $y0 $x1 $y1]
    }
  } elseif {[regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $line -> x y orientation]} {
    if {![dict exists $pins $pin at]} { dict set pins $pin at [list $x $y $orientation] }
  }
}
close $file

# a two-point die area is a rectangle
if {[llength $outline] == 2} {
  lassign $outline low high
  set outline [list $low [list [lindex $low 0] [lindex $high 1]] $high [list [lindex $high 0] [lindex $low 1]]]
}

# clockwise, from the south-west corner
set area 0
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  set area [expr {$area + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]}]
}
if {$area > 0} { set outline [lreverse $outline] }
set start [lindex [lsort -integer -index 0 [lsort -integer -index 1 $outline]] 0]
set index [lsearch -exact $outline $start]
set outline [concat [lrange $outline $index end] [lrange $outline 0 $index-1]]

# edges, named by the side they face; those off the bounding box are the notch's
set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set bounds [dict create west [tcl::mathfunc::min {*}$xs] east [tcl::mathfunc::max {*}$xs] \
  south [tcl::mathfunc::min {*}$ys] north [tcl::mathfunc::max {*}$ys]]
set edges {}
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  if {$x0 == $x1} {
    set side [expr {$y1 > $y0 ? "west" : "east"}]
    set level $x0
  } else {
    set side [expr {$x1 > $x0 ? "north" : "south"}]
    set level $y0
  }
  set name [expr {$level == [dict get $bounds $side] ? $side : "notch $side"}]
  lappend edges [list $name $x0 $y0 $x1 $y1]
}

# each pin's box placed, by its orientation
set turns {N {1 0 0 1} S {-1 0 0 -1} W {0 -1 1 0} E {0 1 -1 0} FN {-1 0 0 1} FS {1 0 0 -1} FW {0 1 1 0} FE {0 -1 -1 0}}
set found {}
dict for {pin data} $pins {
  if {[dict get $data use] in {POWER GROUND}} continue
  lassign [dict get $data at] x y orientation
  lassign [dict get $turns $orientation] a b c d
  lassign [dict get $data box] x0 y0 x1 y1
  set xs [list [expr {$x + $a * $x0 + $b * $y0}] [expr {$x + $a * $x1 + $b * $y1}]]
  set ys [list [expr {$y + $c * $x0 + $d * $y0}] [expr {$y + $c * $x1 + $d * $y1}]]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set edge ""
  foreach candidate $edges {
    lassign $candidate name ex0 ey0 ex1 ey1
    if {$ex0 == $ex1} {
      set middle [expr {($bottom + $top) / 2.0}]
      if {$left <= $ex0 && $ex0 <= $right && min($ey0, $ey1) <= $middle && $middle <= max($ey0, $ey1)} {
        set edge $candidate
        set position $middle
        set distance [expr {abs($middle - $ey0)}]
        break
      }
    } else {
      set middle [expr {($left + $right) / 2.0}]
      if {$bottom <= $ey0 && $ey0 <= $top && min($ex0, $ex1) <= $middle && $middle <= max($ex0, $ex1)} {
        set edge $candidate
        set position $middle
        set distance [expr {abs($middle - $ex0)}]
        break
      }
    }
  }
  if {$edge eq ""} {
    puts stderr "pin $pin lies on no edge of the outline"
    exit 1
  }
  lappend found [list [lsearch -exact $edges $edge] $distance $pin [dict get $data direction] [lindex $edge 0] \
    [dict get $data layer] [expr {$position / $micron}]]
}

set file [open $::env(OUT) w]
puts $file "order,port,direction,edge,layer,position_um"
set order 0
set counts {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $found]] {
  lassign $entry edge distance pin direction name layer position
  puts $file [format "%d,%s,%s,%s,%s,%.3f" [incr order] $pin [string tolower $direction] $name $layer $position]
  dict incr counts $name
}
close $file
dict for {name count} $counts {
  puts [format "%-12s %4d pins" $name $count]
}
puts "$order pins written to $::env(OUT)"
