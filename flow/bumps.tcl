source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_db $results/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# BUMP ARRAY
# Each rail has its bumps on a 50 um grid, VSS offset by half a pitch in both
# directions from VDD. A pad lies wholly on the die.
set bump_pitch 50.0
set pad_size 16.0
set points_along {-6.0 0.0 6.0}             ;# um from the pad's centre along a strap
set first {VDD {25.0 25.0} VSS {50.0 50.0}}

# STRAPS
# Centres of each net's straps on the top layer, which runs vertically.
proc strap_centres {net_name layer_name} {
  set block [ord::get_db_block]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend centres [list [um [$box xCenter]] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  return $centres
}

# SOURCES
# Points on the net's straps under each pad, three along every strap that
# the pad covers.
set lines {}
set half [expr {$pad_size / 2}]
foreach net {VDD VSS} {
  lassign [dict get $first $net] x0 y0
  set straps [strap_centres $net $supply_pin_layer]
  set points {}
  set bumps 0
  for {set x $x0} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set covered 0
      foreach strap $straps {
        lassign $strap centre low high
        if {abs($centre - $x) > $half} {
          continue
        }
        foreach offset $points_along {
          set point_y [expr {$y + $offset}]
          if {$point_y >= $low && $point_y <= $high} {
            lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $centre $point_y]
            set covered 1
          }
        }
      }
      if {!$covered} {
        error "bumps: the $net pad at $x $y covers no $net strap on $supply_pin_layer"
      }
      incr bumps
    }
  }
  puts "bumps: $net, $bumps pads, [llength $points] points"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

set file [open $::env(BUMPS) w]
puts $file "# Written by flow/bumps.tcl from the top's final layout (make bumps)."
puts $file "\[power\]"
puts $file [join $lines \n]
close $file
