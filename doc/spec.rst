Dennisonite-RPA specification
=============================

Dennisonite-RPA is the reduction payload aligner of the collective switch.
It takes the receive streams of four 200G ports, finds the reduction payload
in each RoCEv2 packet, joins it to the bytes that its flow left over from the
previous packet, and hands 256-bit words with every element on a lane
boundary to the reduction ALU on its east side. It is built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is given in *Dennisonite-RPA
interface*. Here we describe how the block produces it and derive its sizes,
floorplan, clocks and budgets.

Levels and units
----------------

The block has two levels. The port partition is hardened once and placed
four times. The top holds a cluster for each port with that port's SRAMs,
the APB register file, and the clock and reset logic.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - memories
   * - port partition
     - ``rpa_port``
     - ``u_port0`` to ``u_port3``
     - 26,000
     - none
   * - top
     - ``rpa_top``
     - one
     - 16,000 of its own
     - 8 ``fakeram_256x128``, 4 ``fakeram7_256x34``

Both figures are estimates. The cells that synthesis gives for each level
stand in the README's Targets and results, from the sign-off record. The
top's own logic comes out over its estimate because about 7,900 of its
cells are inverters behind scan-capable flops whose only output is QN. The
design is neither padded nor cut for either figure.

Each level's size bar in the locked limits is twice its estimate, 52,000
cells for the partition and 32,000 for the top's own logic, because
synthesis settings alone can move a count by half. The bar is a ceiling for
sign-off, not a planned size.

The partition's parameter ``RESIDUAL_CACHE_DEPTH`` sets the number of flows
whose leftovers it keeps in flops. It is legal from 2 to 6 and defaults to 4.
The top instantiates the partition without overriding it, so the default is
the chosen depth. After the first synthesis the depth is set to the value
that comes nearest 26,000 cells.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - clock
     - job
   * - partition
     - ``rx_fifo``
     - ``rx_clk`` and ``clk_core``
     - moves MAC beats into the core clock
   * - partition
     - ``hdr_parse``
     - ``clk_core``
     - checks the header stack, issues the lookup request, trims the payload
   * - partition
     - ``lookup``
     - ``clk_core``
     - sends lookups to the top, holds them, queues the responses
   * - partition
     - ``payload_align``
     - ``clk_core``
     - rotates each payload to lane 0 and queues it
   * - partition
     - ``residual_cache``
     - ``clk_core``
     - leftovers of the most recent flows
   * - partition
     - ``merge``
     - ``clk_core``
     - joins payload and leftover into aligned words
   * - partition
     - ``word_out``
     - ``clk_core``
     - credit counter and output register toward the top
   * - partition
     - ``writeback``
     - ``clk_core``
     - sends leftovers and broken-flow marks to the top
   * - top, per port (``rpa_cluster``)
     - ``flow_table``
     - ``clk_core``
     - flow state in one ``fakeram7_256x34``
   * - top, per port
     - ``seq_check``
     - ``clk_core``
     - accepts or rejects each lookup
   * - top, per port
     - ``residual_store``
     - ``clk_core``
     - leftovers of all 256 flows in two ``fakeram_256x128``
   * - top, per port
     - ``link_out``
     - ``clk_core``
     - word and credit registers toward the ALU
   * - top, per port
     - ``event_counters``
     - ``clk_core``
     - ten event counters and two sticky interrupt flags
   * - top
     - ``apb_regs``
     - ``pclk``
     - register file and the handshake into the core clock

Each SRAM, clock gate, clock mux and synchronizer is instantiated behind a
wrapper: ``rpa_sram_256x128``, ``rpa_sram_256x34``, ``rpa_clock_gate`` (the
kit's ``ICGx1_ASAP7_75t_R``), ``rpa_clock_mux``, ``rpa_sync`` (two flops with
an asynchronous clear) and ``rpa_reset_sync``.

Both kit SRAMs have one port. Read data is registered and valid only in the
cycle after a cycle with ``ce_in`` high. A write also gives the old contents.
With ``ce_in`` low the read data is undefined, so we use it only in the cycle
right after a read. Writes take the whole word.

Partition pipeline
------------------

In normal operation a packet moves through the partition as follows. Its
beats cross into the core clock in the receive FIFO. The parser checks the
header stack beat by beat and, at the end of the reduction header, asks the
top for the flow's state. The top answers three cycles later with the vector
offset and the flow's stored leftover. Meanwhile the payload is rotated to
lane 0 and waits in the payload queue. When its first beat reaches the merge,
the merge takes the leftover from the residual cache or from the top's
answer, emits the words that the payload completes, and at the end of the
packet writes the new leftover back to the cache and to the top.

The core side can take one beat each core cycle, and at most one aligned word
leaves the merge each cycle. The MAC delivers 32 bytes every 1.28 ns, so the
core side runs 1.28 times faster than the line and has idle cycles to spend on
stalls.

Receive FIFO
~~~~~~~~~~~~

``rx_fifo`` is an asynchronous FIFO of 8 entries of 289 bits (data, keep,
last). Its pointers are Gray coded and cross through ``rpa_sync``. The write
side runs on ``rx_clk`` and the read side on ``clk_core``.

The MAC inputs are first taken by a capture register, and an accepted beat
is written from it to its row on the next receive edge, when the write
pointer also advances. The capture
register is placed beside the MAC pins on a short branch of the receive
clock. The MAC inputs then meet one register bank with a small clock
insertion, not eight rows spread over the partition whose late capture clock
costs hold delay cells on every input.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - loads
   * - ``capture_valid``
     - 1
     - 0 in write-side reset
     - every receive cycle, high when a beat is accepted and not discarded
   * - ``capture_value``
     - 289
     - none
     - the MAC inputs, every receive cycle (no clock gate, so that its
       clock stays short)
   * - ``g_entry[*].row_value``
     - 8 x 289
     - none
     - ``capture_value``, in the row at the write pointer while
       ``capture_valid`` is high

``rx_tready`` is high when the write side is out of reset, the flow tables
are ready (``tbl_ready`` synchronized into ``rx_clk``) and the FIFO is not
full. A beat counts against the 8 entries from its acceptance on, in the
capture register as well as in a row. The write side counts the rows between
its write pointer and the synchronized read pointer, adds ``capture_valid``,
and adds a beat accepted and not discarded in the current cycle.
``rx_tready`` stays high for the next cycle only while that sum is below 8,
so the rows and the capture register together never hold more than 8 beats
and no row is written before it has been read.

