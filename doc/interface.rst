Dennisonite-RPA interface
=========================

``rpa_top`` has four MAC receive streams on the north edge, four links to the
reduction ALU on the east edge, and an APB slave, clocks, resets and test
ports on the west edge. Each port p (0 to 3) is independent of the others. Its
MAC stream is parsed, and the reduction payload of each accepted packet leaves
on link p as 256-bit words aligned to the flow's vector. Flow IDs are local
to a port, so flow 5 of port 0 and flow 5 of port 1 are different flows.

In the tables below P stands for the port number in a port name
(``rx2_tdata``, ``alu2_valid``).

Ports
-----

Budgets count from the mean clock arrival at the port registers. An input
budget is the external delay before the pin, an output budget the external
delay after it. All hold budgets are 0.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 14 34

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 1000 MHz
   * - ``rxP_clk``
     - in
     - 1
     -
     -
     - recovered clock of port P, 781.25 MHz
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - shift clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``rxP_rst_n``
     - in
     - 1
     - asynchronous
     -
     - receive reset of port P, active low
   * - ``presetn``
     - in
     - 1
     - asynchronous
     -
     - APB reset, active low
   * - ``rxP_tdata``
     - in
     - 256
     - ``rxP_clk``
     - input 550 ps
     - beat data
   * - ``rxP_tkeep``
     - in
     - 32
     - ``rxP_clk``
     - input 550 ps
     - byte enables
   * - ``rxP_tlast``
     - in
     - 1
     - ``rxP_clk``
     - input 550 ps
     - last beat of a frame
   * - ``rxP_tvalid``
     - in
     - 1
     - ``rxP_clk``
     - input 550 ps
     - beat offered
   * - ``rxP_tready``
     - out
     - 1
     - ``rxP_clk``
     - output 550 ps
     - beat taken when high with ``rxP_tvalid``
   * - ``aluP_valid``
     - out
     - 1
     - ``clk_core``
     - output 500 ps
     - word present
   * - ``aluP_data``
     - out
     - 256
     - ``clk_core``
     - output 500 ps
     - word, lane i in bits 8i+7 to 8i
   * - ``aluP_flow``
     - out
     - 8
     - ``clk_core``
     - output 500 ps
     - flow ID
   * - ``aluP_offset``
     - out
     - 11
     - ``clk_core``
     - output 500 ps
     - word offset in the vector
   * - ``aluP_format``
     - out
     - 2
     - ``clk_core``
     - output 500 ps
     - element format
   * - ``aluP_last``
     - out
     - 1
     - ``clk_core``
     - output 500 ps
     - final word of the vector
   * - ``aluP_error``
     - out
     - 1
     - ``clk_core``
     - output 500 ps
     - final word of a packet with a length mismatch
   * - ``aluP_byte_count``
     - out
     - 6
     - ``clk_core``
     - output 500 ps
     - valid bytes in the word, from lane 0
   * - ``aluP_credit``
     - in
     - 1
     - ``clk_core``
     - input 500 ps
     - one credit per cycle high
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - input 4.5 ns
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - input 4.5 ns
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - input 4.5 ns
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - input 4.5 ns
     - write byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - output 4.5 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - output 4.5 ns
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - output 4.5 ns
     - access refused
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - output 4.5 ns
     - interrupt, level, active high
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 in shift mode, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     -
     - 1 while shifting
   * - ``scan_in``
     - in
     - 40
     - ``scan_clk``
     - input 4.0 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 40
     - ``scan_clk``
     - output 4.0 ns
     - chain outputs

No budget is given for ``rxP_tready`` by the MAC, and we use the MAC
inputs' 550 ps for it.

MAC receive stream
------------------

Each port takes the MAC's receive stream as AXI4-Stream. A beat is taken at
a rising edge of ``rxP_clk`` where ``rxP_tvalid`` and ``rxP_tready`` are both
high.

* Byte i of a beat is ``rxP_tdata[8i+7:8i]``, and byte 0 is first on the
  wire.
