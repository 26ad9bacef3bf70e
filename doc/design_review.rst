Dennisonite-RPA design review
=============================

The first plan of the block was reviewed before any design work. Each
finding came with a failing case worked through the plan, and the plan was
fixed as the table shows (R1 to R8). A second reading of the fixed plan found
six more cases (S1 to S6), fixed in the same way. Each row names the
testbench run (``+test=NAME``), model or sign-off run that covers it. The
status column records the result of that run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 14 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - At depth 4 with minimum packets, the ALU withholds credits for 30 to 40
       cycles while flows F, G, H, I, J and F arrive. F's first write-back is
       stuck behind the stall when F's second lookup reads the store, and G to
       J then evict F from the cache. F's second packet merges stale bytes
       (count 28 where the offset gives 24).
     - serious
     - A lookup is held while ``RESIDUAL_CACHE_DEPTH`` packets lie between
       lookup and write-back, and responses wait in a queue of that depth. At
       most depth minus 2 other packets can then merge before F's next merge
       start, so F still hits.
     - ``credit_starve`` with the merge-start assertion, ``make model``
       (pipeline model at depth 4 with five flows)
     - passed at 4c2e30c; the pipeline model finds the stale merge without the hold
   * - R2
     - The flow table has one port. An untagged IPv6 packet followed by an
       untagged IPv4 one puts lookups two cycles apart, so the first update
       lands on the second read's edge and is lost, or the 5-cycle fetch
       breaks.
     - serious
     - A one-entry write register writes in the first cycle without a lookup
       and is covered by the bypass. A gap of 2 is always followed by one of 3
       or more.
     - ``ip_alternate`` with the assertion that the table never sees a read
       and a write in one cycle and an APB read-back, ``make model`` (gaps of
       2 and 3)
     - passed at 4c2e30c; the pipeline model finds the collision without the register
   * - R3
     - The UDP length claims 4,096 payload bytes but ``tlast`` comes after
       1,024. The table moved the offset by 4,096 at lookup and about 25 words
       have left, so the packet cannot be dropped and the flow stays 3,072
       bytes off.
     - serious
     - Header checks drop before the lookup. A length mismatch sets
       ``aluP_error`` on the packet's last word, writes no residual and marks
       the flow broken in the cache and the table (format 3) until a
       first-flag packet.
     - ``tlast`` (``tlast`` one beat early and one beat late in mid-vector,
       then the next packet and a restart)
     - passed at 4c2e30c (failed at 21f636d on a frame ending in an empty beat, fixed in the parser)
   * - R4
     - Flow 9's cache entry holds 7 bytes when a packet is lost and the sender
       restarts with the first flag. The top answers offset 0, but the cache
       hits and 7 stale bytes precede the new vector. An APB table write while
       the port is disabled fails the same way.
     - serious
     - A first-flag packet starts at count 0 and overwrites its cache entry.
       The cache is cleared while the port is disabled (and idle, see S2).
     - ``restart`` with the merge-start assertion, ``make model`` (message
       model with a table write and a disable)
     - passed at 4c2e30c; the message model finds the stale entry without the clear
   * - R5
     - A receive reset alone with the read pointer at 5 sends the write
       pointer from Gray 0111 to 0000, three bits at once. The core side sees
       11 entries in 8 and replays stale beats. A core reset alone fails the
       same way from the other side.
     - serious
     - Either reset clears both pointers through a reset synchronizer in each
       clock. ``rx_tready`` stays low until both sides are out of reset, and
       the write side then discards up to the next ``tlast``.
     - ``resets``, ``reset_sweep`` (each reset alone at its minimum length,
       in each cycle of a transfer and at each fill level)
     - passed at 4c2e30c; the FIFO unit bench catches a one-sided pointer clear
   * - R6
     - The SRAM Liberty charges 1.345 pJ on each clock edge, so twelve
       ungated SRAMs draw about 32 mW rather than 14.4 mW. A partition near
       1.8 W/mm2 fed from one source point per bump reads about 3% drop at the
       top alone, against its share.
     - serious
     - SRAM clocks are gated by their chip enable. Each bump is given to
       sign-off as points on the M9 straps under its pad. The 3% is shared as
       0.5% in a partition and 2.5% at the top.
     - ``signoff run`` power and IR drop on both levels with the sustained
       workload's activity, after layout
     - closed: static drop 0.27% in the partition (share 0.5%) and 1.44% at
       the top with the bumps as sources (share 2.5%), from ``make signoff``
       on routed runs 10 and 17
   * - R7
     - The drop counters on ``pclk`` count pulses from ``clk_core``. Minimum
       packets to a wrong UDP port are dropped every 3.84 ns, and at most one
       pulse per 10 ns crosses, so 60% go uncounted.
     - minor
     - The counters run on ``clk_core`` in each cluster and are read through
       the APB handshake.
     - ``counters`` (1,000 such packets on each port, each counter reads
       1,000)
     - passed at 4c2e30c
   * - R8
     - With three flows a 4-entry cache never evicts, so the planned pipeline
       model checks the miss path only at depth 2, and without credit stalls
       it cannot find R1 or R2.
     - minor
     - Models at depth 2 with three flows and at depth 4 with five flows,
       credit stalls in any cycle and lookup gaps of 2 and 3.
     - ``make model`` (its counterexamples without the R1 and R2 fixes
       become testbench runs)
     - passed (make model, both configurations)
   * - S1
     - A core reset alone clears the caches and write buffers but leaves the
       flow table's open vectors. The flow's next packet is accepted at its
       old offset and merges leftover bytes that no longer exist.
     - serious
     - After a core reset each table is written with format 3, one entry
       per cycle, and ``rx_tready`` stays low until that is done.
     - ``resets``
     - passed at 4c2e30c
   * - S2
     - A port is disabled while accepted packets of a flow are still in
       flight. Clearing the cache at once removes the leftover that the next
       of them needs, and the store's copy is not yet written.
     - serious
     - Packets already started finish. The cache is cleared only while the
       port is disabled and idle.
     - ``restart``
     - passed at 4c2e30c
   * - S3
     - A receive reset alone in mid-packet clears the FIFO, and the core side
       joins the next packet's beats to the cut one.
     - serious
     - The read side delivers an abort beat, and the parser ends the cut
       packet as a length mismatch.
     - ``resets``
     - passed at 4c2e30c
   * - S4
     - The reset synchronizer's output asserts at once on the raw input, so
       the synchronously reset flops see it inside a setup window and some
       are reset a cycle after others. ``rx_tready`` falls at an arbitrary
       time.
     - serious
     - Two plain flops follow each reset synchronizer, so that assertion and
       release reach the logic on clock edges. Their latency is included in
       the minimum reset lengths.
     - the reset synchronizer's structure, ``resets``, ``reset_sweep``
     - passed at 4c2e30c; the wrapper unit bench checks assertion after 2 edges and release after 4 or 5
   * - S5
     - A packet of flow F ends with a length mismatch after a younger
       first-flag packet of F has already passed its lookup. The late
       broken-flow write reaches the table after the restart and closes the
       new vector, so all later packets of F are rejected.
     - serious
     - The partition does not send the broken-flow write when a younger
       first-flag lookup of the same flow has left, in the same cycle or
       earlier. The cache entry is still marked broken, and the first-flag
       packet takes it over.
     - ``tlast``, ``make model``
     - passed at 4c2e30c; both models find the closed restart without the suppression
   * - S6
     - A broken-flow write and a lookup update arrive at the one-entry table
       write register for the same edge, and one of them is lost.
     - serious
     - Broken-flow writes have a separate queue, drained in free table cycles
       and included in the bypass. An update cancels the queued broken writes
       of its flow, and a broken write that arrives with or after the update
       is written after it. No lookup leaves in the cycle of a broken
       write-back or in the 2 cycles after it.
     - ``table_collide``, ``make model``
     - passed at 4c2e30c; the pipeline model finds the lost write without the queue

The review also checked, and found sound, the five fetch cycles at SS with
OCV, the merge loop in one cycle, the receive FIFO depth, the partition's
south-edge pin count and the routing capacity of the band. It estimated hold
at the SRAM inputs, with their clocks 40 ps early, at about 11 ps short at
FF, which is about one hold buffer per SRAM input.

The runs ``workload``, ``min_flows``, ``headers`` and ``apb`` cover normal
operation, the header checks and the register file, and are not tied to a
finding.
