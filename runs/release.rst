Release 1.8: make signoff from a clean checkout
===============================================

Release 1.8 is commit 86d49f1. It was built once by ``make signoff
SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of that commit,
with an empty build folder and an empty ``HOME`` (2026-12-29 00:28 to 04:30
UTC, 242 min). The run wrote the record of both levels
(``runs/signoff.csv``), so its record check was not compared.

The run synthesized both levels and built run 43 of both levels again, bit
for bit (the final DEF, GDS and SPEF of each equal those of the iteration
build), with hand-off views equal to those kept under ``handoff/``. Sign-off
passed at both levels::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 30 passed; not applicable: frozen, antenna, faults, record

The block drew 58.69 mW at TT, each partition counted with the 7.697 mW of
its own run. At the top, setup was +102.7 ps at SS and hold +10.4 ps at FF
(+13.9 ps in shift mode), and the IR drop 1.00%. The partition signed off
at +91.4 ps and +8.4 ps (+9.4 ps in shift mode), with 0.23% of drop.
Sign-off's cell area was 4,964.40 um2 a partition and 5,536.20 um2 at the
top, 25,393.81 um2 for the block. Coverage was 99.6% and 99.3% at the
partition and 99.1% and 98.5% at the top. The mutants came out at 29 of 30
and 17 of 20 for the partition and 27 of 30 and 20 of 20 for the top
(``mutants.rst``). The partition's own bench, with the new points of its
``+opcode_pause`` run, took part in the partition's coverage and mutants.
All 18 of the project's own checks passed, nine on each level::

    clock: worst insertion 544.9 ps at u_port2/u_lookup.entry_bytes[3][1]$_DFF_P_/CLK, clk_core tree on clk_core at ss, sign-off SPEF, hierarchy
    clock: worst insertion 546.5 ps at u_port2/u_lookup.entry_bytes[3][1]$_DFF_P_/CLK, clk_core tree on clk_core at ss, flow SPEF, hierarchy
    flat: func ss setup WNS 24.8 ps TNS 0.0 ps, hold WNS 32.5 ps TNS 0.0 ps
    flat: func ff setup WNS 295.1 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps
    flat: shift ff setup WNS 4565.8 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
    utilization: WAIVED utilization 49.5% at the start, more than 1 point from the target of 54%, in the outline frozen with the RTL (4,809 um2 of cells at 53.9% when it was frozen)
    hold report: rpa_port, 175.63 um2 of hold buffers, 3.59% of cell area
    hold report: rpa_top, 82.71 um2 of hold buffers, 1.53% of cell area
    hold report: wrote doc/hold_report.rst at commit 86d49f12cb6c

The record and the hold report that the run wrote, and the hand-off
manifest with that report's sum, are the commits after the release commit.
No later run of the recording checks compared the record.

Before the release run, a sign-off of the design, logic, layout and timing
groups without bench, power or decks on run 43 of the iteration build
passed its 15 checks at each level, and the project's checks on it passed.


Release 1.7: make signoff from a clean checkout
===============================================

Release 1.7 is commit e28e164. It was built once by ``make signoff
SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of that commit,
with an empty build folder and an empty ``HOME`` (2026-12-28 07:05 to 10:26
UTC, 201 min). The run wrote the record of both levels
(``runs/signoff.csv``), so its record check was not compared, and no later
run of the recording checks compared it.

The run rebuilt run 42 of both levels bit for bit and signed off both
levels: SIGNOFF PASS at ``rpa_port`` (28 checks) and ``rpa_top`` (30
checks). The block drew 59.17 mW at TT, each partition counted with the
7.753 mW of its own run. At the top, setup was +84.5 ps at SS and hold
+11.6 ps at FF (+13.5 ps in shift mode), and the IR drop 1.06%. The
partition signed off at +91.2 ps and +9.4 ps (+7.6 ps in shift mode), with
0.24% of drop. Sign-off's cell area was 4,976.43 um2 a partition and
5,573.04 um2 at the top, 25,478.77 um2 for the block. Coverage was 99.6%
and 99.3% at the partition and 99.1% and 98.5% at the top, and the mutants
came out at 29 of 30 and 17 of 20 for the partition and 27 of 30 and 19 of
20 for the top (``mutants.rst``). All 18 of the project's own checks
passed: the worst ``clk_core`` insertion was 547.9 ps on the flow's
parasitics and 547.7 ps on sign-off's, flat timing +12.5 ps setup, +10.0 ps
hold and +2.0 ps shift hold, and the partition's start utilization 49.6%
(waived for its outline). The hold report gave 3.63% at the partition
(177.95 um2) and 1.37% at the top. The run's log lines were not copied
into this record when it landed.


