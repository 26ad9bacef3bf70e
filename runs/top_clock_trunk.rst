Top: the clk_core trunk of revision 0x03
========================================

Release 1.2 read the top's worst ``clk_core`` insertion at 591.5 ps on the
flow's parasitics, 8.5 ps under the 600 ps limit, and the project's clock
check later read 610.4 ps on sign-off's own parasitics of the same layout.
The partitions' ``clk_core`` pins took the clock at 404 to 417 ps at SS with
the late derate (sign-off's SPEF, OpenSTA), against the plan's 200 ps. Runs
28 to 32 lay the top out again with a new trunk. The partition is run 26's,
rebuilt bit for bit. Figures at SS carry the constraints' 5% late derate
unless marked.

Plan
----

The clock enters at the southwest corner. The core root multiplexer
(``OA222x2``, from the RTL) stands beside the pin, and the partitions'
``clk_core`` pins sit on their south edges over the band at y = 97.5 um. The
farthest leaf is the east column's root at x = 442 um, so no trunk shorter
than 94 um north and 439 um east can reach it, and every other leaf is
balanced to that path.

Delay of one trunk stage, a ``BUFx24`` driving L um of least-width wire to
the next ``BUFx24``, from the stage figures of run 28 and the extraction
rules:

* the buffer takes about 28 ps at SS plus 0.23 ps per fF of load
* M6 has 11.9 ohm/um and M7 12.5 ohm/um at the least width, and a via stack
  from M1 to M7 has 83 ohm at each end
* with 0.12 um to its neighbours the wire has about 0.11 fF/um
* sign-off's extraction puts a straight piece's capacitance at its far end,
  so the wire costs about R x (C + 8 fF) for one piece

.. list-table::
   :header-rows: 1

   * - L (um)
     - buffer (ps)
     - wire (ps)
     - per um (ps)
   * - 80
     - 31.9
     - 16.4
     - 0.60
   * - 120
     - 32.9
     - 28.7
     - 0.51
   * - 160
     - 33.9
     - 44.3
     - 0.49
   * - 200
     - 34.9
     - 62.9
     - 0.49

We take buffers at most 160 um apart. The 316 um from the root to the middle
of the band then need two stages where release 1.2 had four. From the
middle a buffer drives the west, east and column branches (104 um each way),
and each branch drives the ``clk_core`` pins of its two partitions and the
roots of their clusters' trees directly. Release 1.2 had a ``BUFx16f`` tap
under each pin, a stage of about 30 ps. The path from the root multiplexer
to a partition pin is thus five ``BUFx24`` stages instead of seven.

The layer and rule:

* M6 along the band and M7 up from the root. The requirements keep M8 and
  M9 for power, although a trial of the trunk there read 28 ps earlier than
  on M6 and M7.
* Least width. The width tables of M6 and M7 admit 0.032 um and then
  0.16 um, and release 1.2's double-width rule was drawn at the least width
  throughout (router messages DRT-9973 and DRT-9919, 945 um as TAPER).
  Sign-off's extraction rules hold one width a layer, so a 0.16 um trunk
  (run 28) is read with the least width's resistance: 3.5 to 3.8 times the
  router's figure on the trunk nets, and 25 to 36 ps later at the partition
  pins.
* 0.12 um spacing to the neighbours (``trunk_wire_spacing``), which lowers
  the coupling. A spacing of 0.2 um read 3 ps later, from longer detours.

The SRAM branch is unchanged in kind. Each SRAM's clock gate
(``ICGx4``, beside its SRAM's clock pin) is hung on the net of its
cluster's tree whose arrival puts the SRAM clock ``sram_lead`` ahead of the
cluster's registers. The aim is now 18 ps, with ten trial nets a gate,
because run 31 aimed at 12 ps and read leads from -1.3 to 26.3 ps at SS.
The gates hang below the cluster roots, so they load no trunk net.

Trials
------

Routing trials on one placement (run 28's), with the trunk's rule changed
before global routing. Arrival at the partitions' ``clk_core`` pins at SS,
late, from the router's extraction and from OpenRCX on the DEF as sign-off
extracts it:

.. list-table::
   :header-rows: 1

   * - trunk
     - router (ps)
     - sign-off's extraction (ps)
   * - release 1.2, seven stages, 32 nm drawn (run 26)
     - 391 to 401
     - 404 to 417
   * - 0.16 um, 0.072 um spacing, taps (run 28)
     - 330 to 335
     - 359 to 365
   * - least width, 0.12 um spacing, taps
     - 338 to 342
     - 352 to 356
   * - least width, 0.2 um spacing, taps
     - 338 to 341
     - 356 to 360
   * - M8 and M9, 0.16 um
     - not timed
     - 330 to 336
   * - M8 and M9, least width, 0.12 um spacing
     - 316 to 321
     - 324 to 328

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 28
     - trunk at 0.16 um on M6 and M7, buffers 160 um apart, taps
     - flow: insertion 536.3 ps, setup +73.0 ps. Sign-off's extraction read
       the pins 25 to 36 ps later than the router
   * - 29
     - least width with 0.12 um spacing, no taps, routed hold margins 15 ps
       functional and 25 ps shift
     - hold cells 7.66%, and one on the worst setup path (+37.8 ps)
   * - 30
     - margins 10 and 15 ps
     - hold cells 2.42%, insertion 533.3 ps
   * - 31
     - the top's spares chosen on legal rows
     - SRAM clock lead -1.27 ps at SS, the flow stopped on it
   * - 32
     - SRAM lead aimed at 18 ps, ten trial nets
     - the layout of revision 0x03

Result
------

Run 32, on the parasitics that sign-off extracts (the flow's final SPEF is
the same file, *Flow and sign-off extraction of the top*):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 26)
     - run 32
     - target
   * - worst ``clk_core`` insertion, flop or SRAM pin, SS
     - 610.4 ps (sign-off's SPEF), 591.5 ps (flow)
     - 534.3 ps
     - at most 560 ps
   * - skew across the hierarchy, SS
     - 67.6 ps (sign-off's SPEF), 63.5 ps (flow)
     - 64.7 ps (sign-off's SPEF), 64.3 ps (flow)
     - at most 100 ps
   * - skew within a partition, SS
     - 17.3 ps
     - 16.6 ps (sign-off's SPEF), 17.3 ps (flow)
     - at most 80 ps
   * - partition ``clk_core`` pins, SS
     - 404 to 417 ps
     - 336.3 to 341.6 ps (flow: 336.4 to 341.7 ps)
     - plan 200 ps
   * - partition ``clk_core`` pins, FF
     - 266 to 276 ps
     - 229.2 to 234.5 ps
     -
   * - SRAM clock lead over the cluster's registers, SS and FF
     - 9.7 to 34.3 ps, 10.0 to 26.7 ps
     - 11.1 to 33.9 ps, 8.3 to 23.7 ps
     - 0 to 40 ps
   * - clock network power at TT
     - 2.400 mW
     - 2.410 mW
     -

Run 32's insertion and skew come from the project's clock check
(``clock-tree`` on the flow's final SPEF, ``clock-tree-signoff`` on sign-off's),
the leads from the flow's final report, and the power from sign-off's own
``clock_power_mw``, on its sign-off run.

Stages of the path to ``u_port3/clk_core`` at SS on sign-off's parasitics:

.. code-block:: text

   clk_core_port/A          27.4   port pin and driver
   clock_trunk_0/A          92.5   port buffer and root multiplexer
   clock_trunk_1/A         143.2   BUFx24, 158 um up M7 and along M6
   clock_trunk_middle/A    208.1   BUFx24, 158 um along M6
   clock_trunk_east/A      274.4   BUFx24, 104 um each way
   u_port3/clk_core        337.2   BUFx24, 52 um each way to pins and roots

The plan's 200 ps at the partition pins is not reached. The port buffer and
root multiplexer take 65 ps before the first trunk buffer, and the four
stages after it take 51 to 66 ps each on sign-off's lumped wires. We keep
the insertion target instead: 534.3 ps leaves 25.7 ps under 560 ps.
