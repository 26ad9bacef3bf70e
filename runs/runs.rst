Runs
====

Runs 1 to 7 went through synthesis, floorplan, scan swap, global placement
with chain stitching, repair and detailed placement, and ended with a global
route for congestion. Timing is at SS with 5% OCV, the specification's
uncertainty, scan flops and clock gates, in functional mode and with ideal
clocks. The top times each partition through the partition's placed timing
view. Overflow is that of the global route after its own repair rounds.

Runs 8 and later went on through clock trees, the three hold passes,
routing, fill and GDS. Their timing is on extracted wires with propagated
clocks, setup at SS, and hold is the worst of SS, TT and FF, at FF in each
of them. The top times each partition through the partition's final views.
Overflow is that of the last global route, and DRC counts the router's own
checker on the final layout.

The partition core is its whole row area. At the top, utilization is the
cell area over the rows outside the partitions, the SRAMs and their halos,
and cell area leaves out taps, fillers and macros. RTL is the last commit
that changed ``rtl/``. A plus sign marks edits to ``rtl/`` that were not yet
committed when the run read it.

.. list-table::
   :header-rows: 1

   * - run
     - date (UTC)
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - core (um)
     - utilization
     - cell area (um2)
     - RTL
   * - 1
     - 2026-12-25 01:16
     - rpa_port
     - placement
     - 123.6
     - 0
     - not reported
     - 0
     - n/a
     - 94.554 x 95.040
     - 56.4%
     - not reported
     - 1ea2576
   * - 1
     - 2026-12-25 01:17
     - rpa_top
     - placement
     - -107.2
     - -112.0
     - not reported
     - 126
     - n/a
     - 452.79 x 212.22
     - not reported
     - not reported
     - 1ea2576
   * - 2
     - 2026-12-25 01:19
     - rpa_port
     - placement
     - 128.1
     - 0
     - 18.4
     - 0
     - n/a
     - 94.554 x 95.040
     - 56.3%
     - not reported
     - 1ea2576
   * - 2
     - 2026-12-25 01:19
     - rpa_top
     - placement
     - 17.7
     - 0
     - 44.3
     - 70
     - n/a
     - 452.79 x 212.22
     - 14.2%
     - not reported
     - 1ea2576
   * - 3
     - 2026-12-25 01:20
     - rpa_top
     - placement
     - -67.4
     - -67.4
     - 33.8
     - 0
     - n/a
     - 452.79 x 212.22
     - 14.1%
     - not reported
     - 1ea2576
   * - 4
     - 2026-12-25 01:21
     - rpa_top
     - placement
     - 108.8
     - 0
     - 32.7
     - 0
     - n/a
     - 452.79 x 212.22
     - 14.0%
     - not reported
     - 1ea2576
   * - 5
     - 2026-12-25 01:52
     - rpa_port
     - placement
     - 132.9
     - 0
     - 18.6
     - 0
     - n/a
     - 94.392 x 94.500
     - 56.6%
     - not reported
     - 1ea2576+
   * - 6
     - 2026-12-25 02:07
     - rpa_port
     - placement
     - 128.1
     - 0
     - 18.4
     - 0
     - n/a
     - 94.554 x 95.040
     - 56.3%
     - not reported
     - 1ea2576
   * - 6
     - 2026-12-25 02:11
     - rpa_top
     - placement
     - 108.8
     - 0
     - 32.7
     - 0
     - n/a
     - 452.79 x 212.22
     - 14.0%
     - not reported
     - 1ea2576
   * - 7
     - 2026-12-25 02:11
     - rpa_top
     - placement
     - 92.3
     - 0
     - 33.1
     - 0
     - n/a
     - 452.63 x 211.68
     - 14.0%
     - not reported
     - 1ea2576+
   * - 8
     - 2026-12-25 02:40
     - rpa_port
     - final
     - 26.1
     - 0
     - 10.1
     - 0
     - 0
     - 94.554 x 95.040
     - 60.2%
     - 5335.3
     - 4c2e30c
   * - 9
     - 2026-12-25 03:00
     - rpa_port
     - final
     - 49.2
     - 0
     - 10.1
     - 0
     - 0
     - 94.554 x 95.040
     - 59.3%
     - 5251.6
     - 4c2e30c
   * - 10
     - 2026-12-25 03:38
     - rpa_port
     - final
     - 18.6
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 59.2%
     - 5246.6
     - 4c2e30c
   * - 11
     - 2026-12-25 03:58
     - rpa_top
     - final
     - 66.6
     - 0
     - 9.8
     - 0
     - 0
     - 452.63 x 211.68
     - 18.0%
     - 6716.6
     - 4c2e30c
   * - 12
     - 2026-12-25 04:55
     - rpa_top
     - final
     - 89.4
     - 0
     - 10.1
     - 0
     - 0
     - 452.63 x 211.68
     - 15.1%
     - 5588.8
     - 4c2e30c
   * - 13
     - 2026-12-25 05:56
     - rpa_top
     - final
     - 79.7
     - 0
     - 10.1
     - 0
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5577.8
     - 4c2e30c
   * - 14
     - 2026-12-25 06:20
     - rpa_top
     - final
     - 79.3
     - 0
     - 20.0
     - 0
     - 0
     - 452.63 x 211.68
     - 15.4%
     - 5729.1
     - 4c2e30c
   * - 15
     - 2026-12-25 06:30
     - rpa_top
     - final
     - 79.3
     - 0
     - 10.1
     - 0
     - 0
     - 452.63 x 211.68
     - 15.2%
     - 5644.1
     - 4c2e30c
   * - 17
     - 2026-12-25 10:00
     - rpa_top
     - final
     - 80.7
     - 0
     - 10.4
     - 0
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5558.8
     - 4c2e30c
   * - 18
     - 2026-12-25 13:33
     - rpa_port
     - final
     - 42.3
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 59.9%
     - 5304.0
     - 4c2e30c
   * - 18
     - 2026-12-25 13:38
     - rpa_top
     - final
     - 92.1
     - 0
     - 10.5
     - 0
     - 0
     - 452.63 x 211.68
     - 14.9%
     - 5541.5
     - 4c2e30c
   * - 19
     - 2026-12-25 13:49
     - rpa_port
     - final (hold target missed)
     - 56.2
     - 0
     - 10.0
     - 0
     - 0
     - 94.392 x 94.500
     - 63.1%
     - 5590.7
     - 4c2e30c
   * - 20
     - 2026-12-25 14:02
     - rpa_port
     - final
     - 19.3
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 60.8%
     - 5386.6
     - 4c2e30c
   * - 20
     - 2026-12-25 14:02
     - rpa_top
     - final (SRAM lead missed)
     - 80.2
     - 0
     - 10.8
     - 0
     - 0
     - 452.63 x 211.68
     - 14.9%
     - 5520.5
     - 4c2e30c
   * - 21
     - 2026-12-25 14:13
     - rpa_port
     - final
     - 16.1
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 60.8%
     - 5388.2
     - 4c2e30c
   * - 21
     - 2026-12-25 14:13
     - rpa_top
     - final (SRAM lead missed)
     - 82.6
     - 0
     - 10.2
     - 0
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5547.6
     - 4c2e30c
   * - 22
     - 2026-12-25 14:21
     - rpa_top
     - final
     - 100.4
     - 0
     - 10.2
     - 0
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5562.3
     - 4c2e30c
   * - 23
     - 2026-12-25 14:27
     - rpa_top
     - final
     - 61.1
     - 0
     - 10.1
     - 0
     - 0
     - 452.63 x 211.68
     - 15.8%
     - 5873.3
     - 4c2e30c
   * - 24
     - 2026-12-25 14:42
     - rpa_top
     - final
     - 108.7
     - 0
     - 10.5
     - 0
     - 0
     - 452.63 x 211.68
     - 15.3%
     - 5689.7
     - 4c2e30c
   * - 25
     - 2026-12-25 15:03
     - rpa_port
     - final
     - 38.6
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 60.8%
     - 5385.7
     - 4c2e30c
   * - 25
     - 2026-12-25 15:10
     - rpa_top
     - final
     - 94.8
     - 0
     - 10.4
     - 0
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5560.5
     - 4c2e30c
   * - 26
     - 2026-12-26 02:40
     - rpa_port
     - final
     - 28.3
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 61.3%
     - 5361.6
     - 5216157
   * - 26
     - 2026-12-26 03:48
     - rpa_top
     - final
     - 124.1
     - 0
     - 11.0
     - 0
     - 0
     - 452.63 x 211.68
     - 15.3%
     - 5558.1
     - 5216157
   * - 28
     - 2026-12-26 14:41
     - rpa_top
     - final
     - 73.0
     - 0
     - 10.3
     - 0
     - 0
     - 452.63 x 211.68
     - 15.4%
     - 5608.5
     - acc9335
   * - 29
     - 2026-12-26 15:09
     - rpa_top
     - final
     - 37.8
     - 0
     - 14.4
     - 0
     - 0
     - 452.63 x 211.68
     - 15.8%
     - 5756.6
     - acc9335
   * - 30
     - 2026-12-26 15:18
     - rpa_top
     - final
     - 36.6
     - 0
     - 8.9
     - 0
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5451.5
     - acc9335
   * - 31
     - 2026-12-26 15:27
     - rpa_top
     - final (SRAM lead missed)
     - 52.2
     - 0
     - 10.1
     - 0
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5439.3
     - acc9335
   * - 32
     - 2026-12-26 15:33
     - rpa_top
     - final
     - 83.9
     - 0
     - 9.7
     - 0
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5435.3
     - acc9335
   * - 33
     - 2026-12-26 21:39
     - rpa_port
     - final
     - 47.2
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 55.5%
     - 4846.2
     - 877f917
   * - 34
     - 2026-12-26 21:43
     - rpa_top
     - final
     - 64.0
     - 0
     - 9.1
     - 1
     - 0
     - 452.63 x 211.68
     - 14.9%
     - 5422.4
     - 877f917
   * - 35
     - 2026-12-27 07:55
     - rpa_port
     - final
     - 97.6
     - 0
     - 10.2
     - 0
     - 0
     - 94.392 x 94.500
     - 55.8%
     - 4869.2
     - 80924fa
   * - 36
     - 2026-12-27 08:04
     - rpa_top
     - final
     - 32.0
     - 0
     - 10.3
     - 2
     - 0
     - 452.63 x 211.68
     - 14.9%
     - 5414.9
     - 80924fa
   * - 37
     - 2026-12-27 08:13
     - rpa_port
     - final
     - 92.8
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 56.0%
     - 4886.2
     - 80924fa
   * - 38
     - 2026-12-27 08:21
     - rpa_top
     - final, targets missed
     - 44.7
     - 0
     - 11.5
     - 3
     - 0
     - 452.63 x 211.68
     - 14.9%
     - 5410.8
     - 80924fa
   * - 39
     - 2026-12-27 08:33
     - rpa_top
     - final
     - 52.9
     - 0
     - 9.0
     - 2
     - 0
     - 452.63 x 211.68
     - 14.9%
     - 5402.8
     - 80924fa
   * - 40
     - 2026-12-27 22:20
     - rpa_port
     - final
     - 25.3
     - 0
     - 10.1
     - not kept
     - 0
     - 94.392 x 94.500
     - 55.8%
     - 4875.4
     - ff1ea5f
   * - 40
     - 2026-12-27 22:21
     - rpa_top
     - placement
     - 65.0
     - 0
     - 32.3
     - 0
     - n/a
     - 452.63 x 211.68
     - 14.3%
     - not reported
     - ff1ea5f
   * - 41
     - 2026-12-27 22:25
     - rpa_port
     - final
     - 91.4
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 56.1%
     - 4899.7
     - ff1ea5f
   * - 41
     - 2026-12-27 22:33
     - rpa_top
     - final
     - 117.7
     - 0
     - 9.4
     - 4
     - 0
     - 452.63 x 211.68
     - 14.8%
     - 5378.0
     - ff1ea5f
   * - 42
     - 2026-12-28 06:19
     - rpa_port
     - final
     - 82.9
     - 0
     - 10.1
     - 1
     - 0
     - 94.392 x 94.500
     - 56.2%
     - 4906.6
     - 03fd683
   * - 42
     - 2026-12-28 06:28
     - rpa_top
     - final
     - 84.3
     - 0
     - 9.9
     - 1
     - 0
     - 452.63 x 211.68
     - 15.0%
     - 5454.8
     - 03fd683
   * - 43
     - 2026-12-28 23:33
     - rpa_port
     - final
     - 84.1
     - 0
     - 10.1
     - 0
     - 0
     - 94.392 x 94.500
     - 56.1%
     - 4894.6
     - 5f0991d
   * - 43
     - 2026-12-28 23:41
     - rpa_top
     - final
     - 102.0
     - 0
     - 8.8
     - 0
     - 0
     - 452.63 x 211.68
     - 14.9%
     - 5419.9
     - 5f0991d

