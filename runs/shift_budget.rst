Flat setup on the MAC inputs and the shift-mode budgets
=======================================================

Run 15 misses the project's flat timing check of the whole block on the MAC
inputs into the partition's receive FIFO rows, in functional mode at SS::

    flat: func ss setup WNS -54.8 ps TNS -3972.1 ps, hold WNS 30.7 ps TNS 0.0 ps
    flat: func ff setup WNS 281.2 ps TNS 0.0 ps, hold WNS 1.3 ps TNS 0.0 ps

The record Top: MAC inputs and shift hold put this down to padding for shift
mode, in the partition and at the top, and to the row clock gates of the FIFO.
We measured each of these on run 15 and tried the first one. It moves the
padding from the partition to the top and leaves the miss where it was, so no
change is kept.

Measurements on run 15
----------------------

The worst path, ``rx0_tdata[20]`` into row 7 of the FIFO, carries seven delay
cells. Five were put there by the partition and two by the top's functional
pass, one of which is the port's input buffer, sized up to a delay cell::

    57.6   911.1 v input10134/Y (HB2xp67_ASAP7_75t_R)
    86.4   997.6 v hold_func_ff_319/Y (HB3xp67_ASAP7_75t_R)
    81.9  1079.5 v u_port0/hold_func_ss_286/Y (HB3xp67_ASAP7_75t_R)
    57.1  1136.6 v u_port0/hold_func_ss_287/Y (HB2xp67_ASAP7_75t_R)
    81.0  1217.5 v u_port0/hold_shift_ff_599/Y (HB3xp67_ASAP7_75t_R)
   110.1  1327.7 v u_port0/hold_shift_ff_600/Y (HB4xp67_ASAP7_75t_R)
   139.7  1500.1 v u_port0/hold_func_ss_10/Y (HB4xp67_ASAP7_75t_R)

- The FIFO rows are 2,312 of the 2,336 receive registers, so they set the
  mean from which the budgets count. In the routed partition they lie between
  224.2 and 233.3 ps at SS (mean 229.4 ps), and the 24 ungated registers at
  228.1 ps. There is no lateness of the gated rows to balance.
- The partition still needs about 40 ps of hold padding at SS (31 ps at FF)
  on every MAC bit in functional mode. The reference register is read early
  and the capturing row late, with no common-path credit, over the whole
  receive tree (213.4 against 277.4 ps at SS on one row, after the tree on
  placement estimates). The root multiplexer alone spreads from 41.3 to
  70.8 ps.
- In shift mode the receive tree runs about 100 ps behind the core tree. The
  reference register nearest the mean of all 8,315 registers is a core
  register (185.2 ps at SS, 108.0 ps at FF), and the rows sit at 283.0 and
  164.1 ps. The partition's shift pass put 598 cells on row inputs for this,
  two on most bits.
- The top's shift passes put no cell on a MAC input. With the partition as a
  timing view, the MAC pins relate to its ``rx_clk`` pin, which carries no
  clock in shift mode. Of the 2,668 cells of the routed shift pass, 2,509
  serve scan inputs (``SI``).
- The top's functional pass put 1,160 cells on MAC pins. The top's MAC hold
  slack through the views is 10.1 ps at FF, which binds, and the same paths
  read flat have 121.8 ps. The difference is the receive tree's latency at FF,
  from the partition pin, which the top takes as the reference, to the
  registers, from which flat timing counts.
- The 148 failing endpoints belong to nine inputs on each port, on which
  the partition padded more than elsewhere. On eight data bits most FIFO rows
  have cells of their own behind the partition's input buffer, on top of the
  cells that every row shares (five partition cells against three on most
  bits), and ``rx_tvalid`` carries up to six cells of the shift pass. On
  ``rx0_tdata[20]`` six of the eight rows fail.

Trial, run 16
-------------

In run 16 the partition's shift constraints clocked the receive tree with
a clock of its own, generated from ``scan_clk`` at the receive root, so that
the MAC ports and the receive chains' scan ports counted from the receive
registers' mean, as in functional mode. Both levels were then rebuilt through
GDS and the hand-off views, with four threads where production uses eight.
Placement came out as in run 15 at both levels. The top's clock tree did
not, because it balances to the partition's latency, which moved by 0.2 ps,
and its SRAM pass grew from 16 to 69 cells.

The partition lost nearly all its shift padding and gained 124.8 ps of setup
slack. The top then padded the MAC pins more, by about the delay that the
partition took out, because its check through the views sets the total delay
of each MAC path at FF. Flat setup barely moved. Moving the receive chains'
scan inputs to the new clock also opened a flat shift hold miss of 6.4 ps at
FF (``scan_in[0]`` into chain 0), which the top cannot see through the views.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - partition hold cells, functional and shift
     - 1,597 and 633
     - 1,654 and 25
   * - partition hold cells in cell area
     - 3.14%
     - 2.17%
   * - partition setup WNS at SS
     - 18.6 ps
     - 124.8 ps
   * - partition MAC hold slack at FF, functional and shift
     - 71.6 and 15.9 ps
     - 14.0 and 11.3 ps
   * - top hold cells on MAC pins (functional pass)
     - 1,160
     - 3,112
   * - top hold cells, functional and shift
     - 1,595 and 3,175
     - 3,569 and 3,114
   * - top hold cells in cell area
     - 5.83%
     - 8.88%
   * - top MAC hold slack at FF, through the views
     - 10.1 ps
     - 10.2 ps
   * - flat setup WNS and TNS at SS
     - -54.8 ps, -3.97 ns
     - -46.1 ps, -4.00 ns
   * - flat MAC hold slack at FF
     - 121.8 ps
     - 121.2 ps
   * - flat shift hold WNS at FF
     - 1.3 ps
     - -6.4 ps

The partition figures come from the flow's final report and from the MAC
paths read on its final layout and parasitics. The top figures come from the
top's final report and its MAC paths through the partition views. The flat
figures come from the project's flat timing check, on the final layouts of
both levels. Sign-off of the trial partition's timing, with the new clock
given the limits of ``scan_clk`` under its own clock entry, passed every
group (setup slack 129.4 ps, hold slack 8.7 ps).

The trial's constraints are not kept. Counting the shift budgets from the
receive registers is sound for the partition alone, but at the block level
it only trades partition cells for top cells, and raises the top's share of
hold cells by three points.

Cause
-----

- The top's hold check through the partition views counts the MAC budget
  from the partition pin, about 112 ps at FF ahead of the receive registers.
  That check sets the total delay of every MAC path, however the padding is
  shared between the levels. Delay cells are about three times slower at SS
  than at FF, so flat setup pays for this at SS.
- Where the partition's repair pads the FIFO rows of a bit one by one, each
  such row carries its own cell on top of the cells shared by all rows. The
  top pads each bit for its least padded row, so the other rows fail flat
  setup. In the trial the rows padded by the shift pass recovered, and those
  padded by the functional pass still fail (``rx0_tdata[20]`` row 7,
  -46.1 ps).

Open
----

- The flat setup miss stays. What remains is the stacking of row padding
  under the shared padding, which neither level's constraints control.
- The top's port input buffers sized up to delay cells (787 at the top, 176
  in the partition) do not carry hold cell names, so the hold report leaves
  them out.
- Hold in shift mode on the MAC and receive scan paths is checked only flat.
  The top sees neither through the partition views.
