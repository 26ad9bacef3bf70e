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

Tests
-----

Each fault has a directed run in the block testbench, written from the
interface's rules with the reference model changed to match them, and the
parser's unit bench checks the rule of whole fields case by case. Each was
run on release 1.4's RTL and on the mended RTL (commit 80924fa merged).

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - test
     - what it checks
     - release 1.4's RTL
   * - ``apb_reset_inflight``
     - each port holds a packet after beat 0, with its opcode in beat 1 or 2,
       across an APB reset: the packet finishes (``PKT_DONE`` +1,
       ``DROP_BTH`` +0), the next is ``DROP_DISABLED``, the port accepts
       after OPCODE and CTRL are written again, and an OPCODE write while
       enabled acts only after a disable that leaves the port idle
     - 68 errors, first ``port 0 packet 2 flow 120: 9 of 9 words missing``
   * - ``ip_total_length``
     - total lengths 14 and 0 against UDP lengths 65,530 and 65,516 on four
       ports with 0, 1 and 2 tags: ``DROP_IP`` +1, ``DROP_RH`` +0
     - 16 errors, ``raised DROP_IP by 0, expected 1``
   * - ``cut_header``
     - the 24-byte frame with IP version 6 and the 61-byte frame with
       reduction-header version 2, ended by ``tlast`` and by a receive reset:
       ``DROP_IP`` and ``DROP_RH``, ``DROP_SHORT`` unchanged, length-error
       flags clear; frames cut inside a failing field stay short
     - 29 errors, ``raised DROP_IP by 0, expected 1``
   * - parser unit bench
     - 18 header faults alone on all six shapes, cut by ``tlast`` at every
       length up to the header end and by an abort after each header beat;
       total lengths 0 to 19 against UDP lengths 65,516 to 65,535
     - 1,218 errors, such as ``saw R_SHORT, expected R_IP``

The stricter reference also failed the ``restart`` (3 errors) and
``resets`` (2 errors) runs on release 1.4's RTL, with ``DROP_BTH`` counted
around an APB reset. On the mended RTL the block testbench passed all 15
runs (35.6 min, almost all of it the simulator's build), and the unit bench
passed at seeds 1, 2 and 3.

Sign-off's bench takes at most 12 runs. A first sign-off with the three new
runs in its list failed its design check (``bench/runs: 15 runs (at most
12)``), so sign-off keeps release 1.4's 12 runs and ``make ci`` runs the
whole block testbench.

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
