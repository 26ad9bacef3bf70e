# KIT
set platform $::env(PLATFORM_DIR)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corners {ss tt ff}
set flavours {R L SL}
set sram_masters {fakeram_256x128 fakeram7_256x34}
set_thread_count $::env(CHECK_THREADS)

proc readable {path} {
  if {$path eq "" || ![file readable $path]} {
    error "check: cannot read '$path'"
  }
  return $path
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# The SRAM views are typical only and serve every corner.
define_corners {*}$corners
# A budget that follows the receive registers' mean arrival takes the slow
# corner's, where setup binds (constraints of the partition).
set ::sdc_slow_corner ss
foreach corner $corners {
  set tag [string toupper $corner]
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_2*]] 0]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# NETLISTS AND PARASITICS
# The top is linked with every partition copy as a module of its own, so that
# each copy gets its own parasitics under its instance path.
read_verilog [readable $::env(CHECK_NETLIST)]
if {$level eq "rpa_top"} {
  read_verilog [readable $::env(PARTITION_NETLIST)]
  link_design -hier rpa_top
} else {
  link_design $level
}
set partitions [lsort [lmap cell [get_cells -quiet * -filter "ref_name =~ rpa_port*"] {get_full_name $cell}]]
puts "check: $level linked, [llength $partitions] partition copies"

# The flow writes one SPEF a level. Sign-off extracts each level again from
# its DEF into a folder of its own, with one file a corner (SS.spef, TT.spef
# and FF.spef). Equal files are read once for every corner.
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics ni {flow sign-off}} {
  error "check: unknown parasitics source '$parasitics'"
}

proc read_parasitics {source args} {
  global corners parasitics
  if {$parasitics eq "flow"} {
    read_spef {*}$args [readable $source]
    return "one file"
  }
  set files [lmap corner $corners {readable [file join $source [string toupper $corner].spef]}]
  set first [lindex $files 0]
  set equal 1
  foreach file [lrange $files 1 end] {
    if {[catch {exec cmp -s $first $file}]} {
      set equal 0
    }
  }
  if {$equal} {
    read_spef {*}$args $first
    return "one file for [join $corners {, }]"
  }
  foreach corner $corners file $files {
    read_spef -corner $corner {*}$args $file
  }
  return "one file per corner"
}

# A level is read without parasitics only for a trial with ideal clocks.
if {$::env(CHECK_SPEF) ne ""} {
  puts "check: $parasitics SPEF of $level from $::env(CHECK_SPEF), [read_parasitics $::env(CHECK_SPEF)]"
} elseif {$::env(CHECK_CLOCKS) eq "propagated"} {
  error "check: no parasitics given for $level"
}
foreach instance $partitions {
  set partition_files [read_parasitics $::env(PARTITION_SPEF) -path $instance]
}
if {[llength $partitions] > 0} {
  puts "check: $parasitics SPEF of each partition copy from $::env(PARTITION_SPEF), $partition_files"
}

# CONSTRAINTS IN FLAT TIMING
# The top's SDC ends some exceptions at a partition pin, which is no endpoint
# once the partition is flat, so these run through the pin instead. Each
# partition copy keeps the clock structure and inner exceptions of its own
# SDC, read with its object queries under the copy's instance, its ports taken
# as the copy's pins and its receive clock as the top's clock of that port.
# What the top sets itself is left out: clocks, port delays, case analysis on
# ports, drivers, loads, derates, and the exceptions at the partition's ports,
# because the top bounds each of those paths whole.
set promoted_skips {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_input_delay set_output_delay set_driving_cell
  set_load set_timing_derate}
set promoted_queries {get_cells get_pins get_nets get_ports get_clocks}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}

proc query_words {words} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $words [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  return [list $options $patterns]
}

