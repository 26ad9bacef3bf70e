source [file join [file dirname [file normalize [info script]]] ../../flow/setup.tcl]
source [file join [file dirname [file normalize [info script]]] eco_nets.tcl]

# DESIGN
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set ports {0 1 2 3}
set revision $::env(REVISION)
set eco_top_level [top_level_of [lindex [split $::env(ECO_LAYERS) -] 1]]
set listing [open $reports/eco_r02.txt w]

# SPARES
# Islands by number, with each free cell's name by kind. A spare is free while
# every input sits on its island's tie net.
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> island kind index]} {
    continue
  }
  if {$kind eq "tielox1"} {
    continue
  }
  set tie_net [$block findNet spare_${island}_tie]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne $tie_net} {
      set free 0
    }
  }
  if {$free} {
    dict lappend islands $island $kind [$inst getName]
  }
}

puts "eco_r02: [dict size $islands] spare islands"

proc free_spare {island kind} {
  global islands
  set cells [dict get $islands $island]
  foreach {cell_kind name} $cells {
    if {$cell_kind eq $kind} {
      return $name
    }
  }
  return ""
}

proc take_spare {island name} {
  global islands
  set left {}
  foreach {kind cell} [dict get $islands $island] {
    if {$cell ne $name} {
      lappend left $kind $cell
    }
  }
  dict set islands $island $left
}

# Spares that a trial left without room for their wires are passed over.
foreach name $::env(ECO_PASS_OVER) {
  regexp {^spare_(\d+)_} $name -> island
  take_spare $island $name
  puts "eco_r02: $name passed over"
}

# The island nearest a cell that still has a free spare of one of the kinds,
# as {island cell distance}.
proc nearest_island {inst kinds} {
  global block islands
  set best {}
  set best_distance 1e12
  dict for {island cells} $islands {
    foreach kind $kinds {
      set name [free_spare $island $kind]
      if {$name eq ""} {
        continue
      }
      set distance [inst_distance $inst [$block findInst $name]]
      if {$distance < $best_distance} {
        set best [list $island $name]
        set best_distance $distance
      }
      break
    }
  }
  if {$best eq {}} {
    error "eco_r02: no island has a free [join $kinds { or }]"
  }
  return [concat $best $best_distance]
}

# Spare buffers from one spare towards another, each within hop um of the
# last and each nearer the end, until the end is within reach.
proc repeaters {from to hop} {
  global block islands
  set chain {}
  set current $from
  while {[inst_distance $current $to] > $hop} {
    set best ""
    set best_left [inst_distance $current $to]
    dict for {island cells} $islands {
      foreach kind {bufx3 bufx2} {
        set name [free_spare $island $kind]
        if {$name eq ""} {
          continue
        }
        set spare [$block findInst $name]
        set left [inst_distance $spare $to]
        if {[inst_distance $current $spare] <= $hop && $left < $best_left} {
          set best $spare
          set best_left $left
        }
        break
      }
    }
    if {$best eq ""} {
      error "eco_r02: no spare buffer within $hop um of [$current getName] on the way to [$to getName]"
    }
    regexp {^spare_(\d+)_} [$best getName] -> island
    take_spare $island [$best getName]
    lappend chain $best
    set current $best
  }
  return $chain
}

