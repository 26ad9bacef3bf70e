# CLOCKS
# In shift mode the root multiplexers hand scan_clk to the core and APB trees,
# and each partition hands it on to its receive tree.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In shift mode every tree runs on scan_clk and the reset synchronizers are
# held inactive. scan_en stays free, so that both shift and capture paths get
# hold repair.
set_case_analysis 1 [get_ports scan_mode]
# While scan_mode is 1 the tree roots pass scan_clk whatever the functional
# clocks do, but their hazard-free terms still read them. Holding them at 0
# keeps the timer from inferring clock gating checks against them.
set_case_analysis 0 [get_ports {clk_core pclk rx*_clk}]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
# The functional budgets are kept on scan_clk, so that hold at the ports is
# repaired against the same windows as in functional mode.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Scan chains and their enable, at the specification's 4.0 ns
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_clock -max 4000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# MAC receive and the receive resets
set mac_inputs [get_ports {rx*_tdata* rx*_tkeep* rx*_tlast rx*_tvalid rx*_rst_n}]
set_input_delay {*}$scan_clock -max 550 $mac_inputs
set_input_delay {*}$scan_clock -min 0 $mac_inputs
set_output_delay {*}$scan_clock -max 550 [get_ports rx*_tready]
set_output_delay {*}$scan_clock -min 0 [get_ports rx*_tready]

# ALU links and the core reset
set core_inputs [get_ports {alu*_credit rst_core_n}]
set_input_delay {*}$scan_clock -max 500 $core_inputs
set_input_delay {*}$scan_clock -min 0 $core_inputs
set alu_outputs [get_ports {alu*_valid alu*_data* alu*_flow* alu*_offset* alu*_format* alu*_last alu*_error alu*_byte_count*}]
set_output_delay {*}$scan_clock -max 500 $alu_outputs
set_output_delay {*}$scan_clock -min 0 $alu_outputs

# APB and its reset
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* presetn}]
set_input_delay {*}$scan_clock -max 4500 $apb_inputs
set_input_delay {*}$scan_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$scan_clock -max 4500 $apb_outputs
set_output_delay {*}$scan_clock -min 0 $apb_outputs