After a reset the write side discards beats up to and including the
next ``tlast``. It keeps ``rx_tready`` high while it discards, whatever the
fill level, so that the MAC can finish the cut packet. The core side
therefore only sees whole packets.

The read side adds an abort flag to the beat. It is used only when a
receive reset cuts a packet that the core side has started (see Resets).

Header parser
~~~~~~~~~~~~~

``hdr_parse`` takes one beat per core cycle. It walks Ethernet, up to two
VLAN tags, IPv4 or IPv6, UDP, the base transport header and the reduction
header, and applies the checks of *Dennisonite-RPA interface*, section
Packet format. A packet that fails a check is dropped whole before
its lookup and counted by its reason.

At the end of the reduction header the parser presents the lookup request
(flow, sequence, format, first and last flags, and the payload length that
the UDP header claims). It then passes the payload beats to
``payload_align``, each with the lane of its first payload byte, its byte
count and start, end and error marks. The parser holds one beat back, so that
it can trim the 4 ICRC bytes when ``tlast`` comes early. It moves a beat only
when all outputs that the beat needs are taken, so a lookup request is
accepted no later than the first payload beat of its packet.

At ``tlast`` the parser compares the claimed payload with the bytes that
arrived, and releases the final payload beat only with this verdict. For a
late ``tlast`` it first consumes the extra beats.

The internal boundary between this front end and the rest of the partition
is fixed so that both sides can be tested alone.

.. list-table::
   :header-rows: 1

   * - signals
     - direction
     - meaning
   * - ``lkp_req_valid``, ``lkp_req_flow[7:0]``, ``lkp_req_seq[15:0]``,
       ``lkp_req_format[1:0]``, ``lkp_req_first``, ``lkp_req_last``,
       ``lkp_req_length[13:0]``
     - front end out
     - lookup request
   * - ``lkp_req_ready``
     - front end in
     - low while ``lookup`` holds the request
   * - ``raw_valid``, ``raw_data[255:0]``, ``raw_offset[4:0]``,
       ``raw_bytes[5:0]``, ``raw_sop``, ``raw_eop``, ``raw_error``
     - front end out
     - payload beat as received, lane of its first payload byte, payload
       bytes from that lane (0 only on an end beat), first and last payload
       beat, length mismatch or abort with the last beat
   * - ``raw_ready``
     - front end in
     - from ``payload_align``
   * - ``parse_busy``
     - front end out
     - a packet has started at the parser and not yet ended
   * - ``evt_drop_eth`` to ``evt_drop_disabled``
     - front end out
     - registered one-cycle drop pulses

Each packet whose lookup was accepted gives one run of payload beats
from ``raw_sop`` to ``raw_eop``. A dropped packet gives neither.

Lookup
~~~~~~

``lookup`` sends the request to the top on ``lkp_*`` and keeps the responses
in a queue of ``RESIDUAL_CACHE_DEPTH`` entries for the merge. It holds a
request, and so stalls the parser, while ``RESIDUAL_CACHE_DEPTH`` packets lie
between lookup and write-back. A packet counts from its ``lkp_valid`` until
its write-back or its drop at the merge. A held lookup waits and is not
dropped.

It also keeps the lookup spacing that the top relies on (see Residual fetch
and coherence).

Payload align
~~~~~~~~~~~~~

``payload_align`` rotates each payload so that its first byte is in lane 0.
The rotate is pipelined and lies outside any loop. The payload queue holds
the rotated beats until the packet's residual is in the merge register.

Residual cache
~~~~~~~~~~~~~~

``residual_cache`` holds ``RESIDUAL_CACHE_DEPTH`` entries of flow ID, count,
31 bytes and a broken flag in flops. It is fully associative and replaces the
least recently used entry. The merge updates it in packet order at each
write-back, so a hit is always current. A first-flag packet overwrites its
flow's entry with count 0. The cache is cleared by a core reset and while the
port is disabled and idle.

Merge
~~~~~

The merge register holds the current flow's leftover bytes and their count.
Each cycle a payload beat is rotated by the count and merged with the
leftover, a full word is emitted when 32 bytes are present, and the count
moves on. The path from count to rotate select to merge and back to the count
closes in one cycle.

The merge chooses the leftover when a packet's first payload beat reaches it
(merge start), not at lookup:

1. A rejected packet (``rsp_accept`` low) is dropped and counted as a
   sequence drop.
2. A first-flag packet starts at count 0 and takes over its flow's cache
   entry.
3. On a cache hit the cache's count and bytes are used, unless the entry is
   broken, in which case the packet is dropped as a sequence drop.
4. Otherwise the response's count and bytes are used.

The chosen count must equal bits 4 to 0 of the response's vector offset for
each accepted packet that is not dropped. The testbench asserts this at
each merge start.

A packet with the last flag flushes its leftover as a short final word, and
its written-back count is 0.

Word output
~~~~~~~~~~~

``word_out`` holds an 8-bit credit counter, reset to 0, and the output
register toward the top. A credit pulse adds one, a word sent takes one, and
both in one cycle leave the count unchanged. A word is sent only when a
credit is held.

Write-back
~~~~~~~~~~

At the end of an accepted packet the new leftover (flow, count, bytes) goes to
the cache at once and to the top's residual store on ``wb_*``. The merge
stalls a cycle when needed to keep the write-back spacing (see Residual fetch
and coherence).

Length mismatch
~~~~~~~~~~~~~~~

A length mismatch shows only at ``tlast`` (or at an abort beat), after words
of the packet may have reached the ALU, so the packet cannot be dropped. The
parser trims the payload to the earlier of the claimed end and 4 bytes before
the end of the frame, or to the bytes received for an abort. The merge emits
the words that these bytes complete, then always flushes the leftover as a
final short word with ``word_error`` set (0 to 31 bytes). No residual is
written to the store. The cache entry is marked broken and ``writeback``
sends a broken-flow write (``wb_valid`` with ``wb_error``), which sets the
flow's table entry to format code 3. Later packets of the flow are then
rejected until one carries the first flag.

Disable and idle
~~~~~~~~~~~~~~~~

While ``cfg_enable`` is low the parser drops each packet whose first beat
reaches it, and packets already started finish normally. The port is idle
(``sts_idle``) when it is disabled, no packet lies between parser start and
write-back or drop, no response is outstanding and no word waits in
``word_out``. The cache is cleared only while the port is idle, so a packet
still in flight at the disable keeps the leftover that it needs. A
port with words waiting for credits is not idle, so the ALU must keep
returning credits for a disable to complete.

Top clusters
------------

