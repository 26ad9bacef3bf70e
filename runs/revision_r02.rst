Revision 0x02 of the top
========================

Run 27 is revision 0x02 of the top, made on the routed top of run 26 in
metal and via layers alone (*Dennisonite-RPA specification*, section Spares
of revision 0x02). The partition, the top's base layers and the flow of
run 26 are untouched. The stage is ``make finish-r02``: the change's script
edits the netlist of run 26's final database by query, a scratch session
routes the touched nets on M2 and M3 while every other wire near them is
held, and the base's finishing stage writes the revision's GDS, netlist and
SPEF.

How the stage works
-------------------

* The flags' registers, their next-state gates and the event registers are
  found by name, the reset by the AO32 whose A1 and B1 share a net, and the
  spares by their tie nets. A spare is free while every input sits on its
  island's tie net.
* The touched nets are routed in a session read from the patched DEF, in
  which every other signal net is special and keeps only its wiring within
  10 um of a touched pin, as special wires. The router may use M2 and M3,
  and its markers on the touched nets must be none.
* The islands' tie nets are not routed again. They lose only the M1-M2
  via on each input taken off them, then every wire, via and patch left
  with a free end, so no layer that the branch did not use changes.
* The revision database is the patched base database, with the wiring of
  the touched nets and the pruned ties encoded from the spliced DEF. Every
  other net keeps the base's own wiring.

Faults on the way
-----------------

* The first trial put the AO22 beside each flag and wired the event
  register's QN to it directly. The flags stand together at the register
  file, up to 323 um from their event registers, and the QN of port 3
  drove 67 fF at 1.1 ns slew: setup -235.3 ps at SS. Spare buffers now carry
  the event, at most 60 um apart on the next trial (8 stages for port 3,
  -80.6 ps) and at most 100 um apart since (3 stages, +81.6 ps).
* Sign-off's frozen check failed on V3, M4, V4 and M5, where the first
  trials rerouted the islands' tie nets whole. 34 of the 57 tie nets use M4
  somewhere. The tie nets are now pruned instead.
* The first pruning left 11 tie nets open. The SDFHx1 spare flops have pins
  on M2, and a via stack that lands on such a pin looked like a free end.
  The pruning now takes the pins' own shapes, on M1 and M2, as ends.
* The AO22 of island 11 had router markers between its inputs on two
  trials (end-of-line spacing on M2), with three nets on it and with two.
  It is passed over.
* With the whole revision read back from the spliced DEF, the clock trunk
  nets extracted 10 to 11% more resistance than the base's (``clock_trunk_3_out``
  1094.8 to 1209.3 ohm) at the same capacitance, and the project's clock
  check read 605.9 ps of insertion, over the 600 ps target. Reading run
  26's own final DEF back gave the same 1209.3 ohm, so the cause is the
  read-back, not the change. The revision now keeps the base database's
  wiring, and the check reads 591.5 ps, as at run 26.
* Every copy of the reset near the flags is wired on M4 or higher. The
  nearest copy on M1 to M3 alone lies 150 to 200 um away, and three AO22s
  on it drove 41 fF: sign-off's electrical check read 0.54 ns of slew at
  the AO22 inputs. A trial that gated the event with the reset beside the
  event register instead, from a copy there, missed setup by 224 ps,
  because the reset reaches the clusters late. The reset now reaches each
  AO22 through spare buffers from the copy's cell nearest the AO22, and no
  pin of the change is over 288 ps.

Result
------

The flow's final report of run 27 and the project's checks on it:

.. code-block:: text

   eco_r02: 36 nets to route, 34 spare inputs untied
   eco_r02: 0 router markers on the touched nets
   finish: 0 routing violations, 0 antenna violations, 0 wiring faults
   final: setup WNS 82.7 ps, TNS 0.0 ps at ss
   final: hold WNS ss 36.8, tt 20.2, ff 11.0 ps
   final_shift: hold WNS ss 50.9, tt 28.8, ff 14.8 ps
   clock: worst insertion 591.5 ps at u_cluster0.u_link_out.stage_data[252]$_DFF_P_/CLK, clk_core tree on clk_core at ss, rpa_top
   flat: func ff setup WNS 283.4 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   flat: shift ff setup WNS 4551.9 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (revision 0x01)
     - run 27 (revision 0x02)
   * - the flow's setup WNS at SS
     - +124.1 ps
     - +82.7 ps, port 3's event path through four spare stages
   * - the flow's hold WNS at SS, TT and FF, functional mode
     - +36.8, +20.2, +11.0 ps
     - +36.8, +20.2, +11.0 ps
   * - worst clock insertion, project check
     - 591.5 ps
     - 591.5 ps
   * - flat hold at FF, functional and shift mode
     - +10.1 ps, +10.0 ps
     - +10.1 ps, +10.0 ps
   * - cells added, removed, moved or resized
     -
     - 0
   * - masks changed
     -
     - M1, V1, M2, V2, M3

The sign-off figures of the revision are those of the release run
(``release.rst`` and ``runs/signoff.csv``).

Nets that sign-off counts as rerouted
-------------------------------------

Sign-off's frozen check of the revision counts 48 nets whose wiring differs
from run 26's final DEF. We compared the NETS sections of the two DEFs that
the check reads (``start.def`` and ``final.def`` of its ``frozen`` folder in
the release run of 1.2). 50 nets differ in some way: the 36 nets of
``eco_r02_nets.txt`` and the 14 tie nets of ``eco_r02_untied.txt``. Two of
the 36, ``_28040_`` and ``_28042_``, are the nets of revision bits 0 and 1
at their tie pairs. They move from one tie cell's pin to the other's and
have no wiring in either DEF, so the check does not count them. Its 48 are
the other 34 routed nets and every one of the 14 tie nets:

* existing signal nets (12): ``_08191_``, ``_08201_``, ``_08211_``,
  ``_26377_``, ``_26392_``, ``_27989_``, ``_27990_``, ``_27991_``,
  ``_27992_``, ``net16543``, ``net7860``, ``net7891``
* new nets (22): ``eco_r02_drop_short_0_0``, ``eco_r02_drop_short_1_0``,
  ``eco_r02_drop_short_2_0`` to ``_2_2``, ``eco_r02_drop_short_3_0`` to
  ``_3_3``, ``eco_r02_length_error_next_0`` to ``_3``,
  ``eco_r02_reset_0_1`` to ``_0_3``, ``eco_r02_reset_1_1``,
  ``eco_r02_reset_1_2``, ``eco_r02_reset_2_1`` to ``_2_3``,
  ``eco_r02_reset_3_1``
* island tie nets (14): ``spare_N_tie`` of islands 5, 8, 9, 11, 12, 19, 20,
  22, 23, 29, 30, 33, 37 and 48
