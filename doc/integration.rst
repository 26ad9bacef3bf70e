Dennisonite-RPA integration notes
=================================

The block is delivered as one hard macro, ``rpa_top``, with a die of 454.788
by 213.840 um (core 452.628 by 211.680 um), frozen at RTL freeze. It contains four
placements of the hardened partition ``rpa_port`` and twelve SRAMs. It has one
supply pair, VDD and VSS, and no power domains. Its ports and their behaviour
are given in *Dennisonite-RPA interface*.

These notes describe release 1.8. Both levels are run 43, laid out anew from
the RTL of commit 5f0991d. It mends a fault of release 1.7, in which an
OPCODE write that ended inside a pause of ``clk_core``, followed in the same
pause by the CTRL write that enabled the port, left the port comparing the
old opcode (*The opcode copy at a core reset and the MF flag*, section The
first load after a pause). Each partition now samples OPCODE at every
``clk_core`` edge, and its copy takes a sample two edges later only if
``cfg_opcode_load`` was high at the edge of that sample, as section Port
enable and table writes gives. The partition keeps ``cfg_opcode_load`` and
the MF mend of release 1.6, its clock gates on the datapath banks and its
capture register for the MAC inputs (*Partition: capture register for the
MAC inputs*), the parser's mends of release 1.5 (*Parser faults of release
1.4*), and the outline and every pin box of release 1.6. The LEF abstracts
of both levels are release 1.6's files. The top is release 1.3's trunk laid
out on run 43's partition views, and is revision 0x03 of the block. The
layout scripts are release 1.7's. The constraints differ from release
1.7's only in the partition's comment on ``cfg_opcode``, and the
partition's Liberty views are new. Each figure names its run or file.
Figures that sign-off measures (slack, clock arrival, IR drop and power)
name the sign-off that gave them.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their final layouts
into ``build/handoff/``, with a README for the integrator, the hold report
and a manifest of SHA-256 sums. The LEF, Liberty and constraint files and
the manifest are also kept in the repository under ``handoff/``.
``make handoff-commit`` renews those copies from the build, and
``make handoff-check`` fails when one of them differs from the view just
built. Sign-off compares the same copies in its rebuilt check. The other
views are given in the repository by their SHA-256 in the manifest only.

.. list-table::
   :header-rows: 1

   * - view
     - ``rpa_port``
     - ``rpa_top``
     - in the repository
     - notes
   * - GDS
     - yes
     - yes
     - SHA-256
     - the top's GDS holds the partition's layout in each of its four
       places, and the SRAMs as empty cells because the kit has no layout
       for them
   * - LEF abstract
     - yes
     - yes
     - copy
     - pins, supply pins, and every routed layer closed over the outline
   * - Liberty timing model
     - SS, TT and FF
     -
     - copy
     - functional mode, at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C,
       each corner written in a session of its own
   * - clock latency
     - SS, TT and FF
     -
     - SHA-256
     - mean register arrival behind ``clk_core`` and ``rx_clk``, which the
       top's constraints add when the partitions are timed by their Liberty
       views
   * - netlist
     - yes
     - yes
     - SHA-256
     - routed, with the scan chains stitched
   * - SPEF
     - SS, TT and FF
     - yes
     - SHA-256
     - from the routed layout, with the kit's one set of extraction rules.
       The top's file is extracted by OpenRCX from its final DEF, as
       sign-off extracts it, and the partition's by the router
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
     - copy
     - one file per mode and level, and the common file that both source
   * - hold report
     - yes
     - yes
     - as a document
     - hold-buffer area by class (functional, SRAM pin, scan shift) and by the
       corner that required it, against the level's budget

The kit's SRAM Liberty exists only at the typical corner. The top's SS
and FF figures that involve an SRAM therefore use the typical SRAM model and
are estimates. The partition contains no SRAM.

Pins
----

The counts below are read from the PINS section of each level's final DEF by
``flow/pin_map.py`` (``make pin-map`` writes them under ``build/pin_map``).
Positions are in um along the edge, from the west end of a north or south
edge and from the south end of an east or west edge.

