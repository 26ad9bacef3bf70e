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

Timing moved by the spares
--------------------------

Sign-off of run 26 read the partition's setup slack at SS 9.6 ps lower than
run 25 (+36.8 against +46.4 ps) and the top's shift-mode hold slack at FF
5.6 ps lower (+6.1 against +11.7 ps). Both figures are those of each level's
``report.json`` (``setup_slack_func_SS_ns`` and ``hold_slack_shift_FF_ns``),
and the two sign-off runs of each release agree. Neither change comes from
cells pushed aside by the islands, and neither is a fault.

.. list-table::
   :header-rows: 1

   * - path
     - run 25
     - run 26
     - cause
   * - ``rpa_port`` setup at SS, ``rx_tvalid`` to ``u_rx_fifo.write_gray[1]``
     - +46.6 ps
     - +36.8 ps
     - the hold pass put the delay cells ahead of an inverter, so the data
       rises at D, where the flop needs 9.5 ps more setup time
   * - ``rpa_port`` setup at SS, ``rx_tdata[198]`` to
       ``u_rx_fifo.g_entry[5].row_value[198]``
     - +46.4 ps
     - +57.1 ps
     - an LVT input buffer (7.4 ps faster) and a later clock (2.6 ps)
   * - ``rpa_top`` hold at FF in shift mode, ``u_apb_regs.cfg_enable[1]``
       to ``u_cluster1.u_enable_sync.stage1``, sign-off extraction
     - +11.7 ps
     - +6.1 ps
     - sign-off's extraction reads the ``clk_core`` trunk 12.0 ps later than
       the flow's, against 8.0 ps in run 25
   * - the same path, the flow's extraction
     - +22.3 ps
     - +23.8 ps
     - the routed shift pass repairs to 20 ps

Partition setup
~~~~~~~~~~~~~~~

The functional hold pass pads the receive inputs of the partition with 300
to 450 ps of delay cells, so the ``rx_clk`` inputs set the setup slack.
In run 25 the worst path was ``rx_tdata[198]``, and ``rx_tvalid`` into
``write_gray[1]`` came 0.2 ps behind it. In run 26 the ``rx_tvalid`` path
is the worst. Its data arrives 0.3 ps later than in run 25 and its clock at
the same time, but the flop's setup time grew from 27.0 to 36.5 ps.

Run 25 hung a chain of four delay cells at the D pin of each of
``write_gray[0]``, ``write_gray[1]`` and ``rx_tready`` (12 cells). Run 26
put one chain of four between the AND3 gate of ``rx_tvalid`` and
``rebuffer1821``, whose gates lead to these three flops and to
``write_binary[0]`` and ``write_binary[1]``, and one more cell after the
buffer (5 cells). The inverter ``_40568_`` now stands between the chain and
the flop, so the slow falling edge of the delay cells arrives at D as a
rising edge, and the SDFHx1 asks more setup time of a rising D. With rising
data the path read +122.1 ps in run 25. From run 25's
``timing/func/SS/setup.rpt`` of ``rpa_port``::

    1    0.9222    0.0217    0.0631    1.0792 v _40574_/Y (AO33x2_ASAP7_75t_R)
    1    0.7272    0.0280    0.0799    1.1590 v hold_func_ss_13/Y (HB4xp67_ASAP7_75t_L)
    1    0.5741    0.0216    0.0604    1.3808 v hold_func_ss_16/Y (HB3xp67_ASAP7_75t_L)
                            -0.0270    1.4275   library setup time
                                       0.0466   slack (MET)

and from run 26's::

    3    2.3022    0.0165    0.0229    0.9362 v _25068_/Y (AND3x2_ASAP7_75t_L)
    1    0.7768    0.0286    0.0793    1.0155 v hold_func_none_8/Y (HB4xp67_ASAP7_75t_L)
    2    0.9973    0.0221    0.0199    1.3363 ^ _40568_/Y (INVx1_ASAP7_75t_R)
    1    0.6229    0.0213    0.0449    1.3812 ^ _40574_/Y (AO33x2_ASAP7_75t_R)
                            -0.0365    1.4180   library setup time
                                       0.0368   slack (MET)

Note that the cells of run 26's chain are named ``hold_func_none_N``. The
naming follows a cell's loads through buffers, inverters and delay cells
alone and stops at the AO21, XOR and AND4 gates, which are no endpoints, so
the cell takes the corner ``none`` although it serves endpoints that missed
hold. Run 26's hold summary counts 63 functional cells (4.20 um2) of the
partition under ``none``.

The cells of this path stand within 0.5 um of their places in run 25, and
the nearest island (35) is about 6 um away. What the pass saw did change.
The spare flops added 16 sinks to the ``rx_clk`` tree (2336 to 2352
registers in ``cts.log``), one of them on the leaf of ``write_gray[1]``,
and the placement around the path moved by fractions of a micron. The
logs do not say why the pass chose the shared net in run 26, and we did not
run it again.

