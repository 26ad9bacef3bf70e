# SCAN CELLS
# Plain rising-edge flops and their scan twins. The twins have only QN, as
# the plain flops that synthesis maps to, so every chain stage inverts.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_cell_pattern {^SDFH}
# Flops with an asynchronous clear or set have no scan twin and stay off the
# chains. Other synchronizer flops are scanned, but no chain may end on a
# first stage, whose output would then reach a scan port.
set unscanned_pattern {^DFFASRHQN}
set first_stage_pattern {*_sync.stage1*}

proc scan_twin {master_name} {
  global scan_twins
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master_name -> base flavour]} {
    return ""
  }
  if {[dict exists $scan_twins $base]} {
    return [dict get $scan_twins $base]$flavour
  }
  return ""
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Area that the design will have once its flops are scan flops.
proc scan_cell_area {block} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set micron [$block getDbUnitsPerMicron]
  return [expr {$area / $micron / $micron}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP TO SCAN FLOPS
proc scan_replace {block scan_enable} {
  global unscanned_pattern
  set db [ord::get_db]
  set enable_net [port_net $block $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![is_flop $old_master]} {
      continue
    }
    set twin [scan_twin $old_master]
    if {$twin eq ""} {
      if {[regexp $unscanned_pattern $old_master]} {
        incr kept
        continue
      }
      if {[regexp $::scan_cell_pattern $old_master]} {
        continue
      }
      error "flop [$inst getName] ($old_master) has no scan twin"
    }
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {[$inst isPlaced]} {
      $scan_inst setOrient [$inst getOrient]
      $scan_inst setLocation {*}[$inst getLocation]
      $scan_inst setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept asynchronous flops kept off the chains"
  return $swapped
}

# CLOCK TREE OF A FLOP
# Ports that reach a net backward through buffers, gates, muxes and clock
# gates. The search stops at flops and follows a clock gate's CLK pin only,
# so enable cones are not walked.
proc net_roots {net} {
  global net_roots_memo
  if {[info exists net_roots_memo($net)]} {
    return $net_roots_memo($net)
  }
  set net_roots_memo($net) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set inputs [list $clock_pin]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        lappend roots {*}[net_roots [$input getNet]]
      }
    }
  }
  set net_roots_memo($net) [lsort -unique $roots]
  return $net_roots_memo($net)
}

# The tree of a flop is the first of the given clocks that reaches it. A
# receive-tree flop also reaches clk_core through the root multiplexer, so
# the receive clock is listed first.
proc flop_tree {inst trees} {
  set roots [net_roots [[$inst findITerm CLK] getNet]]
  foreach {clock count} $trees {
    if {$clock in $roots} {
      return $clock
    }
  }
  return ""
}