.. list-table:: ``rpa_top``, final DEF of run 43 (the pins of run 32)
   :header-rows: 1
   :widths: 30 8 8 22 32

   * - pins
     - count
     - edge
     - layers
     - position
   * - ``rxP_tdata``, ``rxP_tkeep``, ``rxP_tlast``, ``rxP_tvalid``,
       ``rxP_tready``
     - 291 a port
     - north
     - M3 182, M5 109 a port
     - port 0 from 24.38 to 113.68, port 1 from 128.06 to 217.36, port 2
       from 231.74 to 321.04, port 3 from 335.42 to 424.72
   * - ``rxP_clk``
     - 1 a port
     - north
     - M3
     - 107.11, 210.79, 314.47 and 418.15
   * - ``rxP_rst_n``
     - 1 a port
     - north
     - M5
     - 106.96, 210.64, 314.32 and 418.00
   * - ``aluP_*``
     - 287 a port
     - east
     - M4 166, M6 121 (port 0), M4 163, M6 124 (port 1), M4 164, M6 123
       (ports 2 and 3)
     - port 0 from 155.20 to 177.87, port 1 from 104.40 to 123.61, port 2
       from 83.79 to 103.76, port 3 from 34.77 to 52.43
   * - ``clk_core``, ``pclk``, ``scan_clk``
     - 3
     - west
     - M4
     - 3.08, 5.10 and 7.07
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 82
     - west
     - M4 49, M6 33
     - from 10.14 to 106.62
   * - ``apb_*``
     - 86
     - west
     - M4 50, M6 36
     - from 67.55 to 74.56
   * - ``presetn``, ``rst_core_n``
     - 2
     - west
     - M4 and M6
     - 79.26 and 103.12
   * - VDD, VSS
     - 42 straps each
     - whole die
     - M9, vertical, 1.6 um wide, 10.8 um pitch
     -

Each MAC pin stands on the same track and layer as the partition pin that it
feeds, so a port's MAC pins lie straight above its partition. The top routes
signals up to M7. M8 and M9 carry its power mesh, so the chip should route
nothing across the block on those layers.

.. list-table:: ``rpa_port``, final DEF of run 43 (run 26's pin boxes and ``cfg_opcode_load``)
   :header-rows: 1
   :widths: 34 8 8 20 30

   * - pins
     - count
     - edge
     - layers
     - position
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tvalid``, ``rx_tready``
     - 291
     - north
     - M3 182, M5 109
     - from 3.21 to 92.51
   * - ``rx_clk``
     - 1
     - north
     - M3
     - 85.94
   * - ``rx_rst_n``
     - 1
     - north
     - M5
     - 85.79
   * - ``lkp_*``
     - 43
     - south
     - M3 25, M5 18
     - from 3.50 to 5.23
   * - ``rsp_*``
     - 271
     - south
     - M3 162, M5 109
     - from 5.80 to 33.81
   * - ``clk_core``
     - 1
     - south
     - M5
     - 48.25, the middle of the edge
   * - ``wb_*``
     - 263
     - south
     - M3 159, M5 104
     - from 33.85 to 61.32
   * - ``cfg_*``, ``tbl_ready``, ``sts_idle``, ``evt_*``, ``rst_core_n``,
       ``scan_*``
     - 41
     - south
     - M3 23, M5 18
     - from 61.39 to 65.53
   * - ``word_*``
     - 287
     - south
     - M3 170, M5 117
     - from 65.56 to 95.16
   * - VDD, VSS
     - 11 straps each
     - whole die
     - M6, horizontal, 0.288 um wide, 8.64 um pitch
     -

The partition of run 43 has 1,199 signal pins, 293 on the north edge and 906
on the south edge, and routes up to M6. Its floorplan places every pin from
the list in ``flow/rpa_port_pins.txt``, which holds the boxes of release
1.3's final DEF and, since release 1.6, ``cfg_opcode_load`` on a free M3
track of the south edge at 62.97 um, beside the opcode pins. Its LEF
abstract is therefore release 1.6's file, the file of releases 1.3 to 1.5
with that one pin added, and the other pins keep the maps of runs 21 to 26.
The top's LEF abstract of run 43 is the same file as releases 1.2's to
1.7's. The top's east and west pins are placed from the list that release
1.0's final DEF gave (``flow/rpa_top_pins.txt``), so its LEF pins are 1.0's,
except that the 561 M6 pins of the east edge reach 1 nm further into the
block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 22 14 14

   * - clock
     - frequency
     - ``rpa_top`` pin
     - ``rpa_port`` pin
     - uncertainty setup / hold
     - source
   * - ``clk_core``
     - 1000 MHz
     - west edge, M4, at the southwest corner
     - ``clk_core``, south edge, M5
     - 30 / 10 ps
     - core PLL
   * - ``rx0_clk`` to ``rx3_clk``
     - 781.25 MHz
     - north edge, M3, above its partition's ``rx_clk``
     - ``rx_clk``, north edge, M3
     - 40 / 10 ps
     - each port's recovered clock
   * - ``pclk``
     - 100 MHz
     - west edge, M4, at the southwest corner
     - none
     - 300 / 10 ps
     - APB clock, asynchronous
   * - ``scan_clk``
     - 100 MHz
     - west edge, M4, at the southwest corner
     - on ``clk_core`` in shift mode
     - 100 / 10 ps
     - tester, shift mode only

The receive clocks and ``pclk`` are asynchronous to every other clock.

The core tree starts at the root multiplexer beside the ``clk_core`` pin at
the southwest corner. Two ``BUFx24`` stages, at most 160 um apart, carry the
trunk up M7 and along M6 to the middle of the band under the partitions'
``clk_core`` pins. The trunk is drawn at the least width with 0.12 um
spacing to its neighbours. A wider wire is read by sign-off's extraction
with the least width's resistance, because its rules hold one width a layer,
and the spacing lowers the coupling. From the middle a buffer drives a west,
an east and a column branch. The west and east branches each drive the
``clk_core`` pins of their two partitions and the roots of their clusters'
trees directly, with no tap buffer, and the column branch drives the east
column's root. Each SRAM clock gate hangs on its cluster's tree, on the
net that brings the SRAM clock pin 18 ps ahead of the cluster's registers,
near the middle of the window of 0 to 40 ps, because routing spreads the
twelve leads apart (*Top: the clk_core trunk of revision 0x03*). Where no
net of the tree comes that near, a gate left more than 10 ps early takes
delay buffers in front of its clock pin, as long as each brings it nearer
(*Parser faults of release 1.4*). In run 43 no SRAM gate needs them. Hung
below the cluster roots, the gates load no trunk net. The ``pclk`` tree
stays in the southwest corner. The receive trees are local to each
partition, from its ``rx_clk`` pin, and at the top each receive clock runs
from its pin to the partition pin below it. In the partition the receive
root drives one buffer for the FIFO's row gates and the rest of the tree,
and a driver with eight leaf buffers along the north edge for the capture
register, which takes the MAC inputs about 11 ps ahead of the rows at FF.
The partition's core root is moved beside its ``clk_core`` pin once the
tree is built, because a root left 40 um from the pin put the worst
insertion above the plan's 220 ps (*The opcode copy at a core reset and the
MF flag*, section Layout run 42).