Each port has a cluster (``rpa_cluster``) in the band south of its partition.
Its SRAMs stand in the row below.

Flow table
~~~~~~~~~~

``flow_table`` keeps one ``fakeram7_256x34`` entry per flow.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15 to 0
     - expected sequence number
   * - 31 to 16
     - vector byte offset (bits 4 to 0 are the residual count, bits 15 to 5
       the word offset)
   * - 33 to 32
     - format (0 FP32, 1 BF16, 2 FP8, 3 no open vector)

Format code 3 matches no packet, because the parser drops a packet that
carries format 3.

The table is read at each lookup. The next state goes to a one-entry write
register that writes in the first cycle with no lookup read. Broken-flow
writes go to a separate queue of 4 flow IDs, each of which writes
{format 3, offset 0, sequence 0}, drained in free table cycles after the
write register. A lookup reads the newest state of its flow from the broken
queue, then the write register, then the SRAM. The ordering rules are given
under Residual fetch and coherence.

Sequence check
~~~~~~~~~~~~~~

``seq_check`` decides acceptance and computes the next state with the rules
of *Dennisonite-RPA interface*, section Sequence check. It answers
``rsp_offset`` of 0 for a first-flag packet and the entry's offset otherwise.
The table's state thus moves at lookup, on the length that the UDP header
claims. A rejected lookup changes neither the table nor the store.

Residual store
~~~~~~~~~~~~~~

``residual_store`` places two ``fakeram_256x128`` side by side to form a
256-bit word: bytes in bits 247 to 0 (byte i in bits 8i+7 to 8i), the count
in bits 252 to 248 and 3 spare bits. It is read at each lookup, in the same
cycle as the table. Write-backs wait in a two-entry write buffer and take the
SRAMs in cycles with no lookup read. A lookup of flow F takes the newest
buffered write of F, if there is one. The compare is made in the same edge
in which a write arrives, so a write-back that left the partition no later
than the lookup is seen.

An APB table write also writes the store entry of that flow, with the count
set to bits 4 to 0 of the written offset and all bytes zero.

Each SRAM's clock passes an ``rpa_clock_gate`` enabled by its ``ce_in``.
This matters because the kit's Liberty charges 1.345 pJ on each clock edge
of an ungated SRAM (see Power).

Link out
~~~~~~~~

``link_out`` carries each word through two registers, one in the cluster and
one in the east column, which is the link's output register. The credit comes
back through two registers to the partition's ``word_credit``.

Event counters
~~~~~~~~~~~~~~

``event_counters`` holds the ten 32-bit counters of one port on ``clk_core``,
fed by the partition's one-cycle ``evt_*`` pulses. Minimum packets to a wrong
UDP port can be dropped every 3.84 ns, faster than any pulse can cross into
``pclk``, so the counters stay in the core clock and are read through the APB
handshake. The cluster also keeps the port's two sticky interrupt flags.

APB register file
~~~~~~~~~~~~~~~~~

``apb_regs`` runs on ``pclk`` at the southwest corner. Table accesses, counter
reads and interrupt clears cross into ``clk_core`` by a four-phase request and
acknowledge handshake. The core side acts only on a request that it has seen
low since its own reset.

OPCODE reaches each partition on eight wires that are bounded only by a
maximum delay (2 ns, of which 1 ns inside the partition), so its bits can
arrive at different times. ``cfg_opcode_load`` is high while OPCODE holds its
value. It falls at the ``pclk`` edge after which a transfer to OPCODE is
selected and rises one ``pclk`` cycle after the transfer ends. An APB reset
lowers it at its first edge in reset and clears OPCODE at the next. The
level is bounded like the bits, so OPCODE is settled at a partition whenever
the level is high there, with at least 8 ns to spare on either side.

Each partition samples OPCODE at every ``clk_core`` edge, alongside the
first stage of its synchronizer. The sample is delayed by one edge, and two
edges after it was taken it loads the opcode copy if the synchronized level
shows that the level was high at that edge. A sample is paired with the
level of its own edge however much time passes between edges, so a pause of
``clk_core`` during a write changes nothing. Every load therefore takes
settled bits, and a port compares the old value or the new one.

The copy first loads at the second edge after the one at which the first
stage takes the rising level. A CTRL write that enables a port ends at
least a ``pclk`` cycle after that rise, and its bit passes four flops on
``clk_core`` (two in the cluster, two in the partition) before the port
leaves idle. The copy therefore takes a write that ended before the CTRL
write ahead of the enable, even when ``clk_core`` pauses between the two
writes and both are first sampled at the edge after the pause.

The ID register's revision field (bits 7 to 0, 0x01) comes from
``rpa_revision``, which holds a tie-high and a tie-low cell for each bit and
wires the bit to one of them. Both cells of every pair stay in the layout,
side by side and fixed beside the read logic, so that a bit is inverted by
moving its net from one output to the other in metal and vias alone (see
Spare cells). Bits 31 to 8 are constants of the read logic.

Residual fetch and coherence
----------------------------

A flow ID that leaves a partition has its residual bytes in that partition's
merge register within 5 core cycles. Each step is flop to flop. Cycles are
counted from ``lkp_valid`` at the partition's output.

.. list-table::
   :header-rows: 1

   * - cycle
     - path
   * - 0
     - partition ``lkp_*`` register to the top's lookup register
   * - 1
     - lookup register to the SRAM address pins (read edge at the end of the
       cycle)
   * - 2
     - SRAM read (218 ps typical, 10% derate) through the bypass muxes and
       ``seq_check`` to the response register, next state to the write
       register
   * - 3
     - response register to the partition's response register
   * - 4
     - cache or response select to the merge register, which holds the
       residual at the start of cycle 5

The merge takes the cache's copy on a hit. The cache is current because the
merge itself updates it in packet order, and first-flag packets and the
disable clear what they replace. On a miss the merge takes the store's copy,
which is current when the flow's last write-back left the partition no later
than its lookup. The rules below keep both true.

1. Lookup hold. A lookup is held while ``RESIDUAL_CACHE_DEPTH`` packets lie
   between lookup and write-back. When a lookup leaves while its flow's
   previous packet still waits for write-back, at most
   ``RESIDUAL_CACHE_DEPTH`` minus 2 packets of other flows can merge between
   the two, so the flow is still in the cache at merge start. This holds at
   any depth and under any credit stall.
2. Store reads before writes. A lookup read takes the store before a
   buffered write. The two-entry write buffer is searched in the same edge
   in which a write arrives.