* ``rxP_tkeep`` is all ones on each beat but the last. On the last beat it
  is a contiguous run of ones from byte 0, possibly empty. Other patterns are
  outside this specification.
* A frame has no FCS. It ends with the RoCEv2 ICRC.
* Frames may follow back to back, and ``rxP_tvalid`` may fall between beats.

``rxP_tready`` is low while port P's receive side or the core is in reset,
while the flow tables are being initialised after a core reset, and while the
port's FIFO is full. After each reset that clears the FIFO, the port discards
the beats up to and including the next ``tlast``, with ``rxP_tready`` high.
The first frame after a reset is thus lost even when the MAC was between
frames, and no counter counts it.

Packet format
-------------

An accepted packet is an Ethernet frame with this stack.

.. list-table::
   :header-rows: 1

   * - layer
     - bytes
     - checks
     - drop reason
   * - Ethernet
     - 14
     - destination and source are ignored, type 0x0800 (IPv4) or 0x86DD
       (IPv6) after the tags
     - ``DROP_ETH``
   * - VLAN tags
     - 0, 4 or 8
     - TPID 0x8100 or 0x88A8 in either order, at most two tags
     - ``DROP_ETH``
   * - IPv4
     - 20
     - version 4, IHL 5, MF flag 0 and fragment offset 0, protocol 17, total
       length equal to the UDP length plus 20
     - ``DROP_IP``
   * - IPv6
     - 40
     - version 6, next header 17, payload length equal to the UDP length
     - ``DROP_IP``
   * - UDP
     - 8
     - destination port 4791, length at least 32
     - ``DROP_UDP``
   * - base transport header
     - 12
     - opcode (byte 0) equal to the OPCODE register, other fields ignored
     - ``DROP_BTH``
   * - reduction header
     - 8
     - see below
     - ``DROP_RH``
   * - payload
     - claimed length
     -
     -
   * - ICRC
     - 4
     - not checked
     -

Checksums are not checked. The header length H depends on the stack.

.. list-table::
   :header-rows: 1

   * - stack
     - H (bytes)
     - beat holding the last header byte
   * - IPv4
     - 62
     - 1
   * - IPv4, one tag
     - 66
     - 2
   * - IPv4, two tags
     - 70
     - 2
   * - IPv6
     - 82
     - 2
   * - IPv6, one tag
     - 86
     - 2
   * - IPv6, two tags
     - 90
     - 2

Reduction header
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
     - rule
   * - 0
     - 7 to 4
     - version
     - must be 1
   * - 0
     - 3 to 2
     - format
     - 0 FP32, 1 BF16, 2 FP8, 3 is dropped
   * - 0
     - 1
     - first
     - starts the vector at offset 0
   * - 0
     - 0
     - last
     - closes the vector after this packet
   * - 1
     - 7 to 0
     - flow ID
     -
   * - 2 and 3
     -
     - sequence number
     - big-endian (byte 2 is the high byte)
   * - 4 to 7
     -
     - reserved
     - must be zero

Lengths
~~~~~~~

The claimed payload length L is the UDP length minus 32 (UDP header 8, base
transport header 12, reduction header 8, ICRC 4). L must be from 1 to 4096
and a multiple of the element size (4 bytes for FP32, 2 for BF16, 1 for FP8).
The payload is the L bytes after the header, followed by the 4 ICRC bytes and
the end of the frame. A frame of H plus L plus 4 bytes matches its claim.

If the frame is shorter or longer, and it reached its last header byte, the
packet has a length mismatch. The payload that it delivers is the bytes after
the header, up to the earlier of the claimed end and 4 bytes before the end
of the frame. A packet cut by a receive reset (see Resets) always has a length
mismatch, and its payload is the bytes received after the header, up to the
claimed end.

Drops
~~~~~