The figures below are those of the flow's final report of each level
(``finish.log``), except the arrival at the partition pins, which is the
project's clock check. The top's final SPEF, which the final report, the
checks and the hand-off read, is extracted by OpenRCX from the final DEF as
sign-off extracts it.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
     - source
   * - ``clk_core`` insertion at the top's registers
     - 435.4 to 491.3 ps, mean 470.1 ps
     - 281.7 to 324.1 ps, mean 305.5 ps
     - 600 ps
     - run 43
   * - ``pclk`` insertion
     - 232.7 to 254.0 ps
     - 138.1 to 151.1 ps
     -
     - run 43
   * - ``clk_core`` skew across both levels
     - 55.9 ps
     - 42.4 ps
     - 100 ps
     - run 43
   * - lead of the SRAM clock pins over their cluster's registers
     - 15.66 to 29.71 ps
     - 11.62 to 23.81 ps
     - 0 to 40 ps
     - run 43
   * - ``clk_core`` arrival at the partition pins, with the late derate
     - 325.8 to 332.0 ps
     - 219.3 to 225.1 ps
     - plan 200 ps
     - run 43 of both levels, clock check
   * - ``clk_core`` insertion behind the partition pin
     - 181.5 to 199.4 ps, mean 191.6 ps
     - 105.7 to 119.8 ps, mean 114.2 ps
     - 220 ps, skew 80 ps
     - run 43
   * - ``rx_clk`` insertion behind the partition pin
     - 193.8 to 303.2 ps, mean 215.0 ps
     - 109.3 to 185.2 ps, mean 124.3 ps
     - none; sign-off's port skew 64 ps
     - run 43

The project's clock-tree check reads the same trees with the constraints'
late derate of 5% and their input driver on each clock pin, so its figures
are higher. It holds the worst ``clk_core`` insertion to 560 ps, 40 ps
under the 600 ps limit, to leave room for extraction and on-chip variation.
On run 43 it gives 546.5 ps at SS (525.1 ps on ``scan_clk`` in shift
mode), at a register of partition 2's lookup, on the flow's final SPEF, and
67.6 ps of skew across both levels. That leaves 13.5 ps under the target.
On sign-off's parasitics of run 43 it gives 544.9 ps and 66.1 ps. The
partitions' ``clk_core`` pins take the clock at 325.8 to 332.0 ps at SS,
later than the plan's 200 ps (*Dennisonite-RPA specification*, section
Clock trees). On the flow's final SPEF of run 39 the port buffer and root
multiplexer took about 62 ps before the first trunk buffer, and each of the
four stages after it 52 to 67 ps. Runs 41 to 43 keep the trunk buffers in
the same places. The check reads the arrival at the input of each
partition's core root, which runs 42 and 43 place beside the pin. That is still far from
the plan, so we hold the block to the insertion target instead. The spare
flops are sinks of these trees and are counted in every figure here.

Latency in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views carry its internal clock latency as minimum
and maximum clock-tree-path arcs on ``clk_core`` and ``rx_clk``, so a top
that times the partition through them sees the tree behind each pin. Beside
each view, ``rpa_port_CORNER.latency`` gives the mean latency of the
registers behind each clock pin, with the least and the most. Both are
written without the input driver that the constraints put on each port, so
they read lower than the flow's own insertion figures for the partition.

