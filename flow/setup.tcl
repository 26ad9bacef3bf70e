# PATHS
set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $results $reports
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# KIT VIEWS
# Every threshold flavour is read, because synthesis may mix them.
set flavours {R L SL}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.27
set site_width 0.054

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# LEVEL SETTINGS
source $flow_dir/$level.tcl

# MACRO VIEWS
# The top holds the SRAMs and the partition, whose abstract comes from the
# partition's floorplan and its timing view from the partition's placement.
set macro_masters {}
if {$level eq "rpa_top"} {
  foreach {master names orient} $sram_plan {
    if {$master ni $macro_masters} {
      lappend macro_masters $master
      read_lef $platform/lef/$master.lef
    }
  }
  read_lef $::env(PARTITION_LEF)
}

proc read_slow_libraries {} {
  read_corner_libraries SS
}

# The SRAM views exist at the typical corner only and serve every corner.
proc read_corner_libraries {corner} {
  global platform flavours macro_masters
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# STAGE OUTPUT
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

# Fail the stage on an SDC query pattern that matches nothing, because the
# timer only warns and then drops that part of the constraint.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::matched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::matched_QUERY {*}$args]]
      if {"-quiet" ni $args && "-of_objects" ni $args} {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
          set word [lindex $args $i]
          if {$word in {-filter -hsc}} {
            lappend options $word [lindex $args [incr i]]
          } elseif {[string index $word 0] eq "-"} {
            lappend options $word
          } else {
            lappend patterns {*}$word
          }
        }
        foreach pattern $patterns {
          if {[llength [::matched_QUERY -quiet {*}$options $pattern]] == 0} {
            lappend ::sdc_unmatched "QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }

  set ::sdc_unmatched {}
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::matched_$query ::$query
  }
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  return $::sdc_unmatched
}

# PORT QUERIES
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

# Stretches of an edge over the supply straps of one layer, closed to pins,
# so that a pin's wire runs straight in beside the straps.
proc strap_exclusions {layer_name edges} {
  set block [ord::get_db_block]
  set margin 0.1
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          set low [expr {[um [$box xMin]] - $margin}]
          set high [expr {[um [$box xMax]] + $margin}]
        } else {
          set low [expr {[um [$box yMin]] - $margin}]
          set high [expr {[um [$box yMax]] + $margin}]
        }
        dict set spans [format "%.3f-%.3f" $low $high] 1
      }
    }
  }
  set options {}
  foreach span [dict keys $spans] {
    foreach edge $edges {
      lappend options -exclude $edge:$span
    }
  }
  return $options
}