3. Table write register and bypass. The write register writes in the first
   cycle with no lookup read, so a read and a write do not meet at the table.
   A lookup that follows an update of its flow reads the register through
   the bypass.
4. Broken-flow queue. A lookup update of flow F that enters the write
   register cancels all queued broken writes of F, because the lookup read
   through the bypass and its next state already accounts for them. A broken
   write of F that arrives while the write register holds F's update,
   including one that arrives in the same cycle, is younger and is written
   after it.
5. Write-back suppression. ``writeback`` does not send the broken-flow write
   of F to the table when a younger lookup of F with the first flag has
   already left the partition, including one leaving in the same cycle.
   Otherwise the late broken write would close the vector that the first-flag
   packet has just restarted. The cache entry is still marked broken, and the
   first-flag packet takes it over at its merge start.
6. Spacing. Lookups leave at least 2 cycles apart, and a gap of 2 is always
   followed by a gap of 3 or more, so one write register is enough. No lookup
   leaves in the cycle of a broken write-back or in the 2 cycles after it,
   which gives the broken queue free table cycles. Write-backs leave at least
   2 cycles apart, so the store's write buffer of 2 entries cannot overflow.
7. Clearing. A first-flag packet starts at count 0 and overwrites its cache
   entry. The cache is cleared only while the port is disabled and idle. A
   core reset sets all table entries to format 3 (see Resets), so no flow
   continues on leftovers lost by the reset.

Assertions check that the broken queue and the write buffer never overflow
and that the table never sees a read and a write in one cycle.

Model checking
~~~~~~~~~~~~~~

This ordering is the block's main hazard, so it is model-checked in Murphi
ahead of the RTL of these units (``make model``).

* The message model covers lookup, response, write-back, broken-flow write,
  port disable and an APB table write between one partition and its cluster.
  A message that a state does not expect is an error.
* The pipeline model follows the partition and cluster cycle by cycle with
  the cache, the lookup hold, the response queue, the store's write buffer,
  the table write register, the broken queue and the bypass. It runs at depth
  2 with three flows and at depth 4 with five flows, so that the cache
  evicts. Credit stalls can start in any cycle, and lookups come 2 or 3 cycles
  apart. Without the lookup hold it must find the stale merge of the
  ``credit_starve`` run, and without the write register the lost update of
  the ``ip_alternate`` run.

Both check ownership of each flow's state, the data merged, the order of
updates and freedom from deadlock. Each counterexample becomes a testbench
run.

The models pass with every rule of this section in place. Each rule, taken
out, gives a counterexample, and the traces are kept with the models:

* Without the lookup hold, depth 4: lookups of F, G, H, I, J and F at cycles
  0, 2, 5, 7, 10 and 12, with F's first packet waiting for credits from
  cycle 5. Its write-back leaves at cycle 13, one cycle after F's second
  lookup read the store, and G to J evict F. F's second packet misses and
  starts from count 0 where the offset gives 16 (``credit_starve``).
* Without the table write register: lookups at cycles 0 and 2, and the first
  update written in cycle 3, the cycle of the second read (``ip_alternate``).
* Without the write-back suppression: packet A of F (first flag, early
  ``tlast``) at cycle 0 and packet B of F (first flag) at cycle 2. A's
  broken-flow write closes F after B restarted it (``tlast``).
* Without the broken-write queue: A's broken-flow write meets B's lookup
  update in the one-entry register and one of them is lost
  (``table_collide``).
* Without the cache clear on disable: a stale 16-byte entry survives an APB
  rewrite of the flow (``restart``).

Writing the models settled three rules that the first statement of the plan
left open:

* A broken-flow write that arrives in the same edge as a lookup update of its
  flow is younger than the update and is not cancelled by it.
* A table access over APB waits until the cluster's write register, broken
  queue and the write-back in flight are empty. The APB write of the residual
  store goes through the store's write buffer behind any buffered write-back.
  Disabled and idle alone leave a one-cycle race in which the APB write lands
  before the last write-back.
* The store's forwarding compares at the SRAM read edge, so a write-back that
  leaves the partition in the cycle of a lookup is seen by it.

The message model has two flows and the pipeline model one payload length,
no sequence gaps and no resets. The depth-4 configuration carries no
restarts, last flags or length errors, so the broken-flow paths are checked
at depth 2 only. These cuts keep each run under five minutes; the model
notes give the state counts.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - top port
     - partition port
     - frequency
     - uncertainty setup / hold
     - enters
   * - ``clk_core``
     - ``clk_core``
     - ``clk_core``
     - 1000 MHz
     - 30 / 10 ps
     - southwest corner
   * - ``rx0_clk`` to ``rx3_clk``
     - ``rx0_clk`` to ``rx3_clk``
     - ``rx_clk``
     - 781.25 MHz
     - 40 / 10 ps
     - north edge, above each partition
   * - ``pclk``
     - ``pclk``
     - none
     - 100 MHz
     - 300 / 10 ps
     - southwest corner
   * - ``scan_clk``
     - ``scan_clk``
     - on ``clk_core`` in shift mode
     - 100 MHz
     - 100 / 10 ps
     - southwest corner

The receive clocks and ``pclk`` are asynchronous to all other clocks. No
uncertainty is given for ``scan_clk``. We take 100 ps for setup, because its
edge passes the root multiplexers and trees built for other clocks, and 10 ps
for hold, as for every other clock. At a 10 ns period the setup figure costs
nothing. Functional clocks run freely during
reset.

The block has two modes. In ``func`` all clocks but ``scan_clk`` exist and
``scan_mode`` is 0. In ``shift`` only ``scan_clk`` exists, ``scan_mode`` is 1,
and all flops are clocked by ``scan_clk``.

* At the top an ``rpa_clock_mux`` selects ``scan_clk`` for the root of the
  core tree, and another one for the root of the ``pclk`` tree.
* A partition receives its shift clock on its ``clk_core`` pin, because the
  top's core tree carries ``scan_clk`` then. An ``rpa_clock_mux`` in the
  partition switches the root of its receive tree from ``rx_clk`` to that
  pin, so the partition needs no scan clock pin.
* Clock gates take ``scan_en`` on their test enable. Besides the SRAM clock
  gates, register banks with one enable (FIFO rows, queue rows, cache
  entries) may be gated. Since release 1.4 every bank of 16 bits or more
  that loads under one enable in the partition's datapath is gated, and
  loads plain data on its gated clock; valid flags, pointers and counters
  stay on the free clock.

Resets
------

