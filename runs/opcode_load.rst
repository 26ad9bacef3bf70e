The opcode copy at a core reset and the MF flag
===============================================

Release 1.5 broke two rules of *Dennisonite-RPA interface*. The mends change
the RTL of both levels (commit ff1ea5f), add a partition pin, and both
levels were laid out again from them, runs 40 and 41.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - mend
   * - An OPCODE write in the first ``pclk`` cycle after a core reset could
       leave a mix of the old and new bits in the copy of a port whose CTRL
       bit stayed set (0x64 to 0x20 gave 0x60).
     - The copy loaded in every cycle of a core reset and while the port was
       disabled and idle. The enable synchronizers have no clear, so such a
       port is enabled from the first cycle after its reset, and the copy's
       last load was the reset's last edge, which the partition's own reset
       synchronizer places 3 to 4 ``clk_core`` edges after ``rst_core_n``
       rises. Nothing ordered that edge against the write, whose bits reach
       the partition at different times within their 2 ns bound.
     - The APB register file drives ``cfg_opcode_load``, high while OPCODE
       holds its value. It falls at the edge after which a transfer to
       OPCODE is selected and rises a ``pclk`` cycle after the transfer. An
       APB reset lowers it at its first edge and clears OPCODE at the next.
       Each partition synchronizes it and loads the copy only while it is
       high. It leads every change of OPCODE by 10 ns, against at most 5 ns
       of wire and synchronizer. Assertions hold OPCODE unchanged while the
       level is high, and ``cfg_opcode`` stable for two cycles at each load.
   * - A frame that ended right after byte 6 of its IPv4 header with the MF
       flag set was counted as ``DROP_SHORT`` and set its port's
       length-error flag.
     - The MF flag was masked by the keep bit of byte 7, with the fragment
       offset.
     - The MF flag fails once byte 6 is kept, the fragment offset once
       byte 7 is.

Tests
-----

