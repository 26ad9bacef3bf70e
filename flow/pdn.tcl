# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

if {$level eq "rpa_port"} {
  # PARTITION GRID
  # The M6 straps are the partition's supply pins, which the top's M7 straps
  # cross and feed.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
  }
  strap core M5 $strap_m5
  strap core M6 $strap_m6
  add_pdn_connect -grid core -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
  add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] M5]
  add_pdn_connect -grid core -layers {M5 M6}
}

if {$level eq "rpa_top"} {
  # TOP GRID
  # M5 and M6 straps serve the top's cells, M7 straps cross every partition
  # and feed its M6 pins, and M8 and M9 form the mesh under the bumps.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
  }
  strap core M5 $strap_m5
  strap core M6 $strap_m6
  strap core M7 $strap_m7
  strap core M8 $strap_m8
  strap core M9 $strap_m9
  add_pdn_connect -grid core -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
  add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] M5]
  add_pdn_connect -grid core -layers {M5 M6}
  # Default via arrays between M6 and M7 and between M8 and M9 break the
  # kit's cut spacing, so the cuts are spread.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # SRAM GRID
  # M5 straps across the SRAMs' M4 supply stripes, joined to the top's M6.
  define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  strap sram M5 $sram_strap_m5
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

  # PARTITION GRID
  define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

  # The kit gives M8 and M9 no resistance, which stops the grid's drop
  # analysis. These are the values of its extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}

pdngen
