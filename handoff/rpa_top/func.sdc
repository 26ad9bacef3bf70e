# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

foreach port {0 1 2 3} {
    create_clock -name rx${port}_clk -period 1280 [get_ports rx${port}_clk]
    set_clock_uncertainty -setup 40 [get_clocks rx${port}_clk]
    set_clock_uncertainty -hold 10 [get_clocks rx${port}_clk]
}

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the tree root multiplexers pass clk_core and pclk, and the
# reset synchronizers act. scan_clk has no clock in this mode.
set_case_analysis 0 [get_ports scan_mode]
# Clock gates follow their enables and no flop shifts.
set_case_analysis 0 [get_ports scan_en]
# While scan_mode is 0 the tree roots pass the functional clocks whatever
# scan_clk does, but their hazard-free terms still read it. Holding scan_clk at
# 0 keeps the timer from inferring clock gating checks against it.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# MAC receive, straight to the partitions
# The top has no receive registers of its own. With the partitions as timing
# views, once the tree is built, each budget counts from the partition's
# rx_clk pin, the reference that the partition's own constraints take for
# the hold of its MAC inputs, so the view asks nothing of the top at hold.
# Read flat, the receive registers are seen and their mean arrival serves.
foreach port {0 1 2 3} {
    set rx_clock [at_mean_arrival rx${port}_clk]
    set rx_pin [get_pins -quiet u_port${port}/rx_clk]
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$tree_built && [llength $rx_clock] == 2 && [llength $rx_pin] == 1} {
        set rx_clock [list -clock rx${port}_clk -reference_pin $rx_pin]
    }
    set mac_inputs [get_ports [list rx${port}_tdata* rx${port}_tkeep* rx${port}_tlast rx${port}_tvalid]]
    set_input_delay {*}$rx_clock -max 550 $mac_inputs
    set_input_delay {*}$rx_clock -min 0 $mac_inputs
    set_output_delay {*}$rx_clock -max 550 [get_ports rx${port}_tready]
    set_output_delay {*}$rx_clock -min 0 [get_ports rx${port}_tready]
}

# ALU links
set_input_delay {*}$core_clock -max 500 [get_ports alu*_credit]
set_input_delay {*}$core_clock -min 0 [get_ports alu*_credit]
set alu_outputs [get_ports {alu*_valid alu*_data* alu*_flow* alu*_offset* alu*_format* alu*_last alu*_error alu*_byte_count*}]
set_output_delay {*}$core_clock -max 500 $alu_outputs
set_output_delay {*}$core_clock -min 0 $alu_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# SCAN PORTS
# In functional mode scan_en is 0 by case analysis, so a scan input reaches
# only SI pins that no flop selects, and a scan output follows a flop that
# nothing outside samples. Each port takes the clock of its chain's tree and
# is bounded by its shift budget of 4.0 ns without a hold check. shift.sdc
# times these ports on scan_clk.
foreach port {0 1 2 3} {
    set first [expr {8 * $port}]
    foreach bit [list $first [expr {$first + 1}]] {
        set_input_delay 0 -clock rx${port}_clk [get_ports "scan_in\[$bit\]"]
        set_output_delay 0 -clock rx${port}_clk [get_ports "scan_out\[$bit\]"]
    }
    for {set bit [expr {$first + 2}]} {$bit < $first + 8} {incr bit} {
        set_input_delay 0 -clock clk_core [get_ports "scan_in\[$bit\]"]
        set_output_delay 0 -clock clk_core [get_ports "scan_out\[$bit\]"]
    }
}
set_input_delay 0 -clock pclk [get_ports {scan_in[32]}]
set_output_delay 0 -clock pclk [get_ports {scan_out[32]}]
for {set bit 33} {$bit < 40} {incr bit} {
    set_input_delay 0 -clock clk_core [get_ports "scan_in\[$bit\]"]
    set_output_delay 0 -clock clk_core [get_ports "scan_out\[$bit\]"]
}
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ASYNCHRONOUS INPUTS
# The input delays only give these ports a clock. Each path is bounded by a
# maximum delay, and hold is not checked because the receiving flop is the
# first stage of a synchronizer, here or inside a partition.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock pclk [get_ports presetn]
foreach port {0 1 2 3} {
    set_input_delay 0 -clock rx${port}_clk [get_ports rx${port}_rst_n]
}
set local_resets [get_ports {presetn rx*_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $local_resets
set_false_path -hold -from $local_resets
# rst_core_n enters at the southwest corner and runs to every partition. One
# core period bounds that route, and each partition's synchronizer takes the
# release on its own edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# APB TO CORE CROSSINGS
# The request and each port enable enter two-flop synchronizers in clk_core.
set apb_to_core_syncs [get_pins {u_apb_core.u_request_sync.stage1*/D u_cluster*.u_enable_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $apb_to_core_syncs
set_false_path -hold -to $apb_to_core_syncs

# The command bundle is held while the request is high, and the core side
# reads it only after the request has passed its synchronizer.
set command_bundle [get_cells u_apb_regs.command_*]
set_max_delay 1000 -ignore_clock_latency -from $command_bundle -to [get_clocks clk_core]
set_false_path -hold -from $command_bundle -to [get_clocks clk_core]

# CORE TO APB CROSSINGS
# The acknowledge and the status bits (ready, idle, interrupt flags) enter
# two-flop synchronizers in pclk.
set core_to_apb_syncs [get_pins {u_apb_regs.u_acknowledge_sync.stage1*/D u_apb_regs.u_status_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $core_to_apb_syncs
set_false_path -hold -to $core_to_apb_syncs

# The result is held while the acknowledge is high, and the APB side reads it
# only after the acknowledge has passed its synchronizer.
set result_bundle [get_cells {u_apb_core.result_*}]
set_max_delay 1000 -ignore_clock_latency -from $result_bundle -to [get_clocks pclk]
set_false_path -hold -from $result_bundle -to [get_clocks pclk]

# PARTITION INPUTS THAT CROSS CLOCKS
# Each partition synchronizes cfg_enable into clk_core and tbl_ready into its
# receive clock, and its reset inputs clear reset synchronizers. The bound is
# one core period from the driver to the partition's first synchronizer stage,
# because a partition's timing view counts its own share into these pins.
set partition_syncs [get_pins {u_port*/cfg_enable u_port*/tbl_ready u_port*/rst_core_n u_port*/rx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -to $partition_syncs
set_false_path -hold -to $partition_syncs

# cfg_opcode feeds each partition's opcode sample, which reaches the
# partition's copy only if cfg_opcode_load was high at the edge where the
# sample was taken. The register file lowers that level a pclk cycle before
# OPCODE changes, by a write or an APB reset, and raises it a pclk cycle
# after, so no load takes a changing bit. Two core periods bound the whole
# path of each to the partition's flops, of which each partition takes up to
# one, so the bits and the level arrive within 2 ns of each other, well
# inside that lead.
set opcode_pins [get_pins {u_port*/cfg_opcode[*] u_port*/cfg_opcode_load}]
set_max_delay 2000 -ignore_clock_latency -to $opcode_pins
set_false_path -hold -to $opcode_pins
