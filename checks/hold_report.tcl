source [file join [file dirname [info script]] hold_rows.tcl]

set figure_files [lassign $argv report_file build_folder]
set levels {rpa_port rpa_top}
set budgets {rpa_port 8 rpa_top 10}
set copies {rpa_port 4 rpa_top 1}
set classes {func shift sram}
set class_names {func functional shift "scan shift" sram "SRAM pin"}
set corners {ss tt ff}

proc fail {message} {
  puts stderr "hold report: FAIL, $message"
  exit 1
}

# FIGURES
# One file a level from checks/hold_buffers.tcl: the files it measured with
# their SHA-256, figures of the timing sessions, the level's cell count and
# area, and a row per hold cell. Every line must parse, and every file must
# still have the checksum it was measured with.
proc read_figures {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  if {[catch {read_rows $path {input 3 figure 4 total 4 cell 18}} rows]} {
    fail $rows
  }
  set level {inputs {} figures {} cells {}}
  foreach fields $rows {
    switch -- [lindex $fields 0] {
      input {
        lassign $fields - file digest
        if {![file readable $file]} {
          fail "cannot read $file, measured for $path"
        }
        if {[lindex [exec sha256sum $file] 0] ne $digest} {
          fail "$file changed since it was measured for $path"
        }
        dict lappend level inputs [list $file $digest]
      }
      figure {
        dict set level figures [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
      }
      total {
        dict set level name [lindex $fields 1]
        dict set level cell_count [lindex $fields 2]
        dict set level cell_area [lindex $fields 3]
      }
      cell {
        dict lappend level cells [lrange $fields 1 end]
      }
    }
  }
  foreach key {name cell_area} {
    if {![dict exists $level $key]} {
      fail "$path has no total line"
    }
  }
  if {[llength [dict get $level inputs]] == 0 || [llength [dict get $level cells]] == 0} {
    fail "$path names no measured files or no cells"
  }
  return $level
}

proc figure {level mode name} {
  if {![dict exists $level figures $mode $name]} {
    fail "[dict get $level name] has no figure $name in $mode mode"
  }
  set value [dict get $level figures $mode $name]
  return [expr {[string is integer $value] ? $value : [format %.1f $value]}]
}

# Cells of a level that pass a test on their fields, as count and area.
proc tally {level test} {
  set count 0
  set area 0.0
  foreach row [dict get $level cells] {
    lassign $row name master cell_area group pass_class pass_corner class corner basis bind_mode bind_corner \
      bind_slack setup_func setup_shift mac endpoints si_pins
    if $test {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  return [list $count $area]
}

# Least value of one field over the cells that pass a test, or - for none.
proc least {level field test} {
  set values {}
  foreach row [dict get $level cells] {
    lassign $row name master cell_area group pass_class pass_corner class corner basis bind_mode bind_corner \
      bind_slack setup_func setup_shift mac endpoints si_pins
    if {[set $field] ne "-" && [expr $test]} {
      lappend values [set $field]
    }
  }
  return [expr {[llength $values] == 0 ? "-" : [format %.1f [tcl::mathfunc::min {*}$values]]}]
}

# A test that one field of a cell has a value.
proc is {field value} {
  return "\$$field eq \"$value\""
}

# The corners at which the cells that pass a test bind, most cells first.
proc binding {level test} {
  set found {}
  foreach corner {ss tt ff} {
    set cells [lindex [tally $level "$test && [is bind_corner $corner]"] 0]
    if {$cells > 0} {
      lappend found [list [string toupper $corner] $cells]
    }
  }
  return [join [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}] " and "]
}

proc share {area total} {
  return [format "%.2f%%" [expr {100.0 * $area / $total}]]
}

proc area {value} {
  return [format %.2f $value]
}

proc count {value} {
  return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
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

proc paragraph {channel text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      puts $channel $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  puts $channel $line
  puts $channel ""
}

proc heading {channel text mark} {
  puts $channel $text
  puts $channel [string repeat $mark [string length $text]]
  puts $channel ""
}

# The routed hold margin of a level in one mode, from the level's flow
# settings.
proc routed_margin {level mode} {
  set path [file join [file dirname [info script]] .. flow $level.tcl]
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set routed_hold_margin \{([^\}]*)\}} $text -> margins] || ![dict exists $margins $mode]} {
    fail "no routed hold margin for $mode mode in $path"
  }
  return [dict get $margins $mode]
}

