# INPUTS
source inputs.tcl
foreach library $libraries { read_liberty $library }
read_db $odb

# The SPEF keeps its own divider, while the flat instance names hold dots.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads
namespace eval ::so {}
source clock_activity.tcl

# POWER BY INSTANCE
set table [open clock_only.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set values [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list $name [get_property $instance ref_name] {*}$values] \t]
}
close $table
puts "clock-only power written"
