Run 6: equivalence of the placed partition and the CI target
============================================================

Cause
-----

CI proves the placed, scan-stitched partition netlist equal to the RTL, with
``scan_en`` held at 0, the scan outputs taken off and both clocks listed. The
first attempt was refused, because the layout tools list ``scan_out`` in name
order in the port list, where the step that takes it off expected it last.

::

    Verdict: REJECTED (exit 3): candidate-unparsable in/net.v:159476:
    scan_out: a header's name with no direction

With that step mended, the direct proof against the RTL (registers free, the
synthesis hints given) ran out of ideas on a checkout whose RTL matched the
netlist. The same proof of the synthesized netlist passes in 8 s.

The checker ended after 547 s with no answer (exit 2): 3,821 registers of
the RTL stayed unrelated. The log lines are kept with the tool layer.

Fix
---

Placement keeps every register and its name. The placed netlist is therefore
proved equal to the synthesized netlist register by register, and the
synthesized netlist equal to the RTL. Both proofs must pass, and together
they prove the placed netlist equal to the RTL.

Both proofs ended with exit 0, in 8 s and 1 s, register by register with
scan_en held at 0. The checker dropped 1,235 instances of the placed netlist
and none of the synthesized one. The log lines are kept with the tool layer.

The 1,235 dropped instances are the tap cells. A copy of the placed netlist
with one NAND2 changed to an AND2 failed the register-by-register proof
(exit 1), which named the changed gate.

CI target
---------

``make ci`` on a clean copy of the committed scripts and RTL, from an empty
build folder, with 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis, floorplan and placement of rpa_port
     - WNS 128.1 ps, overflow 0, 1207 floorplan checks pass
   * - equivalence, two proofs
     - exit 0 and exit 0
   * - floorplan check on the floorplan and the placement
     - 1200 and 1207 checks pass
   * - floorplan check on its bad case
     - fails with the 6 expected misses
   * - early sign-off, rpa_port on the placed DEF
     - SIGNOFF PARTIAL, exit 0
   * - early sign-off, rpa_top on its netlist with the partition's views
     - SIGNOFF PARTIAL, exit 0
   * - whole target
     - 2 min 29 s (8 min 0 s of CPU)

Not checked
-----------

The lock check was not applicable in that copy, which had no locked limits
beside it. A constraint that matched nothing (a false path from a port that
does not exist) failed the placement stage, and an early sign-off log with
the verdict FAIL failed the target even with exit 0.
