# FLOORPLAN
set core_margin 1.08
set tap_distance 25
set partition_master rpa_port
set macro_halo 1.5
set row_min_width 10.0              ;# drops row slivers between partitions
set channel_min 3.0                 ;# halos on both sides, no rows between
set channel_max 12.0
set north_margin 6.0                ;# MAC input buffers above the partitions
set band_height 25.0                ;# the port clusters under the partitions
set east_column 25.0                ;# link output registers
set edge_pattern {u_edge%d.*}       ;# a port's link output registers
set west_margin 20.0                ;# clock entry, muxes and APB register file

# SRAMs under each partition, west to east, found by master and cluster
# name. Pins are on the left edge in R0, so MY turns them east.
set sram_channel 15.0               ;# logic and hold buffers facing the pins
set sram_plan {
  fakeram7_256x34 {u_flow_table} MY
  fakeram_256x128 {u_sram_low} MY
  fakeram_256x128 {u_sram_high} R0
}

# Pins by edge. MAC pins stand above the partition pins they feed.
set mac_ports {rx*}
set east_ports {alu}                ;# alu0_* northmost, one stretch a port
set west_ports {apb_* scan_* rst_core_n presetn}
set side_pin_layers {M4 M6}
set clock_ports {clk_core pclk scan_clk}
set pin_spacing_tracks 2
set pin_places rpa_top_pins.txt     ;# east and west pins as handed off in release 1.0

# POWER
set supply_pin_layer M9
set rail_layers {M1 M2}
set strap_m5 {width 0.12 spacing 0.072 pitch 8.64}
set partition_m5_phase 5.40         ;# first M5 strap of the partition from its corner
set strap_m6 {width 0.288 spacing 0.096 pitch 8.64 offset 2.16}
set strap_m7 {width 0.544 spacing 0.192 pitch 10.8 offset 2.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 3.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 3.0}
set sram_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}

# SCAN
set scan_trees {pclk 1 clk_core 7}
set scan_first_bit 32

# CLOCK TREES
set port_buffer_cell BUFx4f_ASAP7_75t_L
set root_cell OA222x2_ASAP7_75t_L        ;# the core root multiplexer
set trunk_cell BUFx24_ASAP7_75t_L
set trunk_spacing 160.0             ;# most wire between two trunk buffers
set cluster_cell BUFx12f_ASAP7_75t_L
set sram_gate_cell ICGx4_ASAP7_75t_L
set register_gate_cell ICGx2_ASAP7_75t_L
set trunk_layers M6-M7
set trunk_wire_spacing 0.12         ;# um, to the trunk's neighbours on M6 and M7
set tree_skew 50
set tree_sink_slew 50                ;# ps at SS, for sign-off's 60 ps at TT after routing
set tree_root_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx12f_ASAP7_75t_L
set delay_stages_max 12
set cluster_tolerance 15.0          ;# ps a cluster's tree may come out late
set sram_lead 18.0                  ;# ps, near the middle of the 0 to 40 ps that the SRAM clock may lead
set sram_trials 10
set gate_tolerance 10.0             ;# ps off the target before a gate is moved
set gate_wire_cost 0.1              ;# ps a micron of wire to a gate's new net
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# BACK END
set functional_clocks {clk_core pclk}
set routed_hold_margin {func 10 shift 15}  ;# ps; sign-off reads hold at most 6.3 ps worse than the flow (run 29)
set output_hold_margin 15              ;# ps more at the outputs in shift mode, which flat timing reads about 25 ps worse
set hold_steps {sram func shift outputs setup}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set unbuffered_ports {alu*}         ;# the link output registers drive these pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* CKINV* DFFHQx4* *_SL}
set path_count 20

# SPARES
# One island of each level's most used gates and drive strengths, two scan
# flops and a tie-high cell, about 2.0 um2 with its input tie.
set spare_pitch 30.0
set spares_on_legal_rows 1
set spare_min_cells 20
set spare_mix {
  INVx1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx3_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  OA211x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
  TIEHIx1_ASAP7_75t_R 1
}

# REVISION
set revision_ties {u_apb_regs.u_revision.gen_bit\[BIT\].u_}
