proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# PARTITIONS
# Four copies of the hardened partition in a row along the north edge,
# u_port0 at the west.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
set partition_master_view [[lindex $partitions 0 1] getMaster]
set partition_width [um [$partition_master_view getWidth]]
set partition_height [um [$partition_master_view getHeight]]

# The partition pitch is a whole number of M5 strap pitches, so that the
# top's M5 straps line up with every partition's and stay clear of the pin
# columns on its edges.
set strap_pitch [dict get $strap_m5 pitch]
set pitch [expr {ceil(($partition_width + $channel_min) / $strap_pitch) * $strap_pitch}]
set channel [expr {$pitch - $partition_width}]
if {$channel > $channel_max} {
  error [format "channel of %.2f um between partitions is over %.1f um" $channel $channel_max]
}

set sram_height 0.0
foreach {master names orient} $sram_plan {
  set sram_height [expr {max($sram_height, [um [[[ord::get_db] findMaster $master] getHeight]])}]
}

# OUTLINE
set count [llength $partitions]
set core_width [expr {$west_margin + $count * $pitch - $channel + $east_column}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$sram_height + $band_height + $partition_height + $north_margin}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.2f um" \
  $die_width $die_height $partition_width $partition_height $channel]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# Partition corners sit on a grid of 0.432 um, which holds the M3 and M5
# tracks and the sites of both levels in step.
set first_x [expr {ceil(($core_margin + $west_margin) / 0.432) * 0.432}]
set partition_y [snap [expr {$die_height - $core_margin - $north_margin - $partition_height}] $row_height]
set index 0
foreach entry $partitions {
  lassign $entry name inst
  set x [expr {$first_x + $index * $pitch}]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# SRAM PLACEMENT
# Each port's SRAMs stand on the south edge under its partition, starting
# at the partition's west side. A channel opens wherever an SRAM's pin edge
# faces its neighbour. The rows left free at the east end of each partition
# lie under its word pins, and under u_port3 they open the east column's
# west side below the band to M2 and M4, which an SRAM there would block.
set sram_y [expr {ceil($core_margin / 0.048) * 0.048}]
foreach entry $partitions {
  lassign $entry name inst
  regexp {([0-9]+)$} $name -> port
  set row {}
  set width 0.0
  foreach {master pattern orient} $sram_plan {
    set found {}
    foreach candidate [$block getInsts] {
      set candidate_name [$candidate getName]
      if {[[$candidate getMaster] getName] eq $master
          && [string match "*u_cluster$port.*" $candidate_name]
          && [string match "*$pattern*" $candidate_name]} {
        lappend found $candidate
      }
    }
    if {[llength $found] != 1} {
      error "expected one $master matching $pattern in cluster $port, found [llength $found]"
    }
    set sram [lindex $found 0]
    set sram_width [um [[$sram getMaster] getWidth]]
    if {[llength $row] > 0} {
      set previous_orient [lindex $row end 1]
      if {$previous_orient eq "MY" || $orient eq "R0"} {
        set gap $sram_channel
      } else {
        set gap [expr {2 * $macro_halo}]
      }
      set width [expr {$width + $gap}]
    }
    lappend row [list $sram $orient $width]
    set width [expr {$width + $sram_width}]
  }
  set start [snap [um [lindex [$inst getLocation] 0]] $site_width]
  foreach entry $row {
    lassign $entry sram orient offset
    place_macro -macro_name [$sram getName] -location [list [expr {$start + $offset}] $sram_y] -orientation $orient -exact
    $sram setPlacementStatus FIRM
  }
}

# The top's M5 straps take the phase of the partitions' own.
set m5_offset [expr {fmod($first_x + $partition_m5_phase, $strap_pitch) - $core_margin}]
if {$m5_offset < 0} {
  set m5_offset [expr {$m5_offset + $strap_pitch}]
}
dict set strap_m5 offset $m5_offset

# SCAN FLOPS
scan_replace $block scan_en

# LINK OUTPUT REGISTERS
# Each port's link output registers are held to its stretch of the east
# column, beside its ALU pins, so that the output budget is spent on the
# wire to the pin and not across the die. The stretches end at the top of
# the partitions: with port 0 in the corner above, the wires that turn from
# the north margin into the column overflowed there.
set micron [$block getDbUnitsPerMicron]
set column_west [expr {[um [[[lindex $partitions end 1] getBBox] xMax]] + $macro_halo}]
set column_east [expr {$die_width - $core_margin}]
set top [um [[[lindex $partitions end 1] getBBox] yMax]]
set stretch [expr {($top - $core_margin) / [llength $partitions]}]
for {set port 0} {$port < [llength $partitions]} {incr port} {
  set region [odb::dbRegion_create $block edge$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($column_west * $micron)}] [expr {round(($top - ($port + 1) * $stretch) * $micron)}] \
    [expr {round($column_east * $micron)}] [expr {round(($top - $port * $stretch) * $micron)}]
  set group [odb::dbGroup_create $region edge$port]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match [format $edge_pattern $port] [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells match [format $edge_pattern $port]"
  }

  # The registers have only QN, so synthesis puts an inverter between each
  # register and its pin. These join the stretch too: left free, the placer
  # drew some 50 um away toward the band, which cost the output budget.
  set drivers 0
  foreach bterm [$block getBTerms] {
    if {![string match "${east_ports}${port}_*" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr drivers
      }
    }
  }
  puts "floorplan: $members cells and $drivers pin drivers of port $port held to the east column"
}

# TAPS
# Rows stop a halo short of every macro, which keeps cells off the macro
# pins and clear of the partitions' edges. The narrow channels between
# partitions keep no rows, because they carry only straps and wires.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# POWER GRID
source $flow_dir/pdn.tcl

# MAC PINS
# Each MAC pin stands on the north edge straight above the partition pin
# that it feeds, on the same layer and track.
set placed {}
foreach port [port_names $mac_ports] {
  set net [[$block findBTerm $port] getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "MAC pin $port feeds no partition pin"
  }
  set box [$target getBBox]
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
  lappend placed $port
}

# CLOCK PINS
# The clocks enter at the southwest corner, next to the core PLL.
set y [expr {$core_margin + 2.0}]
foreach port [port_names $clock_ports] {
  set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $port -layer M4 -location [list 0 $track] -force_to_die_boundary
  lappend placed $port
  set y [expr {$y + 2.0}]
}

# EAST AND WEST PINS
# The ALU links leave the east edge in port order, port 0 northmost, on the
# same stretches as their output registers. APB and test pins take the
# south half of the west edge, above the clocks. Once handed off, the pins
# keep their places from a list (pin_places), so that the chip's wiring to
# the block stands from one release to the next.
if {[info exists pin_places]} {
  set file [open $flow_dir/$pin_places]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
    lappend placed $name
  }
  close $file
} else {
  for {set port 0} {$port < $count} {incr port} {
    set names [port_names "${east_ports}${port}_*"]
    set_io_pin_constraint -region right:[expr {$top - ($port + 1) * $stretch}]-[expr {$top - $port * $stretch}] -pin_names $names
    lappend placed {*}$names
  }
  set names [port_names $west_ports]
  set_io_pin_constraint -region left:[expr {$y + 1.0}]-[expr {$die_height / 2}] -pin_names $names
  lappend placed {*}$names
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: no edge given for [join $missing {, }]"
}

if {![info exists pin_places]} {
  place_pins -hor_layers $side_pin_layers -ver_layers M5 \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    {*}[strap_exclusions M6 {left right}]
}
