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
islands at 15.7 um, the top 56 at 30 um. Each island holds 16 cells and
takes about 1.94 um2.

.. code-block:: text

   place: spares, 36 islands at a pitch of 15.7 um, 540 spare cells and 36 input ties
   place: spares, 69.8 um2, 1.38% of the other cells' 5042.2 um2
   place: spares, 56 islands at a pitch of 30.0 um, 840 spare cells and 56 input ties
   place: spares, 108.6 um2, 1.98% of the other cells' 5486.9 um2
   place: revision ties at (40.392, 90.180) um, 16 cells on two rows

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
     - 88.7 ps
   * - top hold WNS at FF
     - 10.4 ps
     - 10.4 ps
   * - top ``clk_core`` insertion at SS, flow
     - 548.7 ps
     - 557.1 ps
   * - worst ``clk_core`` insertion, derated check
     - 592.2 ps
     - 598.9 ps
   * - top hold cells
     - 4.50% of 5560.5 um2
     - 4.59% of 5590.6 um2

The spares took 6.7 ps of the 7.8 ps that release 1.0 left under the 600 ps
insertion limit. The spare flops are not the late sinks. In the partition
the latest is a register of the header parser at 192.2 ps, while the spare
flops arrive between 176.6 and 186.6 ps. The partition's tree came out 6.5 ps
later at its latest register with 56 more sinks and a changed placement, and
the top aims its own clusters at the partition's mean, which rose by 4.7 ps.
The worst register is now one of the east column's link registers
(``u_edge2.alu_data[177]``), 1.1 ps under the limit.

The top's synthesis changed with the RTL from 25,529 to 25,633 cells. The
revision field now reaches the read logic through 8 nets from the ties in
place of constants, and the rest of the change is synthesis taking other
choices on the new netlist. Placement's worst path with ideal clocks moved
from an event counter (+82.7 ps) to a flow table adder (+27.8 ps), and the
routed top closes with +88.7 ps at SS.