Top hold in shift mode
~~~~~~~~~~~~~~~~~~~~~~

The worst shift hold path at FF is the same in both runs. It leaves an APB
register on its own tree and ends at a synchronizer on cluster 0's tree,
and the shift pass pads it with five or six delay cells. The top's netlist
changed with the revision ties, so its placement is new, and the capture
register stands 39 um from its place in run 25. The routed shift pass
repairs every path to 20 ps at FF on the flow's own extraction, and we
timed this path on that extraction (``6_final.spef``) with sign-off's
libraries and constraints. It kept +22.3 ps in run 25 and +23.8 ps in run
26, so the pass saw the new placement and clock tree and covered them.

Sign-off reads the path 10.6 ps lower than the flow in run 25 and 17.7 ps
lower in run 26. In the capture clock the whole gap lies on the trunk along
the band at y = 97.5 um, ahead of ``clock_tap_0``. Sign-off puts the tap
8.0 ps later than the flow in run 25 and 12.0 ps later in run 26, while
from the tap to the register the two extractions agree within 0.3 ps. The
data path reads 3.0 and 5.7 ps faster in sign-off. In run 26 the launch and
capture registers stand 35 um apart (6 um in run 25), and 3.0 ps of the
difference lies on the inverter that drives that wire and the first delay
cell. From each run's ``timing/shift/FF/hold.rpt`` of ``rpa_top``, run 25
first::

    2   15.9501    0.0125    0.0236    0.2368 ^ clock_tap_0/Y (BUFx16f_ASAP7_75t_L)
    9   32.3819    0.0224    0.0148    0.2651 ^ clock_delay_013881/Y (BUFx12f_ASAP7_75t_L)
                   0.0160    0.0013    0.3305 ^ u_cluster1.u_enable_sync.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                       0.0117   slack (MET)

    2   15.8392    0.0125    0.0237    0.2496 ^ clock_tap_0/Y (BUFx16f_ASAP7_75t_L)
    2   13.2225    0.0115    0.0154    0.2649 ^ clock_cluster_0/Y (BUFx12f_ASAP7_75t_L)
                   0.0148    0.0009    0.3369 ^ u_cluster1.u_enable_sync.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                       0.0061   slack (MET)

The trunk segments carry more coupling in run 26. Long nets of the link
data, the repair buffer chains into ``u_cluster0.u_link_out.stage_data``
and ``u_cluster1.u_link_out.stage_data``, are routed beside them, and
sign-off's extraction gives the trunk more coupling than the flow's
(``clock_trunk_middle_out`` 30.9 against 26.5 fF in run 26). Coupling from
sign-off's FF extraction:

.. list-table::
   :header-rows: 1

   * - net
     - run 25
     - run 26
   * - ``clock_trunk_3_out``
     - 6.5 fF of 11.9 fF
     - 12.3 fF of 17.2 fF
   * - ``clock_trunk_middle_out``
     - 21.9 fF of 37.1 fF
     - 30.9 fF of 44.8 fF
   * - ``clock_trunk_west_out``
     - 7.3 fF of 14.1 fF
     - 9.9 fF of 17.9 fF

The islands do not touch the trunk. The row of islands in the channel
stands at y = 106 to 108 um, and most cells of the coupled nets stand at
y = 97 to 98 um. The whole placement of the top is new, so the reports
cannot tell whether the islands moved those nets. The cluster rule does not
show in sign-off either. It took cluster 0's delay stage out, which starts
the cluster's tree 13 ps earlier after the tap, while the clock reached the
tap 12.8 ps later, and the shift pass saw both.

The shift margin of the top was set at 20 ps when sign-off read shift hold
12 ps worse than the flow. On this path the gap is now 17.7 ps, so a path
repaired to exactly 20 ps would read +2.3 ps at sign-off.

What was read
~~~~~~~~~~~~~

* Sign-off's ``report.json``, ``timing/func/SS/setup.rpt``,
  ``timing/shift/FF/hold.rpt`` and ``parasitics/FF.spef`` of both levels in
  the second sign-off run of each release, and ``report.json`` of the first
  run.
* The layout logs ``cts.log``, ``hold_func.log``, ``hold_routed_*.log`` and
  ``finish_shift.log``, and the reports ``final.rpt``,
  ``hold_cells_*.tsv``, ``hold_summary.rpt`` and ``spare_islands.txt``.
* We timed both runs again in OpenROAD's timer from sign-off's databases,
  SPEF and written constraints, which gave sign-off's slacks to 0.1 ps,
  and reported the paths by edge. The top was also timed from the flow's
  ``6_final.v`` and ``6_final.spef``. The +122.1 ps, +57.1 ps, +22.3 ps and
  +23.8 ps come from these runs, and the cell places from the final
  databases.

We did not run the hold passes again, look at other corners or modes,
trace the routes beside the trunk in the DEF beyond the SPEF coupling, or
check how far the first run of each release matches the second beyond its
slack figures.
