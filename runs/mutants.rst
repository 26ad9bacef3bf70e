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

Release 1.4
-----------

Release 1.4 puts a capture register in front of the receive FIFO's rows and
clock gates on the partition's datapath banks. We ran ``make
signoff-function`` on 0d7c9b9, which runs the lock, design, bench, coverage
and mutant checks of both levels side by side. Both ended with ``SIGNOFF
PARTIAL`` and 5 checks passed, in 31 minutes.

.. code-block:: text

   rpa_port
   PASS  bench        16 of 16 items passed, 868 s
   PASS  coverage     3 of 3 items passed, 873 s
   PASS  mutants      2 of 2 items passed, 1731 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   rpa_top
   PASS  bench        21 of 21 items passed, 867 s
   PASS  coverage     3 of 3 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 1837 s
   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - partition mutants, all
     - 29 of 30
     - 29 of 30
   * - partition mutants, control
     - 18 of 20
     - 17 of 20
   * - partition lines / branches
     - 99.5 / 99.3 %
     - 99.5 / 99.3 % (661 of 664, 279 of 281)
   * - top mutants, all
     - 27 of 30
     - 27 of 30
   * - top mutants, control
     - 20 of 20
     - 20 of 20
   * - top lines / branches
     - 99.1 / 98.5 %
     - 99.1 / 98.5 % (1062 of 1072, 446 of 453)

With the top bench alone, which is what counts at a release, the partition
catches 93.3 % and 80.0 %. The partition bench ``rpa_port_tb`` caught
mutants 7 and 98. The top's mutant 1 was proved equivalent and its mutant
10 (a scan enable pin of a clock gate) was set aside by rule, and both
were redrawn.

