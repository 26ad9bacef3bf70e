Run 2: setup repair at placement
================================

Cause
-----

After run 1 the top's worst path was a word bit of port 0 from its cluster
register to its link output register in the east column, 387 um apart. The
placement stage ran ``repair_design`` but no setup repair, so the net had
only slew and length buffers, 14 of them, placed wherever the band had room.
The route ran down to the south edge and up to the north margin.

::

    u_cluster0.u_link_out.stage_data[230] -> u_edge0.alu_data[230]
    slack -107.2  buffers 14  distance 386.95  length 643.06  detour 1.662
    wire 157.9  buffer 769.9  best_wire 128.0 (ps, um)

With the wire at its best this path takes about 300 ps. Synthesis also sizes
its logic against its own wire estimate with nothing to spare (``the clock of
1000 ps is met with 0 ps to spare``), so small misses on placed wires were
expected elsewhere too.

Fix
---

The placement stage runs ``repair_timing -setup`` after ``repair_design`` and
before legalization. It also reports hold WNS and the cell area, which fill
the table of runs from here on.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - rpa_port WNS
     - 123.6 ps
     - 128.1 ps
   * - rpa_top WNS
     - -107.2 ps
     - 17.7 ps
   * - rpa_top TNS
     - -112.0 ps
     - 0
   * - rpa_top overflow
     - 126
     - 70
   * - rpa_top cells
     - not reported
     - 5574.0 um2

The overflow that remained lay at the west side of the east column, which
run 3 takes up.
