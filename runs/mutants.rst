Surviving mutants
=================

The full sign-off of rpa_port on c716950 left six survivors in ``u_port0``.
The rpa_top sign-off on the same commit left three more. Both passed their
bars, but we gave each survivor a closer look and a test where one could
catch it. The bench still has its twelve runs, so the new checks sit in
existing runs. Each kill was shown on a copy of the RTL outside the
repository with the one change applied, built into the bench with the
simulator and run next to the unchanged RTL. Every one of the twelve runs
passes on the unchanged RTL.

Port survivors
--------------

* Survivor 0 turns ``format == 2'd1`` into ``format == 2'd0`` in the RH
  element check, so a BF16 packet with an odd claim passes. No run sent one,
  because the odd-claim fault only went out on an FP32 flow. ``headers`` now
  sends BF16 packets with odd claims and FP32 packets with claims of 2 mod 4
  through all six header shapes, each followed by a good packet of its flow.
  With the mutant, the odd packets are merged and all four ports report
  mismatched words (71 errors).
* Survivor 18 lets the lookup spacing count wrap from 3 to 0 instead of
  saturating. Lookups far apart then meet a false gap of 0 or 1 and wait a
  cycle or two. Three-beat packets leave lookups about 4 cycles apart, which
  never reaches the wrap. ``min_flows`` now has a second phase of five-beat
  packets (lookups 6 to 7 cycles apart) at line rate and requires rx_tready
  high throughout, as the line-rate section of the specification asks. By
  our count the mutant loses about 1.5 cycles a packet against 1.4 spare
  (estimate), and it drops rx_tready in 28 to 29 receive cycles on each
  port.
* Survivor 15 makes the header-end beat wait for ``lkp_req_ready`` even when
  no request is pending. The request register then fills a cycle later.
  This only delays a lookup by one cycle when the lookup is not ready (2 cycles
  after another lookup, under the lookup hold, or next to a broken-flow
  write). A header beat is at least 2 beats behind the previous lookup, so
  at line rate the delay fits in the spare cycles. Even a FIFO drain of
  alternating tagged and untagged packets takes 7 cycles a pair against
  7.68 for the line. The words, their order and the counters are unchanged,
  and no timing that the top can see is specified tightly enough to check.
  Not killed.
* Survivor 95 holds ``held_sop`` at 1. ``raw_sop`` then marks every beat,
  and only the merge's start-flag assertion reads it further on. The assertion is
  not part of the mutated netlist. The flag also steers the payload align's
  fold of an empty end beat. Such a beat needs a non-full beat before
  ``tlast``, which the MAC stream rules exclude. The held-beat release term
  ``held_sop & lkp_req_valid`` sees no change either, because a request is
  pending only while its own first payload beat is held. The mutant is
  equivalent for every stream that the interface allows. Not killed. With
  the RTL assertions compiled in, 11 of the 12 runs stop on "merge: chunk
  start flag out of step".
* Survivor 91 holds the lookup queue's ``empty`` at 1 in the port's idle
  term. Every packet with a lookup in flight still has a beat in the parser or
  the payload align, or keeps the merge busy, until the cycle in which the
  queue pops it. ``lookup_empty`` is therefore implied by the other terms
  and the mutant cannot change ``sts_idle`` or the cache clear. Not killed
  (equivalent).
* Survivor 8 drops the good write-back of packet A of flow F when a younger
  first-flag lookup of F has already left. The write-back only updates the
  residual store. The younger packet's own write-back follows A's in merge
  order and overwrites the entry. Until then, a later packet of F merges
  from the cache (lookup hold rule), and a first-flag packet starts with
  count 0. The store entry that is lost is never read, so no output of the
  top changes, although ``wb_valid`` of the partition does. Not killed.

The mutants of survivors 8, 15 and 91 pass all twelve runs of the new bench
in the same setup.

Top survivors
-------------

* Survivor 4 (``u_port3.u_rx_fifo.u_table_ready_sync.stage2`` without its
  reset) keeps the synchronized table-ready flag through a receive reset.
  At the first receive edge after the write side leaves reset, rx_tready
  rises for one cycle and falls again before it rises for good. The bench
  now watches every port from the release of its resets. Once rx_tready
  has risen, it may not fall before six beats have been taken, because
  neither reset, table initialisation nor a full FIFO can explain it.
  With the stage left without reset in each port's table-ready
  synchronizer, ``resets``, ``reset_sweep`` and ``apb`` fail. Port 3 fails
  in ``resets``.
* Survivor 9 reads the older of two buffered store writes of one flow. A
  lookup that finds two writes of its flow in the buffer follows two packets
  of the flow still between merge and store, so by the lookup hold its merge
  takes the cache, not the store. Not killed.