# COMMIT
# A release report comes from a committed tree. With uncommitted changes
# the report is refused, unless a draft is asked for, which says so. The
# sign-off record is exempt, because a recording sign-off run rewrites it
# just before the report, and the report names it instead.
set repository [file dirname [file dirname [file normalize [info script]]]]
set commit [exec git -C $repository rev-parse --short=12 HEAD]
set record_file runs/signoff.csv
set changes {}
set record_changed 0
foreach line [split [exec git -C $repository status --porcelain] \n] {
  set path [string range $line 3 end]
  if {$line eq "" || $path eq "doc/hold_report.rst"} {
    continue
  }
  if {$path eq $record_file} {
    set record_changed 1
  } else {
    lappend changes $path
  }
}
set draft [expr {[info exists ::env(HOLD_REPORT_DRAFT)] && $::env(HOLD_REPORT_DRAFT) eq "1"}]
if {[llength $changes] > 0 && !$draft} {
  fail "the tree has uncommitted changes ([lindex $changes 0] and [expr {[llength $changes] - 1}] more), commit them or ask for a draft (HOLD_REPORT_DRAFT=1)"
}

# LEVELS
set data {}
foreach level $levels {
  set path [lsearch -inline $figure_files */hold_$level.tsv]
  if {$path eq ""} {
    fail "no figures of $level given"
  }
  set figures [read_figures $path]
  if {[dict get $figures name] ne $level} {
    fail "$path holds the figures of [dict get $figures name], not $level"
  }
  dict set data $level $figures
}
set port [dict get $data rpa_port]
set top [dict get $data rpa_top]

# REPORT
set channel [open $report_file.new w]
heading $channel [expr {[info exists ::env(HOLD_REPORT_TITLE)] ? $::env(HOLD_REPORT_TITLE) : "Hold report"}] =
puts $channel ".. Generated by checks/hold_report.tcl (make hold-report) from the figures of"
puts $channel "   checks/hold_buffers.tcl and checks/hold_paths.tcl. Edits are lost when it runs again."
puts $channel ""
if {[llength $changes] > 0} {
  paragraph $channel "**Draft, not for release.** These figures were taken at commit $commit with\
    uncommitted changes to [llength $changes] files, first [lindex $changes 0]."
} elseif {$record_changed} {
  paragraph $channel "These figures were taken at commit $commit, with no uncommitted changes\
    but the sign-off record ($record_file) that the sign-off run had just rewritten."
} else {
  paragraph $channel "These figures were taken at commit $commit, with no uncommitted changes."
}

paragraph $channel "Hold buffers take area from both levels of the block: each copy of the port\
  partition and the top's own logic. The specification allows them under 8% of the cell area\
  of a partition and under 10% at the top. Cell area leaves out fill, taps, decaps, the SRAMs,\
  the spare cells and, at the top, the partitions."
paragraph $channel "We count as hold buffers the cells that the hold passes insert, which they\
  name hold_CLASS_CORNER_N, and the delay cells that keep other names: port input and output\
  buffers that hold repair sized up to delay cells, and rebuffer cells that a hold pass\
  inserted. Each cell is traced on the final layout to the endpoints it serves. An SI pin or a\
  scan_out port makes it a scan-shift cell, an SRAM pin an SRAM-pin cell, and any other\
  endpoint a functional cell. The corner that requires a cell is the one its pass recorded,\
  the corner with the worst hold slack at its endpoint before the repair. Cells that their pass\
  marked none, and the cells under other names, have no such record. For these we take the\
  corner at which their endpoints' hold is worst on the final layout, read with its extracted\
  parasitics at SS, TT and FF in functional and shift mode."

