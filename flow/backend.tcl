# CORNERS
# Setup is judged at SS, hold at SS, TT and FF. A stage that writes a timing
# view loads one corner alone, because with several loaded the fast view takes
# the slow clock-to-output.
set corner_tags {ss SS tt TT ff FF}

proc read_timing_corners {corners} {
  global platform flavours corner_tags macro_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    # A budget that follows the receive registers' mean arrival takes the
    # slow corner's, where setup binds (constraints of the partition).
    set ::sdc_slow_corner ss
  }
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach flavour $flavours {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_2*]] 0]
      }
    }
    # The SRAM views exist at the typical corner only and serve every corner.
    foreach master $macro_masters {
      lappend files $platform/lib/NLDM/$master.lib
    }
    # The partition has a timing view of its own at each corner.
    if {[info exists ::env(PARTITION_VIEWS)]} {
      lappend files $::env(PARTITION_VIEWS)_$tag.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# ESTIMATES
# Clock wires are priced as M5, where the tree is routed. The platform's
# clock value (51 ohm/um) is nearly three times that layer's.
proc set_wire_estimates {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# CLOCK ROOTS
# The nets from a clock port through its buffers to the first cell behind
# it that is no buffer, and that cell: the root multiplexer of a tree.
proc clock_root {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set nets {}
  while {1} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1} {
      error "$port reaches [llength $loads] cells through [$net getName], expected its root alone"
    }
    set inst [lindex $loads 0]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $nets $inst]
    }
    set net [[$inst getFirstOutput] getNet]
  }
}

proc receive_root {} {
  return [clock_root rx_clk]
}

# FIXED STRUCTURE
# The port buffer of rx_clk and its wire to the receive root keep their
# shape, because the receive tree starts at the root. The top's clock trunk
# keeps its cells and wires. Every other port keeps the buffer that
# placement gave it.
proc keep_port_structure {} {
  global level
  if {$level eq "rpa_port"} {
    foreach net [lindex [receive_root] 0] {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  set trunk_cells [get_cells -quiet {clock_trunk* clock_tap*}]
  if {[llength $trunk_cells] > 0} {
    set_dont_touch $trunk_cells
    set_dont_touch [get_nets -quiet {clock_trunk* clock_tap*}]
  }
  keep_port_buffers
}

# EXTRACTION
# The timer takes extracted parasitics through a SPEF file, as sign-off does.
proc extracted_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# AREA
proc is_filler {master_name} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]
}

# Cell area without taps, fillers, decaps and spare cells, and the area of
# one class of hold cells by name.
proc cell_area {{pattern *}} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  return $area
}

# Utilization of the rows: cells and taps over the row area. Macros stand
# outside the rows.
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $area / [row_area]}]
}

# TIMING REPORTS
# Endpoints whose hold slack at one corner is under a bound, as a dict of
# endpoint and slack.
proc hold_endpoints {corner bound} {
  with_output_to_variable text {report_checks -path_delay min -scenes $corner -slack_max $bound \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> endpoint slack]} {
      if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
        dict set found $endpoint $slack
      }
    }
  }
  return $found
}

# Clock arrival at a pin at one corner, midway between early and late, in
# ps, or an empty string where the clock does not reach it. A session with
# one corner alone names none.
proc pin_arrival {clock corner pin} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  # The database escapes brackets in names, the timer does not.
  set pin [string map {\\ {}} $pin]
  with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Clock arrival at the register clock pins of one clock at one corner, as a
# dict of pin and ps. Clock gates are no sinks of the tree and are left out,
# and so are the partitions, whose registers lie behind their pins.
proc clock_arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^(ICG|rpa_port)} [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set arrival [pin_arrival $clock $corner $pin]
    if {$arrival ne ""} {
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}

# Mean, earliest and latest arrival, skew, and the largest distance of a
# register from the mean, which bounds the skew at the port registers.
proc clock_figures {clock corner} {
  set arrivals [dict values [clock_arrivals $clock $corner]]
  if {[llength $arrivals] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set off [expr {max($latest - $mean, $mean - $earliest)}]
  return [list [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}] $off]
}

# Figures of a stage, printed with the stage's name and written to
# reports/NAME.rpt with the worst paths.
proc report_stage {stage} {
  global reports corners clocks_of_stage
  set wns [worst_slack -max -scene ss]
  set tns [total_negative_slack -max -scene ss]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at ss" $stage $wns $tns]
  set holds {}
  foreach corner $corners {
    lappend holds [format "%s %.1f" $corner [worst_slack -min -scene $corner]]
  }
  puts "$stage: hold WNS [join $holds {, }] ps"
  foreach clock $clocks_of_stage {
    foreach corner {ss ff} {
      set figures [clock_figures $clock $corner]
      if {[llength $figures] == 0} {
        puts "$stage: $clock reaches no register at $corner"
        continue
      }
      lassign $figures count mean earliest latest skew off
      puts [format "%s: %s at %s, %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %.1f ps from the mean at most" \
        $stage $clock $corner $count $earliest $latest $mean $skew $off]
    }
  }
  set cells [cell_area]
  set hold_cells [cell_area hold_*]
  puts [format "%s: cells %.1f um2, utilization %.1f%%, hold cells %.1f um2 (%.2f%% of cell area)" \
    $stage $cells [utilization] $hold_cells [expr {100 * $hold_cells / $cells}]]
  foreach class {shift sram func} {
    set class_cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold_${class}_*]]
    puts [format "%s: hold %s cells %d, %.1f um2" $stage $class $class_cells [cell_area hold_${class}_*]]
  }

  set report $reports/$stage.rpt
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $report
  foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -digits 1 >> $report
  }
  report_clock_skew -scenes ss -digits 1 >> $report
  report_clock_latency -scenes ss -digits 1 >> $report
  report_design_area >> $report
}