Each clock domain has a separate active-low reset input, asserted
asynchronously: ``rst_core_n`` for the core, ``rx0_rst_n`` to ``rx3_rst_n``
for the receive sides (``rx_rst_n`` at the partition) and ``presetn`` for
APB.

Synchronizers
~~~~~~~~~~~~~

An ``rpa_reset_sync`` is two flops with an asynchronous clear (an
``rpa_sync``) followed by two plain flops without reset. Its output is a
synchronous active-low reset. The two plain flops make the assertion as well
as the release reach the domain's logic on a clock edge, not inside a setup
window, and the first of them absorbs metastability on assertion. The logic
sees the reset asserted 2 to 3 edges after the raw input falls and released 4
to 5 edges after it rises. Synchronizer flops are the only flops with an
asynchronous reset. All other flops have a synchronous reset, or none for
data, so that each maps to a scan flop.

.. list-table::
   :header-rows: 1

   * - level
     - input
     - clock
     - resets
   * - top
     - ``rst_core_n``
     - ``clk_core``
     - clusters, counters, link registers, core side of the APB handshake
   * - top
     - ``presetn``
     - ``pclk``
     - ``apb_regs``
   * - partition
     - ``rst_core_n``
     - ``clk_core``
     - the partition's core logic
   * - partition
     - ``rx_rst_n``
     - ``rx_clk``
     - the rest of the receive side
   * - partition
     - ``rx_rst_n`` AND ``rst_core_n``
     - ``rx_clk``
     - FIFO write side and its pointer synchronizers
   * - partition
     - ``rx_rst_n`` AND ``rst_core_n``
     - ``clk_core``
     - FIFO read side and its pointer synchronizers

Either side's reset therefore clears both FIFO pointers, each in the clock
of its side. In shift mode the asynchronous clear is disabled (raw input OR
``scan_mode``) and the output is forced inactive (output OR ``scan_mode``).

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset. All ``clk_core`` registers of the block are reset: the
partitions' core side, the clusters, counters, interrupt flags, link
registers, credit counters, the residual caches and the core side of the APB
handshake. All four receive FIFOs are cleared on both sides, and their write
sides then discard up to and including the next ``tlast``. SRAM contents are
kept, but each cluster then writes {format 3, offset 0, sequence 0} into
entries 0 to 255 of its table, one per cycle, and raises ``tbl_ready``.
Until then ``rx_tready`` stays low and core accesses over APB are refused.
Without this step a flow would continue from table state whose leftover was
lost with the cache and the write buffer. ``pclk`` registers keep their
values.

Receive reset. Port P's FIFO is cleared on both sides and its write side
holds ``rx_tready`` low, then discards up to and including the next
``tlast``. If the core side had taken a beat of a packet without its
``tlast``, the read side delivers one abort beat (valid, last and abort set,
no bytes). The parser ends that packet as a length mismatch whatever its byte
count. If its header had not ended, the packet is dropped as
*Dennisonite-RPA interface*, section Drops, gives for a frame that ends
there. The cut packet is thus not joined to the next one. Nothing else changes and the other ports are not
affected.

APB reset. The APB registers return to their reset values, so all ports are
disabled and drain as described under Disable and idle. Each port's parser
compares a copy of OPCODE that loads only during a core reset or while the
port is disabled and idle, so the packets in flight keep the opcode that they
started with. An access in
progress is abandoned, and the core side completes or abandons an in-flight
request without harm.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted until each chain that it must clear has settled,
because the release may begin on the next edge. We take the worst case for
each synchronizer. Its output is asserted by the third edge after the raw
input falls, and the logic is reset on the edge after that. The release
reaches the logic no earlier than the fourth edge after the rise, which can
come 3 periods after it. With 1 ns for ``clk_core``, 1.28 ns for
``rx_clk`` and 10 ns for ``pclk``:

.. list-table::
   :header-rows: 1

   * - reset
     - chain that must settle before the release
     - settled after the fall
     - release after the rise
     - shortest safe reset
   * - ``rst_core_n``
     - core logic reset (4 core periods), ``tbl_ready`` low crosses into
       ``rx_clk`` (3 receive periods) before the FIFO write side leaves reset
     - 7.84 ns
     - 3.84 ns
     - 4.0 ns
   * - ``rxP_rst_n``
     - write pointer cleared (4 receive periods) before the read side leaves
       reset and samples it
     - 5.12 ns
     - 3.0 ns
     - 2.1 ns
   * - ``presetn``
     - request cleared (4 pclk periods), acknowledge low in the core (4 core
       periods), acknowledge low through the ``pclk`` synchronizer (3 pclk
       periods)
     - 74 ns
     - 30 ns
     - 44 ns

The minimum lengths in *Dennisonite-RPA interface*, section Resets, are set
well above these figures and include both plain flops of each synchronizer.

Scan
----

The block is full scan with clock gating. No chain crosses from one tree to
another. Scan ports exist in the RTL, where ``scan_out`` is tied to 0, and the
chains are stitched after placement by a script.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - tree
     - ports
   * - partition
     - 2
     - receive
     - ``scan_in[1:0]``, ``scan_out[1:0]``
   * - partition
     - 6
     - core
     - ``scan_in[7:2]``, ``scan_out[7:2]``
   * - top, port p
     - 8
     - the partition's chains
     - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``
   * - top
     - 1
     - ``pclk``
     - ``scan_in[32]``, ``scan_out[32]``
   * - top
     - 7
     - core
     - ``scan_in[39:33]``, ``scan_out[39:33]``

The block has 40 chains. The synchronizer flops stay off the chains, because
the kit has no scan flop with an asynchronous clear. In shift mode their clear
is disabled and the reset outputs are forced inactive, so they hold no state
that the shift depends on.

Chain lengths follow the trees. In a partition the receive tree holds the
FIFO rows (8 times 289 flops), the capture register (289 flops) and the
pointers, so each receive chain has about 1,300 flops and each core chain
about 1,000. Within a tree a chain takes the flops of one clock gate after
another, so that it crosses from one gate's subtree to the next only once a
group.

Floorplan
---------

Partition
~~~~~~~~~

The partition's outline follows from its cell estimate.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - scan flops, 7,700 at 0.365 um2 (``SDFHx1``, 1.35 by 0.27 um)
     - 2,810 um2
   * - other cells, 18,300 at about 0.087 um2
     - 1,590 um2
   * - cell area
     - about 4,400 um2
   * - outline at 54% utilization
     - 8,150 um2, a square of about 90 um

