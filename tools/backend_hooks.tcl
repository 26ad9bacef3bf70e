# ROUTER HOOKS
# Back end steps whose commands or options are the router's own. The layout
# scripts call them through these procs, which the back end recipe names in
# BACKEND_HOOKS.

# Clock trees under a skew bound, which the tree builder otherwise spends on
# data paths, and where given a bound on the slew at register clock pins.
proc build_clock_trees {skew root_cell cells {sink_slew ""}} {
  set options [list -max_skew $skew -root_buf $root_cell -buf_list $cells]
  if {$sink_slew ne ""} {
    lappend options -max_sink_slew $sink_slew
  }
  clock_tree_synthesis {*}$options
}

# Nets that the routers keep to a range of layers.
proc route_nets_on {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Repairs buffer no net against the switching of its neighbours, which no
# limit of sign-off asks for and which took 13,000 buffers over and into the
# partitions at the top.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Repairs leave every port its buffer.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Hold repair that pads only the endpoints under the margin.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repairs on a routed design. Each round routes and extracts its own changes
# and is taken back if it loses.
proc repair_routed_hold {margin rules} {
  repair_routed_timing -rounds 2 -skip_design -extract_args [list -ext_model_file $rules] \
    -setup_margin 5 -hold_margin $margin -hold_args -hold_missed_only
}

proc repair_routed_setup {margin rules} {
  repair_routed_timing -rounds 2 -skip_design -extract_args [list -ext_model_file $rules] \
    -setup_margin $margin -skip_hold
}

# The router's checker, run afresh, with its markers counted from the report.
# A report that is not written fails the check.
proc router_markers {report} {
  file delete -force $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "the router's checker wrote no report $report"
  }
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  return $markers
}

# Opens, dead ends and loops in the wiring, by metal alone.
proc wiring_faults {} {
  return [check_wiring]
}