.. list-table:: ``rpa_port`` views of run 43, in ps
   :header-rows: 1

   * - corner
     - ``clk_core`` register mean (least, most)
     - ``rx_clk`` register mean (least, most)
     - ``clk_core`` clock-tree path, min / max
     - ``rx_clk`` clock-tree path, min / max
   * - SS
     - 175.3 (165.3, 183.2)
     - 205.0 (183.7, 293.1)
     - 158.5 / 191.3
     - 164.1 / 309.7
   * - TT
     - 131.1 (122.6, 136.7)
     - 150.0 (132.7, 221.3)
     - 118.3 / 142.2
     - 119.0 / 233.3
   * - FF
     - 106.6 (98.1, 112.3)
     - 119.7 (104.7, 180.6)
     - 96.0 / 116.4
     - 94.2 / 190.1

The register means are from ``rpa_port_SS.latency``, ``rpa_port_TT.latency``
and ``rpa_port_FF.latency``. The clock-tree paths are the views' rising-edge
arcs at zero input transition. The top balances its own registers on the SS
``clk_core`` mean, aiming each cluster at its partition pin's arrival plus
175.3 ps (run 43, ``cts.log``). The partition's ``clk_core`` mean at SS is
22.3 ps above release 1.3's 153.0 ps. The clock gates of its banks added
12.5 ps in release 1.4 and run 37 added 7.1 ps more. Run 41 gave back
1.9 ps, run 42 added 2.5 ps and run 43 adds 2.1 ps.
The receive registers' spread comes from the capture register, ahead of
the rows, and the pointer and synchronizer registers behind them. The view writer leaves out path exceptions
given with ``-through`` or ``-to``, so the views may be tighter than the
partition's own timing.

Port budgets
~~~~~~~~~~~~

The budgets of *Dennisonite-RPA interface*, section Ports, count from the
mean clock arrival at the port registers, and all hold budgets are 0. The
top's sign-off checks its ports against these windows.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input (hold to setup)
     - output (hold to setup)
   * - ``rxP_tdata``, ``rxP_tkeep``, ``rxP_tlast``, ``rxP_tvalid``
     - ``func``
     - 0 to 0.55 ns
     -
   * - ``rxP_tready``
     - ``func``
     -
     - 0 to 0.55 ns
   * - ``aluP_*``
     - ``func``
     - 0 to 0.5 ns
     - 0 to 0.5 ns
   * - ``apb_*``
     - ``func`` and ``shift``
     - 0 to 4.5 ns
     - 0 to 4.5 ns
   * - ``scan_*``
     - ``shift``
     - 0 to 4.0 ns
     - 0 to 4.0 ns

The top has no receive registers of its own, so the MAC inputs go straight
to the partitions. A partition counts the hold of its MAC inputs
(``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tvalid``) from its own
``rx_clk`` pin at every corner, and pads each bit for the clock of its
capture register itself. The MAC data may therefore arrive at the partition's pins as early
as the ``rx_clk`` edge at its ``rx_clk`` pin. The partition's views carry
this rule. In the views of run 43 every hold arc from ``rx_clk`` to a MAC pin
is negative, at worst -26.2 ps at SS, -17.1 ps at TT and -11.5 ps at FF (all
on ``rx_tdata[124]``), read from the ``hold_rising`` tables of
``rpa_port_SS.lib``, ``rpa_port_TT.lib`` and ``rpa_port_FF.lib``. With the
partitions as views, the top counts its MAC budgets from each receive
clock's arrival at the partition's ``rx_clk`` pin and pads none of its MAC
inputs. The chip must give ``rxP_tdata``, ``rxP_tkeep``, ``rxP_tlast`` and
``rxP_tvalid`` the locked budgets of input 0 to 0.55 ns.

Setup at the MAC inputs still counts from the receive registers' mean
arrival at SS. The partition takes 650 ps of the path as lying outside it,
which covers the 550 ps given to the MAC and up to 100 ps for the top's port
buffer and its wire to the partition pin. The constraints add the mean to
the 650 ps as a number, fixed when they are read, so every stage of the flow
reads them after its parasitics, as sign-off does. Read before the wires,
the mean comes out short, and the flow closes against a smaller budget than
sign-off.

The partition of run 43 meets setup at SS by 91.4 ps and hold at FF by
8.4 ps in functional mode and 9.4 ps in shift mode (its sign-off's
timing groups on run 43). Read flat with the partitions of run 43, the top
of run 43 meets setup at SS by 24.8 ps and hold at FF by 6.2 ps in
functional mode and 5.4 ps in shift mode (project flat timing check). The
24.8 ps are on the 1 ns bound of ``tbl_ready`` into port 3's synchronizer,
where the path takes 940.0 ps of the 964.9 ps allowed. Clocked paths keep
at least 102.0 ps on ``clk_core`` and 122.9 ps on the receive clocks. The
padding on each MAC bit, about its capture register's clock latency at FF,
is paid for out of the receive clocks' setup margin.

Corners and derates
~~~~~~~~~~~~~~~~~~~

The partition's views are written at the three corners of the hand-off
table, one corner a view. Setup is signed off at SS and hold at SS, TT and
FF. Both levels time with derates of 5% early and 5% late on cell and net
delays at every corner, and the views were written under the same
constraints. At the top the SRAM cells take 10% either way, because their
Liberty is typical only.

