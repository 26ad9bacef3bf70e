source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# Hold is repaired in three named passes: functional paths, SRAM inputs and
# scan shift paths. The timer holds one mode at a time, so each mode has a
# session of its own, and the last one repairs setup in functional mode
# again. The steps run once on placement estimates, after the tree, and once
# on extracted wires, after routing.
set step $::env(HOLD_STEP)
set steps {
  func          {3_cts     4_1_hold  func}
  shift         {4_1_hold  4_2_hold  shift}
  setup         {4_2_hold  4_hold    func}
  routed_func   {5_1_route 5_2_route func}
  routed_shift  {5_2_route 5_3_route shift}
  routed_setup  {5_3_route 5_route   func}
}
lassign [dict get $steps $step] input output mode
set routed [string match routed_* $step]

# DESIGN
set corners {ss tt ff}
read_timing_corners $corners
read_db $results/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]
set_wire_estimates
keep_port_structure
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocks_of_stage [expr {$mode eq "shift" ? "scan_clk" : "clk_core rx_clk"}]
keep_hold_cells
set hold_listing $reports/hold_cells_$step.tsv
file delete -force $hold_listing
set start [clock seconds]
set rules $platform/rcx_patterns.rules
if {$routed} {
  extracted_timing $rules $results/$input.spef
} else {
  estimate_parasitics -placement
}

# The margin on top of the 10 ps uncertainty covers the step from placement
# estimates to extracted wires. On the routed design it is 10 ps, because
# hold inside a block reads 4 to 6 ps worse in flat timing with the top.
set hold_margin [expr {$routed ? 10 : 5}]

# FUNCTIONAL AND SRAM PASSES
if {$mode eq "func" && ![string match *setup $step]} {
  if {$routed} {
    hold_pass func $hold_margin [list repair_routed_hold $hold_margin $rules]
  } else {
    hold_pass func $hold_margin
  }

  set macros [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]
  if {[llength $macros] > 0} {
    error "hold: $level holds [llength $macros] macros, and the SRAM input pass is written for a level without them"
  }
  puts "hold: sram pass, no SRAM in $level, 0 cells inserted"
}

# SHIFT PASS
if {$mode eq "shift"} {
  if {$routed} {
    hold_pass shift $hold_margin [list repair_routed_hold $hold_margin $rules]
  } else {
    hold_pass shift $hold_margin
  }
}

# SETUP AFTER HOLD
# Setup repair may insert hold buffers of its own, which take the class of
# their endpoints.
if {[string match *setup $step]} {
  if {$routed} {
    set strays [track_hold_cells "" $hold_margin [list repair_routed_setup 5 $rules]]
  } else {
    set strays [track_hold_cells "" $hold_margin {repair_timing -setup -setup_margin 10}]
  }
  puts "hold: setup repair inserted $strays hold cells"
}

# The routed design is saved before the extraction, which drops the router's
# patches.
global_connect
if {$routed} {
  save_stage $output
  extracted_timing $rules $results/$output.spef
} else {
  detailed_placement
  save_stage $output
  estimate_parasitics -placement
}
report_stage hold_$step
puts "hold_$step: [expr {[clock seconds] - $start}] s"
