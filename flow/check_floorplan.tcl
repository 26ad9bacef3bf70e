# DESIGN
# Run alone, the check reads the DEF named by CHECK_DEF. Sourced at the end
# of a stage, it takes the loaded design and adds to that stage's misses.
if {![info exists flow_dir]} {
  source [file join [file dirname [info script]] setup.tcl]
  source $flow_dir/scan.tcl
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
}
if {![info exists misses]} {
  set misses {}
}

# TARGETS
set targets [dict create \
  rpa_port {
    core {94.392 94.500}
    top_layer M6
    chains {rx_clk 2 clk_core 6}
    first_bit 0
  } \
  rpa_top {
    top_layer M7
    chains {pclk 1 clk_core 7}
    first_bit 32
    channel_max 12.0
    north_margin {4.0 8.0}
    band {22.0 28.0}
    east_column {20.0 30.0}
    sram_orients {R0 MY}
    sram_channel 12.0
    clock_corner 20.0
  }]
set target [dict get $targets $level]
set checked 0

proc miss {text} {
  global misses
  lappend misses $text
}

set die [$block getDieArea]
set core [$block getCoreArea]
set tap_pattern {^(TAPCELL|FILLER|DECAP)}

# STAGE
set placed_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $tap_pattern [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
set placed_stage [expr {$placed_cells > 0}]

# OUTLINE
# The partition's core was frozen with the RTL. Its utilization is printed.
if {[dict exists $target core]} {
  incr checked
  lassign [dict get $target core] frozen_width frozen_height
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  puts [format "check: cells %.1f um2 in a core of %.3f x %.3f um, %.1f%%" $cell_area $core_width $core_height \
    [expr {100 * $cell_area / $core_width / $core_height}]]
  if {abs($core_width - $frozen_width) > 0.0005 || abs($core_height - $frozen_height) > 0.0005} {
    miss [format "core %.3f x %.3f um, frozen at %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
  }
}

# ROUTING LAYERS
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set top_layer [dict get $target top_layer]
incr checked
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[layer_number $highest] > [layer_number $top_layer]} {
    miss "$kind routing reaches $highest, above $top_layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [layer_number $top_layer]} {
        miss "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# PIN SIDES
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

proc pin_layer {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Rules of the form {pattern edge layers}; the first matching pattern wins.
proc check_pin_rules {rules} {
  global block checked
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    incr checked
    if {[llength [$bterm getBPins]] == 0} {
      miss "pin $name is not placed"
      continue
    }
    foreach {pattern edge layers} $rules {
      if {[string match $pattern $name]} {
        if {[pin_edge $bterm] ne $edge} {
          miss "pin $name on the [pin_edge $bterm] edge, not $edge"
        }
        foreach layer [pin_layer $bterm] {
          if {[llength $layers] > 0 && $layer ni $layers} {
            miss "pin $name on $layer, not [join $layers /]"
          }
        }
        break
      }
    }
  }
}

if {$level eq "rpa_port"} {
  check_pin_rules {
    clk_core bottom M5
    rx_t* top {}
    rx_clk top {}
    rx_rst_n top {}
    * bottom {M3 M5}
  }
  lassign [pin_centre [$block findBTerm clk_core]] x y
  set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  if {abs($x - $middle) > 1.0} {
    miss [format "clk_core at x %.2f um, not at the middle of the south edge (%.2f um)" $x $middle]
  }
}

# Through the port buffer and any buffers that repair put beside it.
proc partition_pin {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 8} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  foreach candidate $nets {
    foreach iterm [$candidate getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
      }
    }
  }
  return ""
}