Records:

- Run 1: ``place_constraints.rst``
- Run 2: ``place_setup_repair.rst``
- Runs 3 and 4: ``top_column_entry.rst``
- Run 6: ``placed_equivalence.rst``, and the time of the CI target
- Depth of the residual cache: ``depth.rst``

Runs 5 and 7 placed the partition and the top on RTL edits in progress, with
the scripts of run 6. Run 6 is the CI target on a clean checkout of the
committed RTL, from an empty build folder, followed by the top's placement.

Run 8 is the partition as it stood before the work of runs 9 and 10, on the
same scripts and RTL. Runs 12 and 13 are the top from the placement of its
floorplan run, with the partition of run 10 in its final views. Run 15 is
the top as committed.

- Runs 8 and 9: ``port_rx_clk_buffer.rst``
- Runs 9 and 10: ``port_supply_straps.rst``
- The top's clock tree, and runs 11 to 13: ``top_clock_tree.rst``
- The top's MAC inputs and shift hold, runs 13 to 15: ``top_mac_inputs.rst``
- The shift-mode MAC budgets, trial run 16 at four threads, not kept:
  ``shift_budget.rst``
- The top's MAC budgets behind the partition's ``rx_clk`` pin, run 17:
  ``top_rx_latency.rst``
- The full sign-off of both levels on runs 10 and 17: ``signoff_run.rst``
- The partition's MAC hold counted from its ``rx_clk`` pin, runs 18 to 25:
  ``mac_hold.rst``. Runs 22 to 24 reuse run 21's partition. Run 25 is the
  released layout of both levels.
