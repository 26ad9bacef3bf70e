Partition: capture register for the MAC inputs
==============================================

Release 1.3 padded every MAC input bit of the partition with about 5.4 delay
cells, 1,563 cells and 156.59 um2 in all (*Hold report*, release 1.3). The
inputs' hold counts from the ``rx_clk`` pin with a minimum of 0, and they were
captured by the eight FIFO rows, 141.1 ps behind the pin at FF and 238.8 ps
at SS. Release 1.4 attacks the latency of that capture clock and leaves the
budget as it was: 550 ps of input delay on ``rxN_clk`` at the top, a minimum
of 0 at the partition's pin, and views that ask nothing of the top at the MAC
pins.

Change
------

- RTL: a capture register (``capture_value``, 289 bits, and ``capture_valid``)
  takes the MAC inputs on every receive cycle, and the rows load from it one
  cycle later (*Dennisonite-RPA specification*, section Receive FIFO). It has
  no clock gate, because the gate and its subtree would lengthen its clock.
- Layout (``flow/cts_port.tcl``, section RECEIVE BRANCHES): after the tree
  builder, the receive root drives one BUFx24, which drives the eight row
  gates, the rest of the receive tree and a BUFx4f for the capture register.
  That feeds one BUFx12f leaf for each eighth of the register along the north
  edge, and ``capture_valid``, ``dropping`` and ``rx_tready`` share the
  leaves. Buffers left without loads go.

Receive clock latency
---------------------

Mean clock arrival at the registers that capture the MAC inputs, measured in
a timing session of our own on sign-off's extracted parasitics of each
layout, from each release run.

.. list-table::
   :header-rows: 1

   * - registers
     - release 1.3, SS
     - release 1.3, FF
     - release 1.4, SS
     - release 1.4, FF
   * - MAC capture (1.3: the rows; 1.4: the capture register)
     - 238.8 ps
     - 141.1 ps
     - 197.2 ps
     - 112.6 ps
   * - FIFO rows
     - 238.8 ps
     - 141.1 ps
     - 213.3 ps
     - 124.0 ps
   * - every receive register
     - 238.8 ps
     - 141.1 ps
     - 212.7 ps
     - 123.5 ps

Trials
------

The trials went through hold repair and most of them through routing. Hold
cells are the flow's count after its last hold pass.

.. list-table::
   :header-rows: 1

   * - trial
     - capture clock, FF (estimate)
     - MAC pad cells
     - pads from capture to rows
     - partition hold cells
   * - gated capture register, tree builder's tree
     - 137.7 ps
     - not counted
     - 
     - 191.2 um2 before routing
   * - FIFO gates on the root's net
     - 152.6 ps (the root multiplexer at 61 ps)
     - not counted
     - 
     - 
   * - eight copies of the capture gate behind a driver
     - 109.5 ps
     - 1,417
     - 
     - 5.05% with routing
   * - the same, with clock gates and chains by gate
     - 108.1 ps
     - 1,445
     - 
     - 3.71%
   * - no gate, a driver and eight leaves on the root's net
     - 88.0 ps
     - 1,157
     - 289
     - 3.37%
   * - the same with weaker buffers (sign-off's port skew)
     - 92.3 ps
     - 1,156
     - 226
     - 3.61%
   * - the same with a BUFx3 driver
     - 97.8 ps
     - 1,297
     - 70
     - 3.49%
   * - **driver behind the row gates' driver (run 33)**
     - 111.2 ps
     - 1,446
     - 0
     - 3.43%

A first sign-off of the clocks failed: sign-off holds each port register
within 5% of the period (64 ps) of the clock's mean arrival over all its
registers, and the capture register led that mean by more than 64 ps at SS::

    fail port_skew/func/SS/rx_clk: 0.10335 ns (at most 0.064),
        u_rx_fifo.rx_tready$_DFF_P_/CLK at 0.1134, mean 0.2167; 292 of 292 port registers over

So the capture register may lead the rows by 64 ps at SS at most. Within
that bound, the lead beyond about 25 ps at FF went back as delay cells on
the register's links to the rows (226 cells at a lead of 35 ps, 70 at
29 ps). Run 33 keeps it 11 ps ahead of the rows at FF and 16 ps at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - run 33
   * - MAC input pad cells
     - 1,563 (156.59 um2)
     - 1,458 (139.90 um2)
   * - partition hold cells, with the delay cells under other names
     - 3,214 (260.22 um2), 4.85% of the cell area
     - 1,901 (173.59 um2), 3.58%
   * - worst hold at sign-off, FF
     - +8.4 ps
     - +9.4 ps, a scan link of the write-back unit
   * - receive port skew at sign-off, SS
     - 5.2 ps
     - 18.3 ps (at most 64 ps)

The MAC pads fell by 6.7%, not to a third. What limits them:

- The fixed part of the capture clock. The port buffer and the root
  multiplexer take 47 ps at FF before any branch, and a driver and a leaf
  for 289 registers along the north edge take another 45 ps.
- Sign-off's port skew bound, which keeps the capture register within 64 ps
  of the receive tree's mean at SS, and the rows' own links, which take back
  the lead in delay cells.
- The delay cells' step: four or five low-Vt cells a bit at FF and SS alike.

A capture clock short enough for a third (about 45 ps at FF) would need a
receive tree whose rows sit as early, or a capture clock that passes no
multiplexer, and neither was tried in this release.

The shift-mode and other hold cells fell further than the MAC pads, because
the chains now follow the clock gates (``flow/scan.tcl``) and the gated
banks lost their multiplexers; those figures are in *Hold report*.
