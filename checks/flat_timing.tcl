source [file join [file dirname [info script]] timing_setup.tcl]

# SLACK BY CORNER
set failed {}
puts "flat: $level in $mode mode, [llength $partitions] partition copies read flat"
foreach corner $corners {
  set setup_wns [worst_slack -max -scene $corner]
  set setup_tns [total_negative_slack -max -scene $corner]
  set hold_wns [worst_slack -min -scene $corner]
  set hold_tns [total_negative_slack -min -scene $corner]
  puts [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  if {$setup_wns < 0} {
    lappend failed "max $corner"
  }
  if {$hold_wns < 0} {
    lappend failed "min $corner"
  }
}

# WORST PATHS
# The endpoints are written for every corner, and the failing paths in full.
set report $::env(CHECK_OUT)/flat_timing_${level}_$mode.rpt
file mkdir [file dirname $report]
set channel [open $report w]
close $channel
foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 20 \
      -endpoint_path_count 1 -format end -digits 1}
    set channel [open $report a]
    puts $channel "$mode $corner $side\n$text"
    close $channel
    if {"$side $corner" in $failed} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 5 \
        -slack_max 0 -format full_clock_expanded -digits 1}
      set channel [open $report a]
      puts $channel $text
      close $channel
      foreach line [split $text \n] {
        if {[regexp {^(Startpoint|Endpoint): } $line] || [string match *slack* $line]} {
          puts "flat: $line"
        }
      }
    }
  }
}
puts "flat: paths in $report"

# VERDICT
if {[llength $failed] > 0} {
  set misses [lmap miss $failed {string map {max setup min hold} $miss}]
  puts "flat: FAIL, $level in $mode mode, negative slack in [join $misses {, }]"
  exit 1
}
puts "flat: PASS, $level in $mode mode"