Resets
------

Each reset is asserted asynchronously and released inside the block through
a reset synchronizer in each clock that it reaches, as *Dennisonite-RPA
specification*, section Resets, describes. The functional clocks must run
while a reset is asserted, because the reset reaches the logic on clock
edges and the FIFO pointers of each side are cleared in that side's clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - all ``clk_core`` logic, both sides of all four receive FIFOs, the
       credit counters, event counters and interrupt flags. Each port's
       opcode copy takes OPCODE, whose value the reset keeps.
     - 16 ns
   * - ``rxP_rst_n``
     - port P's receive side and both sides of its FIFO
     - 16 ns
   * - ``presetn``
     - the APB registers, so all ports are disabled and OPCODE reads 0x00.
       Each port compares the opcode that it held before the reset until it
       is idle, so packets that have started finish.
     - 60 ns

The minimum lengths are those of *Dennisonite-RPA interface*, section
Resets, and are set well above the lengths that the specification derives.
The interface gives the effect of each reset alone and sets no order between
them. A bring-up follows these steps:

1. Start the clocks and assert all three resets for at least their minimum
   lengths.
2. Release the resets. The core side leaves reset 4 to 5 ``clk_core`` edges
   after ``rst_core_n`` rises and then writes format 3 into all 256 entries of
   each flow table, one per cycle.
3. The ALU grants its credits afresh, no earlier than 16 ``clk_core`` cycles
   after ``rst_core_n`` rises. Earlier credits may be lost.
4. Software waits for the ready bits of STATUS. ``rxP_tready`` rises within
   300 ns of the release of ``rst_core_n``.
5. Software writes OPCODE while every port is disabled, then sets the port
   bits of CTRL.

After any reset that clears a port's FIFO, the port discards the MAC's beats
up to and including the next ``tlast``, so the MAC loses one frame. A packet
cut by a core reset gets no last or error word, so we expect the ALU's
per-port state to be reset with ``rst_core_n``. After a receive reset
``rxP_tready`` stays low for at least 4 ``rxP_clk`` edges and rises within
10 ``rxP_clk`` cycles, if the core is ready and the FIFO has room.

To take one word per cycle, the ALU must hold enough buffers per link to
cover the credit loop, at least 8 by the estimate of *Dennisonite-RPA
specification*, section Queues and buffers.

Port enable and table writes
----------------------------

Port p is enabled by bit p of CTRL (``cfg_enable``), which crosses into
``clk_core`` through a synchronizer. A disable acts at most 6 core cycles
after the CTRL write completes. Packets that started before it finish and
send all their words, and later ones are dropped as ``DROP_DISABLED``. The
port becomes idle (STATUS bit p) only when its words have left, so the ALU
must keep returning credits for a disable to complete. The flow's table
entry and stored leftover are kept, and the vector continues after the port
is enabled again.

* Each port compares its own copy of OPCODE, which it takes during a core
  reset and while it is disabled and idle, so a write while the port is
  enabled or busy reaches it only once it is disabled and idle.
* Each partition samples OPCODE at every ``clk_core`` edge, alongside the
  first stage of its synchronizer of ``cfg_opcode_load``, and the copy
  takes that sample two edges later only if the level was high at that
  edge. The level is never high while an OPCODE write is in progress, so a
  port compares the old value or the new one, even when ``clk_core`` pauses
  during the write. A write that ends before the CTRL write that enables a
  port reaches the port first, even when ``clk_core`` pauses between the
  two writes. A write that meets the end of a core reset reaches a port
  whose CTRL bit stays set either at that reset or once the port is
  disabled and idle.
* A flow table is read or written through ACC_CMD, as *Dennisonite-RPA
  interface*, section Indirect access, gives. To write a table, software
  clears the port's CTRL bit, waits for its idle bit in STATUS, and then
  accesses the table.
* A table access is refused with ``apb_pslverr`` when the port is not both
  disabled and idle as the core side takes it, while the core is in reset or
  initialising its tables, or when a core reset arrives during the access.
* While ``clk_core`` runs and no reset intervenes, an ACC_CMD access
  completes within 10 ``pclk`` cycles of its setup phase.
* A table write also sets the flow's stored leftover to bits 4 to 0 of the
  written offset as count, with all bytes zero.

Power hookup
------------