A packet that fails a header check is dropped whole, before its lookup, and
nothing of it reaches the ALU. The reason is the first, in the order ETH, IP,
UDP, BTH, RH, whose check fails on the bytes received. A check is made only
on whole fields, and a check that compares two fields once both are
received, so a field cut in its middle fails nothing. In IPv4 the MF flag is
whole once byte 6 of the IP header is received, and the fragment offset once
byte 7 is. A packet that ends
before its last header byte without such a failure is dropped as
``DROP_SHORT``. A packet whose first beat reaches the parser while the port is
disabled is dropped as ``DROP_DISABLED``, whatever its header. Each dropped
packet is counted once.

.. list-table::
   :header-rows: 1

   * - reason
     - condition
   * - ``DROP_ETH``
     - type neither IPv4 nor IPv6, or more than two tags
   * - ``DROP_IP``
     - an IPv4 or IPv6 check of the stack table fails
   * - ``DROP_UDP``
     - destination port not 4791, or UDP length below 32
   * - ``DROP_BTH``
     - opcode differs from the OPCODE register
   * - ``DROP_RH``
     - version not 1, format 3, reserved bytes not zero, L of 0, L above
       4096, or L not a multiple of the element size
   * - ``DROP_SHORT``
     - the frame ends before the last header byte, and no check failed on
       the bytes received
   * - ``DROP_DISABLED``
     - the port was disabled when the packet started
   * - ``DROP_SEQUENCE``
     - rejected by the sequence check, or its flow was found broken when its
       payload reached the merge
   * - ``LENGTH_ERROR``
     - length mismatch in a packet that passed its header checks and was
       accepted (not a drop, its words are sent)

Sequence check
~~~~~~~~~~~~~~

Each flow has an entry with its expected sequence number, vector byte offset
and format. After a core reset all entries have format 3, which matches no
packet. A packet that passed its header checks is accepted when it carries
the first flag, or when its format and sequence number equal the entry's.
An accepted packet moves the entry at once:

* The packet's vector offset is 0 for a first-flag packet and the entry's
  offset otherwise.
* The new sequence number is the packet's plus 1, modulo 65,536.
* The new offset is the packet's offset plus L, modulo 65,536.
* The new format is the packet's, or 3 when the packet carries the last
  flag, so that the next packet of the flow must carry the first flag.

A rejected packet is dropped as ``DROP_SEQUENCE`` and changes nothing.

A length mismatch breaks the flow. Its entry is set to format 3, so the
flow's later packets are dropped as ``DROP_SEQUENCE`` until one carries the
first flag. A packet of the flow that was accepted while the broken packet
was still in flight is dropped in the same way at the merge, unless it
carries the first flag or follows a packet of the flow that does.

Word output
-----------

A flow's vector is the concatenation of the payloads of its accepted packets
since the last first-flag packet. Word k of the vector holds vector bytes 32k
to 32k+31 in lanes 0 to 31. Since payload lengths and vector offsets are
multiples of the element size, each element lies on a lane boundary.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``aluP_data``
     - lane i is vector byte 32k+i, and lanes past the byte count are zero
   * - ``aluP_flow``, ``aluP_format``
     - the packet's flow ID and format
   * - ``aluP_offset``
     - k, which is bits 15 to 5 of the vector byte offset of lane 0
   * - ``aluP_byte_count``
     - 32 for a full word, 1 to 31 for a short final word, 0 to 31 on an
       error word
   * - ``aluP_last``
     - set on the final word of a packet that carries the last flag
   * - ``aluP_error``
     - set on the final word of a packet with a length mismatch

* A packet emits all words that its bytes complete. The bytes left over
  (0 to 31) are kept for the flow's next packet.
* A packet with the last flag then emits its leftover, if any, as a short
  word. When it ends on a word boundary, ``aluP_last`` is on its last full
  word.
* A packet with a length mismatch emits the words that its delivered payload
  completes, then always one error word holding its leftover (byte count 0
  when there is none), with ``aluP_last`` also set if the packet carries the
  last flag. Nothing is kept for the flow.
* The words of one packet leave consecutively in offset order, and packets
  leave in their arrival order. A rejected or dropped packet emits no word.
* The offset counts modulo 65,536 bytes, so ``aluP_offset`` wraps after word
  2047.

Example of a vector
~~~~~~~~~~~~~~~~~~~

