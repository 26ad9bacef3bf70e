# PORT BUFFERS
# Placement leaves the clock ports on the root multiplexers and the
# partitions' receive pins, because repairs pass clock nets by, and the
# inputs under case analysis (scan_en) and those kept free of repair
# (alu*_credit) without a buffer of their own. Each input that meets more
# than one buffer gets a buffer beside its pin here, ahead of the
# constraints.
set core_box [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [lindex $loads 0]]} {
    continue
  }
  set port [$bterm getName]
  set stem [string map {[ _ ] {}} $port]
  set box [$bterm getBBox]
  set x [expr {min(max([um [$box xCenter]], [um [$core_box xMin]] + 1), [um [$core_box xMax]] - 1)}]
  set y [expr {min(max([um [$box yCenter]], [um [$core_box yMin]] + 1), [um [$core_box yMax]] - 1)}]
  insert_buffer -buffer_cell $port_buffer_cell -net $port -buffer_name ${stem}_port -net_name ${stem}_buffered \
    -location [list $x $y]
  incr buffered
}
puts "cts: $buffered input ports buffered"

# ROOTS
# The root multiplexers stand beside the clock pins, at the southwest corner.
# Clock cells go on the row and site nearest to their place and are fixed
# there, so that legalization moves the logic around them rather than them.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x * $micron || [$box xMax] < $x * $micron} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y * $micron)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no row under [format {%.2f %.2f} $x $y] for [$inst getName]"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set left [expr {[$box xMin] + round(($x * $micron - [$box xMin]) / $site) * $site}]
  set left [expr {min($left, [$box xMax] - $width)}]
  # Clear of the clock cells fixed on this row before.
  global fixed_spans
  set row_y [$box yMin]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[info exists fixed_spans($row_y)] ? $fixed_spans($row_y) : {}}] {
      lassign $span low high
      if {$left < $high && $left + $width > $low} {
        set left [expr {$high + $site}]
        set moved 1
      }
    }
  }
  lappend fixed_spans($row_y) [list $left [expr {$left + $width}]]
  $inst setOrient [$best getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {[um [$core_box xMin]] + 2}]
set root_y [um [$pin_box yCenter]]
lassign [clock_root clk_core] core_port_nets core_root
lassign [clock_root pclk] apb_port_nets apb_root
place_near $core_root $root_x $root_y
$core_root swapMaster [[ord::get_db] findMaster $root_cell]
place_near $apb_root $root_x [expr {$root_y + 2 * $row_height}]
set root_net [[$core_root getFirstOutput] getNet]

read_constraints $sdc
set_wire_estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocks_of_stage $functional_clocks
skip_noise_repair

# PLAN OF THE TRUNK
# The taps stand in the middle of the band, one under each partition's
# clk_core pin and one in the east column. The trunk runs from the root
# multiplexer north to the band and east to its middle, where it splits into
# a west and an east branch.
set partitions {}
set band_low 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {[$master isBlock]} {
    set band_low [expr {max($band_low, [um [[$inst getBBox] yMax]])}]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
set band_high [um [[[lindex $partitions 0 1] getBBox] yMin]]
set band_y [expr {($band_low + $band_high) / 2}]

set tap_places {}
foreach entry $partitions {
  set pin_box [[[lindex $entry 1] findITerm clk_core] getBBox]
  lappend tap_places [list [um [$pin_box xCenter]] $band_y]
}
set column_west [expr {[um [[[lindex $partitions end 1] getBBox] xMax]] + $macro_halo}]
set column_x [expr {($column_west + [um [$core_box xMax]]) / 2}]
lappend tap_places [list $column_x $band_y]
set middle_x [expr {([lindex $tap_places 0 0] + [lindex $tap_places 3 0]) / 2}]
set west_x [expr {([lindex $tap_places 0 0] + [lindex $tap_places 1 0]) / 2}]
set east_x [expr {([lindex $tap_places 2 0] + [lindex $tap_places 3 0]) / 2}]
puts [format "cts: band at y %.2f um, trunk middle at x %.2f um, branches at x %.2f and %.2f um, column tap at x %.2f um" \
  $band_y $middle_x $west_x $east_x $column_x]

# SRAM CLOCK GATES
# The tree builder would put the SRAMs' clock gates on a macro tree of their
# own, well ahead of the registers. Their clock pins stay off the net while
# the tree is built and are hung on the register tree afterwards. A gate of
# the RTL's size takes 180 ps at SS to drive an SRAM clock pin, so each is
# given a stronger cell of the same function.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      set gate_clock [$gate findITerm CLK]
      if {[$gate_clock getNet] ne $root_net} {
        error "cts: the clock gate of [$inst getName] is not on the core root net"
      }
      $gate_clock disconnect
      $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
      lappend sram_gates $gate
      # The gate stands in the channel beside the SRAM's clock pin.
      set pin_box [[$inst findITerm clk] getBBox]
      set sram_box [$inst getBBox]
      if {[$pin_box xCenter] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xCenter]} {
        set gate_x [expr {[um [$sram_box xMin]] - $macro_halo - 2}]
      } else {
        set gate_x [expr {[um [$sram_box xMax]] + $macro_halo + 1}]
      }
      place_near $gate $gate_x [um [$pin_box yCenter]]
    }
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates held off the tree"

