source [file join [file dirname [file normalize [info script]]] ../../flow/setup.tcl]
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# DESIGN
# The patched database keeps the base's own wiring of every net that the
# change left alone. Read back from a DEF, the clock trunks' wires extract
# about 10% more resistance, so only the touched nets and the pruned ties
# take their wiring from the spliced DEF.
read_timing_corners {ss tt ff}
read_db $results/eco_patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Each path of a DEF net's regular wiring, one wire segment, via or patch.
proc encode_wiring {net text} {
  global block tech
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach path [split [regsub -all {\s+NEW\s+} [string trim $text] "\n"] "\n"] {
    if {![regexp {^(\S+)\s+(.*)$} $path -> layer_name rest]} {
      error "eco_r02: [$net getName], path '$path'"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco_r02: [$net getName], no layer $layer_name"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    while {[regexp {^\(\s*(\S+)\s+(\S+)\s*\)\s*(.*)$} $rest -> point_x point_y rest]} {
      if {$point_x ne "*"} {
        set x $point_x
      }
      if {$point_y ne "*"} {
        set y $point_y
      }
      $encoder addPoint $x $y
    }
    if {[regexp {^RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)\s*$} $rest -> x0 y0 x1 y1]} {
      $encoder addRect $x0 $y0 $x1 $y1
    } elseif {[regexp {^(\S+)\s*$} $rest -> via_name]} {
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        error "eco_r02: [$net getName], no technology via $via_name"
      }
      $encoder addTechVia $via
    } elseif {$rest ne ""} {
      error "eco_r02: [$net getName], path '$path' not read"
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# WIRING
# The spliced DEF holds the routed touched nets and the pruned ties.
set changed {}
foreach {list_file column} {eco_r02_nets.txt 0 eco_r02_untied.txt 1} {
  set handle [open $results/$list_file]
  foreach line [split [read $handle] \n] {
    set name [lindex $line $column]
    if {$name ne "" && ![dict exists $changed $name]} {
      dict set changed $name ""
    }
  }
  close $handle
}
set handle [open $::env(ECO_DEF)]
set inside 0
set current ""
while {[gets $handle line] >= 0} {
  if {[string match "NETS *" $line]} {
    set inside 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$inside} {
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $changed $name]} {
      set current $name
    }
    if {$current ne ""} {
      dict append changed $current "$line\n"
      if {[string match "*;" [string trimright $line]]} {
        set current ""
      }
    }
  }
}
close $handle

set encoded 0
dict for {name entry} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || $entry eq ""} {
    error "eco_r02: $name is not in both the patched database and $::env(ECO_DEF)"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[regexp {\+ ROUTED (.*);\s*$} $entry -> wiring]} {
    encode_wiring $net $wiring
    incr encoded
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco_r02: $name has no wiring in $::env(ECO_DEF)"
  }
}
puts "eco_r02: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, wiring of $encoded nets from the spliced DEF"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco.spef
write_db $results/5_eco.odb
