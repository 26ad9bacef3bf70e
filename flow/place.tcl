source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# DESIGN
read_slow_libraries
read_db $results/1_floorplan.odb
set block [ord::get_db_block]
set sdc_misses [read_constraints $::env(SDC)]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/spares.tcl
if {[info exists revision_ties]} {
  keep_revision_ties $block $revision_ties
}

# FIRST PLACEMENT
set start [clock seconds]
global_placement -density $place_density

# SCAN CHAINS
scan_stitch $block $scan_trees $scan_first_bit scan_in scan_out
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# PORT BUFFERS AND REPAIR
proc buffer_level_ports {unbuffered_ports} {
  set direct_nets [get_nets -quiet -of_objects [get_ports -quiet $unbuffered_ports]]
  if {[llength $direct_nets] > 0} {
    set_dont_touch $direct_nets
  }
  buffer_ports
  if {[llength $direct_nets] > 0} {
    unset_dont_touch $direct_nets
  }
}

estimate_parasitics -placement
buffer_level_ports $unbuffered_ports
repair_design

# SETUP REPAIR
# repair_design buffers long nets for slew only, so long cross-die nets end up
# as chains of small buffers. Setup repair rebuffers them for delay and sizes
# the logic that synthesis fitted to its own wire estimate.
repair_timing -setup

# PORTS LEFT BARE
# A port that timing-driven placement had already buffered gets no port
# buffer, and setup repair can then remove that buffer (rx_rst_n of the
# partition). Such ports get their port buffer now.
buffer_level_ports $unbuffered_ports

# SPARE CELLS
# After the port buffers and repairs, so that islands also go where these
# cells stand. A level may legalize first (spares_on_legal_rows): at the top,
# global placement leaves the cells of the SRAM channels off their rows, and
# a square that legalization later fills had no island.
if {[info exists spares_on_legal_rows] && $spares_on_legal_rows} {
  detailed_placement
}
insert_spares $block
if {[info exists revision_ties]} {
  place_revision_ties $block $revision_ties
}
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
set place_faults [catch {check_placement -verbose -report_file_name $reports/placement.rpt}]
puts "place: [expr {[clock seconds] - $start}] s"

# AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^TAPCELL} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "place: cells %.1f um2 on %.1f um2 of rows, %.1f%%" $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# TIMING AT SS
estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_paths.rpt
report_tns -digits 1 >> $reports/place_paths.rpt
report_wns -digits 1 >> $reports/place_paths.rpt
puts [format "place: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" $wns $tns $hold_wns]

global_connect
save_stage 2_place
write_chains $block $scan_trees $scan_first_bit $results/scan_chains.txt

# CONGESTION
# A global route of the saved placement, read for its overflow only.
file delete -force $reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# STAGE CHECKS
set misses {}
foreach miss $sdc_misses {
  lappend misses "constraint matches nothing: $miss"
}

check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.rpt
set unconstrained 0
set report [open $reports/unconstrained.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $report
if {$unconstrained > 0} {
  lappend misses "$unconstrained unconstrained endpoints (reports/unconstrained.rpt)"
}

if {$place_faults} {
  lappend misses "illegal placement (reports/placement.rpt)"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt}]} {
    lappend misses "supply $net has unconnected shapes (reports/grid_$net.rpt)"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend misses "$floating supply pins of cells are on no net"
}

source $flow_dir/check_floorplan.tcl