# TARGETS
# The plan's targets that sign-off does not judge. In the partition: skew,
# core insertion and the share of hold cells. At the top: insertion to every
# register and SRAM pin, the partitions' registers included through their
# pins and the latency of their timing views, skew across the hierarchy, the
# lead of the SRAM clocks and the share of hold cells. Each figure is printed
# against its limit as met or missed.
proc target {name value relation limit unit} {
  set met [expr "\$value $relation \$limit"]
  puts [format "target: %-38s %8.2f %s, limit %s %s, %s" $name $value $unit $relation $limit [expr {$met ? "met" : "MISSED"}]]
  return $met
}

proc report_targets {} {
  global level clocks_of_stage
  set missed 0
  foreach clock $clocks_of_stage {
    foreach corner {ss ff} {
      set figures [clock_figures $clock $corner]
      if {[llength $figures] == 0} {
        puts "target: $clock reaches no register at $corner, MISSED"
        incr missed
        continue
      }
      lassign $figures count mean earliest latest skew
      if {$level eq "rpa_port"} {
        # The receive tree leads its capture register on purpose, and the
        # specification bounds the skew of the core tree alone.
        if {$clock eq "clk_core"} {
          incr missed [expr {![target "$clock skew at $corner" $skew <= 80 ps]}]
          incr missed [expr {![target "$clock insertion at $corner" $latest <= 220 ps]}]
        }
      } elseif {$clock eq "clk_core"} {
        incr missed [top_clock_targets $corner $mean $earliest $latest]
      }
    }
  }
  set limit [expr {$level eq "rpa_port" ? 8 : 10}]
  set share [expr {100 * [cell_area hold_*] / [cell_area]}]
  incr missed [expr {![target "hold cells in cell area" $share < $limit %]}]
  return $missed
}

proc top_clock_targets {corner mean earliest latest} {
  global corner_tags macro_masters
  set missed 0
  set file [open $::env(PARTITION_VIEWS)_[dict get $corner_tags $corner].latency]
  lassign [gets $file] name partition_mean partition_earliest partition_latest
  close $file
  set lowest $earliest
  set highest $latest
  foreach inst [get_cells -quiet -filter "ref_name == rpa_port" *] {
    set pin_arrival [pin_arrival clk_core $corner [get_full_name $inst]/clk_core]
    set lowest [expr {min($lowest, $pin_arrival + $partition_earliest)}]
    set highest [expr {max($highest, $pin_arrival + $partition_latest)}]
  }
  incr missed [expr {![target "clk_core insertion at $corner" $highest <= 600 ps]}]
  incr missed [expr {![target "clk_core skew across levels at $corner" [expr {$highest - $lowest}] <= 100 ps]}]
  set leads {}
  foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    lappend leads [expr {$mean - [pin_arrival clk_core $corner [get_full_name $inst]/clk]}]
  }
  if {[llength $leads] > 0} {
    incr missed [expr {![target "SRAM clock lead, least, at $corner" [tcl::mathfunc::min {*}$leads] >= 0 ps]}]
    incr missed [expr {![target "SRAM clock lead, most, at $corner" [tcl::mathfunc::max {*}$leads] <= 40 ps]}]
  }
  return $missed
}

# HOLD CELLS
# Hold cells are named hold_CLASS_CORNER_N, so that the hold report can split
# their area. CLASS is shift, sram or func. CORNER is the corner with the
# worst slack at the endpoint that the cell serves, before the repair, or
# none where the repair itself made the miss. A hold pass gives its cells its
# own class. Setup repair can insert hold buffers too, and these take the
# class of their endpoint.
proc worst_hold_endpoints {margin} {
  global corners
  set worst {}
  foreach corner $corners {
    dict for {endpoint slack} [hold_endpoints $corner $margin] {
      if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 1]} {
        dict set worst $endpoint [list $corner $slack]
      }
    }
  }
  return $worst
}

proc endpoint_class {endpoints} {
  set block [ord::get_db_block]
  foreach endpoint $endpoints {
    if {[string match */SI $endpoint] || [string match scan_out* $endpoint]} {
      return shift
    }
    set inst [$block findInst [file dirname $endpoint]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $::macro_masters} {
      return sram
    }
  }
  return func
}