Flow 0x12 carries FP32, and its first packet carries the first flag.

.. list-table::
   :header-rows: 1

   * - packet
     - vector bytes
     - words on the link (offset, byte count, flags)
     - kept after
   * - sequence 100, first, L = 100
     - 0 to 99
     - 0, 32 / 1, 32 / 2, 32
     - 4 bytes (96 to 99)
   * - sequence 101, L = 60
     - 100 to 159
     - 3, 32 (4 kept bytes and 28 new) / 4, 32
     - none
   * - sequence 102, last, L = 40
     - 160 to 199
     - 5, 32 / 6, 8, last (lanes 8 to 31 zero)
     - none, entry format 3

The entry's offset reads 100 and 160 after the first two packets, and its
bits 4 to 0 (4 and 0) are the leftover counts that the next packets start
from. After the last packet the entry has format 3, and the next vector of the
flow starts with a first-flag packet at offset 0.

Example of a length mismatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On port 0, flow 0x07 carries BF16 over untagged IPv4. Its entry expects
sequence 5 at offset 100, so 4 bytes are kept. A packet claims L = 256 (UDP
length 288), but the frame ends after 186 bytes (62 header, 120 payload,
4 ICRC).

* At lookup the entry moves to sequence 6 and offset 356.
* The link carries words 3, 4 and 5 (vector bytes 96 to 191) with byte count
  32, then word 6 with byte count 28 (bytes 192 to 219) and ``alu0_error``
  set.
* ``LENGTH_ERROR`` counts one, and the flow is broken. Its next packet with
  sequence 6 and no first flag is dropped as ``DROP_SEQUENCE``. A packet with
  the first flag starts the vector again at word 0.

If the frame instead had 30 bytes more than claimed (352 bytes), the payload
would be the claimed 256 bytes and the extra bytes would be discarded. The
link would carry words 3 to 10 with byte count 32, then word 11 with byte
count 4 (bytes 352 to 355) and ``alu0_error`` set.

ALU link
--------

Each link sends words against credits. There is no ready signal.

* ``aluP_valid`` is high for one cycle per word, at most one word per cycle.
* Each cycle with ``aluP_credit`` high grants one word buffer. The block
  counts credits in an 8-bit counter per port, so the ALU must never have
  more than 255 credits outstanding. A word is sent only while a credit is
  held.
* A credit that arrives in the cycle in which a word uses one leaves the
  count unchanged.
* The counter is cleared by the core reset, and credits are not counted while
  the core is in reset. The ALU grants its buffers afresh after each core
  reset, no earlier than 16 ``clk_core`` cycles after ``rst_core_n`` rises.
  Earlier credits may be lost.
* A word that ``aluP_error`` marks ends the packet and breaks its flow. The
  flow's earlier words of that packet carry correct data but the vector is
  incomplete.

To sustain one word per cycle the ALU must hold enough buffers to cover the
credit loop, which *Dennisonite-RPA specification*, section Queues and
buffers, estimates.

APB registers
-------------

The slave is APB4 with byte strobes, a 12-bit byte address and 32-bit
registers. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 46 14

   * - address
     - name
     - access
     - fields
     - reset value
   * - 0x000
     - ID
     - RO
     - [31:8] block identifier, [7:0] revision
     - 0x52504101, 0x52504102 or 0x52504103 by revision (section Interrupt)
   * - 0x004
     - CTRL
     - RW
     - [3:0] port enable, bit p for port p (``cfg_enable``)
     - 0x0
   * - 0x008
     - OPCODE
     - RW
     - [7:0] base transport header opcode that is accepted
     - 0x00
   * - 0x00C
     - STATUS
     - RO
     - [3:0] port p idle, [7:4] port p ready (core out of reset and table
       initialised). Idle bits are free until the port's ready bit is set
     - live
   * - 0x010
     - IRQ_STATUS
     - RO, write 1 to clear
     - [3:0] length error seen on port p (from revision 0x02 also a short
       frame), [7:4] sequence drop seen on port p
     - 0x00 after a core reset
   * - 0x014
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS
     - 0x00
   * - 0x020
     - ACC_CMD
     - WO, starts an access
     - [7:0] index, [9:8] port, [12] write, [14:13] target (0 flow table
       entry, 1 counter)
     - reads 0
   * - 0x024
     - ACC_DATA0
     - RW
     - table entry: [15:0] sequence, [31:16] offset. Counter read: the value
     - 0x0
   * - 0x028
     - ACC_DATA1
     - RW
     - table entry: [1:0] format
     - 0x0

