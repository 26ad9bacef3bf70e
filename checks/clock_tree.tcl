source [file join [file dirname [info script]] timing_setup.tcl]

if {!$::clock_tree_built} {
  error "clock: $level has no clock tree to measure"
}

# LIMITS
# The insertion and skew limits bind the core tree. The receive and APB trees
# are measured against no limit. Insertion is held to 560 ps, which keeps
# 40 ps of the specification's 600 ps for extraction and on-chip variation.
set judged_tree clk_core
set insertion_limit 560.0
set partition_skew_limit 80.0
set hierarchy_skew_limit 100.0

# TREES
# A sink belongs to the tree of the first functional clock port that its
# clock pin reaches backward through buffers, gates and multiplexers. The
# walk takes a clock gate's clock pin alone and stops at flops. A receive
# sink also reaches clk_core through its root multiplexer, so the receive
# and APB clocks come first. In shift mode scan_clk drives every tree, and
# each tree is still judged on its own.
set tree_ports {rx_clk rx0_clk rx1_clk rx2_clk rx3_clk pclk clk_core}
set block [ord::get_db_block]

proc net_ports {net} {
  global net_ports_seen
  set key [$net getName]
  if {[info exists net_ports_seen($key)]} {
    return $net_ports_seen($key)
  }
  set net_ports_seen($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    if {[regexp {^(DFF|SDF)} $master]} {
      continue
    }
    if {[string match ICG* $master]} {
      lappend inputs [$inst findITerm CLK]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        lappend ports {*}[net_ports [$input getNet]]
      }
    }
  }
  set net_ports_seen($key) [lsort -unique $ports]
  return $net_ports_seen($key)
}

proc sink_tree {pin_name} {
  global block tree_ports
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set reached [net_ports [$iterm getNet]]
  foreach port $tree_ports {
    if {$port in $reached} {
      return $port
    }
  }
  return ""
}

# SINKS
# Flop clock pins and SRAM clock pins. Clock gates are no sinks.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sinks [get_full_name $pin]
  }
}
set flop_count [llength $sinks]
foreach cell [get_cells -hierarchical -quiet * -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_full_name $cell]/clk
}
puts "clock: $level in $mode mode, $parasitics SPEF, $flop_count flop and [expr {[llength $sinks] - $flop_count}] SRAM clock pins"

set missed {}

# ANNOTATION
# A net that the SPEF does not name keeps no wire at all, so its delay would
# be missed without a word. Every driver without parasitics must have no leaf
# load (spare cells, unused SRAM outputs, unused input ports).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  error "clock: unparsed parasitic annotation report"
}
set bare_drivers {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $driver]
  }
  if {[llength $object] != 1} {
    lappend bare_drivers "$driver (not found)"
    continue
  }
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]] {
    if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
      lappend bare_drivers $driver
      break
    }
  }
}
set listed [llength [regexp -all -line -inline {^ \S+$} $annotation]]
if {$listed != $unannotated_count + $partial_count} {
  error "clock: the annotation report counts [expr {$unannotated_count + $partial_count}] drivers and lists $listed"
}
puts "clock: $unannotated_count drivers without parasitics, [expr {$unannotated_count - [llength $bare_drivers]}] of them unloaded, $partial_count in part"
foreach driver [lrange $bare_drivers 0 4] {
  lappend missed "$driver drives loads without $parasitics parasitics"
}
if {[llength $bare_drivers] > 5} {
  lappend missed "[expr {[llength $bare_drivers] - 5}] more loaded drivers without $parasitics parasitics"
}

set trees {}
foreach sink $sinks {
  set tree [sink_tree $sink]
  if {$tree eq ""} {
    lappend missed "$sink reaches no clock port"
    continue
  }
  dict lappend trees $tree $sink
}

# ARRIVALS
# The insertion delay is the late arrival. Skew is taken midway between the
# early and late arrivals, without the derate.
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $late [expr {($early + $late) / 2}]]
}

proc region {sink} {
  global level
  if {[regexp {^(u_port\d+)/} $sink -> instance]} {
    return $instance
  }
  return $level
}