* Survivor 21 loses the reset of ``stage_valid`` and ``word_credit`` in
  cluster 2's link stage. Both registers copy their inputs every cycle,
  and those inputs are low or held in reset by the time the bench judges
  the ALU link, so we expect a difference of at most one cycle as the
  reset is asserted. This was not simulated. Not killed.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - test that catches it
     - seen failing
   * - port 0
     - BF16 packet with an odd claim accepted
     - ``headers``, odd claims at every shape
     - yes
   * - port 8
     - good write-back dropped behind a first-flag lookup
     - partition bench ``rpa_port_tb``, fails ``seed=1``, ``seed=2``,
       ``seed=5``
     - yes
   * - port 15
     - lookup one cycle later when it is not ready
     - none, absorbed by the spare cycles
     - no
   * - port 18
     - spacing count wraps, lookups wait 1 or 2 cycles
     - ``min_flows``, five-beat phase
     - yes
   * - port 91
     - idle without the lookup queue term
     - none, equivalent
     - no
   * - port 95
     - start flag on every payload beat
     - none, equivalent for legal streams
     - no
   * - top 4
     - rx_tready pulses high right after a reset
     - ready watch in every run, fails ``resets``, ``reset_sweep``, ``apb``
     - yes
   * - top 9
     - older buffered store write forwarded
     - none, the merge takes the cache
     - no
   * - top 21
     - link stage not reset
     - none, equivalent (the link check through core resets passes)
     - no

Sign-off runs
-------------

We ran ``signoff run signoff/rpa_port.toml --only bench,coverage,mutants``
on 5c472e9, which has the ``headers`` and ``min_flows`` changes but not yet
the ready watch. It ended with ``SIGNOFF PARTIAL rpa_port (not signed off):
3 passed``, and these are its lines.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1713 s
   PASS  coverage     3 of 3 items passed, 1714 s
   PASS  mutants      2 of 2 items passed, 1815 s
   all      93.333 % (at least 85), 28 of 30 caught
   control  90 % (at least 70), 18 of 20 caught

Survivors 0 and 18 are now caught by ``test=headers`` and ``test=min_flows``.
Survivors 8, 15, 91 and 95 remain. The twelve runs took 6.6 s of simulation
in that run (``rtl_simulation_s``), well inside the 40 s bar. The ready
watch (07705ce) was run only in our own build of all twelve runs on the
unchanged RTL, where every run passed, and in the bench check of the top
run below.

``signoff run signoff/rpa_top.toml --only bench,coverage,mutants`` on
07705ce, with the ready watch, passed its bench and coverage checks. Its
mutant check had not finished when this record was written, so the top's
percentages with the new bench are unchecked.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1248 s
   PASS  bench        21 of 21 items passed, 1249 s

Release run
-----------

The full ``make signoff`` run on 4f435d7 (``release.rst``) holds all three
bench changes. The partition's mutants came out as in the run on 5c472e9,
28 of 30 and 18 of 20, with survivors 8, 15, 91 and 95. The top's came out
as before the changes, 27 of 30 and 20 of 20, with survivors 4, 9 and 21.

.. code-block:: text

   note: survivor 4 (all): rtl/rpa_sync.sv:14: u_port3.u_rx_fifo.u_table_ready_sync.stage2 is never reset

The ready watch therefore did not catch survivor 4 in sign-off's runs. By
our reading, our own build made a different change. It dropped the clear's
assignment to ``stage2``, so that ``stage2`` held its old value through the
reset and released a one-cycle ready pulse. Sign-off's mutant is a flop
without its clear, which still takes ``stage1`` at every receive edge, and
``stage1`` is held clear through the reset. Since the receive clock runs
through every reset and a reset lasts at least 16 ns (*Dennisonite-RPA
interface*, section Resets), that flop is clear before the reset ends, and
the mutant changes nothing for the resets that the interface allows. Its
sign-off run of ``resets`` (``+verilator+rand+reset+1``) passed. We did not
simulate a reset shorter than a receive cycle, and the mutant stays listed
as a survivor.

Release 1.1 bench checks
------------------------

Survivors 8 and 21 were answered with two new checks in the existing twelve
runs. Every run passes on the unchanged RTL, also from random register
starts (``+verilator+rand+reset+2``, seeds 1 and 2).

Write-backs at each partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This check has been removed again (f64b1b3). It read ``wb_valid``,
``wb_error``, ``wb_flow``, ``wb_count`` and ``wb_bytes`` of ``u_port0`` to
``u_port3``, which lie inside dut. Sign-off's bench rules do not allow that,
so its design check failed (bench/inside), and the activity build could not
find the signals either. ``tb/rpa_tb.sv`` no longer looks at the
write-backs, and survivor 8 passes its twelve runs again. The write-backs are
now checked at the partition's own ports by a separate bench (see Partition
bench for the write-backs).

