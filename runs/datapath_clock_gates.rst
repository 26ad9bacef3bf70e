Partition: clock gates on the datapath banks
============================================

Release 1.3's partition drew 13.49 mW at TT in the workload, 8.09 mW of it
in registers, with 11 clock gates on 8,315 flops. Most wide banks of the
datapath loaded through a hold multiplexer on the free clock, although their
enables are on for at most half of the cycles. We put each bank of 16 bits
or more under one enable behind ``rpa_clock_gate`` and write it with plain
data on the gated clock. Valid flags, pointers, counters, the leftover count
and the aligned end flags stay on the free clock. No register was renamed.

Gated banks
-----------

Flops are those of the synthesized netlist, per gate. The duty is the share
of core cycles with the enable on, counted on port 0 in the bench's workload
run (the beat gate of the parser, at 51.0%, for reference). Arrival is that
of the enable at the gate with ideal clocks, slack that of the placed
partition after the hold passes.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - enable
     - duty
     - arrival (ps)
     - slack (ps)
   * - ``payload_align``
     - ``in_*``
     - 270
     - ``raw_ready && raw_valid``
     - 46.9%
     - 392
     - 339
   * - ``payload_align``
     - ``aligned_data``, ``aligned_bytes``, ``aligned_sop``
     - 262
     - ``in_move``
     - 46.9%
     - 267
     - 448
   * - ``payload_align``
     - ``array_*[i]``, 3 gates
     - 3 x 264
     - ``array_write`` and the write pointer
     - 1.4%
     - 533
     - 179
   * - ``payload_align``
     - ``chunk_*``
     - 264
     - ``array_read || bypass``
     - 46.9%
     - 431
     - 275
   * - ``lookup``
     - ``lkp_*`` but ``lkp_valid``
     - 42
     - ``launch``
     - 2.0%
     - 372
     - 388
   * - ``lookup``
     - ``entry_accept``, ``entry_offset``, ``entry_count``, ``entry_bytes``
       of each entry, 4 gates
     - 4 x 265
     - response for the entry, or ``head_pop``
     - 0 to 4.0%
     - 570
     - 203
   * - ``residual_cache``
     - ``entry_flow``, ``entry_count``, ``entry_bytes``, ``entry_broken`` of
       each way, 4 gates
     - 4 x 262
     - ``write_valid && write_way[i]``
     - 0.5%
     - 149
     - 396
   * - ``merge``
     - ``leftover``
     - 248
     - ``load || advance``
     - 48.8%
     - 427
     - 295
   * - ``word_out``
     - ``word_*`` but ``word_valid``
     - 285
     - ``send``
     - 45.0%
     - 317
     - 407
   * - ``writeback``
     - ``wb_*`` but ``wb_valid``
     - 262
     - ``end_valid``
     - 2.0%
     - 165
     - 495
   * - ``hdr_parse``
     - ``shape``, ``header_end_index``, ``packet_ip_*``
     - 25
     - header step in beat 0
     - 2.0%
     - 303
     - 496
   * - ``hdr_parse``
     - the other packet registers but ``packet_left``, and ``carry``
     - 80
     - header step in beat 1
     - 2.0%
     - 323
     - 342
   * - ``hdr_parse``
     - ``lkp_req_*`` but ``lkp_req_valid``
     - 42
     - ``header_load``
     - 2.0%
     - 493
     - 220

The enables of the input and aligned registers, the lookup port, the cache
ways, the word output, the write-back and the two header groups come from
registers through a few gates and arrive by 400 ps with ideal clocks. Those of the queue entries, the chunk register, the
leftover, the response entries and the lookup request pass through the
merge's chunk handshake, ``head_pop`` or the parser's ready inputs, and
arrive between 427 and 570 ps. The clock reaches the gates 125 ps ahead of
the last register, and the worst new gate keeps 179 ps on the placed
partition. The held beat's gate, already in release 1.3, keeps 155 ps on the
same layout.

The arrays that are gated per entry (``array_data``, ``array_bytes``, the
response fields and the cache ways) are read through whole-array copies.
Read by element, sign-off's RTL reader took each of them for a memory with
several write clocks and mapped no registers for it, so the ``rtl`` check
failed. With the copies it passes.

Results
-------

Synthesis is ``make synth-port``. The layout is ``make finish-port`` on this
netlist, not a numbered run, and power is sign-off's ``power`` check on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - clock gates
   * - cells after synthesis
     - 25,189
     - 19,820
   * - cell area after synthesis
     - 4,204.7 um2
     - 3,677.4 um2
   * - AO32 cells
     - 4,383
     - 2,631
   * - clock gates
     - 11
     - 32
   * - flops behind a gate
     - 3,152
     - 7,832
   * - worst slack, synthesis estimate
     - 3.3 ps
     - 11.5 ps
   * - worst setup slack, ideal clocks (``make timing-port``)
     - 176.0 ps
     - 150.6 ps
   * - partition core
     - 94.392 x 94.500 um
     - 89.100 x 89.100 um
   * - final cell area
     - 5,361.6 um2
     - 4,902.7 um2
   * - hold cells
     - 251.3 um2, 4.69%
     - 337.2 um2, 6.88%
   * - final setup WNS at SS
     - 28.3 ps
     - 30.6 ps
   * - final hold WNS at SS, TT, FF
     - 26.9, 18.6, 10.1 ps
     - 24.7, 17.3, 10.1 ps
   * - power at TT
     - 13.49 mW
     - 7.04 mW
   * - of which registers, clock, logic
     - 8.09, 3.04, 2.36 mW
     - 3.77, 1.31, 1.96 mW

By unit, the registers and gates drew 0.99 mW in ``payload_align`` (2.24
before), 0.42 in ``lookup`` (1.70), 0.15 in ``residual_cache`` (1.21), 0.94
in ``hdr_parse`` (1.09), 0.29 in ``word_out`` (0.45), 0.30 in ``merge``
(0.43) and 0.05 in ``writeback`` (0.32). Four partitions at 6.45 mW less
would put the block near 56 mW against 81.9 mW, but the top was not rebuilt
on the new partition and its power was not measured.

The ideal-clock slack fell on a path of the parser's release logic
(``held_claim_bytes`` to ``raw_bytes``), whose RTL did not change. Synthesis
mapped it differently. The hold cells rose by 86 um2 and stay under the 8%
limit. The release's layout traced it: the scan links between the
subtrees of different gates took 3,700 delay cells on SI pins, and chains
grouped by gate took them back (``capture_register.rst``, run 33).

Checks
------

The locked bench, both unit benches (91 back-end and 3 front-end runs), the
four-state check, ``make equiv-port`` and sign-off's ``bench`` (16 of 16),
``rtl``, ``equiv`` and ``power`` checks passed. The RTL is also proved equal to release 1.3's
netlist with the same job as ``make equiv-port``. This layout shrank the
partition's core with its cells. Release 1.4's partition (run 33) keeps
release 1.3's outline and pins, and its top and full sign-off are recorded
in ``release.rst``.