* RW registers are written only in the byte lanes whose ``apb_pstrb`` bit is
  set. An IRQ_STATUS write clears only bits in strobed lanes. ACC_CMD takes
  its whole word whatever the strobes.
* Writes to ID and STATUS are ignored without error.
* An access to any other address ends with ``apb_pslverr`` and read data 0.
* Plain register accesses complete with at most one wait state. An ACC_CMD
  write and an IRQ_STATUS write wait for the core (see Indirect access).
* An access that starts while the APB logic is still in reset after
  ``presetn`` rises is held with wait states until the logic leaves reset, at
  most 5 ``pclk`` cycles, and then completes normally.
* STATUS and IRQ_STATUS reads show core-domain state through synchronizers
  and follow it within 4 ``pclk`` cycles.
* Each port compares its own copy of OPCODE, which it takes during a core
  reset and while it is disabled and idle. A write while a port is enabled
  or busy reaches that port once it is disabled and idle. The copy is never
  taken while a write to OPCODE is in progress, even when ``clk_core`` pauses
  during the write, so a port compares the old value or the new one. A write
  that ends before the CTRL write that enables a port reaches that port
  before the enable, even when ``clk_core`` pauses between the two writes. A
  write that meets the end of a core reset reaches a port whose CTRL bit
  stays set either at that reset or once the port is disabled and idle.

Indirect access
~~~~~~~~~~~~~~~

The flow tables and the counters are reached through ACC_CMD.

.. list-table::
   :header-rows: 1

   * - access
     - steps
     - result
   * - table read
     - write ACC_CMD with target 0, write 0, the port and the flow ID
     - ACC_DATA0 and ACC_DATA1 hold the entry's newest state
   * - table write
     - write ACC_DATA0 and ACC_DATA1, then ACC_CMD with target 0, write 1,
       the port and the flow ID
     - the entry takes the data, and the flow's stored leftover is set to
       bits 4 to 0 of the offset as count, with all bytes zero. ACC_DATA0 and
       ACC_DATA1 keep the written values
   * - counter read
     - write ACC_CMD with target 1, write 0, the port and the counter index
     - ACC_DATA0 holds the count, ACC_DATA1 is unchanged

The ACC_CMD write holds ``apb_pready`` low until the core side has done the
access, then completes. While ``clk_core`` runs and no reset intervenes it
completes within 10 ``pclk`` cycles of its setup phase, and the exact number
of wait states is free. A refused access ends with ``apb_pslverr`` high and
leaves ACC_DATA0 and ACC_DATA1 unchanged. An access is refused when:

* the core is in reset or its tables are being initialised, or a core reset
  arrives while the access is in flight (the access is then not executed
  later),
* the target is a flow table and the port is not both disabled and idle when
  the core side takes the request,
* the target is a counter and the index is above 9, or the write bit is set,
* the target is 2 or 3.

An IRQ_STATUS write goes through the same handshake, completes within the
same 10 ``pclk`` cycles, and is refused in the same way while the core is in
reset or initialising.

To write a table safely, software clears the port's CTRL bit, waits for the
port's idle bit in STATUS, and then accesses the table.

Counters
--------