ALU link through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface has ``aluP_valid`` low while the core is in reset, credits
ignored and the credit counters cleared. The bench checks this at the
power-up reset of every run and again at the core resets that ``resets``,
``reset_sweep`` and ``apb`` assert in mid-traffic.

* The ALU model returns a credit in every cycle while ``rst_core_n`` is
  low.
* ``aluP_valid`` must be low from 6 ns after the fall (as before) until the
  ALU grants its first credit after the release.
* No port may send more words than the credits granted since the release.
  In ``resets``, after the core reset that meets an interrupt clear, each
  port gets a 40-word packet while the ALU withholds its credits. Exactly
  the 16 credits granted since the reset must carry words.

Survivor runs
~~~~~~~~~~~~~

Each survivor was applied to a copy of the RTL under the build folder and
the twelve runs were built and run there, as before. Survivor 8 failed
``workload``, ``restart``, ``resets`` and ``reset_sweep`` with the
write-back check above (bench of aeaf58f). That check is gone, so these
failures no longer hold for ``tb/rpa_tb.sv``. Survivor 21 ran with the bench
of ccd3699.

Survivor 21 (no reset of ``stage_valid`` and ``word_credit`` in cluster 2's
link stage) passes all twelve runs, and a trace of every ALU word and every
write-back in ``resets``, ``reset_sweep`` and ``apb`` is the same as with
the unchanged RTL, line for line. We count it as equivalent for every input
that the interface allows.

* The partition takes ``rst_core_n`` through its own ``rpa_reset_sync``,
  and the clusters and the east column share the top's, on the same core
  clock. The reset therefore reaches and leaves ``word_valid`` and the
  credit register in the partition, ``stage_valid`` and ``word_credit`` in
  the cluster, and ``alu_valid`` and ``stage_credit`` in the east column at
  the same edges.
* Without their reset, ``stage_valid`` copies ``word_valid`` and
  ``word_credit`` copies ``stage_credit`` at every edge. At the first edge
  in reset they may take a 1 that was in flight. In that cycle ``alu_valid``
  and the partition's credit register are held in reset, and from the next
  edge both inputs are low.
* At the release both registers hold 0, which is what their reset gives.

Survivor 21 stays listed with this reasoning.

.. list-table::
   :header-rows: 1

   * - survivor
     - release 1.0 bench
     - release 1.1 bench
   * - port 8
     - 12 of 12 runs pass
     - 4 of 12 runs failed with the write-back check, which was then removed
       (not run again since)
   * - top 21
     - not simulated
     - 12 of 12 runs pass, traces unchanged, equivalent

Partition bench for the write-backs
-----------------------------------

Survivor 8 changes only ``wb_valid`` of the partition, which the top bench
cannot see without reaching inside dut. We therefore added a bench of the
partition itself, ``tb/rpa_port_tb.sv``, registered as ``[[extra_bench]]``
in ``signoff/rpa_port.toml``. It places ``rpa_port`` as dut with its default
parameters (cache depth 4) and uses only its ports. It was adapted from the
unit bench ``tests/unit/tb_port.sv`` without that bench's statistics, which
read ``u_merge`` and ``u_lookup``, and without its depth override.

* MAC frames on ``rx_clk`` (1.28 ns) in all six header shapes, with random
  flows, formats, first and last flags, sequence slips and length
  mismatches. ``clk_core`` takes ``+period_ns``.
* A cycle model of the cluster's flow table and residual store answers each
  lookup 3 cycles later. A write-back in the cycle of a lookup is seen by
  it, and a broken-flow write sets the entry to format 3.
* Each word comes back as a credit a few cycles later, and some runs stall
  the credits for 20 to 60 cycles at a time.

Write-backs are compared with a byte-stream reference in packet order, one
for each accepted packet that is not dropped at the merge. A good
write-back must carry its flow, ``wb_error`` low, its leftover count (0
after the last flag) and the leftover bytes below the count. Lanes from the
count up are not compared. A broken-flow write must carry its flow with
``wb_error`` high, and its count and bytes are not compared. It must be left
out when a younger first-flag lookup of its flow has left the partition,
the cycle of the write-back included, and must appear otherwise. The cycle
of a write-back is not checked, so a broken write that is left out too
early is caught only if no such lookup leaves before the next write-back.
The bench also checks every word (data, flow, offset, format, last, error,
byte count), the lookup and write-back spacing, at most 4 packets in flight,
words against credits and the event totals.

