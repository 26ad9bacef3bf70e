Dennisonite-RPA integration notes
=================================

The block is delivered as one hard macro, ``rpa_top``, with a die of 454.788
by 213.840 um (core 452.628 by 211.680 um), frozen at RTL freeze. It contains four
placements of the hardened partition ``rpa_port`` and twelve SRAMs. It has one
supply pair, VDD and VSS, and no power domains. Its ports and their behaviour
are given in *Dennisonite-RPA interface*.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their final layouts
into ``build/handoff/``, with a README for the integrator, the hold report
and a manifest of SHA-256 sums. The LEF, Liberty and constraint files and
the manifest are also kept in the repository under ``handoff/``.
``make handoff-commit`` renews those copies from the build, and
``make handoff-check`` fails when one of them differs from the view just
built. Sign-off compares the same copies in its rebuilt check. The other
views are given in the repository by their SHA-256 in the manifest only.

.. list-table::
   :header-rows: 1

   * - view
     - ``rpa_port``
     - ``rpa_top``
     - in the repository
     - notes
   * - GDS
     - yes
     - yes
     - SHA-256
     - the top's GDS holds the partition's layout in each of its four
       places, and the SRAMs as empty cells because the kit has no layout
       for them
   * - LEF abstract
     - yes
     - yes
     - copy
     - pins, supply pins, and every routed layer closed over the outline
   * - Liberty timing model
     - SS, TT and FF
     -
     - copy
     - functional mode, at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C,
       each corner written in a session of its own
   * - clock latency
     - SS, TT and FF
     -
     - SHA-256
     - mean register arrival behind ``clk_core`` and ``rx_clk``, which the
       top's constraints add when the partitions are timed by their Liberty
       views
   * - netlist
     - yes
     - yes
     - SHA-256
     - routed, with the scan chains stitched
   * - SPEF
     - SS, TT and FF
     - yes
     - SHA-256
     - from the routed layout, with the kit's one set of extraction rules
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
     - copy
     - one file per mode and level, and the common file that both source
   * - hold report
     - yes
     - yes
     - as a document
     - hold-buffer area by class (functional, SRAM pin, scan shift) and by the
       corner that required it, against the level's budget

The kit's SRAM Liberty exists only at the typical corner. The top's SS
and FF figures that involve an SRAM therefore use the typical SRAM model and
are estimates. The partition contains no SRAM.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - enters
   * - ``clk_core``
     - 1000 MHz
     - core PLL
     - southwest corner
   * - ``rx0_clk`` to ``rx3_clk``
     - 781.25 MHz
     - each port's recovered clock
     - north edge, above its partition
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous
     - southwest corner
   * - ``scan_clk``
     - 100 MHz
     - tester, shift mode only
     - southwest corner

* The functional clocks must run while any reset is asserted, because each
  reset is released through synchronizers and the FIFO pointers of the other
  clock are cleared on edges.
* Each reset is held at least for the minimum length of *Dennisonite-RPA
  interface*, section Resets. The resets may be asserted and released in any
  order and at any time.
* After a core reset the ALU must grant its credits afresh, as *Dennisonite-RPA
  interface*, section ALU link, states. A packet cut by a core reset gets no
  last or error word, so we expect the ALU's per-port state to be reset with
  ``rst_core_n``.
* After any reset that reaches a port's receive side, the port discards up to
  the next end of frame, so the MAC loses one frame.
* The ALU must hold enough buffers per link to cover the credit loop that
  *Dennisonite-RPA specification*, section Queues and buffers, estimates, to
  take one word per cycle.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
     - placement
   * - ``rxP_t*``, ``rxP_clk``, ``rxP_rst_n``
     - north
     - vertical
     - directly above port P's partition, port 0 at the west
   * - ``aluP_*``
     - east
     - M4 and M6
     - port 0 northmost, each port contiguous
   * - ``clk_core``, ``pclk``, ``scan_clk``, ``rst_core_n``, ``presetn``
     - west, at the southwest corner
     - horizontal
     - beside the core PLL
   * - ``apb_*``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - horizontal
     - south half

The block routes signals up to M7. M8 and M9 carry its power mesh, so the chip
should route nothing across the block on those layers.

Power hookup
------------

The block's supply is taken at its M9 straps. We assume VDD and VSS bumps in a
staggered array, each rail on a 50 um grid, each over M9 straps of its rail
under its 16 um pad. The chip's bump array must match this grid over the
block, and the block's static IR-drop share (3% per rail, split between its
levels) starts at those M9 straps. The drop of the package and the bumps is
the chip's.

Inside, M9 and M8 form a mesh that feeds M7 straps, which land on the
partitions' M6 supply pins, and M5 and M6 straps and an M5 grid over the
SRAMs' M4 supply stripes.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``rx0_clk`` to ``rx3_clk``, ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all flops

In shift mode the block muxes ``scan_clk`` into the roots of its core and
``pclk`` trees, and each partition muxes its core clock pin into its receive
tree. The reset synchronizers are forced inactive, so the reset inputs have no
effect while shifting.

The block has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Bits
8p+7 to 8p belong to port p's partition (two receive-tree chains and six
core-tree chains) and bits 39 to 32 to the top (one ``pclk`` chain and seven
core chains). The synchronizer flops are not on any chain.

Only the functional and shift modes are constrained. Capture with
``scan_en`` low is not a timed mode, so the capture cycle and the change of
``scan_en`` are not checked by static timing.
