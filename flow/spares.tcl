# SPARE CELLS
# Islands of spare cells on a square grid of spare_pitch over the core. Each
# island holds spare_mix and one tie-low cell that ties every spare input.
# Every spare is named spare_ISLAND_KIND_N and its tie net spare_ISLAND_tie.
# A netlist may not give a cell and a net one name, so the tie cell is named
# by its kind like the others.
set spare_prefix spare_

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    return 0
  }
  return [expr {![string match $::spare_prefix* [$inst getName]]}]
}

proc is_register {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# The clock net of a register, followed up through clock gates and buffers to
# the net that the tree builder starts from.
proc ungated_clock_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
}

# One island in each square of the grid where logic stands, at the logic
# cell nearest the square's centre, with the clock of the register nearest
# to it. At the top that puts islands into the channels beside the SRAMs.
proc spare_sites {block pitch} {
  set core [$block getCoreArea]
  set x_low [um [$core xMin]]
  set y_low [um [$core yMin]]
  set columns [expr {max(1, round([um [$core dx]] / $pitch))}]
  set rows [expr {max(1, round([um [$core dy]] / $pitch))}]
  set width [expr {[um [$core dx]] / $columns}]
  set height [expr {[um [$core dy]] / $rows}]

  set squares {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    set column [expr {min($columns - 1, max(0, int(($x - $x_low) / $width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $y_low) / $height)))}]
    dict lappend squares "$column $row" [list $x $y]
    if {[is_register [[$inst getMaster] getName]]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend registers [list $x $y [$clock getNet]]
      }
    }
  }

  set sites {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    set cells [dict get $squares $key]
    if {[llength $cells] < $::spare_min_cells} {
      continue
    }
    lassign $key column row
    set centre_x [expr {$x_low + ($column + 0.5) * $width}]
    set centre_y [expr {$y_low + ($row + 0.5) * $height}]
    # Global placement leaves some cells where no row stands, such as in
    # the channels between partitions, so the island takes the nearest cell
    # that stands on a row.
    set ranked {}
    foreach cell $cells {
      lassign $cell cell_x cell_y
      lappend ranked [list [expr {hypot($cell_x - $centre_x, $cell_y - $centre_y)}] $cell_x $cell_y]
    }
    # Where no cell of the square stands within a micron of a row slot, as
    # in the channels beside the SRAMs before legalization, the island takes
    # the slot that lies nearest to one of its cells.
    set x ""
    set nearest ""
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry distance cell_x cell_y
      set slot [row_slot $block $cell_x $cell_y 0]
      if {$slot eq ""} {
        continue
      }
      set miss [expr {abs([um [lindex $slot 0]] - $cell_x)}]
      if {$miss < 1.0} {
        set x $cell_x
        set y $cell_y
        break
      }
      if {$nearest eq "" || $miss < [lindex $nearest 0]} {
        set nearest [list $miss [um [lindex $slot 0]] $cell_y]
      }
    }
    if {$x eq "" && $nearest ne ""} {
      lassign $nearest miss x y
    }
    if {$x eq ""} {
      continue
    }
    set best ""
    set least 1e9
    foreach register $registers {
      lassign $register register_x register_y net
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $least} {
        set least $distance
        set best $net
      }
    }
    lappend sites [list $x $y [ungated_clock_net $best]]
  }
  return $sites
}

