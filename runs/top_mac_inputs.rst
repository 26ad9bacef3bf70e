Top: MAC inputs and shift hold
==============================

Run 13 met the top's own sign-off timing but for ten shift-mode hold
endpoints at FF, and the project's flat timing check of the whole block
missed setup on the MAC inputs::

    fail hold/shift/FF: -0.002015 ns (at least 0), u_apb_regs.command_data[4]$_DFF_P_/QN to
        u_apb_core.access_data[4]$_DFF_P_/D; 10 of 27665 endpoints miss, by 0.008813 ns in all
    flat: func ss setup WNS -115.7 ps TNS -13414.3 ps, hold WNS 27.8 ps TNS 0.0 ps

Cause
-----

- The top has no receive registers of its own. With the partitions as timing
  views, its MAC input delays counted from ``rxP_clk`` at the port, while a
  partition samples them behind its receive tree. Hold repair at the top then
  padded every MAC input (about 2,300 cells, two or three delay cells a bit,
  some 200 ps at SS). Flat timing counts the same budget from the receive
  registers' mean arrival, where that padding only costs setup.
- A partition also pads its own MAC inputs, in both modes, because its
  receive FIFO rows sit behind row clock gates, later than the mean arrival
  of the receive registers from which its budgets count, and later again
  than the mean of ``scan_clk`` in shift mode. On the worst path that is five
  delay cells, about 470 ps at SS, two of them for shift mode. The partition met setup there by 34 ps
  with 600 ps outside it, and the top gives the MAC 550 ps.
- The shift-mode misses run from the APB register file on the ``pclk`` tree,
  about 220 ps at SS, to the core side at about 510 ps. The flow read them
  12 ps better than sign-off, which left the routed pass's 10 ps margin short.

Fix
---

- Once the tree is built, the top's MAC budgets count from each partition's
  ``rx_clk`` pin, the nearest point to its receive registers that the views
  show. Read flat, the registers' own mean arrival still serves.
- The routed hold margin is set by mode: 20 ps in shift mode at the top,
  10 ps elsewhere.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
     - run 15
   * - MAC budget reference
     - port
     - partition pin
     - partition pin
   * - routed hold margin, func and shift
     - 10, 10 ps
     - 20, 20 ps
     - 10, 20 ps
   * - flat setup WNS at SS (project check)
     - -115.7 ps
     - -78.4 ps
     - -54.8 ps
   * - flat setup TNS at SS
     - -13.4 ns
     - -8.0 ns
     - -4.0 ns
   * - flow hold WNS at FF
     - 10.1 ps
     - 20.0 ps
     - 10.1 ps
   * - functional and shift hold cells
     - 2,742 and 516
     - 5,357 and 561
     - 1,595 and 3,175
   * - hold cells in cell area
     - 4.77%
     - 7.20%
     - 5.83%

Run 14 raised the margin in both modes and doubled the functional hold cells
for little, so run 15 keeps it to shift mode. The 20 ps shift margin now pads
the MAC inputs in shift mode instead, which is most of run 15's 3,175 shift
cells.

Open
----

Flat setup still misses by 54.8 ps at SS on the MAC inputs. What remains is
the padding of those inputs for shift mode, in the partition and now at the
top, and the partition's padding for its gated FIFO rows. Whether the MAC
inputs need hold in shift mode at all is for the test plan to say. If they
do not, exempting them in both levels' shift constraints, with that reason,
is the next step, and needs a new partition and a new top. Run 15's own
sign-off of timing is in the table of runs.

Measured later on run 15 (record Flat setup on the MAC inputs and the
shift-mode budgets), the top's shift passes put no cell on a MAC input,
since through the partition views the MAC pins relate to ``rx_clk``, which
carries no clock in shift mode. Of the 2,668 cells of run 15's routed shift
pass, 2,509 serve scan inputs (``SI``).
The first cause above holds for the functional pass only, and the gated
FIFO rows are not late against the receive registers, of which they are
nearly all.