Each port has ten 32-bit event counters on ``clk_core``. They wrap, and only a
core reset clears them.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - counts
   * - 0
     - ``PKT_DONE``
     - accepted packets whose merge completed and whose words went to the ALU,
       length errors included (a packet too short to complete a word counts
       too), counted within one core cycle of the packet's last word on the
       link, or when its merge ends if it completes no word
   * - 1
     - ``DROP_ETH``
     - drops by reason, as the table of drops defines
   * - 2
     - ``DROP_IP``
     -
   * - 3
     - ``DROP_UDP``
     -
   * - 4
     - ``DROP_BTH``
     -
   * - 5
     - ``DROP_RH``
     -
   * - 6
     - ``DROP_SHORT``
     -
   * - 7
     - ``DROP_DISABLED``
     -
   * - 8
     - ``DROP_SEQUENCE``
     -
   * - 9
     - ``LENGTH_ERROR``
     - accepted packets with a length mismatch

The counters count events as they happen, at any packet rate. A read
returns the value at the end of the core cycle in which the core side takes
the request, including that cycle's increment.

Interrupt
---------

Each port has two sticky flags in the core clock. The sequence-drop flag of
port p (IRQ_STATUS bit 4+p) is set by each ``DROP_SEQUENCE`` event. The
length-error flag (bit p) is set as the table gives for the revisions of
the block, which software tells apart by the revision field of the ID
register.

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - length-error flag of port p set by
   * - 0x01 (release 1.1)
     - 0x52504101
     - each ``LENGTH_ERROR`` event of port p
   * - 0x02 (metal revision, release 1.2)
     - 0x52504102
     - each ``LENGTH_ERROR`` event and each ``DROP_SHORT`` event of port p
   * - 0x03 (all layers, release 1.3)
     - 0x52504103
     - as in revision 0x02

Software reads the revision field (ID bits 7 to 0). At 0x01 it counts a
short frame only by its ``DROP_SHORT`` counter. At 0x02 and above the
length-error flag also covers short frames. From revision 0x02 a frame
dropped as ``DROP_SHORT`` is thus seen as a length error. The
counters are the same in every revision, so
``DROP_SHORT`` and ``LENGTH_ERROR`` still count apart. A flag stays set until
software writes 1 to its bit or the core is reset. ``apb_irq`` is high while
any flag is set whose IRQ_ENABLE bit is set. It follows a new event within 4
``pclk`` cycles.

Resets
------

Each reset is asserted asynchronously and released inside the block through
a synchronizer in each clock that it reaches. Each reset acts by the 4th
edge, after it falls, of each clock that it reaches. From that edge
``rxP_tready``, ``aluP_valid`` and, for ``presetn``, ``apb_irq`` are low as
the table gives. The clocks must run while a reset is asserted. Outside a
reset ``clk_core`` may pause between edges. Nothing is lost, and an access
that waits for the core completes once it runs again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_core_n``
     - 16 ns
   * - ``rxP_rst_n``
     - 16 ns
   * - ``presetn``
     - 60 ns

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset alone
     - MAC ports
     - ALU links
     - APB
   * - ``rst_core_n``
     - ``rxP_tready`` low on all ports during the reset and the table
       initialisation that follows. Then each port discards up to and
       including its next ``tlast``.
     - ``aluP_valid`` low. Credits are ignored and the counters are cleared.
       A packet cut by the reset sends no further word, neither last nor
       error.
     - Register values are kept. STATUS ready bits are low until the tables
       are initialised. Core accesses and IRQ_STATUS writes are refused.
       Counters and interrupt flags are cleared, so ``apb_irq`` falls.
   * - ``rxP_rst_n``
     - ``rxP_tready`` low on port P only. Then port P discards up to and
       including its next ``tlast``.
     - A packet of port P cut by the reset ends with an error word (a
       ``LENGTH_ERROR``). If it had not reached its last header byte, it is
       dropped as Drops gives for a frame that ends there.
     - No change.
   * - ``presetn``
     - All ports are disabled. Packets already started finish, later ones are
       dropped as ``DROP_DISABLED``. Each port compares the opcode that it
       held before the reset until it is idle.
     - Words of started packets are still sent, against credits.
     - Registers return to their reset values, so IRQ_ENABLE is 0 and
       ``apb_irq`` falls. An access in progress is abandoned, and an indirect
       access already handed to the core may or may not complete. Counters
       and interrupt flags are kept.

