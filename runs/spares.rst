Spare cells and the revision ties
=================================

Run 26 of both levels adds spare cells to the partition and the top, and
builds the ID register's revision field from tie cells, so that a late fix
needs metal and via layers alone (*Dennisonite-RPA specification*, section
Spare cells). The outlines, constraints and the rest of the flow are those of
run 25.

What the stage does
-------------------

A stage of the placement script, after global placement and its repairs,
cuts the core into squares of the level's pitch and puts one island into
every square where at least 20 logic cells stand. The partition gets 36
islands at 15.7 um, the top 57 at 30 um. Each island holds 16 cells and
takes about 1.94 um2.

.. code-block:: text

   place: spares, 36 islands at a pitch of 15.7 um, 540 spare cells and 36 input ties
   place: spares, 69.8 um2, 1.38% of the other cells' 5042.2 um2
   place: spares, 57 islands at a pitch of 30.0 um, 855 spare cells and 57 input ties
   place: spares, 110.5 um2, 2.01% of the other cells' 5496.3 um2
   place: revision ties at (42.174, 90.180) um, 16 cells on two rows

Faults on the way
-----------------

* The first islands at the top stood in a heap at x = 43 um. The row lookup
  took the first row at the island's height, which at the top is often a
  short segment west of the SRAMs, and clamped the island into it. It now
  takes the segment nearest to the island.
* Grid points over the partitions and SRAMs found no logic, and the channels
  beside the SRAMs were left bare (up to 135 um from a spare). Each square
  now puts its island at the logic cell nearest its centre that stands on a
  row, because global placement also leaves cells in the channels between
  partitions, where no row stands.
* With the stage before the port buffers, the strip of MAC input buffers
  above the partitions had no cells yet and no islands. The stage now runs
  after the repairs.
* Repair dropped the unused cell of some revision pairs. The pairs and their
  nets are now dont_touch from the start of placement.
* The floorplan check followed a MAC pin through one buffer to its partition
  pin. Timing-driven placement on the new netlist put a second buffer on
  each ``rxP_tready`` (slack +450 ps, a load fix), and the check now follows
  a chain of buffers.
* Each island's tie-low cell and its net had one name, which a Verilog
  netlist cannot hold, so sign-off's netlist reader stopped on the partition
  (``Cannot add cell `\spare_0_tie'``). The cell is now ``spare_N_tielox1_0``.
* The scan check counted every scan flop in the netlist against the chain
  lists, and failed on the spare flops, which stay off the chains. It now
  leaves them out.

Pins and the top's clusters
---------------------------

The top's first build with spares moved some of its ALU, APB, reset and
scan pins within their stretches (``alu1_*`` from 104.40 to 104.32 um,
``apb_*`` from 67.55 to 68.41 um at their first pin), because pin placement
follows the netlist. A chip that has wired to release 1.0 would have to wire
again, so the east and west pins now take their places from
``flow/rpa_top_pins.txt``, which ``flow/pin_places.py`` wrote from 1.0's
final DEF. The pin map of run 26 equals 1.0's. The 561 M6 pins on the east
edge reach 1 nm further into the block (454.718 against 454.719 um), because
the router places a pin about its centre on the 1 nm grid.

With the pins kept, the project's clock-tree check read 601.5 ps as the
worst ``clk_core`` insertion at SS, on a link register of the east column
(``u_edge2.alu_data[68]``), over the 600 ps limit.

.. code-block:: text

   cts: cluster column, 1162 registers at 501.4 ps against 495.1 ps, 1 delay stages
   clock: worst insertion 601.5 ps at u_edge2.alu_data[68]$_DFF_P_/CLK, clk_core tree on clk_core at ss, rpa_top

Four of the five clusters had taken a delay stage that overshot their target,
the partitions' mean register arrival, by 4.6 to 6.3 ps. The old rule kept a
stage whenever it overshot by less than the gap it closed. The insertion
limit leaves a few ps while the skew across the levels has tens of ps to
spare, so a stage that would pass the target is now taken out. Those four
clusters then end 9.5 to 11.3 ps early, cluster 3, which took no stage, ends
2.3 ps late, and the derated worst insertion is 591.5 ps (8.5 ps under the
limit) with 63.5 ps of skew across the levels.

.. code-block:: text

   cts: cluster column, 1162 registers at 485.6 ps against 495.1 ps, 0 delay stages
   clock: worst insertion 591.5 ps at u_cluster0.u_link_out.stage_data[252]$_DFF_P_/CLK, clk_core tree on clk_core at ss, rpa_top

The slew ECO of this layout listed 72 pins on 5 nets over 288 ps. It
resized four drivers and kept one hold delay cell, whose output port
``alu3_offset[10]`` reads 319.4 ps against the 320 ps limit, since the kit
has no stronger cell of its family. The ECO first stopped on that delay cell
and on the port in its listing, and both cases are now handled.

Before and after
----------------

Flow figures from each level's final report (``finish.log``), and the
project's clock-tree check for the derated insertion. Cell area leaves out
the spares in run 26, and the hold share divides by that area.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (release 1.0)
     - run 26
   * - partition setup WNS at SS
     - 38.6 ps
     - 28.3 ps
   * - partition hold WNS at FF
     - 10.1 ps
     - 10.1 ps
   * - partition ``clk_core`` insertion at SS
     - 173.1 to 185.7 ps, skew 12.7 ps
     - 174.9 to 192.2 ps, skew 17.3 ps
   * - partition utilization, routed
     - 60.8%
     - 61.3%
   * - partition hold cells
     - 5.08% of 5385.7 um2
     - 4.69% of 5361.6 um2
   * - top setup WNS at SS
     - 94.8 ps
     - 124.1 ps
   * - top hold WNS at FF
     - 10.4 ps
     - 11.0 ps
   * - top ``clk_core`` insertion at SS, flow
     - 482.6 to 548.7 ps
     - 485.8 to 549.3 ps
   * - worst ``clk_core`` insertion, derated check
     - 592.2 ps
     - 591.5 ps
   * - top hold cells
     - 4.50% of 5560.5 um2
     - 4.69% of 5558.1 um2

In the partition the spare flops are not the late sinks. The latest is a
register of the header parser at 192.2 ps, while the spare flops arrive
between 176.6 and 186.6 ps. The partition's tree came out 6.5 ps later at its
latest register with 56 more sinks and a changed placement, and its mean
rose by 4.7 ps, which moves the top's cluster targets with it. Before the
cluster rule above, that left 1.1 ps of the insertion limit with the pins
free and none with the pins kept. With the rule, 8.5 ps are left.

The top's synthesis changed with the RTL from 25,529 to 25,633 cells. The
revision field now reaches the read logic through 8 nets from the ties in
place of constants, and the rest of the change is synthesis taking other
choices on the new netlist. Placement's worst path with ideal clocks moved
from an event counter (+82.7 ps) to a flow table adder (+27.8 ps).