Release 1.6: make signoff from a clean checkout
===============================================

Release 1.6 is commit 54842ac. It was built once by ``make signoff
SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of that commit,
with an empty build folder and an empty ``HOME``. The run wrote the record
of both levels (``runs/signoff.csv``), so its record check was not
compared.

The run synthesized both levels, built run 41 of both levels again, bit for
bit (the final DEF and GDS of each equal those of the iteration build), and
the hand-off views, whose sums equal those kept under ``handoff/`` apart
from the hold report's, which the run then wrote. Sign-off passed at both
levels (2026-12-27 23:19 to 2026-12-28 02:20 UTC, 181 min)::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 30 passed; not applicable: frozen, antenna, faults, record

The block drew 59.07 mW at TT, each partition counted with the 7.770 mW of
its own run. At the top, setup was +118.3 ps at SS and hold +11.3 ps at FF
(+12.8 ps in shift mode), and the IR drop 1.06%. The partition signed off
at +103.2 ps and +8.8 ps (+9.2 ps in shift mode), with 0.23% of drop.
Sign-off's cell area was 4,967.58 um2 a partition and 5,494.31 um2 at the
top, 25,364.64 um2 for the block. Coverage was 99.6% and 99.3% at the
partition and 99.1% and 98.5% at the top. The mutants came out at 29 of 30
and 17 of 20 for the partition and 27 of 30 (one more proved equivalent,
one set aside by rule) and 20 of 20 for the top (``mutants.rst``). The
partition's own bench, with its new ``+opcode_reset`` run, took part in the
partition's coverage and mutants. All 18 of the project's own checks passed, nine on
each level::

    clock: worst insertion 543.7 ps at u_port2/u_residual_cache.entry_bytes[0][103]$_DFF_P_/CLK, clk_core tree on clk_core at ss, sign-off SPEF, hierarchy
    clock: worst insertion 545.3 ps at u_port2/u_residual_cache.entry_bytes[0][103]$_DFF_P_/CLK, clk_core tree on clk_core at ss, flow SPEF, hierarchy
    flat: func ss setup WNS 19.2 ps TNS 0.0 ps, hold WNS 33.0 ps TNS 0.0 ps
    flat: func ff setup WNS 284.1 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    flat: shift ff setup WNS 4750.8 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
    utilization: WAIVED utilization 49.5% at the start, more than 1 point from the target of 54%, in the outline frozen with the RTL (4,809 um2 of cells at 53.9% when it was frozen)
    hold report: rpa_port, 175.89 um2 of hold buffers, 3.59% of cell area
    hold report: rpa_top, 71.84 um2 of hold buffers, 1.34% of cell area
    hold report: wrote doc/hold_report.rst at commit 54842ac60caa

The record and the hold report that the run wrote, and the hand-off
manifest with that report's sum, are the commits after the release
commit. After the run, ``signoff run signoff/LEVEL.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,record`` on
the release build, with the release clone holding the record, an output
folder of its own for each level and both levels side by side at six
threads, compared those figures with the record. Both passed (02:20 to
03:25 UTC)::

    PASS  record       16 of 16 items passed, 0 s    (rpa_port)
    PASS  record       16 of 16 items passed, 0 s    (rpa_top)

Before the release run, a sign-off of the design, logic, layout and timing
groups without bench, power or decks on run 41 of the iteration build
passed its 15 checks at each level (``opcode_load.rst``), and the project's
checks on it passed.


Release 1.5: make signoff from a clean checkout
===============================================

Release 1.5 is commit e14a8a1. It was built once by ``make signoff
SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of that commit,
with an empty build folder and an empty ``HOME``. The run wrote the record
of both levels (``runs/signoff.csv``), so its record check was not
compared. An earlier release run, on 74eff66, is described below.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - start and end (UTC)
     - result
   * - release
     - e14a8a1
     - ``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``
     - 2026-12-27 15:47 to 18:15 (148 min)
     - SIGNOFF PASS at both levels, record written, all 18 own checks passed, hold report written
   * - first release run
     - 74eff66
     - the same
     - 2026-12-27 10:55, stopped before the top's verdict
     - partition SIGNOFF FAIL (its mutants could not build its own bench), top not finished