The draws held seven mutants on lines that changed since a511707: 1, 3, 20
and 29 at the partition (the lookup's answer gates, the chunk register and
the input register of the payload align) and 16, 91 and 94 at the top (the
word register, the parser's first header gate and a FIFO row gate). All
seven were caught. Every survivor lies on a line that is unchanged since
a511707, so no new test was written and no bench was added.

Survivors
~~~~~~~~~

* Partition 15 (``rtl/hdr_parse.sv:466``, ``~lkp_req_valid`` stuck at 0
  in ``lookup_free``) is survivor 15 of the earlier releases. Not killed.
* Partition 91 (``rtl/lookup.sv:257``, ``empty`` stuck at 1) is the
  earlier survivor 91, now 40 lines lower. Equivalent, as before.
* Partition 95 (``rtl/hdr_parse.sv:657``, ``held_sop`` stuck at 1) is the
  earlier survivor 95, now 14 lines lower. Equivalent for legal streams, as
  before.
* Partition 107 (``rtl/payload_align.sv:84``, ``!fold_candidate`` stuck at
  1 in ``in_move``) is new. The line is unchanged since release 1.3, but
  ``in_move`` now also opens the aligned register's clock gate, which
  loads the same bits that ``if (in_move)`` loaded before. It is read
  below.
* Top 4 (``rtl/rpa_sync.sv:14``, port 3's table-ready ``stage2`` without
  its reset) is the earlier survivor 4. Equivalent for resets of at least
  one receive cycle, as before.
* Top 9 (``rtl/residual_store.sv:124``, the older of two buffered writes
  read) is the earlier survivor 9. Not killed, as before.
* Top 20 (``rtl/link_out.sv:31``, the reset of cluster 2's link stage
  stuck inactive, in the logic of ``word_credit``) is the change of the
  earlier survivor 21 under a new number. ``link_out.sv`` is unchanged, and
  the reading of survivor 21 holds.

Partition survivor 107
~~~~~~~~~~~~~~~~~~~~~~

The mutant lets a beat move from the input register to the aligned register
while it is an empty end beat (``in_eop``, not ``in_sop``, no bytes). It
differs from the RTL only when such a beat sits in the input register and
the aligned register is free, that is empty, or holding an end beat that
leaves in the same cycle.

* A beat in the aligned register that is not an end beat leaves only when
  the next beat of its packet is in the input register and is not an
  empty end beat. That beat moves into the aligned register in the same
  cycle. The aligned register therefore holds the newest beat of a packet
  from its first beat until its end beat.
* The parser gives every packet's first raw beat ``raw_sop``, because its
  header end beat is the first that it loads into its held register (the
  unit bench of the parser checks that no payload beat comes without a
  start flag).
* An empty end beat without the start flag therefore always finds the
  previous beat of its own packet in the aligned register, not an end beat
  and not free. The RTL folds it there, and the mutant does the same.

In the RTL the state in which the two differ would stop the payload align
for good, because nothing can take the beat from the input register. The
mutant cannot change any output for the inputs that the interface allows.
Not killed (equivalent).

To check the argument, we placed counters in a copy of the RTL outside the
repository and built the five runs of the partition bench and the twelve
runs of the top bench with the simulator. Every run passed. No run had an
empty end beat in the input register, so the fold branch
(``rtl/payload_align.sv:161``, reported uncovered at both levels) and the
state that the mutant changes were never reached.

.. code-block:: text

   seed=1: in_move 26596 fold_candidate 0 fold 0 candidate_with_aligned_free 0
   seed=2: in_move 24417 fold_candidate 0 fold 0 candidate_with_aligned_free 0
   seed=3: in_move 2993 fold_candidate 0 fold 0 candidate_with_aligned_free 0
   seed=4: in_move 2101 fold_candidate 0 fold 0 candidate_with_aligned_free 0
   seed=5: in_move 3059 fold_candidate 0 fold 0 candidate_with_aligned_free 0
   test=workload, u_port0: in_move 7612 fold_candidate 0 fold 0 candidate_with_aligned_free 0
   test=resets, u_port0: in_move 4078 fold_candidate 0 fold 0 candidate_with_aligned_free 0

The other ports and the other ten runs of the top bench also count no
empty end beat. The counters only show that the benches never reach the
state. The argument above is what makes the mutant equivalent.

Release 1.5
-----------

Release 1.5 changes the partition's parser (``runs/parser_faults.rst``).
Its first release run failed the partition's mutants on a bench that could
not build. A run of the partition's mutants alone on that run's build, with
the mended bench (4aabf74), caught 28 of 30 and 16 of 20 and left two
survivors on lines that the release changed:

* Partition 20 (``rtl/hdr_parse.sv:88``, bit 1 of the beat index stuck at
  1 in the beat compare of ``bytes_seen``, in the logic of ``port_seen``).
  A bad UDP port was sent at one shape only (two VLAN tags), whose header
  is decided in the third beat, where the port's check comes from a
  register. The untagged IPv4 shape decides its header in the second beat,
  where the check needs ``port_seen``.
* Partition 101 (``rtl/hdr_parse.sv:383``, ``shape[1]`` stuck at 0 in
  ``opcode_seen``). No run sent a bad BTH opcode in a frame of the one-tag
  IPv4 shape.

Commit e14a8a1, the release commit, adds to ``headers`` a bad UDP port and
a bad BTH opcode at each of the six shapes, in whole frames and in frames
that end with the field's last byte, each then followed by a good packet of
the flow. The release run caught both::

   20,all,caught,test=headers,"rtl/hdr_parse.sv:88: u_hdr_parse.beat_index[1] stuck at 1 in ..., in the logic of u_hdr_parse.port_seen"
   101,control,caught,test=headers,"rtl/hdr_parse.sv:383: u_hdr_parse.shape[1] stuck at 0 in ..., in the logic of u_hdr_parse.opcode_seen"

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5 (release run on e14a8a1)
   * - partition mutants, all
     - 29 of 30
     - 29 of 30
   * - partition mutants, control
     - 17 of 20
     - 17 of 20
   * - top mutants, all
     - 27 of 30 (1 proved equivalent, 1 set aside)
     - 26 of 30 (1 proved equivalent, 1 set aside)
   * - top mutants, control
     - 20 of 20
     - 20 of 20
   * - partition lines / branches
     - 99.5 / 99.3 %
     - 99.3 / 99.0 %
   * - top lines / branches
     - 99.1 / 98.5 %
     - 98.9 / 98.3 %

The partition's survivors are release 1.4's 14, 91, 95 and 107, on the
same lines, and read as they were read there. The top's are 2, 5, 9 and 20.
Top 5 (``rtl/rpa_sync.sv:14``, port 3's table-ready ``stage2`` without its
reset), 9 (``rtl/residual_store.sv:124``) and 20 (``rtl/link_out.sv:31``)
are release 1.4's survivors 4, 9 and 20 on the same lines. Top 2 is new:

* Top 2 (``rtl/hdr_parse.sv:87``, the value of ``bytes_seen`` after
  ``return 1'b1`` stuck at 1, in the logic of port 3's ``rh_first_seen``)
  counts the reduction header's first byte as received for one shape
  before it is. It differs from the RTL only in a frame of that shape that
  ends before that byte with no earlier check failed, which is short. The
  mutant then checks the version and format of a byte that was not
  received; the bench drives unkept lanes as zero, so the version check
  fails and the frame is counted as ``DROP_RH``. With no earlier check
  failed, ``headers`` cut frames of the untagged IPv4 shape before that
  byte, and one of the one-tag IPv6 shape, but of none of the other four
  shapes.

Commit 76e7be7, after the release commit, adds to ``headers`` a frame of
each shape that ends right before its reduction header, followed by a good
packet of the flow. ``signoff run signoff/LEVEL.toml --only
bench,coverage,mutants`` on the release build, with a clone of 76e7be7, an
output folder of its own for each level and both levels side by side at six
threads (18:21 to 19:20 UTC), passed at both levels, and the top's mutant 2
was caught by ``headers``::

   rpa_port  PASS  bench  16 of 16; coverage 99.3 / 99.0 %; mutants 29 of 30, 17 of 20
   rpa_top   PASS  bench  21 of 21; coverage 98.89 / 98.25 %; mutants 27 of 30 (1 proved equivalent, 1 set aside), 20 of 20
   2,all,caught,test=headers,"rtl/hdr_parse.sv:87: the value after 'return 1'b1;' stuck at 1, in the logic of u_port3.u_hdr_parse.rh_first_seen"

Those figures are not release 1.5's: the release run on e14a8a1 is the one
that counts. The next release run takes the test with it.

Release 1.6
-----------

Release 1.6 changes the APB register file, the partition's opcode copy and
the parser's MF check (``runs/opcode_load.rst``). Its release run on
54842ac caught 29 of 30 and 17 of 20 at the partition, and 27 of 30 (one
more proved equivalent, one set aside by rule) and 20 of 20 at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (release run on e14a8a1)
     - release 1.6 (release run on 54842ac)
   * - partition mutants, all
     - 29 of 30
     - 29 of 30
   * - partition mutants, control
     - 17 of 20
     - 17 of 20
   * - top mutants, all
     - 26 of 30 (1 proved equivalent, 1 set aside)
     - 27 of 30 (1 proved equivalent, 1 set aside)
   * - top mutants, control
     - 20 of 20
     - 20 of 20
   * - partition lines / branches
     - 99.3 / 99.0 %
     - 99.6 / 99.3 %
   * - top lines / branches
     - 98.9 / 98.3 %
     - 99.1 / 98.5 %

The partition's survivors are again 14, 91, 95 and 107, on the same lines,
and read as before. The top's are 5 (``rtl/rpa_sync.sv:14``, port 3's
table-ready ``stage2`` without its reset), 9 (``rtl/residual_store.sv:124``)
and 20 (``rtl/link_out.sv:31``), release 1.5's survivors on the same
lines. Release 1.5's top 2 (``rh_first_seen`` of port 3's parser) is in
this draw again and was caught by ``headers``, with the test of 76e7be7.

