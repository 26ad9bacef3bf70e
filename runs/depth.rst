Residual cache depth
====================

The residual cache depth moves the partition's size most, and the depth is
chosen to come nearest the 26,000-cell estimate. ``make depth-sweep``
synthesizes rpa_port at every accepted depth with the project's synthesis
script and constraints, and writes ``build/synth/depth_sweep.txt``. Cells
include the clock gates, and flops include the synchronizers. Area is the
cell area after synthesis, before scan flops are swapped in.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - area (um2)
   * - 2
     - 21,580
     - 7,224
     - 3,631.8
   * - 3
     - 23,550
     - 7,770
     - 3,937.0
   * - 4
     - 25,189
     - 8,315
     - 4,204.7
   * - 5
     - 28,655
     - 8,864
     - 4,553.5
   * - 6
     - 30,668
     - 9,408
     - 4,844.9

Depth 4 comes nearest 26,000 cells and keeps minimum packets among four flows
free of stalls. Each step of depth costs about 545 flops and 300 um2, since
both the cache and the response queue grow by one entry. The table is that of
the sweep on RTL commit 5216157, whose partition RTL is that of 4c2e30c. At
depth 4 it equals ``make synth-port`` and sign-off's ``synth_cells``
(25,189). An earlier sweep on RTL commit 1ea2576 gave 25,875 at depth 4. The
partition's RTL (4c2e30c), its constraints (5bda130) and the synthesis
script have changed since, and we did not split the difference between
them.

Latency at depth 2
------------------

The partition testbench takes the cache depth as a parameter and prints the
latency from ``lkp_valid`` to ``wb_valid`` of each accepted packet, the
packets already in flight when a lookup leaves, and the beats accepted.
``make depth-latency`` (``LATENCY_DEPTH``, 2 by default) runs its seed-4 run
of 2,000 minimum packets cycling among four flows at line rate. On the
partition RTL of commit 80924fa it printed:

.. code-block:: text

   seed 4: 2000 packets, 1817 merged, 183 dropped, 0 length errors, 175 words
     depth 2: lookup to write-back 7 to 8 cycles, at most 1 packets in flight at a lookup
     6107 beats accepted of 6107 offered (1000 per thousand)

Depths 3 and 4 gave the same latency, with at most 2 packets in flight at a
lookup, and accepted every beat too. The 183 drops are sequence drops
(``evt_drop_sequence``), as the testbench's reference expects them. A depth of 1 does not
build, so the target fails there.
