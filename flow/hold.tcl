source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# Hold is repaired in three named passes: SRAM inputs, functional paths and
# scan shift paths. The timer holds one mode at a time, so each mode has a
# session of its own, and the last one repairs setup in functional mode
# again. The SRAM pass has a session of its own too, in which every other
# endpoint is left out of hold. The steps run once on placement estimates,
# after the tree, and once on extracted wires, after routing.
set step $::env(HOLD_STEP)
set routed [string match routed_* $step]
set pass [string map {routed_ {}} $step]
set index [lsearch -exact $hold_steps $pass]
if {$index < 0} {
  error "hold: step $step is not among the steps of $level ($hold_steps)"
}
if {$routed} {
  set input [expr {$index == 0 ? "5_1_route" : "5_[expr {$index + 1}]_route"}]
  set output [expr {$index == [llength $hold_steps] - 1 ? "5_route" : "5_[expr {$index + 2}]_route"}]
} else {
  set input [expr {$index == 0 ? "3_cts" : "4_${index}_hold"}]
  set output [expr {$index == [llength $hold_steps] - 1 ? "4_hold" : "4_[expr {$index + 1}]_hold"}]
}
set mode [expr {$pass in {shift outputs} ? "shift" : "func"}]

# DESIGN
set corners {ss tt ff}
read_timing_corners $corners
read_db $results/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set_wire_estimates
keep_port_structure
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocks_of_stage [expr {$mode eq "shift" ? "scan_clk" : $functional_clocks}]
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

# The SDC is read once the wires are known, as sign-off reads it, because a
# budget that takes the registers' mean arrival as a number keeps the value
# that it had when the SDC was read (41 ps short at SS without wires).
read_constraints [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]

# The margin on top of the 10 ps uncertainty covers the step from placement
# estimates to extracted wires. On the routed design each level sets its own
# for each mode (routed_hold_margin).
set hold_margin [expr {$routed ? [dict get $routed_hold_margin $mode] : 5}]

# SRAM PASS
# Every endpoint but the SRAM inputs is left out of hold in this session, so
# that the pass pads the SRAM inputs alone. The SRAM views ask 50 ps of hold
# at every corner.
if {$pass eq "sram"} {
  set others {}
  foreach pin [all_registers -data_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $macro_masters} {
      lappend others $pin
    }
  }
  set_false_path -hold -to $others
  set_false_path -hold -to [all_outputs]
  foreach inst [get_cells -quiet -filter "ref_name == $partition_master" *] {
    set_false_path -hold -to [get_pins -of_objects $inst -filter "direction == input"]
  }
  set strays {}
  foreach endpoint [dict keys [worst_hold_endpoints $hold_margin]] {
    if {[endpoint_class [list $endpoint]] ne "sram"} {
      lappend strays $endpoint
    }
  }
  if {[llength $strays] > 0} {
    error "hold: [llength $strays] endpoints other than SRAM inputs are left in the SRAM pass, such as [lindex $strays 0]"
  }
  if {$routed} {
    hold_pass sram $hold_margin [list repair_routed_hold $hold_margin $rules]
  } else {
    hold_pass sram $hold_margin
  }
}

# FUNCTIONAL PASS
if {$pass eq "func"} {
  if {$routed} {
    hold_pass func $hold_margin [list repair_routed_hold $hold_margin $rules]
  } else {
    hold_pass func $hold_margin
  }
}

# SHIFT PASS
if {$pass eq "shift"} {
  if {$routed} {
    hold_pass shift $hold_margin [list repair_routed_hold $hold_margin $rules]
  } else {
    hold_pass shift $hold_margin
  }
}

# OUTPUT PASS
# Flat timing counts the top's shift-mode output budgets from the mean of
# every register on scan_clk, the partitions' included, which sit later than
# the top's own. Through the partition views that mean leaves them out, so
# the outputs get a pass of their own with the extra margin of the level,
# and every other endpoint is left out of hold in its session.
if {$pass eq "outputs"} {
  set_false_path -hold -to [all_registers -data_pins]
  foreach inst [get_cells -quiet -filter "ref_name == $partition_master" *] {
    set_false_path -hold -to [get_pins -of_objects $inst -filter "direction == input"]
  }
  set output_margin [expr {$hold_margin + $output_hold_margin}]
  if {$routed} {
    hold_pass shift $output_margin [list repair_routed_hold $output_margin $rules]
  } else {
    hold_pass shift $output_margin
  }
}

# SETUP AFTER HOLD
# Setup repair may insert hold buffers of its own, which take the class of
# their endpoints.
if {$pass eq "setup"} {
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
