# RECEIVE PORT BUFFER
# Placement leaves rx_clk on the receive root alone, because repairs pass
# clock nets by. The port gets its buffer here, just inside the north edge
# above its pin, ahead of the constraints, which find the root through it.
lassign [receive_root] receive_nets receive_root
if {[llength $receive_nets] == 1} {
  set pin_box [[$block findBTerm rx_clk] getBBox]
  set core_top [um [[$block getCoreArea] yMax]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net rx_clk -buffer_name rx_clk_port -net_name rx_clk_root \
    -location [list [um [$pin_box xCenter]] [expr {$core_top - 2 * $row_height}]]
  puts "cts: rx_clk buffered ahead of the receive root [$receive_root getName]"
}
read_constraints $sdc
set_wire_estimates
keep_port_structure
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set clocks_of_stage $functional_clocks

# TREES
# One call builds the core tree from clk_core and the receive tree from the
# output of the receive root. The skew bound keeps 30 ps of the 80 ps budget
# for routing and the other corners. LVT buffers keep the core insertion
# near 190 ps at SS.
set tree_skew 50
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
build_clock_trees $tree_skew BUFx24_ASAP7_75t_L $tree_buffers
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# SHIFT CLOCK INTO THE RECEIVE TREE
# In shift mode scan_clk enters the receive tree through the clk_core inputs
# of the receive root. The tree builder hangs these on a leaf of the core
# tree, which puts the receive registers some 230 ps behind the core
# registers in shift mode and costs hold buffers on every path between the
# trees. The inputs are moved to a buffer on the clk_core port net, so that
# the receive tree starts at the root in both modes.
lassign [receive_root] receive_nets receive_root
set core_net [$block findNet clk_core]
set tap_pins {}
foreach iterm [$receive_root getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [string match clknet_* [$net getName]]} {
    $iterm disconnect
    $iterm connect $core_net
    lappend tap_pins [$receive_root getName]/[[$iterm getMTerm] getName]
  }
}
if {[llength $tap_pins] == 0} {
  error "cts: no core tree pin found on the receive root [$receive_root getName]"
}
set port_box [[$block findBTerm clk_core] getBBox]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $tap_pins -buffer_name receive_tap \
  -net_name receive_tap -location [list [um [$port_box xCenter]] [expr {[um [$port_box yMax]] + 2}]]
puts "cts: [join $tap_pins { and }] moved to the clk_core root"

