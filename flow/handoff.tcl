source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# One corner a session: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set tag $::env(VIEW_CORNER)
set corner [dict get [lreverse $corner_tags] $tag]
read_timing_corners [list $corner]
read_db $results/6_final.odb

# PARASITICS
extracted_timing $platform/rcx_patterns.rules $results/${level}_$tag.spef

# CONSTRAINTS
# The view writer counts the clock port's driving cell into every arc, so
# the SDC is read without its drivers.
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_constraints $::env(SDC)

# TIMING VIEW
write_timing_model -library_name ${level}_$tag $results/${level}_$tag.lib
puts [format "views: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" $level $corner [worst_slack -max] [worst_slack -min]]

# CLOCK LATENCY
# The mean arrival of the core registers behind clk_core, without a driver
# at the pin, as the view counts it. The top balances its own registers to it.
# The receive registers' line serves the top's MAC budgets, which the view
# hides behind the rx_clk pin.
set latency [open $results/${level}_$tag.latency w]
foreach clock {clk_core rx_clk} {
  lassign [clock_figures $clock ""] count mean earliest latest
  puts $latency [format "%s %.1f %.1f %.1f" $clock $mean $earliest $latest]
  puts [format "views: %s at %s, %d registers, mean %.1f ps, %.1f to %.1f ps" $clock $corner $count $mean $earliest $latest]
}
close $latency

# ABSTRACT AND NETLIST
# Written once, with the slow corner. The abstract closes every layer that
# the partition routes over its whole outline.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/${level}_final.lef
  write_verilog $results/${level}_final.v
}