proc judge {tree name value limit} {
  global missed judged_tree
  if {$tree ne $judged_tree} {
    return "(no limit)"
  }
  if {$value > $limit} {
    lappend missed [format "%s %.1f ps, limit %.0f ps" $name $value $limit]
    return "MISSED"
  }
  return "met"
}

set worst_insertion {0 ""}
set worst_skew {0 "" ""}
dict for {tree tree_sinks} $trees {
  set clock [expr {$mode eq "shift" ? "scan_clk" : $tree}]
  foreach corner $corners {
    set groups {}
    set unclocked 0
    foreach sink $tree_sinks {
      set times [arrival $sink $clock $corner]
      if {[llength $times] == 0} {
        incr unclocked
        if {$unclocked <= 5} {
          lappend missed "$sink has no arrival of $clock at $corner"
        }
        continue
      }
      dict lappend groups [region $sink] [list $sink {*}$times]
      dict lappend groups hierarchy [list $sink {*}$times]
    }
    if {$unclocked > 5} {
      lappend missed "[expr {$unclocked - 5}] more sinks of the $tree tree have no arrival of $clock at $corner"
    }
    # A tree that stays in one partition or in the top's own logic has no
    # figure across the hierarchy.
    if {[dict size $groups] == 2} {
      dict unset groups hierarchy
    }
    dict for {group entries} $groups {
      set by_late [lsort -real -index 1 $entries]
      set by_mid [lsort -real -index 2 $entries]
      lassign [lindex $by_late end] latest_pin latest
      lassign [lindex $by_mid 0] early_pin - early_mid
      lassign [lindex $by_mid end] late_pin - late_mid
      set skew [expr {$late_mid - $early_mid}]
      if {$level eq "rpa_port" || [string match u_port* $group]} {
        set skew_limit $partition_skew_limit
      } else {
        set skew_limit $hierarchy_skew_limit
      }
      set label "$tree tree on $clock at $corner, $parasitics SPEF, $group"
      puts [format "clock: %s, %d sinks, insertion %.1f ps (%s) %s, skew %.1f ps (%s to %s) %s" \
        $label [llength $entries] $latest $latest_pin [judge $tree "$label insertion" $latest $insertion_limit] \
        $skew $early_pin $late_pin [judge $tree "$label skew" $skew $skew_limit]]
      if {$tree ne $judged_tree} {
        continue
      }
      if {$latest > [lindex $worst_insertion 0]} {
        set worst_insertion [list $latest "$latest_pin, $label"]
      }
      if {$skew > [lindex $worst_skew 0]} {
        set worst_skew [list $skew "$early_pin to $late_pin, $label"]
      }
    }
  }
}

# PARTITION PINS
# The core clock's late arrival at the first cell behind each partition's
# clk_core pin, beside the plan's 200 ps. No limit binds it.
if {$level eq "rpa_top" && $mode eq "func"} {
  foreach instance $partitions {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk_core] -filter "direction == input"]
    if {[llength $loads] == 0} {
      lappend missed "no cell behind $instance/clk_core"
      continue
    }
    set load [get_full_name [lindex $loads 0]]
    foreach corner $corners {
      set times [arrival $load clk_core $corner]
      if {[llength $times] == 0} {
        lappend missed "$load has no arrival of clk_core at $corner"
        continue
      }
      puts [format "clock: %s/clk_core at %s, %s SPEF, %.1f ps at %s (plan 200 ps)" $instance $corner $parasitics \
        [lindex $times 0] $load]
    }
  }
}

# VERDICT
puts [format "clock: worst insertion %.1f ps at %s" {*}$worst_insertion]
puts [format "clock: worst skew %.1f ps from %s" {*}$worst_skew]
if {![dict exists $trees $judged_tree]} {
  lappend missed "no sink on the $judged_tree tree"
}
foreach miss $missed {
  puts "clock: MISS $miss"
}
if {[llength $missed] > 0} {
  puts "clock: FAIL, $level in $mode mode, $parasitics SPEF"
  exit 1
}
puts "clock: PASS, $level in $mode mode, $parasitics SPEF"
