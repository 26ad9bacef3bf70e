source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# DESIGN
set corners {ss tt ff}
read_timing_corners $corners
read_db $results/2_place.odb
set block [ord::get_db_block]
set sdc $::env(SDC)
set start [clock seconds]

# CLOCK TREES
source $flow_dir/cts_[string map {rpa_ {}} $level].tcl

# PORT BUDGETS ON THE TREE
# The SDC is read again with the tree in place, so that the port delays count
# from the mean clock arrival at the port registers. Wires are estimated
# first, because a budget that takes the mean as a number keeps the value
# that it had when the SDC was read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc
report_stage cts_tree

# SETUP REPAIR
# Setup repair can insert hold buffers of its own, which are named by the
# class of their endpoints.
set hold_listing $reports/hold_cells_cts.tsv
file delete -force $hold_listing
repair_design
track_hold_cells "" 5 {repair_timing -setup -setup_margin 10}
detailed_placement
estimate_parasitics -placement
report_stage cts
puts "cts: [expr {[clock seconds] - $start}] s"

global_connect
save_stage 3_cts
