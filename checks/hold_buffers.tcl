source [file join [file dirname [info script]] layout_setup.tcl]

# HOLD CELLS BY NAME
# The hold passes name each cell hold_CLASS_CORNER_N, where CLASS is func,
# sram or shift and CORNER is the corner with the worst slack at its endpoint
# before the pass, or none where the pass itself made the miss. A hold cell
# under any other name cannot be assigned, so it fails the check. Delay
# cells under other names count as port buffers.
set budget [dict get {rpa_port 8.0 rpa_top 10.0} $level]
set cell_area 0.0
set cell_count 0
set figures {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  if {[regexp {^hold_(func|sram|shift)_(ss|tt|ff|none)_\d+$} $name -> class corner]} {
    dict update figures "$class $corner" entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
      set entry [list [incr count] [expr {$sum + $area}]]
    }
  } elseif {[string match hold* $name]} {
    lappend strays $name
  } elseif {[string match HB* [$master getName]]} {
    # Port buffers that hold repair sized up to delay cells keep their own
    # names, so their class is taken from the master.
    dict update figures "port none" entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
      set entry [list [incr count] [expr {$sum + $area}]]
    }
  }
}

# FIGURES
set out $::env(CHECK_OUT)/hold_$level.tsv
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "# [file normalize $::env(CHECK_DEF)]"
puts $channel [join {level class corner cells area_um2 cell_area_um2} \t]
set hold_area 0.0
set hold_count 0
foreach key [lsort [dict keys $figures]] {
  lassign [dict get $figures $key] count area
  lassign $key class corner
  puts $channel [join [list $level $class $corner $count [format %.3f $area] [format %.3f $cell_area]] \t]
  puts [format "hold: %s %-5s paths, %-4s corner, %5d cells, %8.2f um2, %5.2f%% of cell area" \
    $level $class $corner $count $area [expr {100 * $area / $cell_area}]]
  set hold_area [expr {$hold_area + $area}]
  incr hold_count $count
}
puts $channel [join [list $level all all $hold_count [format %.3f $hold_area] [format %.3f $cell_area]] \t]
close $channel
set share [expr {100 * $hold_area / $cell_area}]
puts [format "hold: %s, %d hold cells of %d, %.2f um2 of %.2f um2 cell area, %.2f%% against a budget under %.0f%%" \
  $level $hold_count $cell_count $hold_area $cell_area $share $budget]

# VERDICT
set misses {}
if {[llength $strays] > 0} {
  lappend misses "[llength $strays] hold cells without class and corner, first [lindex $strays 0]"
}
if {$share >= $budget} {
  lappend misses [format "hold cells take %.2f%% of the cell area" $share]
}
foreach miss $misses {
  puts "hold: MISS $miss"
}
if {[llength $misses] > 0} {
  puts "hold: FAIL, $level"
  exit 1
}
puts "hold: PASS, $level, figures in $out"
