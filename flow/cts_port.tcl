# RECEIVE PORT BUFFER
# Placement leaves rx_clk on the receive root alone, because repairs pass
# clock nets by. The port gets its buffer here, just inside the north edge
# above its pin, ahead of the constraints, which find the root through it.
lassign [receive_root] receive_nets receive_root
if {[llength $receive_nets] == 1} {
  set pin_box [[$block findBTerm rx_clk] getBBox]
  set core_top [um [[$block getCoreArea] yMax]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net rx_clk -buffer_name rx_clk_port -net_name rx_clk_root \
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

# CORE ROOT AT THE PIN
# The tree builder places the root among its loads. In run 42 that was 40 um
# from clk_core's pin, and the pin's wire, driven from outside, took 10 ps
# more than with the root beside the pin. The root moves just inside the
# south edge above the pin, and legalization finds it a site.
set core_root [$block findInst clkbuf_0_clk_core]
set pin_box [[$block findBTerm clk_core] getBBox]
set root_y [expr {[[$block getCoreArea] yMin] + round(2 * $row_height * [$block getDbUnitsPerMicron])}]
$core_root setLocation [$pin_box xCenter] $root_y
detailed_placement
puts "cts: clk_core root [$core_root getName] moved beside its pin, to [$core_root getLocation]"

# RECEIVE BRANCHES
# The tree builder balances the whole receive side to the FIFO rows, whose
# gates it hangs on a leaf 40 ps behind the root at FF, and the capture
# register with them. The MAC inputs are padded for every picosecond of it.
# Two branches replace that. The root multiplexer drives one BUFx24 alone,
# which keeps its load light, and that drives the FIFO's row gates, the rest
# of the receive tree and the capture register's driver, which feeds a leaf
# buffer for each stretch of the north edge. The capture side's free
# registers share the leaves. The capture register then leads the rows by
# about 15 ps at FF. Sign-off holds port registers within 5% of the period
# of the clock's mean arrival, and with the register further ahead its
# links to the rows took as many delay cells as its inputs saved.
set db [ord::get_db]
lassign [receive_root] receive_nets receive_root
set root_net [[$receive_root getFirstOutput] getNet]

# A driver's output net takes its name with _clock, because a netlist may
# not give a cell and a wire one name.
proc branch_driver {name master input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc hang {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set gates_driver [branch_driver receive_gates $receive_branch_master $root_net]
set rest_driver [branch_driver receive_rest $receive_branch_master [[$gates_driver findITerm Y] getNet]]
set capture_driver [branch_driver capture_root $capture_root_master [[$gates_driver findITerm Y] getNet]]
set left_nets {}
set gate_loads {}
set capture_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $capture_registers {
    if {[string match $pattern $name]} {
      lappend capture_flops $inst
      break
    }
  }
  if {[string match $receive_gate_loads $name]} {
    lappend gate_loads $inst
    lappend left_nets [hang [$inst findITerm CLK] [[$gates_driver findITerm Y] getNet]]
  }
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni [list $gates_driver $rest_driver $capture_driver]} {
    hang $iterm [[$rest_driver findITerm Y] getNet]
  }
}

# Capture leaves, each over a stretch of the register ordered along x
set capture_flops [lsort -command {apply {{a b} {expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}}}} $capture_flops]
set per_leaf [expr {int(ceil([llength $capture_flops] / double($capture_leaves)))}]
set leaves {}
for {set leaf 0} {$leaf < $capture_leaves} {incr leaf} {
  set group [lrange $capture_flops [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
  if {[llength $group] == 0} {
    break
  }
  set buffer [branch_driver capture_leaf_$leaf $capture_leaf_master [[$capture_driver findITerm Y] getNet]]
  foreach inst $group {
    lappend left_nets [hang [$inst findITerm CLK] [[$buffer findITerm Y] getNet]]
  }
  lassign [centre_of $group] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend leaves $buffer
}
lassign [centre_of $leaves] x y
$capture_driver setLocation $x $y
$capture_driver setPlacementStatus PLACED

# The tree builder's buffers that fed the moved pins alone go.
set pruned 0
foreach net [lsort -unique $left_nets] {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr pruned
    set net $input
  }
}

# The FIFO's drivers go among its gates, where the tree builder has put them
# beside the rows that they clock, and the root multiplexer halfway to the
# capture register's driver.
lassign [centre_of $gate_loads] x y
foreach inst [list $gates_driver $rest_driver] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
lassign [centre_of [list $gates_driver $capture_driver]] x y
$receive_root setLocation $x $y
$receive_root setPlacementStatus PLACED
puts [format "cts: receive branches: %d row gates, %d capture side registers on %d leaves, %d buffers left without loads removed" \
  [llength $gate_loads] [llength $capture_flops] [llength $leaves] $pruned]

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

