source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/backend.tcl
source $::env(BACKEND_HOOKS)

# DESIGN
set corners {ss tt ff}
read_timing_corners $corners
set step $::env(FINISH_STEP)
read_db $results/[expr {$step eq "layout" ? "5_eco" : "6_final"}].odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set rules $platform/rcx_patterns.rules
set start [clock seconds]

# SHIFT MODE CHECK
# The timer holds one mode at a time, so the final layout is timed in shift
# mode in a session of its own.
if {$step eq "shift"} {
  read_spef $results/6_final.spef
  read_constraints $::env(SHIFT_SDC)
  set clocks_of_stage scan_clk
  if {$level eq "rpa_top"} {
    file copy -force $results/6_final.spef $results/6_final_shift.spef
  } else {
    extracted_timing $rules $results/6_final_shift.spef
  }
  report_stage final_shift
  if {[report_targets] > 0} {
    error "finish: targets missed in shift mode"
  }
  exit
}

read_spef $results/5_eco.spef
read_constraints $::env(SDC)
keep_port_structure
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocks_of_stage $functional_clocks
set misses {}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each flavour has its own, because a gap takes the implant of the
# cells beside it.
set fill_cells {}
foreach flavour $flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/final_placement.rpt}]} {
  lappend misses "illegal placement (reports/final_placement.rpt)"
}
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set unfilled [expr {[row_area] - $placed}]
puts [format "finish: %.3f um2 of the rows left without a cell" $unfilled]
if {abs($unfilled) > 0.01} {
  lappend misses [format "%.3f um2 of the rows unfilled" $unfilled]
}

# FINAL CHECKS
set violations [router_markers $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
set faults [wiring_faults]
puts "finish: $violations routing violations, $antennas antenna violations, $faults wiring faults"
foreach {count what} [list $violations "routing violations" $antennas "antenna violations" $faults "wiring faults"] {
  if {$count != 0} {
    lappend misses "$count $what"
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/final_grid_$net.rpt}]} {
    lappend misses "supply $net has unconnected shapes"
  }
}

# OUTPUT
# Sign-off reads final.def. The database and the DEF are written before the
# extraction, which drops the router's patches.
save_stage 6_final
file copy -force $results/6_final.def $results/final.def
file copy -force $results/6_final.v $results/final.v
write_chains $block $scan_trees $scan_first_bit $results/final_scan_chains.txt

# GDS
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set cell_layouts {}
foreach flavour $flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
# The top merges the partition's own GDS, and its SRAMs stream as black
# boxes.
foreach master $macro_masters {
  lappend lefs $platform/lef/$master.lef
}
if {[info exists ::env(PARTITION_LEF)]} {
  lappend lefs $::env(PARTITION_LEF)
  lappend cell_layouts $::env(PARTITION_GDS)
}
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py --def $results/final.def --tech $platform/KLayout/asap7.lyt \
  --lef {*}$lefs --gds {*}$cell_layouts --top $level --out $results/final.gds --black-boxes {*}$macro_masters \
  >@ stdout 2>@ stderr

# TIMING
# The top is timed on OpenRCX's parasitics of final.def, which sign-off
# extracts the same way (flow/extract.tcl). The partition keeps the router's
# extraction, which agrees with sign-off there.
if {$level eq "rpa_top"} {
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $results/final.def
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_SPEF) $results/6_final.spef
  exec openroad -no_splash -no_init -exit $flow_dir/extract.tcl >& $results/extract.log
  puts "finish: 6_final.spef extracted by OpenRCX, log $results/extract.log"
  read_spef $results/6_final.spef
} else {
  extracted_timing $rules $results/6_final.spef
}
report_stage final
write_hold_summary $reports/hold_summary.rpt $reports/hold_cells_final.tsv
set missed_targets [report_targets]
if {$missed_targets > 0} {
  lappend misses "$missed_targets targets missed"
}
puts "finish: [expr {[clock seconds] - $start}] s"

if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "finish: MISS $miss"
  }
  error "finish: [llength $misses] final checks failed"
}
