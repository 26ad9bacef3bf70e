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

# The tree builder takes a pin where any clock is stopped for a leaf of every
# tree. The SDC stops clk_core at the loads of the receive root, which would
# leave the receive clock gates without trees, so that stop is dropped for the
# build. The root's disabled arcs keep clk_core off the receive tree meanwhile.
rename set_sense sdc_set_sense
proc set_sense {args} {
  puts "cts: a clock stop of the SDC is left out until the tree is built"
}
read_constraints $sdc
rename set_sense {}
rename sdc_set_sense set_sense
set_wire_estimates
keep_port_structure
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocks_of_stage {clk_core rx_clk}
set start [clock seconds]

# CLOCK TREES
# One call builds the core tree from clk_core and the receive tree from the
# output of the receive root. The skew bound keeps 30 ps of the 80 ps budget
# for routing and the other corners. LVT buffers keep the core insertion
# near 190 ps at SS.
set tree_skew 50
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
build_clock_trees $tree_skew BUFx24_ASAP7_75t_L $tree_buffers
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# SHIFT CLOCK INTO THE RECEIVE TREE
# In shift mode scan_clk enters the receive tree through the clk_core inputs
# of the receive root. The tree builder hangs these on a leaf of the core
# tree, which puts the receive registers some 230 ps behind the core
# registers in shift mode and costs hold buffers on every path between the
# trees. The inputs are moved to a buffer on the clk_core port net, so that
# the receive tree starts at the root in both modes.
set receive_root [[lindex [[$block findNet rx_clk] getITerms] 0] getInst]
set core_net [$block findNet clk_core]
set tap_pins {}
foreach iterm [$receive_root getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [string match clknet_* [$net getName]]} {
    $iterm disconnect
    $iterm connect $core_net
    lappend tap_pins [$receive_root getName]/[[$iterm getMTerm] getName]
  }
}
if {[llength $tap_pins] == 0} {
  error "cts: no core tree pin found on the receive root [$receive_root getName]"
}
set port_box [[$block findBTerm clk_core] getBBox]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $tap_pins -buffer_name receive_tap \
  -net_name receive_tap -location [list [um [$port_box xCenter]] [expr {[um [$port_box yMax]] + 2}]]
puts "cts: [join $tap_pins { and }] moved to the clk_core root"

# PORT BUDGETS ON THE TREE
# The SDC is read again with the tree in place, so that the port delays count
# from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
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
