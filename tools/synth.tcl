set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
# The first library sets the units (ps, fF), so the SRAM views come last.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $box
}
# Parameter overrides of the top, as NAME=VALUE words
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach parameter $::env(SYNTH_PARAMS) {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# SETTINGS
# Registers keep their names and polarity so that the RTL check of sign-off
# and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# Clock gates stay as instantiated, including any that is always enabled.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Cell counts by kind and threshold voltage
set count [dict create total 0 flops 0 gates 0 LVT 0 RVT 0 SLVT 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    dict incr count total
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        dict incr count flops
    }
    if {[regexp {^ICG} $name]} {
        dict incr count gates
    }
    switch -regexp -- $name {
        {_SL$} { dict incr count SLVT }
        {_L$} { dict incr count LVT }
        {_R$} { dict incr count RVT }
        default { dict incr count macros }
    }
}
set summary [open $out/cells.rpt w]
puts $summary [format "%-8s %s" top $top]
dict for {key value} $count {
    puts $summary [format "%-8s %d" $key $value]
}
puts $summary [format "%-8s %.1f" area_um2 $area]
puts $summary [format "%-8s %.1f" slvt_pct [expr {100.0 * [dict get $count SLVT] / max(1, [dict get $count total])}]]
close $summary

write_register_record $out/registers.tsv
write_netlist $out/synth.v