if {$level eq "rpa_top"} {
  check_pin_rules {
    rx* top {}
    alu* right {M4 M6}
    * left {}
  }
  set half [um [expr {([$die yMin] + [$die yMax]) / 2}]]
  set corner [dict get $target clock_corner]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    lassign [pin_centre $bterm] x y
    if {$name in {clk_core pclk scan_clk}} {
      if {$y - [um [$die yMin]] > $corner} {
        miss [format "clock pin %s at y %.1f um, not within %.0f um of the southwest corner" $name $y $corner]
      }
    } elseif {[string match rx* $name]} {
      # Straight above the partition pin that it feeds, directly or through
      # the port buffer, on the same layer.
      set below [partition_pin [$bterm getNet]]
      if {$below eq ""} {
        miss "MAC pin $name reaches no partition pin"
        continue
      }
      set box [$below getBBox]
      set partition_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set partition_layer [[[lindex [[lindex [[$below getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      if {abs($x - $partition_x) > 0.001 || [pin_layer $bterm] ne $partition_layer} {
        miss [format "MAC pin %s at x %.3f on %s, partition pin at x %.3f on %s" \
          $name $x [pin_layer $bterm] $partition_x $partition_layer]
      }
    } elseif {![string match alu* $name] && $y > $half} {
      miss [format "pin %s at y %.1f um, above the south half of the west edge" $name $y]
    }
  }

  # ALU links in port order, port 0 northmost, each port contiguous.
  set previous_low ""
  for {set port 0} {[$block findBTerm "alu${port}_valid"] ne "NULL"} {incr port} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
      if {[string match "alu${port}_*" [$bterm getName]] && [llength [$bterm getBPins]] > 0} {
        set y [lindex [pin_centre $bterm] 1]
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
      }
    }
    if {$previous_low ne "" && $high >= $previous_low} {
      miss "ALU pins of port $port reach above those of port [expr {$port - 1}]"
    }
    set previous_low $low
  }
}

# MACROS
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core_box [box_um $core]
foreach inst $macros {
  incr checked
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    miss "macro $name is off the manufacturing grid"
  }
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    miss "macro $name is not inside the core"
  }
  foreach other $macros {
    if {[$other getName] > $name && [overlaps $box [box_um [$other getBBox]]]} {
      miss "macro $name overlaps [$other getName]"
    }
  }
}

# Keep-outs: no row and no cell within the halo of a macro.
if {[llength $macros] > 0} {
  set halo $macro_halo
  set row_boxes {}
  foreach row [$block getRows] {
    lappend row_boxes [box_um [$row getBBox]]
  }
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row $row_boxes {
      if {[overlaps $keep_out $row]} {
        miss "a row enters the keep-out of [$inst getName]"
        break
      }
    }
  }
  set intruders {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [box_um [$cell getBBox]]
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {[overlaps [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $cell_box]} {
        dict lappend intruders [$inst getName] [$cell getName]
      }
    }
  }
  dict for {name cells} $intruders {
    miss "[llength $cells] cells lie in the keep-out of $name, first [lindex $cells 0]"
  }
}

if {$level eq "rpa_top"} {
  # SRAM pin edges face a logic channel: left in R0, right in MY.
  set width [dict get $target sram_channel]
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni [dict get $target sram_orients]} {
      miss "SRAM [$inst getName] in $orient"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$orient eq "R0"} {
      set channel [list [expr {$x0 - $width}] $y0 $x0 $y1]
    } else {
      set channel [list $x1 $y0 [expr {$x1 + $width}] $y1]
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $channel [box_um [$other getBBox]]]} {
        miss "pin edge of [$inst getName] faces [$other getName] within $width um"
      }
    }
  }

  # Partitions in a row along the north edge, u_port0 west.
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend row [list [$inst getName] {*}[box_um [$inst getBBox]] [$inst getOrient]]
    }
  }
  set row [lsort -dictionary -index 0 $row]
  lassign [box_um $die] dx0 dy0 dx1 dy1
  set sram_top 0.0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $partition_master} {
      set sram_top [expr {max($sram_top, [um [[$inst getBBox] yMax]])}]
    }
  }
  set previous ""
  foreach entry $row {
    lassign $entry name x0 y0 x1 y1 orient
    if {$orient ne "R0"} {
      miss "partition $name in $orient"
    }
    lassign [dict get $target north_margin] low high
    if {$dy1 - $y1 < $low || $dy1 - $y1 > $high} {
      miss [format "partition %s is %.1f um from the north edge" $name [expr {$dy1 - $y1}]]
    }
    lassign [dict get $target band] low high
    if {$y0 - $sram_top < $low || $y0 - $sram_top > $high} {
      miss [format "band under %s is %.1f um" $name [expr {$y0 - $sram_top}]]
    }
    if {$previous ne ""} {
      set gap [expr {$x0 - [lindex $previous 3]}]
      if {$gap <= 0 || $gap > [dict get $target channel_max]} {
        miss [format "channel of %.2f um west of %s" $gap $name]
      }
    }
    set previous $entry
  }
  lassign [dict get $target east_column] low high
  set column [expr {$dx1 - [lindex $previous 3]}]
  if {$column < $low || $column > $high} {
    miss [format "east column of %.1f um" $column]
  }
}

# SCAN CHAINS
if {$placed_stage} {
  array unset net_roots_memo
  set bit [dict get $target first_bit]
  set on_chains 0
  foreach {clock count} [dict get $target chains] {
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
      incr checked
      lassign [trace_chain $block "scan_in\[$bit\]" "scan_out\[$bit\]"] flops end out_inverted
      if {$end ne "ok"} {
        miss "chain $bit is broken after [llength $flops] flops ($end)"
      }
      foreach flop $flops {
        set inst [lindex $flop 0]
        if {[flop_tree $inst [dict get $target chains]] ne $clock} {
          miss "chain $bit ($clock) passes [$inst getName] on another tree"
        }
      }
      if {[llength $flops] > 0 && [string match $first_stage_pattern [[lindex $flops end 0] getName]]} {
        miss "chain $bit ends on the synchronizer stage [[lindex $flops end 0] getName]"
      }
      lappend lengths [llength $flops]
      incr on_chains [llength $flops]
      incr bit
    }
    set lengths [lsort -integer $lengths]
    puts "check: $clock chains [join $lengths { }]"
    if {[lindex $lengths 0] == 0 || [lindex $lengths end] - [lindex $lengths 0] > 1} {
      miss "chains on $clock are not balanced: [join $lengths { }]"
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    # Spare flops stay off the chains.
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  if {$on_chains != $scan_flops} {
    miss "$on_chains of $scan_flops scan flops are on the chains"
  }
}

# VERDICT
foreach text $misses {
  puts "check: MISS $text"
}
if {[llength $misses] > 0} {
  puts "check: [llength $misses] misses"
  exit 1
}
puts "check: $checked checks pass"