# BUDGET
heading $channel Budget -
set rows {}
set block_hold 0.0
set block_cells 0.0
set block_allowed 0.0
foreach level $levels {
  set figures [dict get $data $level]
  lassign [tally $figures 1] cells hold_area
  set cell_area [dict get $figures cell_area]
  set budget [dict get $budgets $level]
  set verdict [expr {100.0 * $hold_area / $cell_area < $budget ? "met" : "missed"}]
  lappend rows [list "``$level``, one copy" [count $cells] [area $hold_area] [area $cell_area] \
    [share $hold_area $cell_area] "under $budget%, $verdict"]
  set times [dict get $copies $level]
  if {$times > 1} {
    lappend rows [list "``$level``, $times copies" [count [expr {$times * $cells}]] [area [expr {$times * $hold_area}]] \
      [area [expr {$times * $cell_area}]] [share $hold_area $cell_area] "under $budget%, $verdict"]
  }
  set block_hold [expr {$block_hold + $times * $hold_area}]
  set block_cells [expr {$block_cells + $times * $cell_area}]
  set block_allowed [expr {$block_allowed + $times * $cell_area * $budget / 100.0}]
  dict set data $level hold_area $hold_area
  dict set data $level hold_cells $cells
}
set block_count [expr {4 * [dict get $data rpa_port hold_cells] + [dict get $data rpa_top hold_cells]}]
lappend rows [list "block, four partitions and the top" [count $block_count] [area $block_hold] [area $block_cells] \
  [share $block_hold $block_cells] "[area $block_allowed] um2 ([share $block_allowed $block_cells]) by the levels' budgets"]
table $channel {"level" "hold cells" "hold area (um2)" "cell area (um2)" "share" "budget"} $rows
paragraph $channel "The block has no budget of its own. Its line sets the hold area of the four\
  partition copies and the top against the sum of what each level's budget allows."

# LEVELS
foreach level $levels {
  set figures [dict get $data $level]
  set cell_area [dict get $figures cell_area]
  heading $channel "``$level``" -

  set rows {}
  foreach input [dict get $figures inputs] {
    lassign $input file digest
    lappend rows [list "``[string map [list [file normalize $build_folder]/ build/] $file]``" "``$digest``"]
  }
  paragraph $channel "We identify the run by its layout. The figures of this level come from\
    these files of the build folder, and each was checked against its checksum when the report\
    was written."
  table $channel {"file" "SHA-256"} $rows

  set rows {}
  set extra {}
  foreach class $classes {
    foreach corner $corners {
      lassign [tally $figures "[is class $class] && [is corner $corner]"] cells hold_area
      lappend rows [list [dict get $class_names $class] [string toupper $corner] [count $cells] [area $hold_area] [share $hold_area $cell_area]]
    }
    lassign [tally $figures "[is class $class] && \$corner ni {ss tt ff}"] cells hold_area
    if {$cells > 0} {
      lappend rows [list [dict get $class_names $class] "not known" [count $cells] [area $hold_area] [share $hold_area $cell_area]]
      lappend extra $class
    }
    lassign [tally $figures [is class $class]] cells hold_area
    lappend rows [list "**[dict get $class_names $class]**" "all" [count $cells] [area $hold_area] [share $hold_area $cell_area]]
  }
  lassign [tally $figures 1] cells hold_area
  lappend rows [list "**all**" "all" [count $cells] [area $hold_area] [share $hold_area $cell_area]]
  table $channel {"path class" "corner that requires it" "cells" "area (um2)" "share of cell area"} $rows
  if {[llength $extra] > 0} {
    paragraph $channel "The cells whose corner is not known serve endpoints that have no hold check\
      in either mode (false paths or constant pins), so no corner can be read for them."
  }

  set rows {}
  foreach {label test} {
    "named by a hold pass, corner from the pass" {$basis eq "pass"}
    "named by a hold pass, marked none" {$group eq "hold" && $basis eq "layout"}
    "port input buffers sized to delay cells" {$group eq "input"}
    "port output buffers sized to delay cells" {$group eq "output"}
    "rebuffer cells of a hold pass" {$group eq "rebuffer"}
    "other delay cells" {$group ni {hold input output rebuffer}}
  } {
    lassign [tally $figures $test] cells hold_area
    if {$cells == 0 && $label eq "other delay cells"} {
      continue
    }
    set split [lmap class $classes {count [lindex [tally $figures "$test && [is class $class]"] 0]}]
    lappend rows [list $label [count $cells] {*}$split [area $hold_area]]
  }
  table $channel {"cells" "count" "functional" "scan shift" "SRAM pin" "area (um2)"} $rows

  set rows {}
  foreach pass $classes {
    set split [lmap class $classes {count [lindex [tally $figures "[is pass_class $pass] && [is class $class]"] 0]}]
    lappend rows [list "$pass pass" {*}$split]
  }
  table $channel {"named by" "functional paths" "scan-shift paths" "SRAM-pin paths"} $rows

  set rows {}
  foreach class $classes {
    set test [is class $class]
    lassign [tally $figures $test] cells
    if {$cells == 0} {
      lappend rows [list [dict get $class_names $class] 0 - - - - - - -]
      continue
    }
    set by_corner [lmap corner $corners {count [lindex [tally $figures "$test && [is bind_corner $corner]"] 0]}]
    set shift_mode [count [lindex [tally $figures "$test && [is bind_mode shift]"] 0]]
    lappend rows [list [dict get $class_names $class] [count $cells] {*}$by_corner $shift_mode \
      [least $figures bind_slack $test] [least $figures setup_func $test] [least $figures setup_shift $test]]
  }
  table $channel {"path class" "cells" "binds at SS" "binds at TT" "binds at FF" "binds in shift mode"
    "worst hold slack (ps)" "worst SS setup slack, functional (ps)" "worst SS setup slack, shift (ps)"} $rows
  paragraph $channel "The last table reads every cell on the final layout. A cell binds at the\
    corner and mode with the worst hold slack among the endpoints it serves, and its setup cost\
    is the worst setup slack at SS among the same endpoints, in each mode."
}