One mutant of the draw lies in the opcode copy's load: the partition's 10,
bit 7 of the loaded value inverted, which ``headers`` caught. None lies on
the APB register file's new lines. A mutant that holds ``cfg_opcode_load``
high would survive every run, because in a zero-delay simulation OPCODE's
bits reach the partitions together. The assertion
``opcode_changes_while_load_low`` catches it in the RTL benches, but
mutants are simulated without assertions. The partition's half of the mend,
the synchronizer and the load's condition, is seen by the partition
testbench's ``+opcode_reset`` run, which skews the bits at the partition's
pins.

Release 1.7
-----------

The release run's top mutants were 27 of 30 and 19 of 20, with survivors 5,
9, 20 and 105. The partition's were 29 of 30 and 17 of 20, with survivors
14, 91, 95 and 107. The partition's mutant 4 (``sample_taken`` stuck at 0)
was caught by ``headers``.

Top mutant 105 inverts ``!core_rst_n`` in the opcode copy's load condition
(``rtl/rpa_port.sv:487``, ``u_port1.opcode_take``). Port 1 then takes
OPCODE whenever it is out of core reset, enabled or not, and in a core reset
only while idle. This breaks *Dennisonite-RPA interface*, section APB
registers, which has a port take its own copy only during a core reset or
while it is disabled and idle. The check for it was in
``apb_reset_inflight``, which is not a sign-off run, and it sent one packet
of each opcode, so a port that swapped the two still showed the expected
counter deltas.

