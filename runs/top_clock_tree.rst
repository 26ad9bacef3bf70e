Top: clock tree to the plan
===========================

The top's core tree is built by ``flow/cts_top.tcl`` in four steps:

- A buffer at each clock port, the core and APB root multiplexers beside
  their pins at the southwest corner, and a trunk of ``BUFx24`` at most
  90 um apart, north to the middle of the band and east to its middle, with
  double width and spacing on M6 and M7.
- A west and an east branch, and five taps in the band: one under each
  partition's ``clk_core`` pin, which it drives directly, and one in the
  east column. Each tap drives a cluster root, and every other sink goes to
  the cluster root nearest to it along the band.
- One call of the tree builder, past the trunk, whose nets keep
  ``dont_touch``, from the cluster roots and the APB root.
- Balance: each cluster's registers are brought to the mean arrival of the
  partitions' registers (the partition pin's arrival plus the clock latency
  of the partition's timing view, 145 ps at SS), and every clock gate is
  hung on the net of its cluster's tree that puts its registers there. The
  SRAM clock gates stay off the tree while it is built and are hung so that
  the SRAM clocks come about 20 ps early.

What decided the steps
----------------------

Estimates at the tree stage, at SS, for the same placement unless noted.

.. list-table::
   :header-rows: 1

   * - try
     - top registers and SRAM clock pins
     - note
   * - partition pins and cluster sinks on one tap net, built from the tap
       nets (``-clk_nets``)
     - 397 to 743 ps, cluster means 627 to 662 ps
     - the tree builder delayed the registers some 240 ps behind the
       partition pins, and the gated ones further
   * - cluster roots and the nets behind every gate named to the tree
       builder, gates of the RTL's size
     - 392 to 567 ps
     - gated branches were not balanced against the rest
   * - one call past the ``dont_touch`` trunk, gates of the RTL's size
     - 474 to 577 ps
     - cluster 1 came out 54 ps late, with a cluster root that legalization
       had moved 58 um
   * - as above, with stronger gates and the clock cells fixed in place
     - 453 to 552 ps
     - cluster 1 still 38 ps late
   * - as above, cluster 1 rooted on the west branch, SRAM gates tried on
       six nets each
     - 457 to 529 ps
     - the committed scheme

The clock gates of the RTL (``ICGx1_ASAP7_75t_R``) took 183 ps at SS to
drive an SRAM clock pin and 40 to 60 ps to drive a register tree. The SRAM
gates are now ``ICGx4_ASAP7_75t_L`` (56 ps) and stand beside their SRAM's
clock pin, and the register gates are ``ICGx2_ASAP7_75t_L``. A cluster whose
tree comes out more than 15 ps late takes its root from the branch ahead of
its tap, and delay buffers at a cluster root make up a tree that comes out
early. The plan's separate clock-net list (``-clk_nets``) was dropped,
because it left the gated branches unbalanced.

Routing and repair buffers
--------------------------

Run 11 routed the top with the router's repair of nets against their
neighbours' switching on, which no sign-off limit asks for. The repair at
global route added 13,302 buffers in 11,818 nets over and into the
partitions::

    [INFO RSZ-9972] Found 11978 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 13302 buffers in 11818 nets.

Run 12 turns that repair off at the top (``tools/backend_hooks.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - cell area
     - 6,716.6 um2
     - 5,588.8 um2
   * - routing stage
     - 168 s
     - 61 s
   * - setup WNS at SS (flow)
     - 66.6 ps
     - 89.4 ps
   * - hold WNS at SS, TT, FF (flow)
     - 19.5, 16.6, 9.8 ps
     - 31.1, 19.6, 10.1 ps
   * - hold cells
     - 286.7 um2, 4.27%
     - 284.1 um2, 5.08%
   * - router violations, antenna, wiring faults
     - 0, 0, 0
     - 0, 0, 0

Sign-off of run 12
------------------

The full sign-off of run 12 passed slack (setup 95.1 ps at SS, hold 0.15 ps
at FF in shift mode), drc, lvs, routing, grid, ir (1.17% on VDD, 1.44% on
VSS), placement, macros, power, bench, equiv and rtl. Of the checks that the
layout decides, three failed::

    FAIL  crossings    3 of 4 items passed, 1694 s
            fail unlisted/func: 238 crossings with no [[crossing]] entry: ...
    FAIL  electrical   12 of 13 items passed, 1882 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: alu0_credit, ..., scan_en
    FAIL  clocks       11 of 13 items passed, 2780 s
            fail slew/func/TT: 62.561 ps (at most 60), u_edge0.alu_data[148]$_DFF_P_/CLK; 42 of 8389 pins over

- The crossings of the top now have entries in ``signoff/rpa_top.toml``.
- Placement buffers no input under case analysis (``scan_en``) and none that
  is kept from repair (``alu*_credit``). The tree stage now buffers every
  input that meets more than one buffer, the clock ports among them.
- The column's registers are held to regions that admit only their group,
  so the tree builder had left their leaf buffers in the north margin, 50 um
  from the registers. The tree stage now moves each clock buffer whose loads
  lie in one region to their centre and adds it to the region's group, and
  asks the tree builder for 50 ps at most at register pins at SS.

Run 13 has these changes. On its final layout the clock pins read 42.5 ps at
most at TT, with none over 60 ps (our own reading, in a session of its own
with the final parasitics).

Final clock figures of run 13
-----------------------------

On extracted wires of the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - partition ``clk_core`` pins
     - 358 to 369 ps
     - 232 to 241 ps
   * - partition registers (pin plus view latency)
     - 496 to 524 ps
     - 315 to 336 ps
   * - top registers and SRAM clock pins
     - 475 to 554 ps, mean 512 ps
     - 296 to 344 ps, mean 325 ps
   * - SRAM clock pins
     - 475 to 498 ps
     - 296 to 317 ps
   * - ``pclk`` registers
     - 223 to 226 ps
     - 128 to 134 ps

The flow's targets: insertion 554.3 ps at SS and 343.6 ps at FF (at most
600), skew across the levels 79.4 and 47.6 ps (at most 100), SRAM clock
lead 14.0 to 37.4 ps at SS and 8.2 to 29.1 ps at FF (0 to 40), hold cells
4.77% (under 10%).

Open
----

- The partitions' pins arrive at 358 to 369 ps at SS against the plan's
  200 ps, so their registers come at 496 to 524 ps against the plan's 420 ps.
  The trunk from the root multiplexer to a tap is about 470 um and took
  0.4 ps a micron at SS, and the port buffer and root multiplexer take
  83 ps. All stays under the 600 ps limit.
- Hold padding of the MAC inputs made flat timing miss setup on them by
  113 ps at SS on run 12. The record Top: MAC inputs and shift hold covers
  it.
- The flow's skew and lead figures are taken at SS and FF; TT is not
  computed.
