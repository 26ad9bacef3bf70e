# CLOCKS
# In shift mode the top drives scan_clk into the clk_core pin, and the
# partition's own multiplexer hands it to the receive tree as well.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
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
# While scan_mode is 1 the receive tree root passes clk_core whatever rx_clk
# does, but its hazard-free term still reads rx_clk. Holding rx_clk at 0 keeps
# the timer from inferring a clock gating check against it at the root.
set_case_analysis 0 [get_ports rx_clk]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
# The functional budgets are kept on scan_clk, so that hold across the
# boundary is repaired against the same windows as in functional mode.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Scan chains and their enable, at the specification's 5.0 ns
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_clock -max 5000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# MAC receive
set mac_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tvalid}]
set_input_delay {*}$scan_clock -max 600 $mac_inputs
set_input_delay {*}$scan_clock -min 0 $mac_inputs
set_output_delay {*}$scan_clock -max 600 [get_ports rx_tready]
set_output_delay {*}$scan_clock -min 0 [get_ports rx_tready]

# Core interfaces, including the inputs that cross clocks in functional mode
set core_inputs [get_ports {rsp_* word_credit cfg_enable tbl_ready rst_core_n rx_rst_n}]
set_input_delay {*}$scan_clock -max 600 $core_inputs
set_input_delay {*}$scan_clock -min 0 $core_inputs

# cfg_opcode and cfg_opcode_load come from the top's APB register file, whose
# tree runs about 135 ps at FF ahead of the partition's clk_core pin in shift
# mode, and the capture cycles of a test sample them. The partition pads
# these inputs for that lead, which the top cannot see through the functional
# timing views.
set opcode_inputs [get_ports cfg_opcode*]
set_input_delay {*}$scan_clock -max 600 $opcode_inputs
set_input_delay {*}$scan_clock -min -150 $opcode_inputs
set core_outputs [get_ports {lkp_* wb_* word_valid word_data* word_flow* word_offset* word_format* word_last word_error word_byte_count* sts_idle evt_*}]
set_output_delay {*}$scan_clock -max 600 $core_outputs
set_output_delay {*}$scan_clock -min 0 $core_outputs