The check is now a task shared by ``apb_reset_inflight`` and ``apb``. With
every port enabled, OPCODE is written to a new value and each port is sent
two packets with the old opcode and one with the new. PKT_DONE must rise by
2 and DROP_BTH by 1, and the words out must match the model, which keeps
the old opcode. The ports are then disabled, and once STATUS shows every
port idle the model takes the new opcode and the ports are enabled again.
One packet of each opcode follows, and the new one must be accepted and the
old one dropped as DROP_BTH. The ``apb`` run restores OPCODE with the ports
disabled and idle before its core reset accesses, so the rest of the run is
unchanged. We did not add a check that a core reset of an enabled port takes
the new OPCODE. The bench's core reset also resets the senders and the
credits, which would make it more than a small addition to ``apb``.

All ports share ``rpa_port``, so the scratch copy of the RTL had the
inversion in every port, not in port 1 alone. The bench was built on it and
on the unchanged RTL, and the ``apb`` run gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``apb``
   * - unchanged
     - BENCH PASS
   * - mutant 105 in every port
     - BENCH FAIL, 56 errors

Every port failed the same way, for example::

  ERROR at 26677.300 ns: port 1: the old opcode after an OPCODE write with the port enabled raised PKT_DONE by 0, expected 2
  ERROR at 26777.300 ns: port 1: the new opcode before the port was disabled raised DROP_BTH by 2, expected 1
  ERROR at 27677.300 ns: port 1: counter DROP_SEQUENCE reads 2, model 1

``apb_reset_inflight``, which runs the same task, fails on the mutant with
84 errors. All fifteen runs of the bench script pass on the unchanged RTL.

Release 1.8
-----------

The release run's top mutants were 27 of 30 and 20 of 20, with survivors 5,
9 and 20, each on a line that this release did not change. The partition's
were 29 of 30 and 17 of 20, with survivors 14, 91, 95 and 108. Mutant 108
is release 1.7's 107 (``rtl/payload_align.sv:84``, ``!fold_candidate``
stuck at 1), numbered one higher in this draw. The notes of either level
name no survivor in the opcode sample or copy.