# TRUNK
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_near $inst $x $y
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers along the trunk's path, no more than trunk_spacing apart, the
# first beside the root.
set rise [expr {$band_y - $root_y}]
set length [expr {$rise + $middle_x - $root_x}]
set segments [expr {int(ceil($length / $trunk_spacing))}]
set trunk_net [clock_buffer clock_trunk_0 $trunk_cell [expr {$root_x + 2}] $root_y $root_net]
set trunk_nets [list $root_net $trunk_net]
for {set step 1} {$step < $segments} {incr step} {
  set distance [expr {$length * $step / $segments}]
  if {$distance <= $rise} {
    set point [list $root_x [expr {$root_y + $distance}]]
  } else {
    set point [list [expr {$root_x + $distance - $rise}] $band_y]
  }
  set trunk_net [clock_buffer clock_trunk_$step $trunk_cell {*}$point $trunk_net]
  lappend trunk_nets $trunk_net
}
set middle_net [clock_buffer clock_trunk_middle $trunk_cell $middle_x $band_y $trunk_net]
set west_net [clock_buffer clock_trunk_west $trunk_cell $west_x $band_y $middle_net]
set east_net [clock_buffer clock_trunk_east $trunk_cell $east_x $band_y $middle_net]
set column_net [clock_buffer clock_trunk_column $trunk_cell $east_x [expr {$band_y - 2 * $row_height}] $middle_net]
lappend trunk_nets $middle_net $west_net $east_net $column_net

# TAPS AND CLUSTER ROOTS
# Each branch drives the clk_core pins of its two partitions and the roots
# of their clusters' trees at the taps below them, and the column branch the
# column's root alone. A tap buffer of its own would add a stage of some
# 30 ps at SS to every path.
set tap_names {0 1 2 3 column}
set branches [list $west_net $west_net $east_net $east_net $column_net]
set cluster_nets {}
foreach tap $tap_names branch $branches place $tap_places {
  lassign $place x y
  lappend cluster_nets [clock_buffer clock_cluster_$tap $cluster_cell $x [expr {$y - 2 * $row_height}] $branch]
}

# SINKS TO TAPS
# Each partition's pin goes to its branch, the east column to its own tree,
# and every other sink to the cluster nearest to it along the band.
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clock_trunk* [$inst getName]]} {
    continue
  }
  set x [um [[$inst getBBox] xCenter]]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $partition_master} {
    regexp {([0-9]+)$} [$inst getName] -> port
    $iterm connect [lindex $branches $port]
    continue
  }
  if {$x >= $column_west} {
    set tap 4
  } else {
    set tap 0
    for {set index 1} {$index < 4} {incr index} {
      if {abs($x - [lindex $tap_places $index 0]) < abs($x - [lindex $tap_places $tap 0])} {
        set tap $index
      }
    }
  }
  $iterm connect [lindex $cluster_nets $tap]
  incr moved
}
puts "cts: $moved sinks moved from the root to [llength $cluster_nets] cluster trees"

# RULES OF THE TRUNK
# The trunk keeps the least width, with wide spacing on the upper clock
# layers. Sign-off's extraction rules hold one width a layer and give a wider
# wire the least width's resistance, so a wide trunk read 25 to 36 ps later
# at the partition pins in sign-off than in the flow.
set trunk_rule_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -spacing [list $trunk_rule_layers $trunk_wire_spacing]
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}
route_nets_on $trunk_names $trunk_layers
keep_port_structure
detailed_placement

# REGISTER CLOCK GATES
# The gates of the RTL's size take 40 to 60 ps at SS, a third of a cluster's
# tree, so each gets a stronger cell of the same function.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    $inst swapMaster [[ord::get_db] findMaster $register_gate_cell]
  }
}