# The row segment at y nearest to x, and the site-aligned x nearest to x
# within it.
proc row_slot {block x y width} {
  set micron [$block getDbUnitsPerMicron]
  set x_dbu [expr {int(round($x * $micron))}]
  set best ""
  set least ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] > $y || $y >= [um [$box yMax]]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set slot [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
    set slot [expr {min(max($slot, [$box xMin]), [$box xMax] - int(ceil($width * $micron / $site)) * $site)}]
    set miss [expr {abs($slot - $x_dbu)}]
    if {$least eq "" || $miss < $least} {
      set least $miss
      set best [list $slot [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

proc place_cell {block inst x y} {
  set width [um [[$inst getMaster] getWidth]]
  set slot [row_slot $block $x $y $width]
  if {$slot eq ""} {
    error "no row at [format %.2f $y] um for [$inst getName]"
  }
  lassign $slot x_dbu y_dbu orient
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
}

proc fence_group {block x y} {
  set micron [$block getDbUnitsPerMicron]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x * $micron >= [$box xMin] && $x * $micron <= [$box xMax] && $y * $micron >= [$box yMin] && $y * $micron <= [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

# ISLANDS
proc insert_spares {block} {
  global spare_prefix spare_mix spare_pitch row_height
  set db [ord::get_db]
  set islands 0
  set spare_count 0
  set listing [open $::reports/spare_islands.txt w]
  foreach site [spare_sites $block $spare_pitch] {
    lassign $site x y clock_net
    set island $islands
    incr islands
    puts $listing [format "%d\t%.3f\t%.3f\t%s" $island $x $y [$clock_net getName]]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${spare_prefix}${island}_tielox1_0]
    set tie_net [odb::dbNet_create $block ${spare_prefix}${island}_tie]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    foreach {master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cell $master_name not found"
      }
      regexp {^([A-Za-z0-9]+)_} $master_name -> kind
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${spare_prefix}${island}_[string tolower $kind]_$index]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        lappend cells $inst
        incr spare_count
      }
    }

    # Two rows of cells about the grid point, which the legalizer then
    # packs onto free sites nearby.
    set half [expr {[llength $cells] / 2}]
    set second [expr {[row_slot $block $x [expr {$y + $row_height}] 0] eq "" ? -1 : 1}]
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset [list 0 $second] {
      set width 0.0
      foreach inst $part {
        set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
      }
      set cell_x [expr {$x - $width / 2}]
      foreach inst $part {
        place_cell $block $inst $cell_x [expr {$y + $offset * $row_height}]
        set cell_x [expr {$cell_x + [um [[$inst getMaster] getWidth]]}]
      }
    }

    # An island inside a fence joins the fence's group, or the legalizer
    # would push it out.
    set group [fence_group $block $x $y]
    if {$group ne ""} {
      foreach inst $cells {
        $group addInst $inst
      }
    }

    # Gates and ties keep their inputs tied through every repair. The flops
    # stay free, because the tree builder must connect them.
    foreach inst $cells {
      if {![is_register [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
  }
  close $listing

  set spare_area 0.0
  set other_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match $spare_prefix* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } elseif {[is_logic_cell $inst]} {
      set other_area [expr {$other_area + $area}]
    }
  }
  puts "place: spares, $islands islands at a pitch of $spare_pitch um, $spare_count spare cells and $islands input ties"
  puts [format "place: spares, %.1f um2, %.2f%% of the other cells' %.1f um2" $spare_area [expr {100 * $spare_area / $other_area}] $other_area]
  return $islands
}

# REVISION TIES
# The tie pairs of the ID register's revision field stand together, bit by
# bit, beside the logic that reads them, and are fixed there, so that a bit
# is flipped by its metal alone.
proc revision_ties {block pattern} {
  set pairs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach half {high low} {
      set inst [$block findInst [string map [list BIT $bit] $pattern]$half]
      if {$inst eq "NULL"} {
        error "revision bit $bit has no tie-$half cell ([string map [list BIT $bit] $pattern]$half)"
      }
      lappend pairs $inst
    }
  }
  return $pairs
}

# Repairs must neither drop the unused cell of a pair nor buffer the nets.
proc keep_revision_ties {block pattern} {
  foreach inst [revision_ties $block $pattern] {
    $inst setDoNotTouch 1
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

proc place_revision_ties {block pattern} {
  global row_height
  set pairs {}
  set load_x 0.0
  set load_y 0.0
  set loads 0
  set pairs [revision_ties $block $pattern]
  foreach inst $pairs {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set load_x [expr {$load_x + [um [$box xCenter]]}]
        set load_y [expr {$load_y + [um [$box yCenter]]}]
        incr loads
      }
    }
  }
  if {$loads == 0} {
    error "the revision ties drive no logic"
  }
  set x [expr {$load_x / $loads}]
  set y [expr {$load_y / $loads}]

  # Four pairs a row on two rows, on sites free of fixed cells such as taps.
  set width [um [[[lindex $pairs 0] getMaster] getWidth]]
  set row_width [expr {8 * $width}]
  set step [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  for {set shift 0} {$shift < 400} {incr shift} {
    set start [expr {$x + $shift * $step}]
    if {![fixed_overlap $block $start $y $row_width] && ![fixed_overlap $block $start [expr {$y + $row_height}] $row_width]} {
      break
    }
  }
  set index 0
  foreach inst $pairs {
    place_cell $block $inst [expr {$start + ($index % 8) * $width}] [expr {$y + ($index / 8) * $row_height}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr index
  }
  lassign [row_slot $block $start $y $row_width] x_dbu y_dbu
  puts [format "place: revision ties at (%.3f, %.3f) um, 16 cells on two rows" [um $x_dbu] [um $y_dbu]]
}

proc fixed_overlap {block x y width} {
  set slot [row_slot $block $x $y $width]
  if {$slot eq ""} {
    return 1
  }
  lassign $slot x_low y_low
  set x_high [expr {$x_low + int($width * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y_low && $y_low < [$box yMax] && [$box xMin] < $x_high && $x_low < [$box xMax]} {
      return 1
    }
  }
  return 0
}