The tests were written from the interface's rules, with the byte references
changed to the MF rule, and run on release 1.5's RTL (4836fea) and on the
mended RTL (ff1ea5f).

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - test
     - what it checks
     - release 1.5's RTL
   * - partition testbench, ``+opcode_reset`` (sign-off's extra bench)
     - OPCODE written from 0x64 to 0x20 as the register file writes it,
       with ``cfg_opcode_load`` low from 10 ns before the write's edge to
       10 ns after, bits 2 and 6 arriving 0.6 and 1.0 ns after the edge in
       either order, at 136 points from 15.95 ns before to 4.95 ns after
       the release of a 16 ns core reset, with the port's CTRL bit set
       throughout: 0x60 and 0x24 are dropped as ``DROP_BTH``, exactly one of
       0x64 and 0x20 is accepted, and after a disable, idle and enable 0x20
       is
     - 16 errors, such as ``write at 2.75 ns from the release, bit 2 first:
       opcode 0x60 looked up, expected DROP_BTH``
   * - block testbench, ``cut_header``
     - the 21, 25 and 29-byte frames with MF set and 0, 1 and 2 tags on
       ports 0 to 2: ``DROP_IP`` +1, ``DROP_SHORT`` +0, length-error flags
       clear; a frame with offset bits in byte 6 and MF clear, cut at 21
       bytes, stays short
     - 22 errors, such as ``raised DROP_IP by 0, expected 1`` and ``length
       error flags 0x7``
   * - block testbench, ``headers`` (sign-off's bench)
     - the same three MF frames on every port, against the reference's
       counters and interrupt flags
     - 8 errors, such as ``counter DROP_IP reads 8, model 11``
   * - parser unit bench
     - an MF frame cut after byte 6 and an offset-only frame on each IPv4
       shape, and the cut sweeps at that length
     - 7 errors, such as ``saw R_SHORT, expected R_IP``
   * - reference model self-test
     - MF frames cut at 21, 25 and 29 bytes give ``DROP_IP``, a byte less
       gives short
     - 6 errors with release 1.5's model

On release 1.5's RTL the partition testbench was built with one line added
to ``rpa_port``, the unused input ``cfg_opcode_load``, since release 1.5 has
no such pin. There the mixed copies appeared for writes 2.75 to 3.05 ns
after the release, whose bits straddle the 4th ``clk_core`` edge after it,
the reset's last edge in that bench. On the mended RTL the copy kept 0x64
after 128 of the 136 writes and took 0x20 after the other 8, and every
check passed. The block testbench passed its 15 runs (17 s, with a build of
26 minutes), the partition testbench its six runs, the parser's unit bench
at seeds 1 to 3, and the reference model its self-test.

The top's half of the mend, the level's timing against OPCODE in the APB
register file, is held by the assertion ``opcode_changes_while_load_low`` in
every run of the block testbench. No bench observes it from the block's
pins, because a zero-delay simulation delivers OPCODE's bits together, so a
mutant there survives every run unless it stops the copy's loads.

Each new assertion was seen to fail once on a broken copy of the RTL, in a
scratch tree:

.. list-table::
   :header-rows: 1

   * - broken copy
     - bench
     - result
   * - ``cfg_opcode_load`` held high in ``apb_regs``
     - the top's unit bench ``tb_top_access``
     - ``opcode_changes_while_load_low`` failed at 478 ns
   * - OPCODE cleared at the first edge of an APB reset
     - the same
     - ``opcode_changes_while_load_low`` failed at 41,568 ns
   * - the partition's load synchronizer fed a constant 1
     - partition testbench, ``+opcode_reset``
     - ``opcode_settled_at_load`` failed at 81 ns
   * - none (the mended RTL)
     - the same two
     - no assertion failed

The top's unit bench does not build as committed, because
``tests/unit/run_top.sh`` gives no model for the tie cells of
``rpa_revision``. We built it with the kit's SIMPLE cell models added. It
then fails 46 reads of the ID register, which it still expects at release
1.0's 0x52504101, on the mended RTL as on every release since 1.1. That
bench is outside ``make ci``, and we left it as it is.

Layout runs
-----------

The partition keeps release 1.3's outline and every pin box, and gains
``cfg_opcode_load`` on a free M3 track of its south edge beside the opcode
pins, so its LEF abstract differs from release 1.5's by that pin alone. The
top's abstract is unchanged. Synthesis gave 20,523 partition cells, 82 more
than release 1.5, and 25,572 top cells, 461 fewer.

Run 40 bounded ``cfg_opcode_load`` in the partition as a synchronizer input,
at 500 ps like ``cfg_enable``. The partition's shift-mode pad of the opcode
inputs (150 ps ahead of its ``clk_core`` pin at FF) then put five delay
cells on it, and the flow's final report read:

.. code-block:: text

   Startpoint: cfg_opcode_load (input port clocked by clk_core)
   Endpoint: u_opcode_load_sync.stage1$_DFF_P_
                                453.0   data arrival time
                                 25.3   slack (MET)

At the top the synchronizer inputs are bounded at 1 ns including the
partition's own share (``place_constraints.rst``), so those 453 ps would
have left about 550 ps from the APB register file in the southwest corner to
the partitions on the north edge. We stopped run 40 at the top's clock
tree. The level has no need of the tighter
bound, because its lead over OPCODE is 10 ns, so run 41 gives it
``cfg_opcode``'s bounds: 1 ns inside the partition and 2 ns from the
register to the partition's flops (commit 365df36).

.. list-table::
   :header-rows: 1

   * - figure
     - runs 37 and 39 (release 1.5)
     - run 41
   * - partition setup at SS, hold at FF (flow)
     - +92.8 ps, +10.1 ps
     - +91.4 ps, +10.1 ps
   * - partition setup at SS, hold (sign-off timing groups)
     - +103.2 ps, +8.4 ps
     - +103.2 ps, +8.8 ps
   * - partition hold cells (flow)
     - 3.44%
     - 3.50% (171.6 of 4899.7 um2)
   * - top setup at SS, hold at FF (flow)
     - +52.9 ps, +9.0 ps
     - +117.7 ps, +9.4 ps
   * - top setup at SS, hold (sign-off timing groups)
     - +53.8 ps, +10.5 ps
     - +118.3 ps, +11.3 ps
   * - top hold cells (flow)
     - 1.36%
     - 1.29%
   * - SRAM clock lead at SS, least and most
     - 10.2 ps, 33.0 ps
     - 15.7 ps, 29.3 ps
   * - worst ``clk_core`` insertion at the top's own registers, SS (flow)
     - 515.6 ps
     - 501.5 ps

The sign-off figures of run 41 come from a run of the design, logic, layout
and timing groups without bench, power or decks (2026-12-27, 22:31 to
22:52 UTC), which passed its 15 checks at each level. The release's figures
are those of its release run (``release.rst``).

Writes across a ``clk_core`` pause
----------------------------------

Release 1.6 still let a port take a mix of OPCODE's bits when ``clk_core``
paused during a write, which *Dennisonite-RPA interface* (section Resets)
allows outside a reset. The load synchronizer keeps the level that it
sampled before the pause, so at the first two edges after the restart it
still shows ``cfg_opcode_load`` high, although the level may have fallen
and the bits may be changing by then. A port that was disabled and idle
loaded its copy from the pins at both edges. Where the second edge fell
between the arrivals of bit 2 and bit 6 of a write from 0x64 to 0x20, the
copy took 0x60 or 0x24 and kept it once the port was enabled. The mend
(commit 03fd683, ``rpa_port`` only) samples OPCODE at the edge where the
synchronizer's first stage takes the level, and lets that sample into the
copy two edges later only if the level was high at that edge.

We added the run ``+opcode_pause`` to the partition testbench, and sign-off
runs it at seed 7. The bench's ``clk_core`` stops low after a falling edge
and restarts on a chosen time, so that no phase is shortened. Every point
starts with the copy at 0x64 and the port disabled and idle.

* Restart inside a write (10 points). The write's edge lies 30 ns after the
  last edge before the pause, and bits 2 and 6 arrive 0.6 and 1.0 ns after
  it, in either order. The clock restarts so that its 1st, 2nd, 3rd, 4th or
  5th edge lies 0.8 ns after the write's edge, and ``cfg_enable`` rises
  0.2 ns after that edge, for a CTRL write made in the transfer before the
  OPCODE write. 0x60 and 0x24 must be dropped as ``DROP_BTH`` and exactly
  one of 0x64 and 0x20 accepted, and after a disable, idle and enable the
  port must take 0x20.
* Writes inside a pause (5 points). OPCODE and then CTRL are written during
  pauses of 200, 290, 410, 520 and 600 ns between rising edges, and
  ``cfg_enable`` rises after the 2nd edge of the restart, the earliest that
  the cluster's synchronizer passes it. 0x20 must be accepted and 0x64
  dropped as ``DROP_BTH``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - RTL
     - assertions
     - result
   * - release 1.6 (1a252e4)
     - on
     - ``opcode_settled_at_load`` failed at the first restart (162.8 ns,
       reported as 163 ns) and the run stopped. With the error limit raised
       it failed 16 times, 10 at the two restart edges of the writes inside
       a pause and 6 at restart edges where the bits had changed since the
       edge before.
   * - release 1.6 (1a252e4)
     - off (``--no-assert``)
     - 4 errors, 0x60 and 0x24 looked up when the 2nd edge lay between the
       bits. The copy kept 0x64 after 6 writes and took 0x20 after 2.
   * - mended (03fd683)
     - on
     - pass. The copy kept 0x64 after all 10 writes across a restart and
       took 0x20 after the 5 writes inside a pause.

On release 1.6 without assertions the run printed, among others:

.. code-block:: text

   ERROR at 451.600 ns: edge 2 after the restart between the bits, bit 2 first: opcode 0x60 looked up, expected DROP_BTH
   ERROR at 496.600 ns: edge 2 after the restart between the bits, bit 2 first: 0x64 accepted 0, 0x20 accepted 0, expected exactly one
   ERROR at 1700.600 ns: edge 2 after the restart between the bits, bit 6 first: opcode 0x24 looked up, expected DROP_BTH
   opcode pause: 10 writes across a restart, the copy kept 0x64 after 6 and took 0x20 after 2
     5 writes inside a pause, 0x20 taken after 5
   BENCH FAIL: 4 errors

and on the mended RTL:

.. code-block:: text

   opcode pause: 10 writes across a restart, the copy kept 0x64 after 10 and took 0x20 after 0
     5 writes inside a pause, 0x20 taken after 5
     40 packets looked up, 45 dropped as DROP_BTH, 60 words
   BENCH PASS

Only the 2nd edge gives release 1.6 a wrong copy. With the 1st edge between
the bits the mix is overwritten with 0x20 at the 2nd, and from the 3rd edge
on the synchronizer already shows the level low. Writes inside a pause were
taken correctly on release 1.6, but its assertion compared the settled bits
with their value before the pause. The six earlier runs of the partition
testbench passed on the mended RTL with the same output as before the
bench's clock change, and the seven runs take 1.7 s together.

The partition's own port table lists ``cfg_enable`` as a ``pclk`` input
synchronized inside. If it reached the pin while the clock was stopped after
writes inside a pause, the mended port would be enabled before its copy
takes the new sample, and it would keep 0x64 until its next disable. A
scratch variant of the run showed this at all five pause lengths, where
release 1.6 took 0x20. It cannot happen at the top, and we left it as it
is.

Layout run 42
~~~~~~~~~~~~~

Both levels were laid out again from the mended RTL with the flow's own
scripts, so no ECO or metal-change script exists for this mend either. The
partition keeps its outline and every pin box, and its LEF abstract and the
top's are the files of release 1.6. Synthesis added the 18 registers of the
sample (``opcode_sample``, ``opcode_sample_delayed`` and their two flags).

The first partition run missed the flow's target for ``clk_core``
insertion, 220.6 ps at SS against the plan's 220 ps (*Dennisonite-RPA
specification*, section Clock trees). Its tree had the same cells and bound as
run 41's, but the tree builder placed the root 40 um from the pin, against
25 um in run 41, and the pin's wire, driven from outside, then took 10 ps
more. On the same placement, bounds of 59 ps (which the tree builder
suggested), leaf clusters of 32 registers, a tree built without timing and
a buffer at the pin gave 222.2, 220.8, 229.1 and 229.7 ps at the end of
the tree stage (the first run read 222.2 ps there). The root moved halfway
to its loads gave 209.1 ps and the root moved beside the pin 206.4 ps, so
the flow now moves it beside the pin once the tree is built (commit
01ef1f0). Skew rose from 15.7 to 27.0 ps, within the 80 ps limit.

.. list-table::
   :header-rows: 1

   * - figure (flow, final)
     - run 41 (release 1.6)
     - run 42
   * - partition setup at SS, hold at FF
     - +91.4 ps, +10.1 ps
     - +82.9 ps, +10.1 ps
   * - partition ``clk_core`` insertion at SS, mean, skew
     - 187.8 to 205.2 ps, 197.7 ps, 17.3 ps
     - 177.0 to 205.0 ps, 190.8 ps, 28.0 ps
   * - partition hold cells
     - 3.50% (171.6 of 4899.7 um2)
     - 3.53% (173.2 of 4906.6 um2)
   * - top setup at SS, hold at FF
     - +117.7 ps, +9.4 ps
     - +84.3 ps, +9.9 ps
   * - top hold cells
     - 1.29%
     - 1.34%
   * - SRAM clock lead at SS, least and most
     - 15.7 ps, 29.3 ps
     - 14.5 ps, 38.6 ps
   * - worst ``clk_core`` insertion at the top's own registers, SS
     - 501.5 ps
     - 498.0 ps

Global routing left one track short at each level, which detailed routing
cleared (0 DRC at both).

The first load after a pause
----------------------------

Release 1.7 loaded ``opcode_sample`` only while the synchronized level was
high, and the copy also waited for ``sample_taken_delayed``. After the level
rose, the copy therefore first loaded at the fourth edge after the one at
which the synchronizer's first stage took it, where release 1.6 had loaded
at the second. While ``clk_core`` runs, a CTRL write changes its bit at
least a ``pclk`` cycle after the level rises, so the copy still came first.
Across a pause in which an OPCODE write ends and CTRL then enables the port,
both are first sampled at the first edge after the restart (r1). The enable
passes the cluster's two flops and the partition's two and lowers ``idle``
at r4, so the copy's load at r5 was refused and the port kept comparing the
old opcode. The record's closing remark above, that an enable arriving
during a pause could not reach a port at the top ahead of its copy, missed
this: the CTRL register itself changes during the pause, and both
synchronizers take it at the same edge after it.

The mend (commit 5f0991d, ``rpa_port`` only) takes the sample at every edge,
alongside the synchronizer's first stage, and loads the copy with
``opcode_load && (!core_rst_n || idle)``. A sample and its level are still
taken at one edge, so ``opcode_settled_at_load`` is unchanged, and the first
load comes at r3.

The partition testbench's run ``+opcode_pause`` (seed 7 in sign-off) gained
12 points in which ``cfg_opcode_load`` falls 0.3 ns after an edge and the
clock stops after 2, 3, 4, 7, 12 or 18 more edges, the OPCODE write to 0x20
ends inside a pause of 100 to 400 ns, and ``cfg_enable`` rises 0.2 ns after
r2. 0x20 must then be accepted and 0x64 dropped as ``DROP_BTH``. The bench's
``cycle_enable`` now starts its write 0.3 ns after an edge: on the mended
RTL, a level that rose exactly at an edge made the synchronizer and the
assertion's sampled value disagree, and ``opcode_settled_at_load`` failed
in ``+opcode_reset`` and ``+opcode_pause`` until it moved.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - RTL
     - assertions
     - result
   * - release 1.7 (a34e737)
     - on, and off
     - 24 errors, both checks at all 12 new points, no assertion failed.
       The 15 earlier points passed.
   * - mended (5f0991d)
     - on
     - pass. 0x20 taken after all 12 new points.

.. code-block:: text

   ERROR at 5371.500 ns: level low at 2 edges, then a pause of 100 ns, bit 2 first: 0x20 not accepted after the enable
   ERROR at 5394.500 ns: level low at 2 edges, then a pause of 100 ns, bit 2 first: 0x64 not dropped as DROP_BTH after the enable

With the checks inverted in a scratch copy of the bench, the mended RTL
failed 34 times, so the new points and the writes inside a pause do judge
the copy. The seven runs of sign-off's partition bench pass on the mended
RTL.

The block testbench gained the run ``opcode_pause`` (in ``make
bench-runs``, not in sign-off's bench of 12 runs). Its ``clk_core`` can stop
low after a falling edge and resume after a whole low phase. In 8 trials on
every port, the clock stops 3.0 to 18.0 ns after the ``pclk`` edge that
ends the OPCODE write's setup phase, the OPCODE write to 0x20 and a CTRL
write of 0xF both end inside the pause, and the clock restarts 100 to 400
ns later. OPCODE must read 0x20, a 0x20 packet on each port must reach the
output and count in PKT_DONE, and a 0x64 packet must count as
``DROP_BTH``. The 0x64 packet continues the flow that the 0x20 packet
closed, so on release 1.7's RTL it was dropped by the sequence check, and
the fault showed as the missing 0x20 words and PKT_DONE.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - RTL
     - result
   * - release 1.7 (a34e737)
     - 76 errors, no assertion failed. Every port lost the 0x20 packet's
       words in all 8 trials (32 words against 64).
   * - mended (5f0991d)
     - pass, and all 16 runs of the block testbench pass (19 s). The 15
       other runs print the same lines as on the bench before the clock
       change.

.. code-block:: text

   ERROR at 3767.300 ns: port 0: OPCODE 0x20 written across a pause, stop 3.0 ns after the OPCODE setup edge, restart 100.0 ns later raised PKT_DONE by 0, expected 1

Sign-off's crossings check, run on the new partition layout, failed
``qualified/cfg_opcode``: the sample register takes ``cfg_opcode`` with no
select or enable from a synchronizer, and the check names data that is only
flagged valid as scheme other. The partition's entry is now of that scheme,
with the sample rule as its reason, and the check prints it as not
verified.

Layout run 43
~~~~~~~~~~~~~

Both levels were laid out again from the mended RTL, with the LEF abstracts
unchanged. The partition lost the two flag flops and their logic.

.. list-table::
   :header-rows: 1

   * - figure (flow, final)
     - run 42 (release 1.7)
     - run 43
   * - partition setup at SS, hold at FF
     - +82.9 ps, +10.1 ps
     - +84.1 ps, +10.1 ps
   * - partition ``clk_core`` insertion at SS, mean, skew
     - 177.0 to 205.0 ps, 190.8 ps, 28.0 ps
     - 181.5 to 199.4 ps, 191.6 ps, 17.9 ps
   * - partition hold cells
     - 3.53% (173.2 of 4906.6 um2)
     - 3.46% (169.5 of 4894.6 um2)
   * - top setup at SS, hold at FF
     - +84.3 ps, +9.9 ps
     - +102.0 ps, +8.8 ps
   * - top hold cells
     - 1.34%
     - 1.50%
   * - SRAM clock lead at SS, least and most
     - 14.5 ps, 38.6 ps
     - 15.7 ps, 29.7 ps
   * - worst ``clk_core`` insertion at the top's own registers, SS
     - 498.0 ps
     - 491.3 ps

Global routing ended without overflow at both levels, and detailed routing
left no violation.