# TREES
# The tree builder passes the trunk, whose nets keep dont_touch, and builds
# from each cluster root and from the root of the APB tree. Built in one
# call, the trees behind clock gates are balanced against the rest, which
# they are not when the cluster roots are named as the nets to build on.
build_clock_trees $tree_skew $tree_root_cell $tree_buffers $tree_sink_slew
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# FENCED CLOCK BUFFERS
# The column's registers are held to regions that admit only their group, so
# the tree builder leaves their buffers outside, up to 50 um from the
# registers. A clock buffer whose loads lie in one region moves to their
# centre and joins that region's group.
set joined 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $group addInst $inst
        incr joined
      }
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $joined clock buffers moved into the column's regions"
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# TREE WALKS
# Nets of a tree below a net, through buffers and inverters, and the clock
# pins of the registers and gates that these nets reach.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[tree_nets [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

proc tree_sinks {net {through_gates 1}} {
  set sinks {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [regexp {^(BUF|INV)} $master]} {
        continue
      }
      if {[string match ICG* $master] && $through_gates} {
        lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
      } elseif {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::partition_master} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival clk_core ss $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival clk_core ss "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# TARGETS
# Every register of the top lands on the mean arrival of the partitions'
# registers: the partition pin's arrival plus the clock latency of the
# partition's timing view. The column takes the mean of the four.
set latency_file [open $::env(PARTITION_VIEWS)_SS.latency]
set partition_latency [lindex [gets $latency_file] 1]
close $latency_file
set targets {}
foreach entry $partitions {
  lappend targets [expr {[pin_arrival clk_core ss [lindex $entry 0]/clk_core] + $partition_latency}]
}
lappend targets [expr {[tcl::mathop::+ {*}$targets] / 4}]
puts [format "cts: partition pins at %s ps, partition latency %.1f ps at ss" \
  [join [lmap entry $partitions {format %.1f [pin_arrival clk_core ss [lindex $entry 0]/clk_core]}] {, }] $partition_latency]

# The trunk's nets keep dont_touch, which is lifted for the connection alone.
proc hang_gate {gate net} {
  hang_pin [$gate findITerm CLK] $net
}

proc hang_pin {pin net} {
  set old_net [$pin getNet]
  if {$old_net ne "NULL"} {
    set kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $pin disconnect
    $old_net setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $kept
  estimate_parasitics -placement
}

# CLUSTER BALANCE
# Delay buffers go in at the root of each cluster's tree while its
# registers' mean arrival, gated ones included, is short of the target.
set cluster_means {}
foreach tap $tap_names cluster_net $cluster_nets target $targets place $tap_places {
  set sinks [tree_sinks $cluster_net]
  set stages 0
  set mean [mean_arrival $sinks]

  # A tree that came out later than the target by more than
  # cluster_tolerance takes its root from the net ahead of its branch.
  if {$mean - $target > $cluster_tolerance} {
    set root_input [[$block findInst clock_cluster_$tap] findITerm A]
    foreach iterm [[$root_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set ahead [[$iterm getInst] findITerm A]
      }
    }
    hang_pin $root_input [$ahead getNet]
    set mean [mean_arrival $sinks]
    puts [format "cts: cluster %s rooted on %s" $tap [[$ahead getNet] getName]]
  }
  while {$target - $mean > 0 && $stages < $delay_stages_max} {
    set loads {}
    foreach iterm [$cluster_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set stage [insert_buffer -buffer_cell $delay_cell -load_pins $loads -buffer_name clock_delay_$tap \
      -net_name clock_delay_${tap}_out -location [list [lindex $place 0] [expr {[lindex $place 1] - 4 * $row_height}]]]
    set stage [$block findInst [get_full_name $stage]]
    estimate_parasitics -placement
    set delayed [mean_arrival $sinks]
    # A stage that would take the cluster past its target is taken out. The
    # latest registers set the insertion, whose limit leaves a few ps, while
    # the skew across levels has tens of ps to spare, so a cluster stays
    # early rather than late.
    if {$delayed > $target} {
      set stage_net [[$stage getFirstOutput] getNet]
      foreach iterm [$stage_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $cluster_net
        }
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      estimate_parasitics -placement
      break
    }
    set mean $delayed
    incr stages
  }
  puts [format "cts: cluster %s, %d registers at %.1f ps against %.1f ps, %d delay stages" \
    $tap [llength $sinks] $mean $target $stages]
  lappend cluster_means $mean
}

# CLOCK GATES
# A gate whose registers miss their cluster's mean by more than
# gate_tolerance, and every SRAM gate, is hung on the net of the cluster's
# tree whose arrival puts them on it. The SRAM clock pins come sram_lead ps
# early, which the hold of their inputs needs.
proc gate_cluster {gate} {
  global tap_places column_west
  set x [um [[$gate getBBox] xCenter]]
  if {$x >= $column_west} {
    return 4
  }
  set tap 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $tap_places $index 0]) < abs($x - [lindex $tap_places $tap 0])} {
      set tap $index
    }
  }
  return $tap
}

