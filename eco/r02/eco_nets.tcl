# QUERIES
# Names are matched without the netlist's escapes, so brackets are bus bits.
proc unique_inst {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_r02: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_r02: net [$net getName] has no driver"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um between two cells' centres.
proc inst_distance {first second} {
  lassign [inst_centre $first] x0 y0
  lassign [inst_centre $second] x1 y1
  return [um [expr {abs($x0 - $x1) + abs($y0 - $y1)}]]
}

# PIN SHAPES
# An instance pin's shapes as {layer x0 y0 x1 y1}, placed by the instance's
# flip. Row cells are placed without rotation.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x [$origin xMin]
  set y [$origin yMin]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch -- $orient {
        R0 {}
        MX {lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1}
        MY {lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1}
        R180 {lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1}
        default {error "eco_r02: [$inst getName] has orientation $orient"}
      }
      lappend shapes [list [[$box getTechLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $shapes
}

# LAYERS
proc top_level_of {layer_name} {
  return [[[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel]
}

# Every shape of a wire as {layer x0 y0 x1 y1}, vias split into their boxes.
proc wire_boxes {wire} {
  set boxes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set dx [expr {[$shape xMin] - [$via_box xMin]}]
      set dy [expr {[$shape yMin] - [$via_box yMin]}]
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $boxes
}

# The highest routing layer that a net's wiring reaches, 0 if unrouted.
proc net_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  foreach box [wire_boxes $wire] {
    set layer [lindex $box 0]
    set level [$layer getRoutingLevel]
    if {$level == 0} {
      set level [[$layer getUpperLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# TAPS
# Nets that carry the same value through buffers: up to the first gate that
# is not a buffer, then every buffered branch below it. Nets of the change
# itself are left out.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_tree {net} {
  while 1 {
    set driver [net_driver $net]
    if {![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree {}
  set front [list $net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {![string match eco_r02_* [$net getName]]} {
      lappend tree $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $tree
}

# The copy of a net nearest a spare whose wiring stays within the change's
# layers, so that rerouting it leaves the higher masks alone. Without one, the
# given net is taken.
proc tap_net {net spare} {
  lassign [tap_point $net $spare] best
  return $best
}

# The same, as {net cell}, with the net's cell nearest the spare.
proc tap_point {net spare} {
  global eco_top_level
  set best [list $net [[net_driver $net] getInst]]
  set best_distance 1e12
  foreach candidate [buffer_tree $net] {
    if {[net_top_level $candidate] > $eco_top_level} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      set distance [inst_distance [$iterm getInst] $spare]
      if {$distance < $best_distance} {
        set best [list $candidate [$iterm getInst]]
        set best_distance $distance
      }
    }
  }
  if {$best_distance == 1e12} {
    puts "eco_r02: every copy of [$net getName] reaches above the change's layers; it is rerouted as it is"
  }
  return $best
}

# WINDOWS
proc net_pin_box {net} {
  set box ""
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set edges [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
        [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
  }
  return $box
}

proc in_window {x0 y0 x1 y1 windows} {
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      return 1
    }
  }
  return 0
}

proc inside_window {x0 y0 x1 y1 windows} {
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1} {
      return 1
    }
  }
  return 0
}

# Every other signal net's wiring inside the windows becomes special wiring
# of that net, which the router keeps and checks against as one shape with
# the net's pins. Blockages in its place would split each wire into boxes
# whose inner ends read as line ends.
proc hold_wiring {block touched windows} {
  set count 0
  foreach net [$block getNets] {
    if {$net in $touched || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set boxes {}
    foreach box [wire_boxes [$net getWire]] {
      if {[in_window {*}[lrange $box 1 4] $windows]} {
        lappend boxes $box
      }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    if {[llength $boxes] == 0} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      odb::dbSBox_create $special {*}$box NONE
      incr count
    }
  }
  return $count
}

proc wiring_outside {nets windows} {
  set count 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach box [wire_boxes [$net getWire]] {
      lassign $box layer x0 y0 x1 y1
      if {![inside_window $x0 $y0 $x1 $y1 $windows]} {
        incr count
      }
    }
  }
  return $count
}

# The router's markers on the touched nets. Markers between a held net and
# the blockage made from its own wiring belong to the scratch copy alone.
proc touched_markers {report names} {
  set count 0
  set type ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name in $names} {
          puts "eco_r02: marker $type on $name"
          incr count
          break
        }
      }
    }
  }
  close $file
  return $count
}