# CHAIN ORDER
# Flops are grouped by the net on their clock pin, that is by the clock gate
# in front of them, because the subtrees of two gates can sit some picoseconds
# apart and a scan link between them then needs hold cells. Groups follow
# each other from the edge of the scan ports inward, and each snakes in bands
# of four rows. The order is then cut into chains of equal count.
proc snake {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst along across
    set step [expr {int(floor($along / $band))}]
    lappend keyed [list $inst $step [expr {$step % 2 ? -$across : $across}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

proc order_chains {flops count band scan_edge} {
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    switch $scan_edge {
      bottom { set entry [list $inst $y $x] }
      top { set entry [list $inst [expr {-$y}] $x] }
      left { set entry [list $inst $x $y] }
      right { set entry [list $inst [expr {-$x}] $y] }
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $entry
  }
  set keyed {}
  dict for {net entries} $groups {
    set along 0
    foreach entry $entries {
      set along [expr {$along + [lindex $entry 1]}]
    }
    lappend keyed [list [expr {$along / [llength $entries]}] $net]
  }
  set ordered {}
  foreach key [lsort -real -index 0 $keyed] {
    lappend ordered {*}[snake [dict get $groups [lindex $key 1]] $band]
  }
  set total [llength $ordered]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [end_off_first_stage [lrange $ordered $first $last]]
  }
  return $chains
}

proc end_off_first_stage {chain} {
  global first_stage_pattern
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $first_stage_pattern [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "scan: a chain holds only synchronizer first stages"
}

proc port_edge {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top [expr {[$die yMax] - [$box yMax]}] \
    left [expr {[$box xMin] - [$die xMin]}] \
    right [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# STITCH
proc scan_stitch {block trees first_bit scan_in scan_out} {
  global scan_cell_pattern
  set db [ord::get_db]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set scan_edge [port_edge $block [$block findBTerm "$scan_in\[$first_bit\]"]]

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }

  set members {}
  foreach inst $scan_flops {
    set tree [flop_tree $inst $trees]
    if {$tree eq ""} {
      error "scan: [$inst getName] is on none of the trees $trees"
    }
    dict lappend members $tree $inst
  }

  set chains {}
  set domains {}
  foreach {clock count} $trees {
    if {![dict exists $members $clock] || [llength [dict get $members $clock]] < $count} {
      error "scan: too few scan flops on the $clock tree for $count chains"
    }
    foreach chain [order_chains [dict get $members $clock] $count $band $scan_edge] {
      lappend chains $chain
      lappend domains $clock
    }
  }

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set bit $first_bit
  foreach chain $chains clock $domains {
    set previous [port_net $block "$scan_in\[$bit\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $block $inst QN]
    }

    # Scan outputs are tied low in the netlist: drop that driver and drive
    # the port from the last stage through a buffer.
    set out_net [port_net $block "$scan_out\[$bit\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    puts "scan: chain $bit on $clock, [llength $chain] flops"
    incr bit
  }
}

# TRACE
# Scan inputs that a net reaches through buffers and inverters, with the
# number of inversions on the way. Repair may rebuffer a chain link with
# inverter pairs, so the chain is read from the netlist, not from the stitch.
proc chain_loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set step [regexp {^(CK)?INV} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Inversions from a net to a port through buffers and inverters, or -1 if
# the port is not reached.
proc port_inversions {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set inversions [port_inversions [$output getNet] $port]
        if {$inversions >= 0} {
          return [expr {$inversions + [regexp {^(CK)?INV} $master]}]
        }
      }
    }
  }
  return -1
}

# A chain as a list of {flop inverted}, where inverted tells whether the
# flop holds the complement of the bit that entered at the scan input; then
# how the trace ended (ok, open, loop or a fork); then whether the scan
# output shows the complement of that bit after the last flop.
proc trace_chain {block in_port out_port} {
  set net [[$block findBTerm $in_port] getNet]
  set chain {}
  set inverted 0
  set limit [llength [$block getInsts]]
  while {[llength $chain] <= $limit} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      set inversions [port_inversions $net $out_port]
      if {$inversions < 0} {
        return [list $chain open 0]
      }
      return [list $chain ok [expr {($inverted + $inversions) % 2}]]
    }
    if {[llength $loads] > 1} {
      return [list $chain "fork into [llength $loads]" 0]
    }
    lassign [lindex $loads 0] flop inversions
    set inverted [expr {($inverted + $inversions) % 2}]
    lappend chain [list $flop $inverted]
    set inverted [expr {1 - $inverted}]
    set net [[$flop findITerm QN] getNet]
  }
  return [list $chain loop 0]
}

proc write_chains {block trees first_bit file_name} {
  set out [open $file_name w]
  puts $out "# chain BIT CLOCK LENGTH OUT_INVERTED, then a line a flop from scan_in to"
  puts $out "# scan_out: NAME INVERTED. INVERTED 1 means that the flop holds the complement"
  puts $out "# of the bit that entered at scan_in, OUT_INVERTED 1 that scan_out shows it."
  set bit $first_bit
  foreach {clock count} $trees {
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [trace_chain $block "scan_in\[$bit\]" "scan_out\[$bit\]"] flops end out_inverted
      if {$end ne "ok"} {
        close $out
        error "scan: chain $bit ends $end after [llength $flops] flops"
      }
      puts $out "chain $bit $clock [llength $flops] $out_inverted"
      foreach flop $flops {
        puts $out "[[lindex $flop 0] getName] [lindex $flop 1]"
      }
      incr bit
    }
  }
  close $out
}
