# FLOORPLAN
set core_size {94.392 94.500}      ;# frozen with the RTL, 54% used at the first synthesis
set core_margin 1.08                ;# four rows, room for the pins' wires
set tap_distance 25                 ;# cells stay within 30 um of a tap on both wells

# Ports by edge, found by query. The MAC side faces north, the cluster south.
set north_ports {rx_t* rx_clk rx_rst_n}
set south_centre_port clk_core
set pin_layers {M3 M5}
set pin_spacing_tracks 2
set pin_places rpa_port_pins.txt     ;# every pin as handed off in release 1.3

# South edge from west to east, in the order of the cluster's units below.
set south_groups {
  lookup    {lkp_*}
  response  {rsp_*}
  writeback {wb_*}
  control   {rst_core_n cfg_* tbl_ready sts_idle evt_* scan_*}
  word      {word_*}
}

# POWER
set supply_pin_layer M6
set rail_layers {M1 M2}
set strap_m5 {width 0.12 spacing 0.072 pitch 4.32 offset 4.32}
set strap_m6 {width 0.288 spacing 0.096 pitch 8.64 offset 4.32}

# SCAN
set scan_trees {rx_clk 2 clk_core 6}
set scan_first_bit 0

# BACK END
# Receive branches behind the root: the FIFO's row gates, and the capture
# register with the capture side's free registers on leaves of their own.
set receive_gate_loads {u_rx_fifo.g_entry*.u_row_gate.u_icg}
set capture_registers {u_rx_fifo.capture_value* u_rx_fifo.capture_valid* u_rx_fifo.dropping* u_rx_fifo.rx_tready*}
set receive_branch_master BUFx24_ASAP7_75t_L
set capture_root_master BUFx4f_ASAP7_75t_L
set capture_leaf_master BUFx12f_ASAP7_75t_L
set capture_leaves 8
set functional_clocks {clk_core rx_clk}
set routed_hold_margin {func 10 shift 10}  ;# ps; hold inside a block reads 4 to 6 ps worse in flat timing
set hold_steps {func shift setup}

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set unbuffered_ports {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* CKINV* DFFHQx4* *_SL}
set path_count 20

# HOLD
# Hold at the MAC inputs counts from the rx_clk pin, so every MAC bit is
# padded by about the receive tree's latency at FF (130 ps), and that delay
# returns at SS on paths with little setup slack. Hold passes take low-Vt
# delay cells alone, whose delay grows less from FF to SS than that of the
# regular-Vt ones and comes nearer the receive tree's own low-Vt buffers.
set hold_delay_cells {HB*xp67_ASAP7_75t_L}
set hold_barred_cells {*_ASAP7_75t_R}

# SPARES
# One island of each level's most used gates and drive strengths, two scan
# flops and a tie-high cell, about 2.0 um2 with its input tie.
set spare_pitch 15.7                 ;# six by six islands, 1.4% of the cell area
set spare_min_cells 20
set spare_mix {
  INVx1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx3_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
  TIEHIx1_ASAP7_75t_R 1
}