The rotate network is wire-bound, which is why the partition starts at 54%.
The first placed partition fixes the outline, and the top's outline is frozen
at RTL freeze.

The outlines frozen at RTL freeze come from the floorplan stage of both
levels (``make place-port`` and ``make place-top``). The core sits 1.08 um
inside the die on every side. Since release 1.4 the partition's floorplan
takes its core size and its pin boxes as frozen, from ``flow/rpa_port.tcl``
and ``flow/rpa_port_pins.txt``, because its cells no longer fill 54% of it.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - basis
   * - ``rpa_port``
     - 96.552 by 96.660
     - 94.392 by 94.500
     - 4,809 um2 of cells with scan flops at 53.9%
   * - ``rpa_top``
     - 454.788 by 213.840
     - 452.628 by 211.680
     - four partitions with 7.13 um channels, the SRAM row and the east column

The partition's pins lie on two edges. The north edge carries the MAC
interface, ``rx_clk`` and ``rx_rst_n`` (293 pins). The south edge carries
everything else on M3 and M5 (905 pins), with ``clk_core`` at its middle. At
M3's 36 nm and M5's 48 nm pitch the 90 um edge offers about 4,400 tracks.
The partition routes up to M6.

Top
~~~

The top is about 2:1. The four partitions sit in a row along the north edge,
``u_port0`` at the west. Its size follows from what lies in each direction.

.. list-table::
   :header-rows: 1

   * - direction
     - item
     - um
   * - north to south
     - margin for the MAC input buffers
     - 6
   * - north to south
     - partition
     - 90
   * - north to south
     - band of clusters
     - 25
   * - north to south
     - SRAM row (``fakeram_256x128`` is 16.72 by 84 um)
     - 84
   * - north to south
     - height
     - 205
   * - west to east
     - four partitions
     - 360
   * - west to east
     - three channels of 8 um (12 um at most)
     - 24
   * - west to east
     - east column of link output registers
     - 25
   * - west to east
     - width
     - about 410

* Each port's MAC pins lie on the north edge directly above its partition's
  MAC pins.
* The band under the partitions holds each port's cluster. The east-bound
  word buses (286 wires a port, 858 west of port 3) run on M4 and M6 in the
  band and on M6 over the SRAM row, whose obstructions end at M4. The band
  offers about 520 M4 and 390 M6 tracks and the SRAM row about 1,310 M6
  tracks. M7 is vertical, so nothing crosses a partition from east to west.
* Under each partition stand its two residual SRAMs in MY and R0, so that
  their pin edges (M4, on the left in R0) face a logic channel of about 15 um
  between them. The flow table (``fakeram7_256x34``, 8.93 by 42 um) stands
  in R0 east of the pair, with a channel of about 8 um on its pin side. The
  group is about 65 um wide, inside the 98 um pitch of a port. Each SRAM input
  needs room for its hold buffer in these channels.
* The east column, about 25 um wide, holds the link output registers. The ALU
  pins lie on the east edge on M4 and M6, port 0 northmost, each port
  contiguous.
* The southwest corner holds the clock entry and muxes, the APB register file
  and the test pins. APB and test pins lie on the west edge, south half.

The top's 16,000 cells of logic need about 2,700 um2 at the partition's mean
cell area, a small part of the free area, so the outline is set by the
partitions and the SRAM row. The top routes to M7, with M8 and M9 kept for
power.

Clock trees
-----------

The core root sits at the southwest corner beside the core PLL. A trunk of
``BUFx24`` at most 160 um apart, at the least width with 0.12 um spacing on
M7 and M6, runs to the middle of the band and splits into a west, an east
and a column branch. Each branch drives the ``clk_core`` pins of its two
partitions and the roots of their clusters' trees at a tap under each pin,
and the column branch drives the east column's root at the same delay. The
three SRAM clock gates of a cluster hang on its tree.

This is the block's clock risk. The farthest partition's flops are the latest
leaves, while the SRAMs sit near the root, and the residual fetch crosses
between these extremes on every packet.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - limit
   * - root to each partition's ``clk_core`` pin
     - about 200 ps
     -
   * - partition pin to its flops
     - at most 220 ps
     -
   * - insertion delay at partition flops
     - about 420 ps
     - 600 ps to any flop or SRAM pin
   * - top flops
     - balanced to the partition flops' mean arrival
     -
   * - SRAM clock pins
     - up to 40 ps early
     -
   * - skew across the hierarchy
     -
     - 100 ps
   * - skew within a partition
     -
     - 80 ps

The SRAM clock pins come early on purpose. Their inputs need 50 ps of hold at
all corners, and an earlier capture clock removes most of the hold buffering
there. The SRAM clock path includes the SRAM's clock gate.

The receive trees are local to each partition, from its ``rx_clk`` pin on
the north edge. The ``pclk`` tree stays in the southwest corner. In shift
mode ``scan_clk`` drives all six trees (core, four receive and ``pclk``)
through the root muxes. No chain crosses between trees, so shift hold is
closed within each tree and at the chain ends.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, the
chip's convention for blocks on a balanced tree. Both sides of each
partition boundary are registered, so each boundary path is one flop to
another across the pin. We give the partition 400 ps of the 1 ns core period
on each such path, in each direction. The top keeps 600 ps, which covers the
100 ps skew across the hierarchy, the setup uncertainty and the route through
the band. The resulting input and output delays of the partition are given
in *Dennisonite-RPA interface*, section Partition ports.

Power
-----

Each partition has M1 rails with M5 and M6 straps, and its supply pins are its
M6 straps. The top adds M5 and M6 straps where it has cells, a macro grid of
M5 on the SRAMs' M4 supply stripes, M7 straps that land on the partitions'
M6, and an M8 and M9 mesh.

We assume VDD and VSS bumps in a staggered array, each rail on a 50 um grid.
Sign-off takes each bump as points on the M9 straps under its 16 um pad,
rather than one point, which would overstate the drop near it.

The static drop limit of 3% per rail is shared between the levels, because
the drops add:

* 0.5% inside a partition. A partition is fed over its M6 pins from the M7
  straps that run across it, so no cell is far from a feed.
* 2.5% at the top, which carries the current of all four partitions and of
  its logic from the bumps through M9, M8 and M7.

For the SRAMs we add 1.5 mW per ``fakeram_256x128`` and 0.6 mW per
``fakeram7_256x34`` at full load (14.4 mW in all, estimates) to the Liberty's
figure. The Liberty charges 1.345 pJ on each clock edge, so twelve
ungated SRAMs would draw about 32 mW. With each SRAM clock gated by its chip
enable, the Liberty's share falls to the access rate, which is low under the
sustained workload because long packets need few lookups.

