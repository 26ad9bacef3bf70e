source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# DESIGN
set corners {ss tt ff}
read_timing_corners $corners
read_db $results/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_spef $results/5_route.spef
read_constraints $::env(SDC)
keep_port_structure
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocks_of_stage $functional_clocks
set rules $platform/rcx_patterns.rules
set start [clock seconds]

# SLEW REPAIR
# The nets come from OpenSTA's reading of the routed design's extracted
# wires (flow/eco_slews.tcl), because the router's timer reads the slew of a
# long net at its driver. The driver of each net gets at least twice its
# drive, in the same family of cells.
proc stronger_master {master} {
  if {![regexp {^(.+)x(\d+)(f?)(_ASAP7_75t_[RLS]+)$} $master -> family drive fast flavour]} {
    error "eco: no drive strength in $master"
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${family}x*${flavour}] {
    set name [get_name $cell]
    if {[regexp "^${family}x(\\d+)f?${flavour}\$" $name -> other] && $other >= 2 * $drive
        && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# A hold delay cell has no stronger cell of its family, and a larger
# buffer in its place would undo its delay. It is kept, and the listing
# after the ECO, without margin, fails if its pins are over the limit.
set drivers {}
set kept {}
set file [open $::env(ECO_LISTING)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] pin slew net driver
  if {$driver eq "port"} {
    error "eco: $net over the slew limit is driven by a port"
  }
  set name [file dirname $driver]
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
    if {![dict exists $kept $name]} {
      puts "eco: $name kept, a delay cell, [format %.1f $slew] ps on $net"
    }
    dict set kept $name $net
    continue
  }
  dict set drivers $name $net
}
close $file

# INCREMENTAL ROUTING
# Only the resized cells may move, and the wires of their nets are routed
# again.
set resized {}
if {[dict size $drivers] > 0} {
  global_route -start_incremental
}
dict for {name net} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set stronger [stronger_master $master]
  if {$stronger eq ""} {
    error "eco: no cell of twice the drive of $master for $name"
  }
  replace_cell $name $stronger
  lappend resized $inst
  puts "eco: $name $master to $stronger on $net"
}
if {[llength $resized] > 0} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set top_layer [lindex [split $signal_layers -] 1]
  detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer $top_layer -verbose 1
  puts "eco: [llength $resized] cells resized, [llength $touched] nets routed again"
}
set violations [router_markers $reports/eco_drc_check.rpt]
set faults [wiring_faults]
puts "eco: $violations routing violations, $faults wiring faults"
if {$violations + $faults > 0} {
  error "eco: the routed design has $violations routing violations and $faults wiring faults"
}

global_connect
save_stage 5_eco
extracted_timing $rules $results/5_eco.spef
report_stage eco
puts "eco: [expr {[clock seconds] - $start}] s"
