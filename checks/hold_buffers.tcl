source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] hold_rows.tcl]

# HOLD CELLS BY NAME
# The hold passes name each cell hold_CLASS_CORNER_N, where CLASS is the pass
# (func, sram or shift) and CORNER the corner with the worst slack at its
# endpoint before the pass, or none where the pass itself made the miss. A
# hold cell under any other name cannot be assigned, so it fails the check.
# Delay cells under other names (input, output and rebuffer cells that hold
# repair sized or inserted) count as hold cells too.
set budget [dict get {rpa_port 8.0 rpa_top 10.0} $level]
set corners {ss tt ff}
set modes {func shift}
set cell_area 0.0
set cell_count 0
set cells {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Spare cells stay out of the area that the budget divides.
  if {[$master isBlock] || [physical_only $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  if {[regexp {^hold_(func|sram|shift)_(ss|tt|ff|none)_\d+$} $name -> pass_class pass_corner]} {
    dict set cells $name [list [$master getName] $area hold $pass_class $pass_corner]
  } elseif {[string match hold* $name]} {
    lappend strays $name
  } elseif {[string match HB* [$master getName]]} {
    regexp {^([a-z_]*[a-z])} $name -> group
    dict set cells $name [list [$master getName] $area $group - -]
  }
}

# ENDPOINTS ON THE FINAL LAYOUT
# checks/hold_paths.tcl traces every hold cell to the endpoints it serves,
# one file for each mode, with their class and their hold slack at each
# corner. A file that is missing, does not parse or does not list exactly
# the cells of this layout fails the check.
set misses {}
set inputs [list [list [file normalize $::env(CHECK_DEF)] [lindex [exec sha256sum [file normalize $::env(CHECK_DEF)]] 0]]]
set figures {}
set measured {}
set measure_files [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : ""}]
foreach mode $modes {
  set path [lsearch -inline $measure_files */hold_paths_${level}_$mode.tsv]
  if {$path eq "" || ![file readable $path]} {
    lappend misses "no readable measurement of $level in $mode mode ('$path')"
    continue
  }
  if {[catch {read_rows $path {input 3 figure 3 cell 12}} rows]} {
    lappend misses $rows
    continue
  }
  set cell_rows 0
  foreach fields $rows {
    switch -- [lindex $fields 0] {
      input {
        if {[lsearch -exact $inputs [lrange $fields 1 2]] < 0} {
          lappend inputs [lrange $fields 1 2]
        }
      }
      figure {
        lappend figures [list $mode {*}[lrange $fields 1 2]]
      }
      cell {
        lassign $fields - name - class endpoints si_pins hold_ss hold_tt hold_ff setup_ss mac
        dict set measured $name $mode [list $class $endpoints $si_pins $hold_ss $hold_tt $hold_ff $setup_ss $mac]
        incr cell_rows
      }
    }
  }
  if {$cell_rows == 0} {
    lappend misses "no cells in $path"
  }
}
set unmeasured {}
foreach name [dict keys $cells] {
  if {![dict exists $measured $name] || [dict size [dict get $measured $name]] != [llength $modes]} {
    lappend unmeasured $name
  }
}
set foreign {}
foreach name [dict keys $measured] {
  if {![dict exists $cells $name]} {
    lappend foreign $name
  }
}
if {[llength $misses] == 0 && [llength $unmeasured] > 0} {
  lappend misses "[llength $unmeasured] hold cells not measured on the final layout, first [lindex $unmeasured 0]"
}
if {[llength $misses] == 0 && [llength $foreign] > 0} {
  lappend misses "[llength $foreign] measured cells not in the layout, first [lindex $foreign 0]"
}

# CLASS AND CORNER
# The class is that of the endpoints a cell serves: an SI pin or a scan_out
# port makes it shift, an SRAM pin sram, anything else func. The corner that
# binds is the one with the worst hold slack at those endpoints, in either
# mode. A named cell keeps the corner recorded by its pass, taken before the
# repair. Cells marked none and cells under other names take the corner
# that binds on the final layout.
set resolved {}
if {[llength $misses] == 0} {
  dict for {name entry} $cells {
    lassign $entry master area group pass_class pass_corner
    set bind_slack ""
    set bind_mode -
    set bind_corner -
    set setups {}
    set class ""
    foreach mode $modes {
      lassign [dict get $measured $name $mode] mode_class endpoints si_pins hold_ss hold_tt hold_ff setup_ss mac
      if {$class ne "" && $class ne $mode_class} {
        lappend misses "$name serves $class endpoints in one mode and $mode_class in the other"
      }
      set class $mode_class
      foreach corner $corners slack [list $hold_ss $hold_tt $hold_ff] {
        if {$slack ne "-" && ($bind_slack eq "" || $slack < $bind_slack)} {
          set bind_slack $slack
          set bind_mode $mode
          set bind_corner $corner
        }
      }
      lappend setups $setup_ss
    }
    if {$bind_slack eq ""} {
      set bind_slack -
    }
    if {$pass_corner in $corners} {
      set corner $pass_corner
      set basis pass
    } else {
      set corner [expr {$bind_corner eq "-" ? "unconstrained" : $bind_corner}]
      set basis layout
    }
    dict set resolved $name [list $master [format %.6f $area] $group $pass_class $pass_corner $class $corner $basis \
      $bind_mode $bind_corner $bind_slack {*}$setups $mac $endpoints $si_pins]
  }
}

# FIGURES
set out $::env(CHECK_OUT)/hold_$level.tsv
file mkdir [file dirname $out]
set channel [open $out w]
foreach input $inputs {
  puts $channel [join [list input {*}$input] \t]
}
foreach figure $figures {
  puts $channel [join [list figure {*}$figure] \t]
}
puts $channel [join [list total $level $cell_count [format %.6f $cell_area]] \t]
dict for {name row} $resolved {
  puts $channel [join [list cell $name {*}$row] \t]
}
close $channel

set summary {}
dict for {name row} $resolved {
  dict update summary "[lindex $row 5] [lindex $row 6]" entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + [lindex $row 1]}]]
  }
}
set hold_area 0.0
dict for {name entry} $cells {
  set hold_area [expr {$hold_area + [lindex $entry 1]}]
}
foreach key [lsort [dict keys $summary]] {
  lassign [dict get $summary $key] count area
  lassign $key class corner
  puts [format "hold: %s %-5s paths, %-4s corner, %5d cells, %8.2f um2, %5.2f%% of cell area" \
    $level $class $corner $count $area [expr {100 * $area / $cell_area}]]
}
set share [expr {100 * $hold_area / $cell_area}]
puts [format "hold: %s, %d hold cells of %d, %.2f um2 of %.2f um2 cell area, %.2f%% against a budget under %.0f%%" \
  $level [dict size $cells] $cell_count $hold_area $cell_area $share $budget]

# VERDICT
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
