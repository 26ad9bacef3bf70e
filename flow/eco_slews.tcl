# SLEW ON EXTRACTED WIRES
# Read in OpenSTA at the slow corner, as sign-off reads it. The router's own
# timer takes the slew at a load from its driver alone, and read 0.10 ns on
# a 160 um net that sign-off read at 0.35 ns (run 17). Every pin over the
# limit less the margin is listed with its net and the net's driver.
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS)
set stage $::env(ECO_STAGE)
set margin_pct $::env(ECO_MARGIN_PCT)
set listing $::env(ECO_LISTING)
set slew_limit 320

foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*]] 0]
  }
}
foreach master {fakeram_256x128 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$master.lib
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_liberty $::env(PARTITION_VIEWS)_SS.lib
}
read_verilog $results/$stage.v
link_design $level
read_spef $results/$stage.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set limit [expr {$slew_limit * (100 - $margin_pct) / 100.0}]
set_max_transition $limit [current_design]
# The worst pin is read whether it fails or not, so that a report which
# can't be read stops the script instead of passing as clean.
proc slew_rows {options} {
  with_output_to_variable report [list report_check_types -max_slew -digits 4 {*}$options]
  set rows {}
  set section ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^(max|min) [a-z ]+$} $line]} {
      set section $line
    } elseif {$section eq "max slew" && [regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
      lappend rows [list $pin $slew $slack]
    }
  }
  return $rows
}
set worst [slew_rows {}]
if {[llength $worst] == 0} {
  error "eco_slews: the slew report of $stage names no pin"
}
set pins {}
if {[lindex $worst 0 2] < 0} {
  foreach row [slew_rows -violators] {
    lappend pins [lindex $row 0] [lindex $row 1]
  }
  if {[llength $pins] == 0} {
    error "eco_slews: the worst pin misses the limit, yet no violator was read"
  }
}
set file [open $listing w]
set nets {}
foreach {name slew} $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    # The timer gives no net of a port, whose net carries its name.
    set net [get_nets -quiet $name]
  } else {
    error "eco_slews: no pin or port $name"
  }
  if {[llength $net] != 1} {
    error "eco_slews: no net of $name"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name [expr {[llength $driver] == 1 ? [get_full_name $driver] : "port"}]
  puts $file [join [list $name $slew [get_full_name $net] $driver_name] \t]
  dict set nets [get_full_name $net] 1
}
close $file
puts [format "eco_slews: %s, %d pins on %d nets over %.0f ps at SS (limit %d ps, margin %d%%)" \
  $stage [expr {[llength $pins] / 2}] [dict size $nets] $limit $slew_limit $margin_pct]
