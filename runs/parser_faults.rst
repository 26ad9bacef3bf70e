Parser faults of release 1.4
============================

Release 1.4's parser broke three rules of *Dennisonite-RPA interface*. The
RTL changes are in the partition alone (commit 80924fa), and both levels
were laid out again from it, runs 35 to 39.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - mend
   * - An APB reset during traffic changed OPCODE under the running parsers.
     - ``cfg_opcode`` came from the APB register file, which ``presetn``
       clears at any phase of ``clk_core``, and the parser compared it
       without a register of its own. Its bits fed the state, the lookup
       request, the held beat and the BTH event each through its own
       logic, so a deciding edge inside their spread could leave a lookup
       without payload, or accept a partly cleared opcode. The constraints
       cut hold on it and sign-off listed it as static, because the value
       was taken to change only while every port is idle.
     - Each port compares a copy (``opcode`` in ``rpa_port``) that loads
       during a core reset or while the port is disabled and idle, so a
       busy or enabled port never sees the reset. An assertion holds
       ``cfg_opcode`` stable for two cycles before the port enable rises.
       The crossing is a qualified one at the partition, whose structure
       sign-off verifies, and a partition input at the top.
   * - An IPv4 total length below 20 passed the IP check.
     - The expected UDP length was the total length minus 20 in 16 bits, so
       a total length of 14 expected 65,530.
     - The expected length keeps a 17th bit, so no UDP length matches a
       total length below 20.
   * - A frame cut inside its header was dropped as short although a field
       that it held had failed.
     - The verdict tested the end of the frame before the checks. Beat 0
       ignored the IP fields, and later beats waited for the UDP length and
       the last header byte.
     - Each check is masked by the keep bit of its fields' last byte and
       decided whatever ends the frame, tlast or an abort beat. Byte 0 of a
       reduction header that straddles beats 1 and 2 is read from beat 1
       itself when the frame ends there.

Layout runs
-----------

The partition keeps release 1.4's outline and pin boxes, so its LEF
abstract is unchanged. Synthesis gave 20,441 cells (``results.rpt``), 67
fewer than release 1.4.

Run 35, the first partition, passed the flow's checks, but sign-off's
electrical check failed on the port-buffer rule:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 117 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_rst_n

Timing-driven global placement had already put a buffer on ``rx_rst_n``,
so the port-buffer step passed it over, and setup repair then removed that
buffer. A probe of the placement stage showed the net at each step
(``rebuffer367`` before and after the port buffers, the AO21 of the receive
reset alone after setup repair). The placement stage now buffers any port
that the repairs left bare, after setup repair (commit 6b9fba4). Run 37 has
``input2603`` on ``rx_rst_n`` and passed the electrical check.

Run 36, the top on run 35's views, and run 38, the top on run 37's views,
came from the same scripts. Run 38's final report missed one target:

.. code-block:: text

   target: SRAM clock lead, most, at ss              44.30 ps, limit <= 40, MISSED

The partition's clock latency in its views had grown by 7 ps (165.5 to
172.6 ps at SS), so the top's clusters took delay stages to land on it.
Cluster 1's first delay stage left no net of its tree near the goal of its
SRAM clock gates, and the two residual-store gates stayed 16 ps early at the
tree (463.1 ps against 479.8 ps). After routing they arrived at 427.7 and
429.0 ps against a register mean of 472.0 ps. The tree script now puts
delay buffers in front of an SRAM gate that stays more than the gate
tolerance early, while each brings it nearer (commit 5edafad). In run 39
the first of those gates took one stage and landed at 478.1 ps, and the
second hung on its output at 481.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 33 and 34 (release 1.4)
     - run 35 and 36
     - run 37 and 38
     - run 37 and 39
   * - partition setup at SS, hold at FF (flow)
     - +47.2 ps, +10.1 ps
     - +97.6 ps, +10.2 ps
     - +92.8 ps, +10.1 ps
     - +92.8 ps, +10.1 ps
   * - partition hold cells (flow, release 1.4 from its hold report)
     - 3.58%
     - 3.52%
     - 3.44%
     - 3.44%
   * - top setup at SS, hold at FF (flow)
     - +64.0 ps, +9.1 ps
     - +32.0 ps, +10.3 ps
     - +44.7 ps, +11.5 ps
     - +52.9 ps, +9.0 ps
   * - top hold cells (flow, release 1.4 from its hold report)
     - 1.51%
     - 1.74%
     - 1.58%
     - 1.36%
   * - SRAM clock lead at SS, most
     - 34.2 ps
     - 33.2 ps
     - 44.3 ps
     - 33.0 ps
   * - sign-off port buffers of the partition
     - passed
     - ``rx_rst_n`` bare
     - passed
     - passed