Hold buffers
------------

Hold buffers may take at most 8% of the cell area in a partition (about
350 um2 at 4,400 um2) and 10% at the top (about 270 um2 at 2,700 um2). They
are inserted in three separate repair passes, for scan-shift paths, SRAM input
pins and functional paths. Each pass names its cells, so that the hold report
can split their area by class and by the corner that required them. Shift
hold across partition and domain boundaries is paid from the same budget.

The SRAM inputs were estimated about 11 ps short of hold at FF with their
clocks 40 ps early. One small buffer (about 0.06 um2) on each of the 1,280
SRAM inputs comes to about 75 um2, a little over a quarter of the top's
budget (estimate).

Spare cells
-----------

Both levels carry spare cells, so that a late functional fix can be made in
the metal and via layers once the base layers are frozen. They stand in
islands, and every island holds the same mix. The mix follows the cells that
each level's synthesized netlist uses most, at their most used drive
strength, in regular Vt. The kit has no two-input multiplexer, so an AO22
with a spare inverter serves as one.

.. list-table::
   :header-rows: 1

   * - cell
     - partition
     - top
     - area (um2)
   * - ``INVx1``
     - 2
     - 2
     - 0.044 each
   * - ``INVx2``, ``BUFx2``, ``BUFx3``
     - 1 each
     - 1 each
     - 0.058, 0.073, 0.087
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 1 each
     - 0.087 each
   * - ``AO21x1``
     - 1
     - 
     - 0.087
   * - ``AND2x2``
     - 
     - 1
     - 0.087
   * - ``OAI22x1``
     - 1
     - 1
     - 0.146
   * - ``AO32x1``
     - 1
     - 
     - 0.117
   * - ``OA211x2``
     - 
     - 1
     - 0.117
   * - ``AO22x1``, ``XOR2x2``
     - 1 each
     - 1 each
     - 0.131, 0.160
   * - ``SDFHx1`` (scan flop)
     - 2
     - 2
     - 0.365 each
   * - ``TIEHIx1``
     - 1
     - 1
     - 0.044
   * - ``TIELOx1``, ties every spare input
     - 1
     - 1
     - 0.044

An island takes about 1.94 um2. Every spare input, the flops' D, SI and SE
included, is tied to the island's tie-low cell. The flops are clocked by the
clock of the register nearest to the island (``clk_core`` or ``rx_clk`` in the
partition, ``clk_core`` or ``pclk`` at the top), so they are sinks of the
clock trees and a fix does not have to reach a clock. They stay off the scan
chains. Spares are named ``spare_ISLAND_KIND_N`` and their tie nets
``spare_ISLAND_tie``. The gates and ties keep dont_touch through every
repair, and the flops are left free because the tree builder must connect
them (*closing: tool traps between a stock flow and sign-off*, section ECOs).

The islands are placed by a stage of the placement script after global
placement and its repairs, so that they also go where port buffers stand.
The core is cut into squares of about the level's pitch, and each square in
which at least 20 logic cells stand gets one island, at the logic cell nearest
the square's centre that stands on a row. An island inside a fence (the east
column at the top) joins the fence's group. The pitch sets the spare area at 1
to 2% of the level's cell area.

.. list-table::
   :header-rows: 1

   * - level
     - pitch (um)
     - islands
     - spare cells
     - area (um2)
     - share of other cells
   * - ``rpa_port``
     - 15.7 (6 by 6)
     - 36
     - 576
     - 69.8
     - 1.38%
   * - ``rpa_top``
     - 30 (15 by 7)
     - 57
     - 912
     - 110.5
     - 2.01%

In the partition, logic stands everywhere, and the square of 15.7 um keeps
each cell within about half the diagonal of an island (11 um), a wire of a
few picoseconds at SS. The top's logic stands in the band under the
partitions, the link column, the channels beside the SRAMs and the strip of
MAC input buffers above the partitions, at 14% of the row area. A finer grid
there would take well over 2% of the cell area. The distance from every placed logic
cell to the nearest spare of each kind is written by the placement stage
(``reports/spare_reach.txt``). For the placements that the release was built
from:

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - mean (um)
     - 99% within (um)
     - farthest (um)
   * - ``rpa_port``
     - 27,906
     - 5.6 to 6.1
     - 9.9 to 10.6
     - 11.1 to 13.0
   * - ``rpa_top``
     - 36,470
     - 10.3 to 10.8
     - 19.3 to 20.3
     - 48.6 to 50.3

Each figure is the range over the fourteen kinds. At the top, 10 cells lie
more than 25 um from an island, single cells along the south edge and near
the clock entry, in squares where fewer than 20 cells stand.

The revision ties of the ID register are no spares. Their 16 cells stand on
two rows at the read logic, in bit order (tie-high then tie-low), and are
fixed there at placement.

Spares of revision 0x02
~~~~~~~~~~~~~~~~~~~~~~~

Revision 0x02 of the top (*Dennisonite-RPA interface*, section Interrupts)
lets each ``DROP_SHORT`` event set its port's length-error flag. It is made
on the routed top of release 1.1 with spares alone. The flag's next state
is ``reset & ((flag & !clear) | length_error)``, one AO32 beside the flag.
The revision ORs ``reset & drop_short`` into it with a spare AO22, whose two
B inputs both take the old next state.

The four flags stand together beside the APB register file, at x = 80 um,
while each port's ``event_seen[6]`` register stands in its cluster, 22 to
323 um away. A spare inverter in the island nearest that register turns its
QN into ``drop_short``, and spare buffers carry it to the AO22. Every copy
of the reset near the flags is wired on M4 or higher, so the reset is taken
from the nearest copy that is wired on M1 to M3 alone, at its cell nearest
the AO22, and carried over by spare buffers in the same way. Rerouting such
a copy changes no higher layer. Each buffer is the one nearest the AO22
among the free buffers within 100 um of the previous stage, so that no stage
drives more than about 25 fF. The AO22 is the one in the island nearest the
flag. The port with the longest way chooses first, because its path has the
least slack. ``spare_11_ao22x1_0`` is passed over, because on two trials the
router left end-of-line markers on M2 between its A and B inputs.