The block's supply is taken at its M9 straps. We assume VDD and VSS bumps in
a staggered array, each rail on a 50 um grid, with VSS offset by half a pitch
in both directions from VDD (first pads at 25, 25 um and 50, 50 um). Each
16 um pad lies wholly on the die and is given to sign-off as three points,
6 um apart, on every M9 strap of its rail under it. On the top of run 43
that makes 36 VDD pads (168 points) and 32 VSS pads (132 points), listed in
the top's bump file (``signoff/rpa_top.bumps.toml``). The chip's bump array
must match this grid over the block. The block's static IR-drop share, 3% per
rail, starts at those M9 straps, and the drop of the package and the bumps
is the chip's.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 20 32

   * - level
     - layer
     - width and spacing (um)
     - pitch (um)
     - role
   * - both
     - M1, M2
     - 0.018
     - cell rows
     - rails
   * - ``rpa_port``
     - M5
     - 0.12, 0.072
     - 4.32
     - straps over the rails
   * - ``rpa_port``
     - M6
     - 0.288, 0.096
     - 8.64
     - straps, and the partition's supply pins
   * - ``rpa_top``
     - M5
     - 0.12, 0.072
     - 8.64
     - straps where the top has cells, in phase with the partitions' M5
   * - ``rpa_top``
     - M5 over the SRAMs
     - 0.12, 0.072
     - 2.16
     - across the SRAMs' M4 supply stripes
   * - ``rpa_top``
     - M6
     - 0.288, 0.096
     - 8.64
     - straps where the top has cells
   * - ``rpa_top``
     - M7
     - 0.544, 0.192
     - 10.8
     - straps across every partition, landing on its M6 pins
   * - ``rpa_top``
     - M8
     - 1.6, 1.0
     - 10.8
     - mesh
   * - ``rpa_top``
     - M9
     - 1.6, 1.0
     - 10.8
     - mesh, and the block's supply pins

The widths and pitches are the settings of the layout scripts of each level.
The static IR-drop and power figures below are those of release 1.8's
release run on run 43 of both levels, with the sustained workload's
activity and, at the top, the bumps as sources.

.. list-table::
   :header-rows: 1

   * - level
     - static drop
     - share of the 3%
     - power at TT
     - source
   * - ``rpa_port``
     - 0.23% (1.6 mV)
     - 0.5%
     - 7.7 mW
     - sign-off, run 43
   * - ``rpa_top``
     - 1.00% (7.0 mV)
     - 2.5%
     - 58.7 mW
     - sign-off, run 43

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``rx0_clk`` to ``rx3_clk``, ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all flops

``scan_mode`` is static, and ``scan_en`` is static in each mode. In shift
mode the top muxes ``scan_clk`` into the roots of its core and ``pclk``
trees, and each partition muxes its ``clk_core`` pin into its receive tree.
The reset synchronizers are forced inactive, so the reset inputs have no
effect while shifting. Flops with an asynchronous clear are not on any
chain, because the kit has no scan flop with one.

The block has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, each on
one clock tree. Bits 8p+7 to 8p belong to port p's partition and bits 39 to
32 to the top. Each stage passes its bit on inverted, and on the chains
marked below ``scan_out`` shows the complement of the bit shifted in.

.. list-table:: chain lists of run 43 (partition and top)
   :header-rows: 1

   * - chains
     - level
     - tree in functional mode
     - flops a chain
     - ``scan_out`` inverted
   * - 8p, 8p+1
     - partition of port p
     - receive (``rxP_clk``)
     - 1,307
     - yes
   * - 8p+2 to 8p+7
     - partition of port p
     - core
     - 999
     - yes
   * - 32
     - top
     - ``pclk``
     - 176
     - no
   * - 33
     - top
     - core
     - 1,172
     - no
   * - 34 to 39
     - top
     - core
     - 1,173
     - yes

The lengths and inversions are those of the chain lists written with the
final layouts (``final_scan_chains.txt`` of each level), which trace each
chain through the netlist from ``scan_in`` to ``scan_out``.

Only the functional and shift modes are constrained. Capture with
``scan_en`` low is not a timed mode, so the capture cycle and the change of
``scan_en`` are not checked by static timing.

Metal-only changes
------------------

Both levels are prepared for a functional fix in the metal and via layers
alone, after the base layers are frozen.

* Spare cells stand in islands over each core. Run 43 has 36 in each
  partition and 60 at the top, where they take 2.11% of the area of the
  top's other cells (*Dennisonite-RPA specification*, section Spare cells).
  They are named ``spare_ISLAND_KIND_N``, and every input of an island is
  tied to its tie-low cell through the net ``spare_ISLAND_tie``. Using a
  spare means taking its inputs off that net and wiring them, and its
  output, to the logic that it joins. The spare flops are already on the
  clock tree of the register nearest to them and only their D, SI and SE
  pins need rewiring.
* The revision field of the ID register (bits 7 to 0, 0x03 in this release)
  comes from 16 tie cells, a tie-high and a tie-low for each bit, standing
  side by side on two rows at the read logic, in bit order
  (``u_apb_regs.u_revision.gen_bit[B].u_high`` then ``.u_low``). Each bit's
  net leaves from the output pin of one cell of its pair, and the other
  cell's output is unconnected.

To flip revision bit B, the net of the bit is cut from the pin that drives it
and joined to the output pin of the other cell of the pair, 0.162 um away on
the same row. The pins are on M1, and the nets reach them through VIA12 from
M2 (M3 further on), so the change touches M1, V1 and M2 at most. No
cell moves and no base layer changes. A new revision is then read as the new
value of bits 7 to 0, while bits 31 to 8 stay 0x525041. A fix that uses
spares changes the netlist, so the equivalence, timing and sign-off runs are
repeated on the patched layout.

