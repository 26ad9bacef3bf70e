Partition: buffer on rx_clk
===========================

Run 8 routed the partition cleanly and met slack at every corner, but
sign-off's electrical check failed on the receive clock port::

    FAIL  electrical   12 of 13 items passed, 110 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_clk

Cause
-----

The functional constraints found the receive tree root, a hazard-free
multiplexer (``OA222x2``), as the one cell on the ``rx_clk`` net, and
disabled its other arcs and stopped ``clk_core`` from there. A buffer on
``rx_clk`` would have moved that cell, so the flow kept the net free of
buffers with ``dont_touch``. The clock stop sat on the pins that the root
drives, which the tree builder takes for leaves of every tree, so the tree
stage also had to drop that command while it built the trees.

Fix
---

- The constraints follow ``rx_clk`` through buffers to the first cell that is
  no buffer, and take that cell as the root.
- In the layout ``clk_core`` is stopped at the root's other inputs. At the
  root's output, the tree builder took the output for the receive tree's one
  sink and built no receive tree (2,336 registers spread over 1,719 ps at
  SS), so the output stop was not used. Synthesis reads the constraints
  before the root is a kit cell and keeps the stop on the pins behind the
  root, as before. With the stop at the root's output in synthesis too, the
  synthesis estimate missed ``rx_clk`` by 896 ps and gave 25,008 cells in
  place of 25,192.
- The tree stage puts a ``BUFx4f`` on ``rx_clk`` below the north edge before
  it reads the constraints, and keeps the nets from the port to the root
  fixed. The stage no longer drops a command of the constraints.

Results
-------

Both runs start from the same placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - setup WNS at SS (flow)
     - 26.1 ps
     - 49.2 ps
   * - hold WNS at SS, TT, FF (flow)
     - 28.0, 18.2, 10.1 ps
     - 27.3, 18.4, 10.1 ps
   * - receive tree insertion at SS
     - 211.9 to 222.6 ps
     - 226.6 to 238.5 ps
   * - hold cells
     - 248.2 um2, 4.65%
     - 159.6 um2, 3.04%
   * - sign-off ``electrical``
     - 12 of 13
     - 13 of 13
   * - sign-off setup and hold slack
     - 40.8 and 8.8 ps
     - 64.9 and 8.9 ps

``signoff run signoff/rpa_port.toml --only slack,electrical,clocks`` passed
all three checks on run 9. The port buffer adds about 15 ps to the receive
tree. The hold cells fell too, from the routed functional pass (1,583 cells
against 2,088); we have not traced why.

Run 9's full sign-off then failed ``ir`` (0.509% on VSS against 0.5%), which
the record Partition: M5 supply straps covers, and checks of the bench and the netlists
that are listed in ``signoff/pending``.
