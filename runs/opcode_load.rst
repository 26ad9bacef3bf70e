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