proc retap_gate {inst} {
  global block sram_gates tap_names branches cluster_means cluster_nets sram_lead sram_trials gate_tolerance gate_wire_cost
  global delay_stages_max
  set is_sram [expr {$inst in $sram_gates}]
  set tap [gate_cluster $inst]
  set candidates [lsort -unique [concat [list [lindex $branches $tap]] [tree_nets [lindex $cluster_nets $tap]]]]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    hang_gate $inst [lindex $cluster_nets $tap]
  } elseif {[lsearch -exact $candidates $clock_net] < 0} {
    return 0
  }
  if {$is_sram} {
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set goal [expr {[lindex $cluster_means $tap] - $sram_lead}]
  } else {
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    set goal [lindex $cluster_means $tap]
  }
  set mean [mean_arrival $sinks]
  if {[llength $sinks] == 0 || abs($mean - $goal) <= $gate_tolerance} {
    return 0
  }
  set wanted [expr {[pin_arrival clk_core ss [$inst getName]/CLK] + $goal - $mean}]
  set gate_x [um [[$inst getBBox] xCenter]]
  set gate_y [um [[$inst getBBox] yCenter]]
  set ranked {}
  foreach net $candidates {
    set arrival [driver_arrival $net]
    if {$arrival eq "" || $net eq [[$inst findITerm GCLK] getNet]} {
      continue
    }
    set distance 1e9
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr {min($distance, abs([um [$box xCenter]] - $gate_x) + abs([um [$box yCenter]] - $gate_y))}]
    }
    lappend ranked [list [expr {abs($arrival - $wanted) + $gate_wire_cost * $distance}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set best [lindex $ranked 0 1]

  # An SRAM gate is tried on the best few nets, because its lead is held to a
  # narrow window and its own delay follows the wire to the net.
  if {$is_sram} {
    set best_miss ""
    foreach entry [lrange $ranked 0 [expr {$sram_trials - 1}]] {
      hang_gate $inst [lindex $entry 1]
      set miss [expr {abs([mean_arrival $sinks] - $goal)}]
      if {$best_miss eq "" || $miss < $best_miss} {
        set best [lindex $entry 1]
        set best_miss $miss
      }
    }
  }
  hang_gate $inst $best

  # Where the cluster's tree has no net near the goal, an SRAM gate stays
  # early on the best net (cluster 1 of the top's run 38 kept 16 ps of it and
  # missed the lead after routing), so delay buffers go in front of its clock
  # pin while each brings it nearer.
  set delays 0
  while {$is_sram && $goal - [mean_arrival $sinks] > $gate_tolerance && $delays < $delay_stages_max} {
    set before [mean_arrival $sinks]
    set gate_pin [list "[$inst getName]/CLK"]
    set stage [insert_buffer -buffer_cell $::delay_cell -load_pins $gate_pin -buffer_name sram_clock_delay \
      -net_name sram_clock_delay_out -location [list [um [[$inst getBBox] xCenter]] [um [[$inst getBBox] yCenter]]]]
    set stage [$block findInst [get_full_name $stage]]
    estimate_parasitics -placement
    if {abs($goal - [mean_arrival $sinks]) >= abs($goal - $before)} {
      set stage_net [[$stage getFirstOutput] getNet]
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      hang_gate $inst $best
      break
    }
    incr delays
  }
  puts [format "cts: gate %s (%s) on %s, registers from %.1f to %.1f ps against %.1f ps, %d delay stages" [$inst getName] \
    [expr {$is_sram ? "SRAM" : "[llength $sinks] registers"}] [$best getName] $mean [mean_arrival $sinks] $goal $delays]
  return 1
}

# Two rounds, because a gate's own delay follows the net that it is hung on.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach round {1 2} {
  set moved_gates 0
  foreach inst $gates {
    incr moved_gates [retap_gate $inst]
  }
  puts "cts: round $round, $moved_gates clock gates hung on the register trees"
}

# FIGURES
foreach tap $tap_names cluster_net $cluster_nets target $targets {
  set arrivals {}
  foreach pin [tree_sinks $cluster_net] {
    set arrival [pin_arrival clk_core ss $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  puts [format "cts: cluster %s, %d sinks from %.1f to %.1f ps, mean %.1f ps, target %.1f ps at ss" $tap [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $target]
}