After a core reset all entries have format 3, so each flow restarts
with a first-flag packet. The core side leaves reset 4 to 5 ``clk_core``
edges after ``rst_core_n`` rises and then spends 256 cycles initialising the
tables. ``rxP_tready`` can rise only after that and rises within 300 ns of
the release. After a receive reset ``rxP_tready`` stays low for at least 4
``rxP_clk`` edges after ``rxP_rst_n`` rises and rises within 10 ``rxP_clk``
cycles, if the core is ready and the FIFO has room.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a lookup of flow F and a write-back of F leaving the partition in one
       cycle
     - The lookup sees the write-back's data. A write-back that leaves later
       is not seen by the store read, and the merge then takes the flow's
       leftover from the partition's residual cache instead. The words on the
       link are the same either way.
   * - a table read and a table write in one cycle
     - Cannot happen. The read goes first and the write waits in the write
       register for a cycle without a read. An assertion checks this.
   * - a credit returned in the cycle in which a word uses one
     - Both count, and the credit count is unchanged.
   * - an APB table access while the port carries traffic
     - Refused with ``apb_pslverr`` unless the port is disabled and idle when
       the core side takes the request. Once it is taken, no packet can start
       on the port, because new packets are dropped while it is disabled.
   * - a counter read and an increment in one core cycle
     - The read includes the increment.
   * - an IRQ_STATUS clear and a new event of that flag in one core cycle
     - The flag stays set.
   * - two events of different counters in one cycle
     - Both are counted.
   * - a STATUS or IRQ_STATUS read while the core state changes
     - The old or the new value is read. The order is free.
   * - a receive reset while the core side is inside a packet of that port
     - The packet ends as a length mismatch, or is dropped as Drops gives for
       a frame that ends there, and the next whole frame after the reset is
       discarded, so no packet is joined to another.
   * - a core reset while an APB indirect access is in flight
     - The access ends with ``apb_pslverr`` and is never executed afterwards.
   * - an APB reset while an indirect access is in the core
     - The access may or may not complete. Its result is not reported.
   * - a core reset while the MAC streams
     - ``rxP_tready`` falls on all ports. The frames in flight are lost, and
       the next whole frame after the initialisation is taken.
   * - a broken-flow write of F and a lookup update of F for one table edge
     - Both are kept. The update cancels only broken writes of F that its
       lookup had already seen, and a broken write that arrives in the same
       cycle as the update is younger and is written after it. The flow ends
       broken, and the younger packet is dropped as ``DROP_SEQUENCE``.
   * - a late broken-flow write of F after a younger first-flag lookup of F
       has left, in the same cycle or earlier
     - The broken-flow write is not sent to the table, so the restart stands.
       Packets of F between the two are dropped as ``DROP_SEQUENCE``, and the
       first-flag packet starts the vector at offset 0.
   * - a lookup in the cycle of a broken-flow write-back or in the 2 cycles
       after it
     - Cannot happen. The partition holds the lookup.
   * - a disable while packets of a flow are in flight
     - Packets that started before the disable reached the parser finish and
       send all their words. Later packets are dropped as ``DROP_DISABLED``.
       Which packet is the first dropped is free within the crossing delay of
       ``cfg_enable``, at most 6 core cycles after the CTRL write completes.
       The flow's table entry and stored leftover are kept, so the vector
       continues after the port is enabled again.
   * - an APB reset while a port is busy
     - The port is disabled as above. OPCODE reads 0x00 at once, but the port
       compares the opcode that it held before the reset until it is idle, so
       every packet that has started finishes.

Partition ports
---------------

