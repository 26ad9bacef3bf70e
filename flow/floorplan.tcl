source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# NETLIST
read_slow_libraries
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# LEVEL
source $flow_dir/floorplan_[string map {rpa_ {}} $level].tcl

# CHECK AND SAVE
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 1_floorplan
# The floorplan holds no signal wires yet, so the abstract closes every layer
# that the partition uses over its whole outline, as its routing will.
if {$level eq "rpa_port"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
source $flow_dir/check_floorplan.tcl