- The slew ECO on the routed design, runs 22 and 24: ``eco_slew.rst``
- The release runs of ``make signoff`` from clean checkouts, which rebuilt
  run 25 of both levels bit for bit: ``release.rst``
- The surviving mutants of the first release run and the tests that answer
  them: ``mutants.rst``
- Spare cells, the revision ties, the top's pins kept at 1.0's places and
  the cluster rule, run 26 of both levels: ``spares.rst``. From run 26 on,
  cell area leaves out the spare cells, and utilization counts them.
- Revision 0x02 of the top, made on run 26 in metal and via layers, run
  27: ``revision_r02.rst``
- The top's clock trunk of revision 0x03, on the RTL with revision 0x02's
  function, runs 28 to 32, and the partition of run 26 rebuilt bit for bit:
  ``top_clock_trunk.rst``. Run 31 stopped on its SRAM clock lead.
- The gaps between the flow's extraction and sign-off's, measured on runs
  26 and 27: ``correlation.rst``. From run 29 on, the top's final timing is
  on parasitics extracted as sign-off extracts them.
- Clock gates on the partition's datapath banks, with a partition layout
  and its power that are not numbered runs: ``datapath_clock_gates.rst``
- Release 1.4's partition, run 33, with the clock gates, the capture
  register for the MAC inputs, chains grouped by clock gate and the outline
  and pins of release 1.3, and the trials before it:
  ``capture_register.rst``. Run 34 is the top of release 1.3's scripts on
  run 33's views. Its last global route left one track short, which
  detailed routing cleared. The power of both: ``power.rst``.
- The three parser faults of release 1.4 and the layouts after their mends,
  runs 35 to 39: ``parser_faults.rst``. Run 35's partition left
  ``rx_rst_n`` without a port buffer, and run 38's top missed the SRAM clock
  lead. Runs 37 and 39 are release 1.5's layouts.
- The opcode copy's load level and the MF flag of release 1.5, runs 40 and
  41: ``opcode_load.rst``. Run 40 stopped at the top's clock tree, and run
  41 is release 1.6's layout of both levels.
- The opcode sample for writes across a ``clk_core`` pause, run 42 of both
  levels, with the partition's core root moved beside its pin:
  ``opcode_load.rst``.
- The opcode copy's first load after a ``clk_core`` pause, run 43 of both
  levels: ``opcode_load.rst``.
