Full sign-off of both levels
============================

``make signoff`` ran on commit 1e3ca89, on routed run 10 of the partition
and run 17 of the top, with the partition's sign-off first and the top's
after it. It redid the layout stages whose stamps were newer than their
outputs, and its final odb files are those of runs 10 and 17, bit for bit.

Partition
---------

All checks pass::

    PASS  slack        36 of 36 items passed, 1553 s
    PASS  gatesim      24 of 24 items passed, 1918 s
    PASS  coverage     3 of 3 items passed
    SIGNOFF PASS rpa_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup slack is +34.0 ps at SS and hold slack +8.6 ps at FF. Static IR drop
is 0.27% and power 12.9 mW at TT.

Top
---

The top passes 27 checks and fails three::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst load_slew15203/A 0.3469 ns (at most 0.32), _35472_/B2 0.3407 ns (at most 0.32)
    FAIL  slack        36 of 39 items passed
        fail hold/func/FF: -0.033589 ns (at least 0), rx1_tdata[142] to u_port1/rx_tdata[142]; 1160 of 20277 endpoints miss
    FAIL  record       16 of 17 items passed
        fail hold_slack_ns: -0.033589, recorded as 0.00015 (within 0.02)
    SIGNOFF FAIL rpa_top (not signed off): 27 passed; failed: slack, electrical, record

Setup slack is +107.6 ps at SS. Static IR drop is 1.44% with the bumps as
sources, and power 79.4 mW at TT. The three rows were then listed in
``signoff/pending``, and ``signoff run --only slack,electrical,record``
read them as open.

The slew misses are new on run 17. Eight of the ten pins lie between 0.325
and 0.347 ns::

    load_slew15203/A      0.320000    0.346902   -0.026902 (VIOLATED)
    _35472_/B2            0.320000    0.340741   -0.020740 (VIOLATED)
    _35980_/A1            0.320000    0.340656   -0.020656 (VIOLATED)

The hold misses lie only on MAC pins, and only through the partition
views (record Top: MAC budgets behind the partition's rx_clk pin). Read
flat, the same paths meet hold by 1.8 ps at FF.

Own checks
----------

The project's checks then failed on one scan list: the top's chain 39 was
listed with 1,171 flops and shifted 1,173, because the list stopped at a
CKINVDCx16 that timing repair had put behind a flop. Once the list writer
traced through it, the flow rebuilt both levels with the same odb, DEF and
netlist, and every check passed (``make checks``)::

    flat: func ss setup WNS 47.1 ps TNS 0.0 ps, hold WNS 30.7 ps TNS 0.0 ps
    flat: func ff setup WNS 286.8 ps TNS 0.0 ps, hold WNS 1.8 ps TNS 0.0 ps
    flat: shift ff setup WNS 4620.9 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps
    scan: chain 39, 1173 flops listed, first known output after 1173 shifts, 0 of 65 bits wrong
    hold: rpa_top, 3852 hold cells of 38234, 250.34 um2 of 5558.81 um2 cell area, 4.50% against a budget under 10%

The sign-off command was not run again on the rebuilt layouts, whose odb,
DEF and netlist are those that it judged.
