# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name rx_clk -period 1280 [get_ports rx_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the receive tree root passes rx_clk and the reset
# synchronizers act.
set_case_analysis 0 [get_ports scan_mode]
# Clock gates follow their enables and no flop shifts.
set_case_analysis 0 [get_ports scan_en]

# The receive tree root is found from the rx_clk port through the port's
# buffers, because the layout buffers every port.
set rx_root_net [get_nets rx_clk]
set rx_root_cells [get_cells -of_objects [get_pins -of_objects $rx_root_net -filter "direction == input"]]
while {[llength $rx_root_cells] == 1 && [string match BUF* [get_property $rx_root_cells ref_name]]} {
    set rx_root_net [get_nets -of_objects [get_pins -of_objects $rx_root_cells -filter "direction == output"]]
    set rx_root_cells [get_cells -of_objects [get_pins -of_objects $rx_root_net -filter "direction == input"]]
}
set rx_root_others {}
foreach pin [get_pins -of_objects $rx_root_cells -filter "direction == input"] {
    if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $rx_root_net]} {
        lappend rx_root_others $pin
    }
}
# The root is a hazard-free multiplexer whose cell also reads clk_core, for
# the term that holds the output while both clocks agree, so case analysis
# alone leaves clk_core on the receive tree. Every arc into the root but
# those from rx_clk is disabled.
set_disable_timing $rx_root_others
set rx_root [get_pins -of_objects $rx_root_cells -filter "direction == output"]
# Synthesis reads this file before the root is a cell of the kit and times
# clk_core through it, so there clk_core is stopped at the pins that the root
# drives. The tree builder takes a pin where a clock stops for a leaf of
# every tree, so in the layout clk_core is stopped at the root's other inputs.
if {[string match *_ASAP7_* [get_property [lindex $rx_root_cells 0] ref_name]]} {
    set rx_clock_stops $rx_root_others
} else {
    set rx_clock_stops [get_pins -of_objects [get_nets -of_objects $rx_root] -filter "direction == input"]
}
# clk_core stops short of the receive tree.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] $rx_clock_stops

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
# Both sides of the boundary are registered. Budgets count from the mean
# clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set rx_clock [at_mean_arrival rx_clk]

# MAC receive
# The MAC inputs count from the rx_clk pin itself, so that the partition's
# timing view asks nothing of the top at hold: a top that gives its data no
# earlier than the clock at the pin meets the partition's hold, at every
# corner, and the padding that this takes is the partition's own, once for
# each bit at its input. Counted from the receive registers' mean arrival,
# the view's hold arcs carried the receive tree behind the pin (127.6 ps at
# FF), which the top had to pad for. Setup still counts from the registers'
# mean arrival at the slow corner, where it binds: the -max adds that mean to
# the 650 ps that lie outside the partition, of which the top's port buffer
# and wire to the partition pin take up to 100 ps behind the 550 ps that the
# top gives the MAC. The flow loads several corners
# in one session and names the slow one in sdc_slow_corner; sign-off reads
# one corner a session. Before the tree the mean is 0.
set mac_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tvalid}]
if {[info exists ::sdc_slow_corner]} {
    set rx_mean [mean_clock_arrival rx_clk $::sdc_slow_corner]
} else {
    set rx_mean [mean_clock_arrival rx_clk]
}
set_input_delay -clock rx_clk -max [expr {650 + $rx_mean}] $mac_inputs
set_input_delay -clock rx_clk -min 0 $mac_inputs
set_output_delay {*}$rx_clock -max 600 [get_ports rx_tready]
set_output_delay {*}$rx_clock -min 0 [get_ports rx_tready]

# Lookup, response, write-back, words and events. The partition keeps 400 ps
# of each boundary path, so 600 ps lie outside it.
set core_inputs [get_ports {rsp_* word_credit}]
set_input_delay {*}$core_clock -max 600 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {lkp_* wb_* word_valid word_data* word_flow* word_offset* word_format* word_last word_error word_byte_count* sts_idle evt_*}]
set_output_delay {*}$core_clock -max 600 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# SCAN PORTS
# In functional mode scan_en is 0 by case analysis, so a scan input reaches
# only SI pins that no flop selects, and a scan output follows a flop that
# nothing outside samples. Each port takes the clock of its chain's tree
# (chains 0 and 1 are on the receive tree) and is bounded by its shift budget
# of 5.0 ns without a hold check. shift.sdc times these ports on scan_clk.
set rx_scan_in [get_ports {scan_in[0] scan_in[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set rx_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay 0 -clock rx_clk $rx_scan_in
set_input_delay 0 -clock clk_core $core_scan_in
set_output_delay 0 -clock rx_clk $rx_scan_out
set_output_delay 0 -clock clk_core $core_scan_out
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ASYNCHRONOUS INPUTS
# The input delays only give these ports a clock. Each path is bounded by a
# maximum delay, and hold is not checked because the receiving flop is the
# first stage of a synchronizer.

# Resets reach only the clears of reset synchronizers.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_core_n rx_rst_n}]
set_false_path -hold -from [get_ports {rst_core_n rx_rst_n}]

# cfg_enable comes from the APB clock and is synchronized into clk_core.
# tbl_ready comes from clk_core of the top and is synchronized into rx_clk.
set_input_delay 0 -clock clk_core [get_ports cfg_enable]
set_input_delay 0 -clock rx_clk [get_ports tbl_ready]
set_max_delay 500 -ignore_clock_latency -from [get_ports {cfg_enable tbl_ready}]
set_false_path -hold -from [get_ports {cfg_enable tbl_ready}]

# cfg_opcode_load comes from the APB register file and is synchronized into
# clk_core. cfg_opcode feeds only the port's opcode sample, taken at every
# edge alongside the synchronizer's first stage, and a sample reaches the copy
# two edges later only if the level was high at the edge where it was taken.
# The top lowers the level a pclk cycle before OPCODE changes and raises it a
# pclk cycle after, so no sample that reaches the copy holds a changing bit,
# however long clk_core pauses. The bound keeps the skew between the bits and
# the level far inside that 10 ns lead.
set opcode_inputs [get_ports {cfg_opcode[*] cfg_opcode_load}]
set_input_delay 0 -clock clk_core $opcode_inputs
set_max_delay 1000 -ignore_clock_latency -from $opcode_inputs
set_false_path -hold -from $opcode_inputs

# RECEIVE FIFO CROSSINGS
# Gray pointers enter two-flop synchronizers. The bound of one core period
# keeps the bits of a pointer within one step of each other.
set pointer_syncs [get_pins {u_rx_fifo.u_write_pointer_sync.stage1*/D u_rx_fifo.u_read_pointer_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $pointer_syncs
set_false_path -hold -to $pointer_syncs

# Entries are written on rx_clk and read on clk_core only after the write
# pointer has passed its synchronizer, at least two core cycles later. One core
# period bounds the read path.
set fifo_entries [get_cells u_rx_fifo.g_entry*.row_value*]
set_max_delay 1000 -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_core]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]
