Revision 0x02
=============

Revision 0x02 of ``rpa_top`` is made in metal on the base layers of release
1.1. It changes two things that software can see:

* A ``DROP_SHORT`` event of port p sets the length-error flag of port p
  (IRQ_STATUS bit p), as a ``LENGTH_ERROR`` event does. The counters,
  IRQ_ENABLE, ``apb_irq`` and the clear are unchanged.
* The ID register reads 0x52504102.

Its RTL and bench are the base's with ``rtl.patch`` and ``bench.patch``
applied, which ``make r02-source`` does in a copy under ``build/r02/src``.
The base files in ``rtl/`` and ``tb/`` stay as release 1.1 has them.

Bench
-----

``bench.patch`` changes the reference model, its unit test and the top
bench. The model sets its length flag on every drop with reason
``DROP_SHORT``. The bench expects ID 0x52504102 in every run, and
``+test=apb`` gains three cases, so the bench keeps its twelve runs.

* A short frame on each port, cut before the type, in the IPv4 header, one
  byte before the end of the reduction header, and in a tagged IPv6 header.
  IRQ_STATUS must read 0x0F and match the model, ``apb_irq`` must rise for
  each port's length bit and stay low for its sequence bit, and each
  ``DROP_SHORT`` counter must read 1.
* A length error on port 3 beside a short frame on port 1, which must read
  0x0A.
* A clear in the core cycle of a ``DROP_SHORT`` event (below).

The model's flags are also compared at the end of ``headers``, whose header
faults include short frames. Where a reset or an enable change has
left drops undecided, a length flag that the model does not expect is
allowed, because the lost frame may have been dropped as short.

Clear in the cycle of an event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle of a drop event cannot be seen at the ports, so we find it with
counter reads. A ``DROP_SHORT`` read and an IRQ_STATUS clear that start on
the same ``pclk`` edge are taken by the core in the same cycle. The read
holds an event of that cycle, and the clear loses to it. With ``clk_core`` at
1 ns all clocks repeat every 160 ns, so a trial that starts on the same
``pclk`` edge of that period sees the same core cycles every time.

* Each trial sends a one-beat short frame on every port a number of receive
  edges after the aligned ``pclk`` edge, and starts a clear of all four
  length flags or a ``DROP_SHORT`` read of one port on that edge.
* For each port we look for the first delay whose flag survives the clear.
  Earlier frames must be cleared, and later ones must all survive.
* At that delay we repeat the trial with a read. If the read holds the
  frame, the event fell in the clear's cycle and the flag stayed set.

Every port must show this once. Trials run at up to 8 of the 16 ``pclk``
edges of the period and stop when every port has. On the revision RTL the
first two are enough, with 24 trials in about 8 us of simulated time.

Runs against both RTLs
~~~~~~~~~~~~~~~~~~~~~~

We built the revision bench with the simulator against the revision RTL,
against the base RTL, and against a copy of the revision RTL in which the
clear wins over an event in its cycle. All copies were under the build
folder.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - RTL
     - runs
     - failures
   * - revision 0x02
     - 12 of 12 pass
     - none
   * - base (release 1.1)
     - 0 of 12 pass
     - every run: ``ID reads 0x52504101``. ``apb``: 52 errors, below
   * - revision, clear wins
     - ``apb`` fails, ``headers`` and ``tlast`` pass
     - ``the length flag never survived a clear in the cycle of its
       DROP_SHORT event``, on all four ports

These are the first errors of ``apb`` on the base RTL.

.. code-block:: text

   ERROR at 7287.300 ns: IRQ_STATUS reads 0x00 after a short frame on each port, expected 0x0F
   ERROR at 7317.300 ns: port 0: length error flag 0, model 1
   ERROR at 7447.000 ns: apb_irq low with port 0's length error enabled after a short frame
   ERROR at 8557.300 ns: IRQ_STATUS reads 0x08 after a length error on port 3 and a short frame on port 1, expected 0x0A
   ERROR at 13787.300 ns: port 0 phase 0: no short frame left the length flag set after a clear

The model comparison and ``apb_irq`` fail for each of the four ports, and
the sweep fails at each of its 8 phases. The checks that ``DROP_SHORT``
still counts, that the sequence flags stay clear and that a length error
still sets its flag pass on the base RTL, as they should.

The model's unit test (``rpa_ref_model_test``, run by ``tb/run_bench.sh``
but not by sign-off) passes with the revised model. With the base model it
fails its two new checks that a short frame sets the length flag.

Sign-off of the bench
~~~~~~~~~~~~~~~~~~~~~

On f40e712 we ran ``make r02-source`` and then ``signoff run
signoff/rpa_top_r02.toml --only lock,design,bench,coverage,mutants --out
build/so_r02_function -j 4``. It ended with ``SIGNOFF PARTIAL rpa_top_r02
(not signed off): 5 passed``, and the design check passed with the bench
patched. These are its lines.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        21 of 21 items passed, 2579 s
   PASS  coverage     3 of 3 items passed, 2581 s
   PASS  mutants      2 of 2 items passed, 2998 s
           note: survivor 4 (all): ../../var/cache/rpa-r02tb/r02/src/rtl/rpa_sync.sv:14: u_port3.u_rx_fifo.u_table_ready_sync.stage2 is never reset
           note: survivor 9 (all): ../../var/cache/rpa-r02tb/r02/src/rtl/residual_store.sv:124: the value after 'read_hit_slot = !drain_slot;' inverted, in the logic of u_cluster2.u_residual_store.read_hit_slot
           note: survivor 21 (all): ../../var/cache/rpa-r02tb/r02/src/rtl/link_out.sv:31: u_cluster0.u_event_counters.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_cluster2.u_link_out.word_credit

The base bench, unchanged in ``tb/``, was run by ``signoff run
signoff/rpa_top.toml --only bench --out build/so_top_bench -j 4`` on
c35416f and passed (``PASS  bench  21 of 21 items passed, 657 s``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``rpa_top_r02``
     - ``rpa_top`` (base bench)
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - simulation of the twelve runs (``rtl_simulation_s``)
     - 8.4 s
     - 8.2 s
   * - line coverage
     - 99.065 %, 1060 of 1070
     -
   * - branch coverage
     - 98.517 %, 465 of 472
     -
   * - mutants, all
     - 90 %, 27 of 30 (1 equivalent, 1 set aside)
     -
   * - mutants, control
     - 100 %, 20 of 20 (1 set aside)
     -

The two runs overlapped on the machine, so the simulation times compare
only roughly. The survivors are numbers 4, 9 and 21, as at release 1.1's
top, and ``runs/mutants.rst`` gives our reading of each (4 and 21 are
equivalent for the resets that the interface allows, and 9 is hidden
because the merge takes the cache). No mutant of the draw touched the
revision's flag logic, so the clear-wins copy above stands in for one.