The run synthesized both levels, built run 37 of the partition and run 39
of the top again, bit for bit (the final DEF and GDS of each equal those of
the iteration build and of the first release run), and the hand-off views,
whose sums equal those kept under ``handoff/``. Sign-off passed at both
levels::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 30 passed; not applicable: frozen, antenna, faults, record

The block drew 58.95 mW at TT, each partition counted with the 7.772 mW of
its own run. At the top, setup was +53.8 ps at SS and hold +10.5 ps at FF
(+11.4 ps in shift mode), and the IR drop 1.08%. The partition signed off
at +103.2 ps and +8.4 ps (+9.3 ps in shift mode), with 0.23% of drop.
Sign-off's cell area was 4,956.00 um2 a partition and 5,521.05 um2 at the
top, 25,345.07 um2 for the block. Coverage was 99.3% and 99.0% at the
partition and 98.9% and 98.3% at the top. The mutants came out at 29 of 30
and 17 of 20 for the partition and 26 of 30 (one more proved equivalent,
one set aside by rule) and 20 of 20 for the top (``mutants.rst``). All 18
of the project's own checks passed, nine on each level::

    clock: worst insertion 554.8 ps at u_cluster1.u_link_out.word_credit$_DFF_P_/CLK, clk_core tree on clk_core at ss, sign-off SPEF, rpa_top
    clock: worst insertion 555.1 ps at u_cluster1.u_link_out.word_credit$_DFF_P_/CLK, clk_core tree on clk_core at ss, flow SPEF, rpa_top
    flat: func ss setup WNS 52.9 ps TNS 0.0 ps, hold WNS 32.6 ps TNS 0.0 ps
    flat: func ff setup WNS 286.3 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps
    flat: shift ff setup WNS 4626.0 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    utilization: WAIVED utilization 49.4% at the start, more than 1 point from the target of 54%, in the outline frozen with the RTL (4,809 um2 of cells at 53.9% when it was frozen)
    hold report: rpa_port, 171.24 um2 of hold buffers, 3.50% of cell area
    hold report: rpa_top, 77.29 um2 of hold buffers, 1.43% of cell area
    hold report: wrote doc/hold_report.rst at commit e14a8a11bd04

The record and the hold report that the run wrote, and the hand-off
manifest with that report's sum, are the commits after the release commit.
The partition's 15 recorded figures equal those that the first release run
had written. After the run, ``signoff run signoff/LEVEL.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,record`` on
the release build, with a clone of ceadef9 (the record committed), an
output folder of its own for each level and both levels side by side at six
threads, compared those figures with the record. Both passed (19:26 to
20:11 UTC)::

    PASS  record       16 of 16 items passed, 0 s    (rpa_port)
    PASS  record       16 of 16 items passed, 0 s    (rpa_top)

The release commit differs from the first release run's in the bench alone.
Commit 4aabf74 mended the partition's own bench (below), and e14a8a1 adds to
the block testbench's run ``headers`` a bad UDP port and a bad BTH opcode at
every header shape, in whole frames and in frames that end with the field's
last byte. That run is one of sign-off's 12, and the partition's mutants 20
(``port_seen`` at a field that ends in the second beat) and 101
(``opcode_seen`` of the one-tag IPv4 shape), which a mutants-only run had
left alive, were caught by it in the release run. The top's mutant 2,
which the release run left alive, takes a test of its own after the release
commit (76e7be7, ``mutants.rst``).

First release run
-----------------