# CAUSES
heading $channel "Largest classes" -

set port_shift [tally $port {$class eq "shift"}]
set top_shift [tally $top {$class eq "shift"}]
set top_si [lindex [tally $top {$class eq "shift" && $si_pins > 0}] 0]
set port_func_si [lindex [tally $port {$class eq "shift" && $pass_class eq "func"}] 0]
set top_shift_pass [lindex [tally $top {$class eq "shift" && $pass_class eq "shift"}] 0]
set port_links [expr {[figure $port shift scan_links_plain] + [figure $port shift scan_links_padded]}]
set top_links [expr {[figure $top shift scan_links_plain] + [figure $top shift scan_links_padded]}]
heading $channel "Scan shift at the top" ~
paragraph $channel "The top's own logic has [count [figure $top shift registers]] registers and\
  the partition [count [figure $port shift registers]], yet the top carries\
  [count [lindex $top_shift 0]] scan-shift cells ([area [lindex $top_shift 1]] um2) against the\
  partition's [count [lindex $port_shift 0]] ([area [lindex $port_shift 1]] um2).\
  Of the top's cells, [count $top_si] serve SI pins and [count $top_shift_pass] were inserted\
  by its shift pass. In the partition, [count $port_func_si] of its scan-shift cells were inserted by the\
  functional pass, because the timer checks hold at the SI pins in functional mode too, with\
  scan_en held at 0."
paragraph $channel "A scan link is a flop's output wired to the next flop's SI pin with no logic\
  between, so its hold slack is set by the clock-to-output delay against the skew and the\
  hold time. On the final layout, [count [figure $top shift scan_links_padded]] of the top's\
  [count $top_links] links carry a hold cell, against\
  [count [figure $port shift scan_links_padded]] of the partition's [count $port_links].\
  The skew from the launching to the capturing flop at FF averages\
  [figure $top shift scan_skew_padded_ff] ps on the top's padded links and\
  [figure $top shift scan_skew_plain_ff] ps on the others, so skew does not set them apart.\
  What differs is the margin. The top's routed shift pass repairs to [routed_margin rpa_top shift] ps of\
  hold slack, the partition's to [routed_margin rpa_port shift] ps. Links without a cell have\
  a median hold slack at FF of [figure $top shift scan_slack_plain_ff] ps at the top and\
  [figure $port shift scan_slack_plain_ff] ps in the partition, so a bare link sits within a\
  few picoseconds of the top's margin, and every link that falls under it takes a cell."
