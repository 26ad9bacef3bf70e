Runs
====

Every run below went through synthesis, floorplan, scan swap, global
placement with chain stitching, repair and detailed placement, and ended
with a global route for congestion. Timing is at SS with 5% OCV, the
specification's uncertainty, scan flops and clock gates, in functional mode
and with ideal clocks. The top times each partition through the partition's
placed timing view. Overflow is that of the global route after its own
repair rounds. No run reached detailed routing, so no DRC count exists.

The partition core is its whole row area. At the top, utilization is the
cell area over the rows outside the partitions, the SRAMs and their halos.
RTL is the last commit that changed ``rtl/``. A plus sign marks edits to
``rtl/`` that were not yet committed when the run read it.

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
     - 1ea2576+

Records:

- Run 1: ``place_constraints.rst``
- Run 2: ``place_setup_repair.rst``
- Runs 3 and 4: ``top_column_entry.rst``
- Run 6: ``placed_equivalence.rst``, and the time of the CI target
- Depth of the residual cache: ``depth.rst``

Runs 5 and 7 placed the partition and the top on RTL edits in progress, with
the scripts of run 6. Run 6 is the CI target on a clean checkout of the
committed RTL, from an empty build folder, followed by the top's placement.
