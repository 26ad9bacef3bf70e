source [file join [file dirname [info script]] layout_setup.tcl]

set channel_limit 12.0
set start_tolerance 1.0
set misses {}

# UTILIZATION
# Logic cells over the core less its macros. Fill, taps and decaps are left
# out.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    if {[$master getName] eq "rpa_port"} {
      lappend partitions $inst
    }
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  error "check: no core area outside the macros of $::env(CHECK_DEF)"
}
set utilization [expr {100 * $cell_area / $free_area}]
puts [format "utilization: %s %s, cells %.1f um2 in %.1f um2 of core outside macros, %.1f%%" \
  $level [file tail $::env(CHECK_DEF)] $cell_area $free_area $utilization]

# The partition's outline is set by its utilization at the floorplan. An
# outline frozen with the RTL was sized so once and is kept, so that the
# top's wiring stands: a later netlist's start utilization is then printed
# as a waived miss, with the outline's basis.
if {[info exists ::env(CHECK_START_UTILIZATION)] && $::env(CHECK_START_UTILIZATION) ne ""} {
  set target $::env(CHECK_START_UTILIZATION)
  if {abs($utilization - $target) > $start_tolerance} {
    set frozen 0
    if {[info exists ::env(CHECK_FROZEN_CORE)] && $::env(CHECK_FROZEN_CORE) ne ""} {
      lassign $::env(CHECK_FROZEN_CORE) frozen_width frozen_height
      set frozen [expr {abs([um [$core dx]] - $frozen_width) < 0.0005 && abs([um [$core dy]] - $frozen_height) < 0.0005}]
    }
    set text [format "utilization %.1f%% at the start, more than %.0f point from the target of %.0f%%" \
      $utilization $start_tolerance $target]
    if {$frozen} {
      puts "utilization: WAIVED $text, in the outline frozen with the RTL ($::env(CHECK_FROZEN_BASIS))"
    } else {
      lappend misses $text
    }
  }
}

# CHANNELS
# The partitions stand in one row. Each channel is the gap between the
# outlines of two neighbours.
if {$level eq "rpa_top"} {
  if {[llength $partitions] < 2} {
    lappend misses "[llength $partitions] partition copies in the layout"
  }
  set row {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend row [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set row [lsort -real -index 1 $row]
  for {set i 1} {$i < [llength $row]} {incr i} {
    lassign [lindex $row $i-1] west_name - west_low west_east west_high
    lassign [lindex $row $i] east_name east_west east_low - east_high
    set width [expr {$east_west - $west_east}]
    set overlap [expr {min($west_high, $east_high) - max($west_low, $east_low)}]
    puts [format "utilization: channel %s to %s, %.2f um wide, %.2f um of common edge" \
      $west_name $east_name $width $overlap]
    if {$overlap <= 0} {
      lappend misses "$west_name and $east_name share no edge"
    }
    if {$width <= 0 || $width > $channel_limit} {
      lappend misses [format "channel %s to %s %.2f um, limit above 0 and at most %.0f um" \
        $west_name $east_name $width $channel_limit]
    }
  }
}

# VERDICT
foreach miss $misses {
  puts "utilization: MISS $miss"
}
if {[llength $misses] > 0} {
  puts "utilization: FAIL, $level"
  exit 1
}
puts "utilization: PASS, $level"