paragraph $channel "The top's scan-shift cells bind at [binding $top {$class eq "shift"}] on the\
  final layout, with a worst hold slack of\
  [least $top bind_slack {$class eq "shift"}] ps. The endpoints they serve keep\
  [least $top setup_func {$class eq "shift"}] ps of setup slack at SS in functional mode and\
  [least $top setup_shift {$class eq "shift"}] ps in shift mode, so these cells cost no setup."

set mac [tally $port {$mac == 1}]
set mac_bits [figure $port func mac_inputs]
set mac_passes [lmap pass $classes {count [lindex [tally $port "\$mac == 1 && [is pass_class $pass]"] 0]}]
set mac_corners [lmap corner $corners {count [lindex [tally $port "\$mac == 1 && [is bind_corner $corner]"] 0]}]
set mac_shift [count [lindex [tally $port {$mac == 1 && $bind_mode eq "shift"}] 0]]
heading $channel "MAC-input padding in the partition" ~
paragraph $channel "The partition's [count $mac_bits] MAC input bits (``rx_tdata``, ``rx_tkeep``,\
  ``rx_tlast``, ``rx_tvalid``) carry [count [lindex $mac 0]] hold cells\
  ([area [lindex $mac 1]] um2, [share [lindex $mac 1] [dict get $port cell_area]] of its cell\
  area), [format %.1f [expr {double([lindex $mac 0]) / $mac_bits}]] a bit. The functional pass\
  inserted [lindex $mac_passes 0] of them and the shift pass [lindex $mac_passes 1]. These inputs\
  are captured by the receive FIFO rows, behind the receive tree, whose\
  [count [figure $port func rx_registers]] registers sit [figure $port func rx_latency_ff] ps\
  behind ``rx_clk`` at FF on average. Their hold counts from the ``rx_clk`` pin, so that the\
  partition's timing views ask nothing of the top, and every bit is padded for the whole\
  receive tree until its hold is met at each of its rows. On the final layout [lindex $mac_corners 0] of these cells bind at SS,\
  [lindex $mac_corners 1] at TT and [lindex $mac_corners 2] at FF, $mac_shift of them in shift\
  mode. Their worst hold slack is [least $port bind_slack {$mac == 1}] ps, and the MAC endpoints\
  they serve keep [least $port setup_func {$mac == 1}] ps of setup slack at SS in functional mode.\
  The top puts [lindex [tally $top {$mac == 1}] 0] cells on its MAC inputs."

set sram [tally $top {$class eq "sram"}]
set sram_pass [lindex [tally $top {$class eq "sram" && $pass_class eq "sram"}] 0]
set sram_rebuffer [lindex [tally $top {$class eq "sram" && $group eq "rebuffer"}] 0]
set sram_corners [lmap corner $corners {count [lindex [tally $top "[is class sram] && [is bind_corner $corner]"] 0]}]
heading $channel "SRAM-pin cells" ~
paragraph $channel "The top's [count [lindex $sram 0]] SRAM-pin cells ([area [lindex $sram 1]] um2)\
  serve the inputs of its twelve SRAMs, whose timing views ask the same hold time at every\
  corner because they exist at the typical corner only. The SRAM pass named $sram_pass of them,\
  and $sram_rebuffer are rebuffer cells. These are delay cells, which the flow bars outside the\
  hold passes, so a hold pass inserted them. On the final\
  layout [lindex $sram_corners 0] bind at SS, [lindex $sram_corners 1] at TT and\
  [lindex $sram_corners 2] at FF, with a worst hold slack of\
  [least $top bind_slack {$class eq "sram"}] ps. The SRAM pins they serve keep\
  [least $top setup_func {$class eq "sram"}] ps of setup slack at SS. The partition has no SRAM."

close $channel
file rename -force $report_file.new $report_file
foreach level $levels {
  puts "hold report: $level, [area [dict get $data $level hold_area]] um2 of hold buffers,\
    [share [dict get $data $level hold_area] [dict get $data $level cell_area]] of cell area"
}
puts "hold report: wrote $report_file at commit $commit[expr {[llength $changes] > 0 ? ", DRAFT with uncommitted changes" : ""}]"