The first release run, on 74eff66, rebuilt runs 37 and 39 bit for bit. The
partition's sign-off passed 27 checks and failed one::

    ERROR mutants      0 of 1 items passed, 4966 s
            error run: the bench does not build: %Error-PINNOTFOUND: tb/rpa_port_tb.sv:74:15: Parameter not found: 'RESIDUAL_CACHE_DEPTH'
    sign-off of rpa_port: exit 1, SIGNOFF FAIL rpa_port (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, levels, faults, record

The partition's own bench had taken the cache depth as a parameter and
passed it to the partition, for ``make depth-latency``. Sign-off's mutants
build that bench on a netlist of the mutated design, which has no
parameters. Commit 4aabf74 instantiates the partition at its default depth
again and builds a copy of the partition's top for the other depths.
``signoff run signoff/rpa_port.toml --only mutants`` on that run's build,
with a clone of 4aabf74 and an output folder of its own, then passed
(12:45 to 13:24 UTC), 28 of 30 and 16 of 20 caught, with survivors 14 and 20
among all mutants and 91, 95, 101 and 107 among the control ones. The run
wrote the partition's record (15 figures). Its top sign-off had passed lock,
rebuilt, size, structure, design, equiv, crossings, rtl, lvs, placement and
grid when it was stopped.

Two earlier starts on this release's RTL did not finish. A sign-off in the
working build with the three new bench runs in sign-off's list was stopped
before it reached a verdict, and a release run on 0f731d7 failed the
partition's design check on those runs (``bench/runs: 15 runs (at most
12)``) and was stopped at that point.

Release 1.4: make signoff from a clean checkout
===============================================

Release 1.4 was built once by ``make signoff SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record`` on a clean clone of a033cfd, with an empty build
folder and an empty ``HOME``. The run wrote the record of both levels
(``runs/signoff.csv``), so its record check was not compared. A sign-off
run of the checks that give the recorded figures had written a record on
the same layouts before the release commit. The partition's 15 figures of
the release run equal that record's, and the top's do too but for the
power, which the earlier run took without the partitions, because no whole
run of the partition had been made then.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - start and end (UTC)
     - result
   * - release
     - a033cfd
     - ``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``
     - 2026-12-26 22:51 to 2026-12-27 00:32 (101 min)
     - SIGNOFF PASS at both levels, record written, own checks passed, hold report written