Each run stops after 11 errors and ends with ``BENCH PASS`` or ``BENCH
FAIL``. A watchdog ends a run after 100 us of simulated time. The five runs
take 0.5 s together in our build.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - write-backs
     - broken writes left out
     - good write-backs behind a restart
   * - ``seed=1``
     - 3000 packets, 6 flows
     - 2684
     - 2
     - 35
   * - ``seed=2``
     - 3000 packets, 2 flows, 8% mismatches
     - 2602
     - 8
     - 114
   * - ``seed=3``
     - 2000 short packets, 3 flows in turn, credit stalls
     - 1764
     - 0
     - 0
   * - ``seed=4``
     - 2000 minimum frames, 4 flows in turn
     - 1817
     - 0
     - 0
   * - ``seed=5``
     - 2000 short packets, 1 flow
     - 1857
     - 8
     - 190

The last column counts the cases that survivor 8 changes.

Survivor 8 on the partition bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We applied the mutant to a copy of the RTL under the build folder
(``rtl/writeback.sv`` line 44, ``end_error && restart_seen`` with
``end_error`` replaced by ``1'b1``) and built the bench against it with the
simulator. ``seed=1``, ``seed=2`` and ``seed=5`` fail, each with 11 errors,
and ``seed=3`` and ``seed=4`` pass. These are the first lines of the
failing runs.

.. code-block:: text

   seed=1: ERROR at 678.000 ns: write-back of flow 2 error 0 count 0 (lookup 38) missing, a later packet's came instead
   seed=1: ERROR at 1859.000 ns: write-back of flow 3 error 0 count 0 (lookup 128) missing, a later packet's came instead
   seed=2: ERROR at 395.000 ns: write-back of flow 1 error 0 count 0 (lookup 15) missing, a later packet's came instead
   seed=5: ERROR at 47.000 ns: write-back of flow 0 error 0 count 24 (lookup 0) missing, a later packet's came instead
   seed=5: ERROR at 47.000 ns: write-back of flow 0 error 0 count 16 (lookup 1) missing
   BENCH FAIL: 11 errors

Sign-off run with the partition bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``signoff run signoff/rpa_port.toml --only
lock,design,bench,coverage,mutants`` on eb6160f. It ended with ``SIGNOFF
PARTIAL rpa_port (not signed off): 5 passed``, and the design check passed
with the new bench. These are its lines.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 569 s
           note: tested through a level above, as rpa_tb.dut.u_port0, rpa_tb.dut.u_port1, rpa_tb.dut.u_port2, rpa_tb.dut.u_port3
   PASS  coverage     3 of 3 items passed, 614 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 99.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1253 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 15 (all): rtl/hdr_parse.sv:466: '~lkp_req_valid' stuck at 0, in the logic of u_hdr_parse.lookup_free
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 91 (control): rtl/lookup.sv:217: u_lookup.empty stuck at 1
           note: survivor 95 (control): rtl/hdr_parse.sv:643: u_hdr_parse.held_sop stuck at 1

The mutant items in the run's report read as follows.

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivor 8 is now caught, by ``rpa_port_tb`` in ``seed=5,packets=2000,
small,flows=1,errors=40`` according to ``mutants.csv``. Survivors 15, 91
and 95 remain. The bench check lists only the twelve runs of the top bench.
The five partition runs were run by the coverage and mutant checks, and
all of them passed there on the unchanged RTL. Note that an extra bench does
not count at a release, where the partition's mutants stay at 28 of 30
(93.3 %) from the top bench alone.

Release 1.1 run
~~~~~~~~~~~~~~~

Both runs of release 1.1, the recording run on 3d4a6a8 and the release run
on 3561031 (``release.rst``), gave the same mutant results: 29 of 30 and 18 of 20 at the partition, with survivors 15,
91 and 95, and 27 of 30 and 20 of 20 at the top, with survivors 4, 9 and
21.

Release 1.3
~~~~~~~~~~~

The sign-off of run 32 on 9db03ea caught 27 of 30 and 20 of 20 mutants at
the top, with survivors 4, 9 and 21 as before. Its random draw held no
mutant of the new flag logic in ``rtl/event_counters.sv``. A copy of the RTL
outside the repository, in which a clear beats a same-cycle event
(``flag_length_error <= (flag_length_error || event_seen[9] ||
event_seen[6]) && !clear_length_error``), failed the bench's run ``apb``
(``signoff run signoff/rpa_top.toml --only bench``, 20 of 21 items)::

    ERROR at 37217.000 ns: port 0: the length flag never survived a clear in the cycle of its DROP_SHORT event

and the same on ports 1 to 3. The unchanged RTL passes all 21 items.

The release run on a511707 (``release.rst``) gave the same results at the
top, and 29 of 30 and 18 of 20 at the partition, with survivors 15, 91 and
95 as at release 1.2.
