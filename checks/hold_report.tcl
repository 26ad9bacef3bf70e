set figure_files [lassign $argv report_file build_folder]
set levels {rpa_port rpa_top}
set budgets {rpa_port 8 rpa_top 10}
set class_names {func "functional" sram "SRAM pin" shift "scan shift" port "port buffer"}
set corner_names {ss SS tt TT ff FF none none}

# FIGURES
# One file a level from checks/hold_buffers.tcl: the layout it read, a row
# per class and corner, and a total row.
proc read_figures {path} {
  set channel [open $path]
  set layout ""
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^# (\S+)} $line -> layout]} {
      continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "level"} {
      continue
    }
    lassign $fields level class corner cells area cell_area
    dict set rows "$class $corner" [list $cells $area $cell_area]
  }
  close $channel
  if {$layout eq "" || ![file readable $layout] || ![dict exists $rows "all all"]} {
    puts "hold report: $path is incomplete"
    exit 1
  }
  return [list $layout $rows]
}

proc repository_state {} {
  set commit [exec git rev-parse --short=12 HEAD]
  set changes [exec git status --porcelain --untracked-files=no]
  return [expr {$changes eq "" ? "commit $commit" : "commit $commit with uncommitted changes"}]
}

proc table {channel header rows} {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $channel ""
}

proc share {area total} {
  return [format "%.2f%%" [expr {100.0 * $area / $total}]]
}

# REPORT
set channel [open $report_file w]
puts $channel "Hold report"
puts $channel "==========="
puts $channel ""
puts $channel ".. Written by checks/hold_report.tcl from the figures of checks/hold_buffers.tcl"
puts $channel "   (make hold-report). Edits are lost when it runs again."
puts $channel ""
puts $channel "Hold buffers are inserted by three repair passes, one for functional paths,"
puts $channel "one for SRAM input pins and one for scan shift paths. Each pass names its"
puts $channel "cells by their class and by the corner that had the worst hold slack at the"
puts $channel "cell's endpoint before the pass. A cell marked none served an endpoint that"
puts $channel "met hold before the pass and was missed only by the repair itself. The"
puts $channel "figures below are read from those names in the final layout of each level."
puts $channel "Hold repair also sizes some input buffers at the ports up to delay cells,"
puts $channel "which keep their own names. They are counted as port buffers, whose corner"
puts $channel "is not known."
puts $channel "Cell area leaves out fill, taps, decaps and macros, and the budget is the"
puts $channel "specification's: under 8% of the cell area of a partition and under 10% at"
puts $channel "the top, where the top's own cells are counted."
puts $channel ""
puts $channel "These figures were taken at [repository_state]."
puts $channel ""

set measured 0
foreach level $levels {
  puts $channel $level
  puts $channel [string repeat - [string length $level]]
  puts $channel ""
  set path [lsearch -inline $figure_files */hold_$level.tsv]
  if {$path eq ""} {
    puts $channel "The $level level has no final layout yet, so its hold buffers are not"
    puts $channel "measured."
    puts $channel ""
    puts "hold report: $level not measured"
    continue
  }
  incr measured
  lassign [read_figures $path] layout rows
  lassign [dict get $rows "all all"] cells area cell_area
  set digest [string range [lindex [exec sha256sum $layout] 0] 0 15]
  set budget [dict get $budgets $level]
  set verdict [expr {100.0 * $area / $cell_area < $budget ? "within" : "over"}]
  set shown [string map [list [file normalize $build_folder]/ build/] $layout]
  puts $channel "The figures come from ``$shown`` (SHA-256 $digest)."
  puts $channel [format "Its hold buffers take %.2f um2 of %.2f um2 of cell area, %s, %s the budget" \
    $area $cell_area [share $area $cell_area] $verdict]
  puts $channel "of $budget%."
  puts $channel ""

  set by_class {}
  foreach {class name} $class_names {
    set class_cells 0
    set class_area 0.0
    dict for {key figures} $rows {
      if {[lindex $key 0] eq $class} {
        incr class_cells [lindex $figures 0]
        set class_area [expr {$class_area + [lindex $figures 1]}]
      }
    }
    lappend by_class [list $name $class_cells [format %.2f $class_area] [share $class_area $cell_area]]
  }
  lappend by_class [list "all" $cells [format %.2f $area] [share $area $cell_area]]
  table $channel {"path class" "cells" "area (um2)" "share of cell area"} $by_class

  set by_corner {}
  foreach {class name} $class_names {
    foreach {corner corner_name} $corner_names {
      if {[dict exists $rows "$class $corner"]} {
        lassign [dict get $rows "$class $corner"] corner_cells corner_area
        lappend by_corner [list $name $corner_name $corner_cells [format %.2f $corner_area] [share $corner_area $cell_area]]
      }
    }
  }
  if {[llength $by_corner] > 0} {
    table $channel {"path class" "corner that required it" "cells" "area (um2)" "share of cell area"} $by_corner
  }
  puts "hold report: $level, [format %.2f $area] um2 of hold buffers, [share $area $cell_area] of cell area"
}
close $channel
if {$measured == 0} {
  puts "hold report: no level measured"
  exit 1
}
puts "hold report: wrote $report_file"