# Runs a repair and names the hold cells (holdN) that it inserts, by the
# class given or else by the class of their endpoints. Other new cells, such
# as setup buffers of a routed repair round, keep their names.
proc track_hold_cells {class margin repair} {
  global hold_listing
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set worst [worst_hold_endpoints $margin]

  uplevel #0 $repair

  set listing [open $hold_listing a]
  set named 0
  set others 0
  foreach inst [$block getInsts] {
    set old_name [$inst getName]
    if {[dict exists $before $old_name]} {
      continue
    }
    if {![regexp {^hold\d+$} $old_name]} {
      incr others
      continue
    }
    set endpoints [served_endpoints $inst $before]
    set cell_class [expr {$class eq "" ? [endpoint_class $endpoints] : $class}]
    set corner [served_corner $endpoints $worst]
    set serial 0
    while {[$block findInst hold_${cell_class}_${corner}_$serial] ne "NULL"} {
      incr serial
    }
    set name hold_${cell_class}_${corner}_$serial
    $inst rename $name
    puts $listing [join [list $name $old_name [[$inst getMaster] getName] $endpoints] \t]
    incr named
  }
  close $listing
  if {$others > 0} {
    puts "hold: the repair also inserted $others cells that are no hold cells"
  }
  keep_hold_cells
  return $named
}

# Hold cells of the design by class and corner, with their area and its
# share of the cell area, and a line for each cell.
proc write_hold_summary {summary_file cells_file} {
  set block [ord::get_db_block]
  set total [cell_area]
  set counts {}
  set areas {}
  set listing [open $cells_file w]
  foreach inst [$block getInsts] {
    if {![regexp {^hold_([a-z]+)_([a-z]+)_\d+$} [$inst getName] -> class corner]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set key "$class $corner"
    if {![dict exists $counts $key]} {
      dict set counts $key 0
      dict set areas $key 0.0
    }
    dict incr counts $key
    dict set areas $key [expr {[dict get $areas $key] + $area}]
    puts $listing [format "%s\t%s\t%s\t%s\t%.4f" [$inst getName] $class $corner [$master getName] $area]
  }
  close $listing

  set summary [open $summary_file w]
  puts $summary [format "%-6s %-6s %7s %10s %8s" class corner cells area_um2 share_%]
  set all_cells 0
  set all_area 0.0
  foreach key [lsort [dict keys $counts]] {
    lassign $key class corner
    set area [dict get $areas $key]
    puts $summary [format "%-6s %-6s %7d %10.2f %8.2f" $class $corner [dict get $counts $key] $area [expr {100 * $area / $total}]]
    incr all_cells [dict get $counts $key]
    set all_area [expr {$all_area + $area}]
  }
  puts $summary [format "%-13s %7d %10.2f %8.2f" all $all_cells $all_area [expr {100 * $all_area / $total}]]
  puts $summary [format "cell area %.2f um2 without taps and fillers" $total]
  close $summary
}

# Hold cells are kept from later repairs, which time one mode and would take
# out or shrink the cells that the other mode needs.
proc keep_hold_cells {} {
  set cells [get_cells -quiet hold_*]
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
}

# The delay cells (HBnxp67) carry about three times the delay of a buffer of
# their area. The kit flow bars every fractional-drive cell for pin access,
# so they are freed for hold passes alone, and detailed routing shows whether
# their pins are reached. A level can keep them barred and bar other cells
# during hold passes too (hold_delay_cells, hold_barred_cells).
set delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

proc hold_pass {class margin {repair ""}} {
  global delay_cells dont_use
  if {$repair eq ""} {
    set repair [list repair_hold $margin]
  }
  set freed [expr {[info exists ::hold_delay_cells] ? $::hold_delay_cells : $delay_cells}]
  set barred [expr {[info exists ::hold_barred_cells] ? $::hold_barred_cells : {}}]
  set endpoints [dict size [worst_hold_endpoints $margin]]
  if {[llength $freed] > 0} {
    unset_dont_use $freed
  }
  if {[llength $barred] > 0} {
    set_dont_use $barred
  }
  set count [track_hold_cells $class $margin $repair]
  if {[llength $barred] > 0} {
    unset_dont_use $barred
  }
  set_dont_use $dont_use
  set_dont_use $delay_cells
  puts "hold: $class pass, $endpoints endpoints under $margin ps, $count cells inserted"
}

# Pins and ports that a new cell feeds, through other new cells and through
# buffers and inverters.
proc served_endpoints {inst before {depth 0}} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![dict exists $before [$load getName]] || [regexp {^(BUF|INV|HB)} $master]} {
        lappend found {*}[served_endpoints $load $before [expr {$depth + 1}]]
      } else {
        lappend found [$load getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [lsort -unique $found]
}

proc served_corner {endpoints worst} {
  set best none
  set least ""
  foreach endpoint $endpoints {
    # Reports print names without the escapes that the database keeps.
    set endpoint [string map {\\ {}} $endpoint]
    if {[dict exists $worst $endpoint]} {
      lassign [dict get $worst $endpoint] corner slack
      if {$least eq "" || $slack < $least} {
        set best $corner
        set least $slack
      }
    }
  }
  return $best
}
