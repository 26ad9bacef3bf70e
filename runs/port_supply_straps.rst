Partition: M5 supply straps
===========================

The full sign-off of run 9 read 0.509% of static drop on VSS, against the
partition's share of 0.5%::

    FAIL  ir           1 of 2 items passed, 1329 s
            fail drop/VSS: 0.509 % (at most 0.5), 3.56 mV at _27518_ (28.404, 71.28)

Cause
-----

The partition is fed over its M6 straps, so the drop is what the current
of each cell loses between its rail and the nearest M6 strap. The drop read
2 to 3 mV almost everywhere and peaked in a dense part of the header parser,
so it came from the grid's pitch rather than from one weak spot. The M5
straps stood 8.64 um apart for each net. Each M5 strap, and each via stack
from the rails up to it, carried the current of an 8.64 um wide strip, and
the rails ran 4.32 um to the next strap.

Fix
---

The M5 straps now stand 4.32 um apart for each net, at the same phase, so
the top's M5 straps still meet every other one. The strip that each strap and
via stack serves, and the run of the rails between straps, are half as long.
The M6 straps, which are the partition's supply pins, are unchanged. The
change moves the partition's signal pins that lie between M5 straps, so the
partition and the top were placed again.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - drop on VDD
     - passed, not noted
     - 0.270% (1.89 mV)
   * - drop on VSS
     - 0.509% (3.56 mV)
     - 0.266% (1.86 mV)
   * - setup WNS at SS (sign-off)
     - 64.9 ps
     - 34.0 ps
   * - hold WNS at FF (sign-off)
     - 8.9 ps
     - 8.6 ps

Run 10 is a new placement, so its slack differs for that reason as well as
for the straps. Its full sign-off passed ``ir``, ``grid``, ``drc``, ``lvs``,
``routing`` and every timing check. It failed ``structure``, ``bench``,
``coverage`` and ``gatesim``, which concern the RTL, the bench and the
netlists' start states and are listed with their figures in
``signoff/pending``. The same run first passed ``crossings`` with the
partition's crossing entries of ``signoff/rpa_port.toml``.
