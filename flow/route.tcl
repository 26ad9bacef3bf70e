source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# DESIGN
set corners {ss tt ff}
read_timing_corners $corners
read_db $results/4_hold.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set_wire_estimates
estimate_parasitics -placement
read_constraints $::env(SDC)
keep_port_structure
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocks_of_stage $functional_clocks
keep_hold_cells
set hold_listing $reports/hold_cells_route.tsv
file delete -force $hold_listing
set start [clock seconds]

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on overflow, before detailed
# routing.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute
puts "groute: [expr {[clock seconds] - $start}] s"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
track_hold_cells "" 5 {repair_timing -setup -setup_margin 5}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage groute_repair

# Detailed routing starts only on a placement that nearly meets setup.
set groute_wns [worst_slack -max -scene ss]
if {$groute_wns < -20} {
  error [format "groute: setup WNS %.1f ps at ss, detailed routing not started" $groute_wns]
}

# DETAILED ROUTE
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $top_layer -verbose 1
puts "droute: [expr {[clock seconds] - $start}] s"

# ANTENNAS
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $top_layer -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "droute: $antennas antenna violations"

# CHECKS
set violations [router_markers $reports/route_drc_check.rpt]
set faults [wiring_faults]
puts "droute: $violations routing violations, $faults wiring faults"

save_stage 5_1_route

# TIMING ON EXTRACTED WIRES
extracted_timing $platform/rcx_patterns.rules $results/5_1_route.spef
report_stage route
