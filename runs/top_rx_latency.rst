Top: MAC budgets behind the partition's rx_clk pin
==================================================

Run 15 missed the project's flat timing check on the MAC inputs at SS, and
run 16 showed that the partition's shift padding was not the cause::

    flat: func ss setup WNS -54.8 ps TNS -3972.1 ps, hold WNS 30.7 ps TNS 0.0 ps

Cause
-----

With the partitions as timing views, the top's MAC budgets counted from each
partition's ``rx_clk`` pin. The view's hold arcs at the MAC pins include the
receive tree behind that pin, so the top saw about 112 ps less hold slack at
FF than flat timing, which counts from the receive registers' mean arrival.
The top's functional hold pass padded the MAC pins for that difference (1,160
cells on run 15), on top of the partition's own padding, and flat setup at
SS paid for it.

Fix
---

- Each partition view now comes with the mean arrival of its receive
  registers behind ``rx_clk`` at its corner, beside that of the core
  registers (``rpa_port_CORNER.latency``).
- The top's flow reads it for the corners loaded in a session, and the
  top's functional SDC adds it to the MAC input delays while the partitions
  are views: the least of those corners to ``-min`` and the most to
  ``-max``, so that the budget counts from the registers as it does flat.
  Read flat, as sign-off and the flat check read it, the SDC is unchanged.

Run 17 is the top rebuilt from placement with that SDC and the partition of
run 15, whose layout came out bit for bit the same. Receive register means
behind the pin are 223.3 ps at SS, 161.8 ps at TT and 127.6 ps at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 17
   * - flat setup WNS and TNS at SS (project check)
     - -54.8 ps, -3.97 ns
     - +47.1 ps, 0
   * - flat hold WNS at FF, functional and shift
     - 1.3 and 1.3 ps
     - 1.8 and 1.1 ps
   * - top functional hold cells, routed
     - 1,595 (123.7 um2)
     - 398 (27.2 um2)
   * - top shift hold cells
     - 3,175
     - 3,259
   * - hold cells in cell area (flow)
     - 5.83%
     - 4.30%
   * - top setup WNS at SS, hold WNS at FF (flow)
     - +79.3 ps, +10.1 ps
     - +80.7 ps, +10.4 ps
   * - clk_core insertion and skew across levels at SS
     - 553.4 ps, 79.9 ps
     - 549.0 ps, 78.4 ps

The flow figures are from each run's ``finish.log``, the flat figures from
``make checks`` (flat timing, four threads). Sign-off of run 17 is that of
``make signoff`` in the table of runs and in ``runs/signoff.csv``.