The run synthesized both levels, built run 33 of the partition and run 34
of the top again, bit for bit (the final DEF of each equals the iteration
build's), and the hand-off views, whose sums equal those kept under
``handoff/``. Sign-off passed at both levels::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 30 passed; not applicable: frozen, antenna, faults, record

The block drew 58.69 mW at TT, each partition counted with the 7.648 mW of
its own run. At the top, setup was +64.1 ps at SS and hold +9.8 ps at FF
(+12.9 ps in shift mode), and the IR drop 1.05%. The partition signed off
at +60.2 ps and +9.4 ps, with 0.23% of drop. Coverage was 99.5% and 99.3%
at the partition and 99.1% and 98.5% at the top. The mutants came out at
29 of 30 and 17 of 20 for the partition and 27 of 30 and 20 of 20 for the
top (``mutants.rst``). All 18 of the project's own checks passed, nine on
each level::

    clock: worst insertion 547.7 ps at u_port2/u_hdr_parse.carry[2][4]$_DFF_P_/CLK, clk_core tree on clk_core at ss, sign-off SPEF, hierarchy
    clock: worst insertion 548.5 ps at u_port2/u_hdr_parse.carry[2][4]$_DFF_P_/CLK, clk_core tree on clk_core at ss, flow SPEF, hierarchy
    flat: func ss setup WNS 47.1 ps TNS 0.0 ps, hold WNS 28.0 ps TNS 0.0 ps
    flat: func ff setup WNS 282.9 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps
    flat: shift ff setup WNS 4716.8 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
    utilization: WAIVED utilization 49.3% at the start, more than 1 point from the target of 54%, in the outline frozen with the RTL (4,809 um2 of cells at 53.9% when it was frozen)
    hold report: rpa_port, 173.59 um2 of hold buffers, 3.58% of cell area
    hold report: rpa_top, 81.68 um2 of hold buffers, 1.51% of cell area
    hold report: wrote doc/hold_report.rst at commit a033cfd28b70

After the run, ``signoff run signoff/LEVEL.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,record``
on the release build, with an output folder of its own for each level,
compared those figures with the record that the release run wrote. Both
passed (00:37 to 01:08 UTC, both levels side by side at six threads)::

    PASS  record       16 of 16 items passed, 0 s    (rpa_port)
    PASS  record       16 of 16 items passed, 0 s    (rpa_top)

The run took 101 minutes at twelve sign-off threads. The record and the
hold report that it wrote, and the hand-off manifest with that report's
sum, are the commits after the release commit. ``.ci/run`` on a clean clone
with an empty ``HOME`` passed in 34 minutes on f527ed7, which differs from
the release commit in documents and pictures only.

Release 1.3: make signoff from a clean checkout
===============================================

Release 1.3 was built once by ``make signoff SIGNOFF_THREADS=12`` on a clean
clone of a511707, with an empty build folder and an empty ``HOME``. The
top's record that the run checks was written before, by ``signoff run
signoff/rpa_top.toml --record`` on the top of run 32 at 9db03ea, whose tree
differs from the release commit in that record and in documents. That run
passed every check but levels, which read release 1.2's partition report
from before the top's RTL change. The partition's record is release 1.1's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - start and end (UTC)
     - result
   * - release
     - a511707
     - ``make signoff SIGNOFF_THREADS=12``
     - 2026-12-26 16:21 to 18:09 (108 min)
     - SIGNOFF PASS at both levels with the record check, own checks passed, hold report written

The run synthesized both levels, built run 26 of the partition and run 32 of
the top again and the hand-off views. The partition's views, the top's LEF
abstract and the constraints equalled the sums kept under ``handoff/``
since release 1.2, and the top's final DEF, GDS, netlist and SPEF equalled
those of run 32. Sign-off passed at both levels, the record check
included::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 31 passed; not applicable: frozen, antenna, faults

At the top, setup was +84.6 ps at SS and hold +12.2 ps at FF in both modes,
IR drop 1.50% and power 81.90 mW, of which the clock network took 2.410 mW
at TT. Coverage was 99.5% and 99.3% at the partition and 99.1% and 98.5% at
the top. The mutants came out at 29 of 30 and 18 of 20 for the partition
and 27 of 30 and 20 of 20 for the top, with release 1.2's survivors
(``mutants.rst``). All 18 of the project's own checks passed, nine on each
level::

    clock: worst insertion 534.3 ps at u_cluster0.u_link_out.stage_data[57]$_DFF_P_/CLK, clk_core tree on clk_core at ss, flow SPEF, rpa_top
    clock: worst insertion 534.3 ps at u_cluster0.u_link_out.stage_data[57]$_DFF_P_/CLK, clk_core tree on clk_core at ss, sign-off SPEF, rpa_top
    flat: func ss setup WNS 58.0 ps TNS 0.0 ps, hold WNS 32.1 ps TNS 0.0 ps
    flat: func ff setup WNS 295.8 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
    flat: shift ff setup WNS 4624.3 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps
    spares: PASS, rpa_top
    hold report: rpa_port, 260.22 um2 of hold buffers, 4.85% of cell area
    hold report: rpa_top, 134.34 um2 of hold buffers, 2.47% of cell area
    hold report: wrote doc/hold_report.rst at commit a51170771efd

The run took 108 minutes at twelve sign-off threads. CI's function sign-off
ran beside it for its first 23 minutes. The hold report that it wrote and the hand-off manifest
with the top's new sums are the commits after the release commit. ``.ci/run``
on a clean clone with an empty ``HOME`` passed in 37 minutes on 7b89774
and in 31 minutes on 8dbcad3, after the release record.

Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 was built once by ``make signoff SIGNOFF_THREADS=12`` on a clean
clone of 5d06f69, with an empty build folder and an empty ``HOME``. The
revision's record that the run checks was written before, by
``signoff run signoff/rpa_top_r02.toml --record`` on 29ea356 (SIGNOFF PASS,
31 checks, record not applicable), whose tree differs from the release
commit in that record, CI's package list and the revision's picture with its
make target. That run took the partition's report of release 1.1's release
run, whose GDS is the same file, for its levels check. The partition's and
the top's records are release 1.1's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - start and end (UTC)
     - result
   * - release
     - 5d06f69
     - ``make signoff SIGNOFF_THREADS=12``
     - 2026-12-26 10:54 to 12:57 (123 min)
     - SIGNOFF PASS at all three with the record check, own checks passed, hold reports written

The run synthesized both levels and the revision's RTL, built run 26 of both
levels and run 27 of the revision again, and its hand-off manifest equalled
the one kept under ``handoff/`` in every sum, the revision's GDS, netlist
and SPEF included. Sign-off passed at all three, the record check included::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 31 passed; not applicable: frozen, antenna, faults
    sign-off of rpa_top_r02: exit 0, SIGNOFF PASS rpa_top_r02: 32 passed; not applicable: antenna, faults

The mutants came out at 29 of 30 and 18 of 20 for the partition, and 27 of
30 and 20 of 20 for the top and for the revision, with the survivors of
release 1.1 (``mutants.rst``). All 21 of the project's own checks passed, seven on each of the partition,
the top and the revision. On the revision the worst ``clk_core`` insertion
was 591.5 ps and flat timing with release 1.1's partitions gave setup
+57.4 ps at SS and hold +10.1 ps at FF (+10.0 ps in shift mode), the same as
on the top of run 26. The revision's frozen check counted 0 cells added,
removed, moved and resized and 48 nets rerouted. The hold reports took the figures at
5d06f69::

    hold report: rpa_port, 260.22 um2 of hold buffers, 4.85% of cell area
    hold report: rpa_top, 268.24 um2 of hold buffers, 4.83% of cell area
    hold report: wrote doc/hold_report.rst at commit 5d06f69fea41
    hold report: wrote doc/hold_report_r02.rst at commit 5d06f69fea41

The run took 123 minutes at twelve sign-off threads, with nothing else
running beside it. The hold reports that it wrote, and the manifest's sums
for them, are the commits after the release commit.

Release 1.1: make signoff from clean checkouts
==============================================

Release 1.1 was built twice by ``make signoff``, each time on a clean clone
with an empty build folder and an empty ``HOME``, as release 1.0 was. The
first run, on 3d4a6a8, passed ``--record`` and renewed
``runs/signoff.csv``. Commit 3561031 carries that record and the run's hold
report, and the second run, on 3561031, the release commit, compared its
figures with the record. Both runs gave run 26 of both levels again, bit for
bit.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - start and end (UTC)
     - result
   * - first
     - 3d4a6a8
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 2026-12-26 04:34 to 06:34 (120 min)
     - both levels SIGNOFF PASS, own checks passed, hold report written
   * - second
     - 3561031
     - ``make signoff SIGNOFF_THREADS=12``
     - 2026-12-26 06:39 to 08:02 (83 min)
     - both levels SIGNOFF PASS with the record check, own checks passed, hold report written

First run
---------

The first run built run 26 of both levels again. Its GDS of each level had
the SHA-256 of our own build, and its hand-off manifest equalled the one
kept under ``handoff/`` in every sum but the hold report's, which the run
wrote after the manifest. Sign-off passed at both levels::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 30 passed; not applicable: frozen, antenna, faults, record

The partition's extra bench (``tb/rpa_port_tb.sv``) ran in its coverage and
mutant checks. The mutants came out at 29 of 30 and 18 of 20 for the
partition, with survivors 15, 91 and 95, and 27 of 30 and 20 of 20 for the
top, with survivors 4, 9 and 21 (``mutants.rst``). All 14 of the project's
own checks passed, and the hold report took the figures at 3d4a6a8::

    hold report: rpa_port, 260.22 um2 of hold buffers, 4.85% of cell area
    hold report: rpa_top, 268.24 um2 of hold buffers, 4.83% of cell area

The run took 120 minutes at six sign-off threads, about 7 minutes more than
release 1.0's, while CI ran beside it for 26 minutes. The record and hold
report that it wrote are commit 3561031.

Second run
----------

The second run gave both layouts again with the same GDS sums and passed
sign-off at both levels, the record check included, which found every
recorded figure within 2%::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 31 passed; not applicable: frozen, antenna, faults

All 14 of the project's own checks passed again, and the hold report, now
taken at 3561031, gave the same shares (4.85% and 4.83%). The run took 83
minutes at twelve sign-off threads, with nothing else running beside it.
The hold report that it wrote, and the manifest's sum for it, are the
commits after the release commit.

Release 1.0: make signoff from clean checkouts
==============================================

Release 1.0 was built twice by ``make signoff``, each time on a clean clone
with an empty build folder and an empty ``HOME``. Each run synthesized both
levels, built them to GDS through the routed ECO, built the hand-off views,
ran the sign-off command in full on the partition and then on the top, ran
the project's own checks and wrote the hold report. Both runs gave run 25
of both levels again, bit for bit.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - start and end (UTC)
     - result
   * - first
     - c716950
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 2026-12-25 17:01 to 18:52 (110.6 min)
     - both levels SIGNOFF PASS, own checks passed, hold report refused
   * - second
     - 4f435d7
     - ``make signoff``
     - 2026-12-25 19:49 to 21:43 (113.6 min)
     - both levels SIGNOFF PASS with the record check, own checks passed, hold report written

First run
---------

The first run recorded the figures of both levels in ``runs/signoff.csv``.
Its hand-off manifest came out equal, sum for sum, to the one kept under
``handoff/``, GDS included, so the flow rebuilt the layouts of run 25
exactly. Sign-off passed at both levels::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 30 passed; not applicable: frozen, antenna, faults, record

The hold report then refused to run, because the recording had just
rewritten ``runs/signoff.csv`` and the report asks for a clean tree::

    hold report: FAIL, the tree has uncommitted changes (runs/signoff.csv and 0 more), commit them or ask for a draft (HOLD_REPORT_DRAFT=1)
    make signoff: the hold report was not written

The report now exempts the sign-off record, which a recording run rewrites,
and names it in its first paragraph instead. With the record committed, the
second run did not record, so its record check compared its figures with the
first run's.

Second run
----------

The second run took the bench's new checks (``runs/mutants.rst``), the
hold report's exemption and the first run's record. It did not record, so
the record check ran and compared every figure with the first run's. Its
hand-off manifest equals the first run's, and its sign-off figures equal
the first run's but for the partition's mutant share and the simulation
time::

    sign-off of rpa_port: exit 0, SIGNOFF PASS rpa_port: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    sign-off of rpa_top: exit 0, SIGNOFF PASS rpa_top: 31 passed; not applicable: frozen, antenna, faults
    hold report: rpa_port, 281.61 um2 of hold buffers, 5.23% of cell area
    hold report: rpa_top, 261.70 um2 of hold buffers, 4.71% of cell area
    hold report: wrote doc/hold_report.rst at commit 4f435d7d5524

All fourteen of the project's own checks passed, seven at each level. The
top's survivors 4, 9 and 21 remain in this run. Survivor 4 was caught by
the ready watch in our own build of the bench, in a different form from
sign-off's (``mutants.rst``).

Figures
-------

Both runs gave these figures. Slack, IR drop, power, coverage and mutants
are from the sign-off command, and the rest from the project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rpa_port``
     - ``rpa_top``
   * - setup at SS (sign-off)
     - +46.4 ps, ``rx_tdata[198]`` into a receive FIFO row
     - +100.4 ps
   * - hold, worst corner (sign-off)
     - +8.9 ps at FF, both modes
     - +10.2 ps at FF (+11.7 ps in shift mode)
   * - static IR drop
     - 0.27% (1.9 mV)
     - 1.49% (10.4 mV)
   * - power at TT, sustained workload
     - 13.38 mW
     - 81.19 mW
   * - lines and branches covered
     - 99.2% and 99.0%
     - 98.9% and 98.3%
   * - mutants caught, all and control
     - 26 of 30 and 18 of 20 (first run), 28 of 30 and 18 of 20 (second run)
     - 27 of 30 and 20 of 20 in both runs
   * - flat timing, setup at SS and hold at FF
     - +38.6 ps and +10.1 ps
     - +68.8 ps and +10.1 ps, both modes
   * - worst ``clk_core`` insertion at SS and skew
     - 203.9 ps and 12.7 ps
     - 592.2 ps and 66.0 ps across both levels
   * - hold buffers
     - 5.23% of cell area (budget 8%)
     - 4.71% of cell area (budget 10%)
   * - slew over 0.32 ns after the ECO
     - 0 pins (none over 0.288 ns before it)
     - 0 pins (18 pins over 0.288 ns before it, on one net)

The partition's flat figures are those of the partition alone, read by the
same check as the top.

Not checked
-----------

* The committed hold report and the manifest's entry for it come from the
  second run, and name its commit. The commit that holds them is the one
  after, so a rebuild on that commit writes a report that differs from the
  committed one in its commit line alone.
* The SRAMs are black boxes in the top's GDS and in its DRC, because the kit
  has no layout for them.
