source [file join [file dirname [file normalize [info script]]] ../../flow/setup.tcl]
source [file join [file dirname [file normalize [info script]]] eco_nets.tcl]

# SCRATCH COPY
# The patched layout with the ties pruned. Every net but the touched ones is
# set special and keeps only its wiring near the change, so that the router
# draws the touched nets alone and on the change's layers.
read_def $::env(ECO_PRUNED_DEF)
set block [ord::get_db_block]
set touched {}
set file [open $results/eco_r02_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_r02: no net $name in the patched layout"
  }
  lappend touched $net
}
close $file
set names {}
foreach net $touched {
  lappend names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set windows {}
foreach net $touched {
  set box [net_pin_box $net]
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
set held [hold_wiring $block $touched $windows]
puts "eco_r02: $held shapes of other nets held in [llength $windows] windows"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && $net ni $touched && ![$net isSpecial]} {
    $net setSpecial
  }
}

# ROUTE
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_r02_route_drc.rpt \
  -verbose 1
set markers [touched_markers $reports/eco_r02_route_drc.rpt $names]
puts "eco_r02: $markers router markers on the touched nets"
set outside [wiring_outside $touched $windows]
if {$outside > 0} {
  error "eco_r02: $outside wire shapes outside the windows"
}
write_def $results/eco_routed.def