The partition ``rpa_port`` is placed four times at the top. Each output comes
straight from a flop and each input is registered before use, except clocks,
resets, scan ports and the synchronized ``cfg_enable`` and ``tbl_ready``.
``cfg_opcode`` is sampled at every ``clk_core`` edge, alongside the first
stage of the synchronizer of ``cfg_opcode_load``, and a sample loads the
port's opcode copy two edges later only if the level was high at its edge,
and only during a core reset or while the port is disabled and idle. Budgets count from the mean clock
arrival at the partition's port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 7 7 14 14 30

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, and ``scan_clk`` in shift mode
   * - ``rx_clk``
     - in
     - 1
     -
     -
     - receive clock
   * - ``rst_core_n``, ``rx_rst_n``
     - in
     - 1 each
     - asynchronous
     -
     - resets, synchronized inside
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tvalid``
     - in
     - 256, 32, 1, 1
     - ``rx_clk``
     - input 600 ps
     - MAC stream
   * - ``rx_tready``
     - out
     - 1
     - ``rx_clk``
     - output 600 ps
     - MAC stream
   * - ``lkp_valid``, ``lkp_flow``, ``lkp_seq``, ``lkp_format``,
       ``lkp_first``, ``lkp_last``, ``lkp_length``
     - out
     - 1, 8, 16, 2, 1, 1, 14
     - ``clk_core``
     - output 600 ps
     - lookup, one cycle each
   * - ``rsp_valid``, ``rsp_accept``, ``rsp_offset``, ``rsp_count``,
       ``rsp_bytes``
     - in
     - 1, 1, 16, 5, 248
     - ``clk_core``
     - input 600 ps
     - response to a lookup
   * - ``wb_valid``, ``wb_error``, ``wb_flow``, ``wb_count``, ``wb_bytes``
     - out
     - 1, 1, 8, 5, 248
     - ``clk_core``
     - output 600 ps
     - write-back, or broken-flow write with ``wb_error``
   * - ``word_valid``, ``word_data``, ``word_flow``, ``word_offset``,
       ``word_format``, ``word_last``, ``word_error``, ``word_byte_count``
     - out
     - 1, 256, 8, 11, 2, 1, 1, 6
     - ``clk_core``
     - output 600 ps
     - word, as on the ALU link 2 cycles later
   * - ``word_credit``
     - in
     - 1
     - ``clk_core``
     - input 600 ps
     - credit, 2 cycles after ``aluP_credit``
   * - ``cfg_enable``
     - in
     - 1
     - ``pclk``, synchronized inside
     -
     - port enable
   * - ``cfg_opcode``
     - in
     - 8
     - ``pclk``, copied inside
     -
     - accepted opcode
   * - ``cfg_opcode_load``
     - in
     - 1
     - ``pclk``, synchronized inside
     -
     - OPCODE holds its value: low from a ``pclk`` cycle before a change
       until a ``pclk`` cycle after it
   * - ``tbl_ready``
     - in
     - 1
     - ``clk_core``
     - input 600 ps
     - the cluster's table is initialised
   * - ``sts_idle``
     - out
     - 1
     - ``clk_core``
     - output 600 ps
     - port disabled and idle
   * - ``evt_pkt_done``, ``evt_drop_eth``, ``evt_drop_ip``,
       ``evt_drop_udp``, ``evt_drop_bth``, ``evt_drop_rh``,
       ``evt_drop_short``, ``evt_drop_disabled``, ``evt_drop_sequence``,
       ``evt_length_error``
     - out
     - 1 each
     - ``clk_core``
     - output 600 ps
     - one-cycle event pulses
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static in each mode
     -
     - test control
   * - ``scan_in``
     - in
     - 8
     - ``clk_core`` (shift)
     - input 5.0 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core`` (shift)
     - output 5.0 ns
     - chain outputs

The ports on the north edge are the MAC stream, ``rx_clk`` and ``rx_rst_n``.
All other ports are on the south edge.

``rsp_valid`` follows each ``lkp_valid``, accepted or rejected, by exactly 3
cycles, and ``lkp_length`` is the claimed payload length L. With ``wb_error``
high, ``wb_count`` and ``wb_bytes`` are ignored and the cluster writes
{format 3, offset 0, sequence 0} to the flow's entry. The partition keeps the
spacing of lookups and write-backs given in *Dennisonite-RPA specification*,
section Residual fetch and coherence, and the cluster relies on it.