# Takes a spare gate off its island's tie, and notes each input's box, where
# the tie's wiring must let go of it.
set untied {}
set untied_inputs 0
proc untie {inst} {
  global untied untied_inputs
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      incr untied_inputs
      foreach shape [pin_shapes $iterm] {
        lappend untied [concat [list [$net getName]] $shape]
      }
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

# LENGTH-ERROR FLAGS
# flag = reset & ((flag & !clear) | length_error) becomes
# flag = reset & ((flag & !clear) | length_error | drop_short). The old next
# state and reset & drop_short meet in a spare AO22 beside the flag register.
# The flags sit together at the register file, far from the clusters, so a
# spare inverter beside the event register turns its QN into drop_short and
# spare buffers carry it over, one every hop at most. Every copy of the reset
# near the flags is wired on M4 or higher, so the reset is taken from the
# nearest copy on the low layers, at its cell nearest the AO22, and carried
# over by spare buffers in the same way.
set hop $::env(ECO_HOP_UM)
set touched {}
# The port with the longest way from its event register to its flag takes
# its spares first, since its path has the least time to spare.
set order {}
foreach port $ports {
  set flag [unique_inst $block "u_cluster${port}.u_event_counters.flag_length_error*"]
  set event [unique_inst $block "u_cluster${port}.u_event_counters.event_seen\\\[6\\\]*"]
  lappend order [list $port $flag $event [inst_distance $flag $event]]
}
puts $listing [format "%-5s %-50s %8s %-12s %-12s %-12s %s" port register way_um next_state reset event spares]
foreach entry [lsort -real -decreasing -index 3 $order] {
  lassign $entry port flag event way
  set d_pin [$flag findITerm D]
  set next_state [$d_pin getNet]
  set driver [net_driver $next_state]

  # The next state's gate is reset & (...): the net on both A1 and B1.
  set driver_master [[$driver getInst] getMaster]
  set a1 [[[$driver getInst] findITerm A1] getNet]
  set b1 [[[$driver getInst] findITerm B1] getNet]
  if {![string match AO32* [$driver_master getName]] || $a1 ne $b1} {
    error "eco_r02: port $port, the next state of [$flag getName] is not reset & (...) ([$driver_master getName])"
  }

  lassign [nearest_island $flag ao22x1] island name
  take_spare $island $name
  set gate [$block findInst $name]
  lassign [nearest_island $event {invx2 invx1}] island name
  take_spare $island $name
  set inverter [$block findInst $name]
  set chain [repeaters $inverter $gate $hop]

  # Tap nets: the copy of each signal whose wiring stays on the low layers,
  # nearest the spares.
  lassign [tap_point $a1 $gate] reset reset_cell
  lassign [nearest_island $reset_cell {bufx3 bufx2}] island name
  take_spare $island $name
  set reset_buffer [$block findInst $name]
  set reset_chain [concat [list $reset_buffer] [repeaters $reset_buffer $gate $hop]]
  set drop_short_n [tap_net [[$event findITerm QN] getNet] $inverter]

  foreach spare [concat [list $inverter $gate] $chain $reset_chain] {
    untie $spare
  }
  foreach net [list $next_state $reset $drop_short_n] {
    $net setDoNotTouch 0
  }
  [$inverter findITerm A] connect $drop_short_n
  set stage 0
  set net [odb::dbNet_create $block eco_r02_drop_short_${port}_$stage]
  [$inverter findITerm Y] connect $net
  lappend touched $net
  foreach buffer $chain {
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block eco_r02_drop_short_${port}_[incr stage]]
    [$buffer findITerm Y] connect $net
    lappend touched $net
  }
  set new_state [odb::dbNet_create $block eco_r02_length_error_next_$port]
  set reset_copy $reset
  set stage 0
  foreach buffer $reset_chain {
    [$buffer findITerm A] connect $reset_copy
    set reset_copy [odb::dbNet_create $block eco_r02_reset_${port}_[incr stage]]
    [$buffer findITerm Y] connect $reset_copy
    lappend touched $reset_copy
  }
  [$gate findITerm A1] connect $net
  [$gate findITerm A2] connect $reset_copy
  [$gate findITerm B1] connect $next_state
  [$gate findITerm B2] connect $next_state
  [$gate findITerm Y] connect $new_state
  $d_pin disconnect
  $d_pin connect $new_state

  lappend touched $next_state $new_state $drop_short_n $reset
  set names {}
  foreach spare [concat [list $inverter] $chain [list $gate] $reset_chain] {
    lappend names [$spare getName]
  }
  puts $listing [format "%-5s %-50s %8.1f %-12s %-12s %-12s %s" $port [$flag getName] $way [$next_state getName] [$reset getName] \
    [$drop_short_n getName] [join $names { }]]
}

# REVISION FIELD
# A bit is flipped by handing its net from one tie cell to the other, beside
# it.
puts $listing "\nbit old new net"
for {set bit 0} {$bit < 8} {incr bit} {
  set high [[unique_inst $block "u_apb_regs.u_revision.gen_bit\\\[$bit\\\].u_high"] findITerm H]
  set low [[unique_inst $block "u_apb_regs.u_revision.gen_bit\\\[$bit\\\].u_low"] findITerm L]
  set high_loads [expr {[llength [[$high getNet] getITerms]] - 1}]
  set low_loads [expr {[llength [[$low getNet] getITerms]] - 1}]
  if {($high_loads > 0) == ($low_loads > 0)} {
    error "eco_r02: revision bit $bit has loads on both or neither tie"
  }
  set old [expr {$high_loads > 0}]
  set new [expr {($revision >> $bit) & 1}]
  if {$old == $new} {
    continue
  }
  set old_pin [expr {$old ? $high : $low}]
  set new_pin [expr {$old ? $low : $high}]
  set loaded [$old_pin getNet]
  set unloaded [$new_pin getNet]
  foreach net [list $loaded $unloaded] {
    $net setDoNotTouch 0
  }
  [$old_pin getInst] setDoNotTouch 0
  [$new_pin getInst] setDoNotTouch 0
  $old_pin disconnect
  $new_pin disconnect
  $new_pin connect $loaded
  $old_pin connect $unloaded
  lappend touched $loaded $unloaded
  puts $listing "$bit $old $new [$loaded getName]"
}
close $listing

# SPARES LEFT
# Each island's free cells after the change, for the next revision.
set file [open $reports/spares_r02.txt w]
puts $file [format "%-6s %8s %8s  %s" island x_um y_um free]
foreach island [lsort -integer [dict keys $islands]] {
  lassign [inst_centre [$block findInst spare_${island}_tielox1_0]] x y
  set kinds {}
  foreach {kind name} [dict get $islands $island] {
    lappend kinds $kind
  }
  foreach name $::env(ECO_PASS_OVER) {
    if {[regexp "^spare_${island}_(\[a-z0-9\]+)_\\d+\$" $name -> kind]} {
      lappend kinds $kind
    }
  }
  puts $file [format "%-6s %8.1f %8.1f  %s" $island [um $x] [um $y] [join [lsort $kinds] { }]]
}
close $file

# OUTPUT
# The touched nets are routed afresh in a scratch session. The islands' tie
# nets keep their wiring, less the branches to the untied inputs.
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  $net setDoNotTouch 0
  lappend names [$net getName]
}
set file [open $results/eco_r02_nets.txt w]
puts $file [join $names \n]
close $file
set file [open $results/eco_r02_untied.txt w]
set tie_nets {}
foreach pin $untied {
  puts $file "cut [join $pin { }]"
  lappend tie_nets [lindex $pin 0]
}
foreach name [lsort -unique $tie_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    foreach shape [pin_shapes $iterm] {
      puts $file "keep $name [join $shape { }]"
    }
  }
}
close $file
puts "eco_r02: [llength $touched] nets to route, $untied_inputs spare inputs untied"
write_db $results/eco_patched.odb
write_def $results/eco_patched.def