A next metal revision of this release starts from run 43's final database
(``build/layout/rpa_top/6_final.odb``), and its sign-off names run 43's
``final.def`` as the frozen start. Every spare of run 43 is free, and the
islands are listed with their places in ``reports/spare_islands.txt`` of the
top's layout. A spare counts as free while all its inputs are on its
island's tie net. Main has no metal-revision stage of its own. The stage of
revision 0x02, in release 1.2's commit, shows the method.

Revisions
---------

Software tells the revisions apart by the revision field of the ID register
(bits 7 to 0), as *Dennisonite-RPA interface*, section Interrupt, gives. At
0x01 a short frame is counted only by its ``DROP_SHORT`` counter. At 0x02
and 0x03 a ``DROP_SHORT`` event of port p also sets the length-error flag
(IRQ_STATUS bit p). Revisions 0x01 and 0x02 use the partition of run 26,
and revision 0x03 uses run 26 in release 1.3, run 33 in release 1.4, run 37
in release 1.5, run 41 in release 1.6, run 42 in release 1.7 and run 43 in
release 1.8. Runs 26 and 33 have the same function. Run 37 mends the parser's three faults of
release 1.4 (*Parser faults of release 1.4*). The RTL of release 1.6 (run
41 of both levels) mends the opcode copy at a core reset and the MF flag,
that of release 1.7 (run 42 of both levels) the opcode copy across a
pause of ``clk_core``, and that of release 1.8 (run 43 of both levels) the
copy's first load after such a pause (*The opcode copy at a core reset and
the MF flag*).
Each keeps the ID unchanged.

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - release
     - layers
     - top's views
   * - 0x01
     - 0x52504101
     - 1.1 (commit 3561031)
     - all, run 26 of the top
     - ``rpa_top/`` of releases 1.1 and 1.2
   * - 0x02
     - 0x52504102
     - 1.2 (commit 5d06f69)
     - metal and via only, on release 1.1's base layers, run 27
     - ``rpa_top_r02/`` of release 1.2
   * - 0x03
     - 0x52504103
     - 1.3 (commit a511707), 1.4 (commit a033cfd), 1.5 (commit e14a8a1),
       1.6 (commit 54842ac), 1.7 (commit e28e164) and 1.8 (commit 86d49f1)
     - all, run 32 of the top in 1.3, run 34 in 1.4, run 39 in 1.5, run 41
       of both levels in 1.6, run 42 of both levels in 1.7, run 43 of both
       levels in 1.8
     - ``rpa_top/`` of this hand-off

This hand-off holds revision 0x03 alone. The views of revision 0x02 are in
release 1.2's hand-off and commit.

Revision 0x02
-------------

Revision 0x02 is release 1.2's metal revision, for chips on release 1.2's
base layers, which are release 1.1's. It is release 1.1's layout with a fix
in metal: a ``DROP_SHORT`` event of port p also sets the length-error flag
(IRQ_STATUS bit p), and the ID register reads 0x52504102
(*Dennisonite-RPA interface*). The partition is unchanged. The revision
lives in release 1.2's commit (5d06f69), where ``make finish-r02`` makes it
from the top's final database of run 26 and its sign-off configuration is
``signoff/rpa_top_r02.toml``. Main no longer builds it. The views below are
those of release 1.2's hand-off.