proc promoted_query {query instance clock_map args} {
  lassign [query_words $args] options patterns
  if {$query eq "get_clocks"} {
    set names [lmap pattern $patterns {expr {[dict exists $clock_map $pattern] ? [dict get $clock_map $pattern] : $pattern}}]
    return [::flat_get_clocks {*}$options $names]
  }
  if {$query eq "get_ports"} {
    set found [::flat_get_pins {*}$options [lmap pattern $patterns {string cat $instance/ $pattern}]]
  } elseif {"-of_objects" in $options} {
    set found [::flat_$query {*}$options]
  } else {
    set found [::flat_$query {*}$options [lmap pattern $patterns {string cat $instance/ $pattern}]]
  }
  if {[llength $patterns] > 0 && [llength $found] == 0} {
    lappend ::promotion_misses "$instance: $query $patterns"
  }
  # The copy's boundary pins stand for its ports and are no leaf pins.
  if {$query in {get_pins get_cells} && "-of_objects" in $options} {
    set leaves {}
    foreach object $found {
      if {![get_property $object is_hierarchical]} {
        lappend leaves $object
      }
    }
    set found $leaves
  }
  return $found
}

# Names are given as the partition sees them, without the instance path.
proc promoted_name {instance object} {
  set name [::flat_get_full_name $object]
  if {[string first $instance/ $name] == 0} {
    return [string range $name [string length $instance/] end]
  }
  return $name
}

proc boundary_pins {objects} {
  if {[llength $objects] == 0} {
    return 0
  }
  foreach object $objects {
    if {[catch {get_property $object is_hierarchical} hierarchical] || !$hierarchical} {
      return 0
    }
  }
  return 1
}

proc flat_exception {instance command args} {
  set words {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-from -to} && [boundary_pins [lindex $args $i+1]]} {
      if {$instance ne ""} {
        lappend ::promotion_skipped "$instance: $command at its ports"
        return
      }
      lappend words -through [lindex $args [incr i]]
    } else {
      lappend words $word
    }
  }
  ::flat_$command {*}$words
}

proc promoted_case_analysis {args} {
  if {![boundary_pins [lindex $args end]]} {
    ::flat_set_case_analysis {*}$args
  }
}

proc read_flat_constraints {sdc instance} {
  global promoted_skips promoted_queries exception_commands
  set wrapped $exception_commands
  if {$instance ne ""} {
    lappend wrapped {*}$promoted_skips {*}$promoted_queries set_case_analysis get_full_name
  }
  foreach command $wrapped {
    rename ::$command ::flat_$command
  }
  foreach command $exception_commands {
    interp alias {} ::$command {} flat_exception $instance $command
  }
  set tree_built $::clock_tree_built
  if {$instance ne ""} {
    if {![regexp {(\d+)$} $instance -> port]} {
      error "check: no port number in the partition instance $instance"
    }
    set clock_map [dict create rx_clk rx${port}_clk]
    foreach command $promoted_skips {
      proc ::$command {args} {}
    }
    foreach command $promoted_queries {
      interp alias {} ::$command {} promoted_query $command $instance $clock_map
    }
    interp alias {} ::set_case_analysis {} promoted_case_analysis
    interp alias {} ::get_full_name {} promoted_name $instance
    # Port budgets are left out, so the mean arrival need not be computed.
    set ::clock_tree_built 0
  }

  set failed [catch {uplevel #0 [list source $sdc]} message]

  set ::clock_tree_built $tree_built
  foreach command $wrapped {
    rename ::$command {}
    rename ::flat_$command ::$command
  }
  if {$failed} {
    error "check: constraints from $sdc under '$instance': $message"
  }
}

# CONSTRAINTS
# A level without its clock tree yet is timed with ideal clocks.
set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
puts "check: $::env(CHECK_CLOCKS) clocks"
set promotion_misses {}
set promotion_skipped {}
if {[llength $partitions] == 0} {
  read_sdc [readable $::env(CHECK_SDC)]
} else {
  read_flat_constraints [readable $::env(CHECK_SDC)] ""
  foreach instance $partitions {
    read_flat_constraints [readable $::env(PARTITION_SDC)] $instance
  }
  puts "check: [llength $promotion_skipped] exceptions at partition ports left to the top"
}
if {[llength $promotion_misses] > 0} {
  foreach miss $promotion_misses {
    puts "check: partition constraint matches nothing, $miss"
  }
  error "check: [llength $promotion_misses] partition constraints match nothing"
}
