source [file join [file dirname [info script]] timing_setup.tcl]

set out $::env(CHECK_OUT)/hold_paths_${level}_$mode.tsv
file delete -force $out

proc digest {path} {
  return [lindex [exec sha256sum [file normalize $path]] 0]
}

# Slack at every endpoint on one side and corner, as a dict of pin and ps.
proc endpoint_slacks {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 10000000 \
    -endpoint_path_count 1 -format end -digits 3 -no_line_splits}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
        dict set found $endpoint $slack
      }
    }
  }
  return $found
}

# Clock arrival at a register clock pin, midway between early and late.
proc clock_arrival {corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Worst slack among the endpoints that have one, or - where none has.
proc worst {slacks endpoints} {
  set values {}
  foreach endpoint $endpoints {
    if {[dict exists $slacks $endpoint]} {
      lappend values [dict get $slacks $endpoint]
    }
  }
  return [expr {[llength $values] == 0 ? "-" : [format %.3f [tcl::mathfunc::min {*}$values]]}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [format %.3f [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

proc mean {values} {
  return [format %.3f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# Only the level's own cells count. At the top the partition copies lie
# under their instance path.
proc own {name} {
  return [expr {[string first / [string map {\\/ {}} $name]] < 0}]
}

# SLACKS
set hold {}
foreach corner $corners {
  dict set hold $corner [endpoint_slacks min $corner]
}
set setup [endpoint_slacks max ss]
puts "hold: $level in $mode mode, [dict size [dict get $hold ff]] hold endpoints at ff"

# MAC INPUT PATHS
set mac_ports [get_ports -quiet -filter "direction == input" {rx*tdata* rx*tkeep* rx*tlast rx*tvalid}]
if {[llength $mac_ports] == 0} {
  error "hold: no MAC input ports on $level"
}
set mac_pins {}
foreach pin [get_fanout -from $mac_ports -flat] {
  dict set mac_pins [get_full_name $pin] 1
}

# CELLS
# Hold cells by name, and delay cells under other names, which repair sized
# or inserted for hold.
set rows {}
set scan_padded {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![own $name] || !([string match hold_* $name] || [string match HB* $master])} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set endpoints {}
  set si_pins 0
  set scan_outputs 0
  set sram_pins 0
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set endpoint [get_full_name $pin]
    lappend endpoints $endpoint
    if {[string match */SI $endpoint]} {
      incr si_pins
    } elseif {[string match scan_out* $endpoint]} {
      incr scan_outputs
    } elseif {[string first / $endpoint] > 0 && [get_property [get_property $pin instance] ref_name] in $sram_masters} {
      incr sram_pins
    }
  }
  set class [expr {$si_pins + $scan_outputs > 0 ? "shift" : $sram_pins > 0 ? "sram" : "func"}]
  if {$si_pins > 0} {
    foreach endpoint $endpoints {
      dict set scan_padded $endpoint 1
    }
  }
  set slacks [lmap corner $corners {worst [dict get $hold $corner] $endpoints}]
  set setup_slack [worst $setup $endpoints]
  set on_mac [dict exists $mac_pins [get_full_name [lindex $outputs 0]]]
  set first [expr {[llength $endpoints] > 0 ? [lindex $endpoints 0] : "-"}]
  lappend rows [list cell $name $master $class [llength $endpoints] $si_pins {*}$slacks $setup_slack $on_mac $first]
}

# FIGURES
# Scan links of the level's own flops in shift mode, with and without a hold
# cell: clock skew at FF from the launching flop to the capturing one, and
# hold slack at FF.
set figures {}
if {$mode eq "shift"} {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [file dirname [get_full_name $pin]] $pin
  }
  set skews {0 {} 1 {}}
  set link_slacks {0 {} 1 {}}
  foreach pin [all_registers -edge_triggered -data_pins] {
    set capture [get_full_name $pin]
    set flop [file dirname $capture]
    if {![string match */SI $capture] || ![own $flop] || ![dict exists $clock_pins $flop]} {
      continue
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {[llength $starts] != 1 || ![dict exists $clock_pins [file dirname [get_full_name $starts]]]} {
      continue
    }
    set launch_arrival [clock_arrival ff $starts]
    set capture_arrival [clock_arrival ff [dict get $clock_pins $flop]]
    if {$launch_arrival ne "" && $capture_arrival ne "" && [dict exists $hold ff $capture]} {
      set padded [dict exists $scan_padded $capture]
      dict lappend skews $padded [expr {$capture_arrival - $launch_arrival}]
      dict lappend link_slacks $padded [dict get $hold ff $capture]
    }
  }
  foreach {key label} {0 plain 1 padded} {
    set values [dict get $skews $key]
    lappend figures [list scan_links_$label [llength $values]]
    if {[llength $values] > 0} {
      lappend figures [list scan_skew_${label}_ff [mean $values]]
      lappend figures [list scan_slack_${label}_ff [median [dict get $link_slacks $key]]]
    }
  }
}
set registers 0
foreach register [all_registers -edge_triggered -cells] {
  if {[own [get_full_name $register]] && [get_property $register ref_name] ni $sram_masters} {
    incr registers
  }
}
lappend figures [list registers $registers]
lappend figures [list mac_inputs [llength $mac_ports]]
if {$mode eq "func" && [llength [get_clocks -quiet rx_clk]] == 1} {
  set arrivals {}
  foreach pin [all_registers -rise_clock rx_clk -edge_triggered -clock_pins] {
    if {![regexp {^ICG} [get_property [get_property $pin instance] ref_name]]} {
      set arrival [clock_arrival ff [get_full_name $pin]]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] > 0} {
    lappend figures [list rx_registers [llength $arrivals]]
    lappend figures [list rx_latency_ff [mean $arrivals]]
  }
}

# OUTPUT
set inputs [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF)]
if {[llength $partitions] > 0} {
  lappend inputs $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
}
set channel [open $out.new w]
foreach path $inputs {
  puts $channel [join [list input [file normalize $path] [digest $path]] \t]
}
foreach figure $figures {
  puts $channel [join [list figure {*}$figure] \t]
}
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
file rename -force $out.new $out
puts "hold: $level in $mode mode, [llength $rows] cells traced to their endpoints, in $out"
