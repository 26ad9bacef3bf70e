set out $::env(STA_OUT)

# DESIGN
foreach library $::env(STA_LIBS) {
    read_liberty $library
}
read_verilog $::env(STA_NETLIST)
link_design $::env(STA_TOP)
read_sdc $::env(STA_SDC)

# REPORTS
# Ideal clocks and no wires: this ranks the logic, not the layout.
check_setup -verbose > $out/check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_tns -digits 1 > $out/tns.rpt

# Worst setup paths with their logic depth
set summary [open $out/summary.rpt w]
puts $summary [format "%-8s %6s %9s  %s" kind levels "slack_ps" "startpoint -> endpoint"]
set worst 1.0
foreach delay {max min} {
    set ends [sta::find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        # Pins run from the endpoint back through the clock network. The data
        # path starts at a register clock pin or an input port.
        set pins [[$end path] pins]
        set levels 0
        set start [lindex $pins end]
        foreach pin $pins {
            if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
                set start $pin
                break
            }
            if {[$pin is_driver]} {
                incr levels
            }
        }
        if {![$start is_top_level_port]} {
            incr levels -1
        }
        set slack [$end slack]
        if {$delay eq "max" && $slack < $worst} {
            set worst $slack
        }
        puts $summary [format "%-8s %6d %9.1f  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] $levels \
            [expr {$slack * 1e12}] [get_full_name $start] [get_full_name [lindex $pins 0]]]
    }
}
puts $summary [format "worst setup slack %.1f ps" [expr {$worst * 1e12}]]
close $summary