.. list-table::
   :header-rows: 1

   * - view
     - revision 0x01
     - revision 0x02
   * - GDS, netlist, SPEF of the top
     - ``rpa_top/``
     - ``rpa_top_r02/``
   * - LEF abstract of the top
     - ``rpa_top/rpa_top.lef``
     - the same file: pins, outline and the layers above M3 are unchanged
   * - constraints
     - ``rpa_top/*.sdc``
     - copies under ``rpa_top_r02/``, equal to the top's
   * - partition views
     - ``rpa_port/``
     - the same files
   * - hold report
     - ``hold_report.rst``
     - ``rpa_top_r02/hold_report.rst``

.. image:: images/rpa_top_r02_changes.png
   :width: 600
   :alt: the nets of revision 0x02, M2 in red and M3 in blue, over the die

The change, by its layout stage (*Dennisonite-RPA specification*, section
Spares of revision 0x02):

* No cell is added, removed, moved or resized. Sign-off's frozen check holds
  the base layers, the placement, the clock tree, the ports, pins, pin order
  and outline, and every layer above M3.
* Five masks change: M1, V1, M2, V2 and M3. V1 and its M1 landing reach the
  pins, and M2 and M3 carry the wires.
* 36 nets are routed afresh: the four flags' old next states, the four
  event and two reset copies that gained a load, 22 new nets (the spare
  chains and the four new next states), and the four nets of revision bits 0
  and 1 at their tie pairs. The tie nets of the 14 islands keep their wiring
  and lose only the branches to the inputs that were taken off them.
* Sign-off counts 48 nets rerouted: 34 of the 36 and the 14 tie nets. The
  two nets of revision bits 0 and 1 that move between tie pins have no
  wiring, so their wiring does not change. The run record of revision 0x02
  lists the 48.
* 22 spares are used: 4 ``INVx2``, 14 buffers and 4 ``AO22x1``, in 14
  islands. Revision bits 0 and 1 are flipped at their tie pairs.

Spares left after revision 0x02, by island. Islands not listed keep all 15
spares (``INVx1`` twice, ``INVx2``, ``BUFx2``, ``BUFx3``, ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OAI22x1``, ``OA211x2``, ``AO22x1``, ``XOR2x2``,
``SDFHx1`` twice, ``TIEHIx1``). Every island keeps its flops, its tie-high
cell and its complex gates other than the AO22.

.. list-table::
   :header-rows: 1

   * - island
     - at (um)
     - used
   * - 5
     - 45.4, 107.3
     - ``AO22x1``
   * - 8
     - 73.6, 76.8
     - ``AO22x1``
   * - 9
     - 73.6, 107.6
     - ``INVx2``, ``BUFx2``, ``BUFx3``, ``AO22x1``
   * - 11
     - 101.6, 77.6
     - ``BUFx3`` (its ``AO22x1`` is free but was passed over)
   * - 12
     - 105.5, 107.3
     - ``BUFx3``, ``AO22x1``
   * - 19, 22, 37
     - 167.5, 75.7; 198.9, 79.2; 316.8, 106.5
     - ``BUFx3``
   * - 20
     - 165.6, 106.2
     - ``BUFx2``, ``BUFx3``
   * - 23
     - 196.2, 107.1
     - ``INVx2``, ``BUFx3``
   * - 29, 30
     - 249.9, 77.1; 256.4, 107.1
     - ``BUFx2``, ``BUFx3``
   * - 33, 48
     - 281.5, 78.2; 406.5, 108.1
     - ``INVx2``

A further metal revision of chips on release 1.2's base layers starts from
this one, in release 1.2's commit. Its stage reads
``build/layout/rpa_top_r02/6_final.odb`` as the base database, and its
sign-off configuration names ``build/layout/rpa_top_r02/final.def`` as the
frozen start. The spares above are skipped by the query for free spares,
and the revision bits are found by the tie cell that carries their loads.
The list of free spares of every island is ``reports/spares_r02.txt`` of the
revision's layout.

Open items
----------

Release 1.8 (commit 86d49f1) is signed off at both levels by its release
run (*Release 1.8: make signoff from a clean checkout*). No sign-off row is
listed as pending. The open points are these.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - state
     - source
   * - shift hold across the partition boundary
     - The top times its partitions through their functional views, so hold
       in shift mode on the MAC inputs, on the receive chains' scan inputs
       and on ``cfg_opcode`` and ``cfg_opcode_load`` is seen only by the
       flat check. The partition pads both by 150 ps for the top's APB
       register file, whose clock ran about 135 ps ahead of the partition's
       ``clk_core`` pin at FF on the top of run 26. Flat shift hold of
       run 43 is +5.4 ps at FF, least at the top's output ``alu2_data[7]``.
     - project flat timing check on run 43
   * - slew on long nets
     - The placement and routed repairs take the driver's slew at every
       load of a net, so a long net is first caught by the slew ECO stage
       after the last hold step (*Top: slew ECO on the routed design*). On
       run 43 that stage found no pin over 0.288 ns at SS in the partition,
       and at the top two pins of one net, whose inverter it resized.
     - run 43, ``eco_slews.log``, ``eco.log`` and ``eco_slews_left.log`` of
       each level
   * - cell count of the top's own logic
     - 25,572 cells against an estimate of 16,000
     - sign-off's ``synth_cells`` on run 43
   * - zero-delay simulation
     - the testbench drives every input 50 ps after its edge. A zero-delay
       RTL simulation that drives inputs at the edge depends on the order in
       which the simulator evaluates the root clock multiplexers.
     - testbench
   * - crossing of ``cfg_opcode`` into a partition
     - The partition samples ``cfg_opcode`` at every ``clk_core`` edge into
       a register without an enable, and the copy's load is qualified by
       the synchronized ``cfg_opcode_load`` two edges later. Sign-off lists
       the crossing as scheme other and does not verify its structure. The
       assertion ``opcode_settled_at_load`` checks the pairing in the
       partition and block testbenches.
     - sign-off's crossings, ``signoff/rpa_port.toml``
   * - ``cfg_enable`` at a lone partition during a pause
     - A ``cfg_enable`` that reached a partition's pin while ``clk_core``
       was stopped, after OPCODE was written in the same pause, would make
       the port busy before its copy loads. At the top the CTRL bit passes
       the cluster's two flops after the restart, so the copy loads first.
     - *The opcode copy at a core reset and the MF flag*
