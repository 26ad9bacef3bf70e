Top: slew ECO on the routed design
==================================

Sign-off of run 17 failed the top's electrical check at SS in both modes::

    slew/func/SS: 10 pins over; worst load_slew15203/A 0.3469 ns (at most 0.32),
        _35472_/B2 0.3407 ns (at most 0.32)

Run 15 had no such pin, and the flow's own figures for run 17 showed none.

Cause
-----

All ten pins lie on one net, ``_12082_``, which an INVx2 near the west edge
drives over about 160 um to nine loads (35 fF of wire and 4.5 kOhm). The
router's timer reads the slew at every load of a net as the driver's, and
gave 0.10 ns on that net with the flow's own extracted wires, so neither
placement repair nor the routed repair rounds saw it. OpenSTA, as sign-off
uses it, reads the same parasitics at 0.347 ns at the far load. Which nets
cross the limit then depends on where placement puts a weak driver, and the
new MAC budgets of run 17 moved the top's placement.

Fix
---

A scripted ECO stage now runs on every routed design of both levels, between
the last hold step and fill:

- OpenSTA reads the routed netlist and its extracted wires at SS and lists
  every pin over 90% of the 0.32 ns limit, with its net and driver.
- The router's session gives each listed driver at least twice its drive,
  in the same family of cells, lets only those cells move in legalization,
  and routes their nets again. The stage fails on a routing violation or a
  wiring fault.
- OpenSTA reads the result again, and the stage fails if any pin is over the
  limit itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 24
     - run 25
   * - pins over 0.288 ns before the ECO
     - 18 on 1 net
     - 20 on 3 nets (worst 0.333 ns)
     - 18 on 1 net
   * - cells resized
     - 1
     - 3
     - 1
   * - pins over 0.32 ns after the ECO
     - 0
     - 0
     - 0
   * - router violations and wiring faults after the ECO
     - 0, 0
     - 0, 0
     - 0, 0

The partition's listing was empty in every run, so its ECO stage resized
nothing. Sign-off's electrical check on run 25 is in the record of the released sign-off.

Open
----

- The flow's placement and routed repairs still work from the router's
  reading of slew, so the ECO stage is the first place where long nets are
  caught.
