# OUTLINE
# The outline was frozen with the RTL, so that the top's wiring to the
# partition's pins stands whatever the cells come to.
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set cell_area [scan_cell_area $block]
puts [format "floorplan: cells %.1f um2 with scan flops, core %.3f x %.3f um, %.1f%% used" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# SCAN FLOPS
scan_replace $block scan_en

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# POWER GRID
source $flow_dir/pdn.tcl

# PINS
set north_names [port_names $north_ports]
set south_names {}
foreach {group patterns} $south_groups {
  lappend south_names {*}[port_names $patterns]
}
set placed [concat $north_names $south_names $south_centre_port]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: no edge given for [join $missing {, }]"
}

# Once handed off, the pins keep their places from a list (pin_places), so
# that the top's wiring to the partition stands from one release to the next.
# The list gives each pin's box by its corners, which odb takes exactly.
if {[info exists pin_places]} {
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set file [open $flow_dir/$pin_places]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $pin_places is no port of $level"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set corners {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend corners [expr {int(round($value * $micron))}]
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$corners
    $bpin setPlacementStatus PLACED
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] is missing from $pin_places"
    }
  }
} else {
  # The core clock enters at the middle of the south edge, under the tree's root.
  set centre_track [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $south_centre_port -layer M5 -location [list $centre_track 0] -force_to_die_boundary

  set_io_pin_constraint -region top:* -pin_names $north_names

  # Each south group gets a stretch of the edge in proportion to its pins.
  set edge_start 1.0
  set edge_length [expr {$die_width - 2 * $edge_start}]
  set position $edge_start
  foreach {group patterns} $south_groups {
    set names [port_names $patterns]
    set stretch [expr {$edge_length * [llength $names] / [llength $south_names]}]
    set_io_pin_constraint -region bottom:$position-[expr {$position + $stretch}] -pin_names $names
    set position [expr {$position + $stretch}]
  }

  place_pins -hor_layers M4 -ver_layers $pin_layers \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    {*}[strap_exclusions M5 {top bottom}]
}