.. list-table::
   :header-rows: 1

   * - port
     - event to flag (um)
     - ``drop_short``
     - reset
     - AO22
   * - 3
     - 323
     - ``spare_48_invx2_0``, ``spare_37_bufx3_0``, ``spare_29_bufx3_0``,
       ``spare_19_bufx3_0``
     - ``net7860`` through ``spare_9_bufx3_0``
     - ``spare_8_ao22x1_0``
   * - 2
     - 204
     - ``spare_33_invx2_0``, ``spare_22_bufx3_0``, ``spare_11_bufx3_0``
     - ``net7891`` through ``spare_29_bufx2_0``, ``spare_23_bufx3_0``,
       ``spare_12_bufx3_0``
     - ``spare_9_ao22x1_0``
   * - 1
     - 119
     - ``spare_23_invx2_0``
     - ``net7891`` through ``spare_30_bufx3_0``, ``spare_20_bufx3_0``
     - ``spare_12_ao22x1_0``
   * - 0
     - 22
     - ``spare_9_invx2_0``
     - ``net7891`` through ``spare_30_bufx2_0``, ``spare_20_bufx2_0``,
       ``spare_9_bufx2_0``
     - ``spare_5_ao22x1_0``

The revision's layout stage writes this choice to ``reports/eco_r02.txt`` and
every island's free spares to ``reports/spares_r02.txt``.

Sizes and margins
-----------------

Line rate
~~~~~~~~~

The MAC delivers 32 bytes per 1.28 ns (200 Gb/s). The core side moves one
32-byte beat or word per 1 ns, so it runs 1.28 times the line rate and has
0.28 spare cycles per beat. Each port must sustain one aligned word per core
cycle and accept all beats offered at full line rate. The sustained workload
offers back-to-back packets on all four ports, payloads from the minimum to
4 KB over 16 flows a port, and returns each credit at once. It prints
``FIGURE rx_accept_permille N``, the accepted beats per thousand cycles in
which a beat was offered, lowest of the four ports, and the target is 1000.

Minimum packet and lookup gaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The smallest header is 62 bytes (untagged IPv4). With at least 1 payload byte
and the 4-byte ICRC a packet is 67 bytes or more, which is 3 beats, so a
minimum packet arrives every 3.84 ns. Its 0.84 spare core cycles are the
budget for stalls at line rate.

The parser makes the lookup request at the beat that holds the last header
byte. That is beat 1 for untagged IPv4 (header ends at byte 62) and beat 2 for
all other stacks (66 to 90 bytes). For packet A of n beats with its lookup at
beat h, followed by packet B with its lookup at beat h', the gap is (n minus
h) plus h'. The smallest is 2, for a 3-beat packet with h = 2 followed by
untagged IPv4. That IPv4 packet has n minus h of at least 2, so the next gap
is 3 or more. Stalls only widen the gaps, since the parser takes at most one
beat a cycle. A gap of 2 is therefore always followed by one of 3 or more,
which is the spacing that the table's one-entry write register needs.

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

The FIFO must not report full while the core side keeps up. A beat accepted
at a receive edge is written to its row one receive period later (1.28 ns),
when the write pointer moves. The pointer reaches the read side's
synchronizer in 2 to 3 core edges (3 ns at most) and the beat is read on the
next edge (4 ns). The freed entry reaches the write side's synchronizer in 2
to 3 receive edges (3.84 ns). The write side thus sees an entry freed at most
9.12 ns, 7.1 receive periods, after the beat was accepted.

Because ``rx_tready`` is a register, it stays high at one beat per period
only while at most 7 beats are in flight, counting the one accepted in the
current cycle. The bound above allows 8 when both synchronizers take their
third edge for the same beat. In that case ``rx_tready`` can fall for one
receive cycle. Without the late edges the write side sees the entry freed
within 6.84 ns, 5.3 receive periods, so at most 6 beats are in flight. Eight
entries, the next power of two for the Gray pointers, then do not fill at line
rate while the core side reads. When the parser stalls, the FIFO fills and
``rx_tready`` falls, which the MAC stream allows.

Response latency
~~~~~~~~~~~~~~~~

The response arrives 3 cycles after the lookup and the residual is in the
merge register at the start of cycle 5, as the fetch table shows. A packet's
first payload bytes share the beat that completes its header, so they can
reach the payload queue before the residual arrives and wait there. A merge
therefore starts 5 cycles after its lookup at the earliest, and the payload
queue must hold the beats that arrive meanwhile.

Residual cache depth
~~~~~~~~~~~~~~~~~~~~

The cache depth moves the partition's size most. Each entry is 262 flops
(flow, count, 31 bytes and the broken flag) with its flow compare and its
input to the merge's leftover select, which is why the depth is set after the
first synthesis.

With minimum packets a packet stays between lookup and write-back for the
5-cycle fetch, its payload beats and the merge and write-back registers. The
partition testbench measures 7 to 8 cycles at depth 2 with minimum packets
cycling among four flows, and at most one earlier packet is still in flight
when a lookup leaves, so no lookup is held and the run accepts every beat
(``make depth-latency``, run record *Residual cache depth*, section Latency
at depth 2). Minimum traffic among four flows
therefore does not stall at any legal depth. The ``min_flows`` run of the
block testbench checks this at depth 4.

Queues and buffers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - structure
     - size
     - why it is enough
   * - response queue
     - ``RESIDUAL_CACHE_DEPTH``
     - the hold allows no more lookups in flight
   * - store write buffer
     - 2
     - write-backs come at most once in 2 cycles, and with lookups at least 2
       cycles apart one cycle in two is free
   * - table write register
     - 1
     - one update per lookup, and a gap of 2 is followed by one of 3 or more
   * - broken queue
     - 4
     - each broken write-back blocks lookups for 3 cycles, which leaves at
       least one free table cycle after the write register, so the queue
       drains as fast as it fills
   * - credit counter
     - 8 bits
     - the ALU never has more than 255 credits outstanding

The credit loop runs from a word's credit through the link's two registers
each way and the partition's input and output registers, about 8 cycles, so
the ALU needs at least 8 buffers for one word per cycle (estimate, depends on
the ALU's response).

Estimates
---------

These figures rest on estimates and are marked as such wherever results
quote them:

* the cell counts (26,000 a partition, 16,000 at the top, 7,700 scan flops)
  and the mean cell area behind the 90 um outline and the 410 by 205 um top
* chain lengths
* SRAM power (1.5 and 0.6 mW) and SRAM activity
* all timing and power figures that involve an SRAM, because the kit's SRAM
  Liberty exists only at the typical corner (the SS and FF analyses use it
  as it is)
* the SRAM hold shortfall at FF and its hold-buffer area
* the clock insertion delays (200 and 220 ps) until the trees are built
