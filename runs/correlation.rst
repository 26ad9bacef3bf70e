Flow and sign-off extraction of the top
=======================================

The flow extracts the routed top with the router's own extraction and the
platform's rules file. Sign-off reads the final DEF back into OpenROAD with
the LEFs, sets the cut layers' resistance and extracts with OpenRCX and the
same rules file. Release 1.2's records showed three gaps between the two, and
none had a named cause. We measured each on release 1.2's layouts (run 26 of
the top, run 27 of revision 0x02), timing both SPEFs in one OpenSTA session
on sign-off's database, libraries and constraints. With sign-off's SPEF
that session reads the functional setup and hold at SS as sign-off does
(+130.34 and +40.19 ps).

What the wires are
------------------

The trunk of run 26 carried a rule of double width and spacing. The router
drew none of it, because the width tables of M6 and M7 hold no 0.064 um
width::

   [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width ...
   [WARNING DRT-9919] 900.1 um of wire of 20 nets could not keep their non-default rule ...
   [INFO DRT-9922] 945 um of the wire of nets with a non-default rule are written as TAPER.

Every trunk segment is at the least width in the database, ``TAPER`` (the
layer's own width) in the DEF, and 32 nm in the GDS, with a neighbour one
track away. Every via of the trunk is a single cut. Both the flow's SPEF and
sign-off's describe these wires: their total R agrees within 1% on every
trunk net, and sign-off's C is up to 7% higher.

.. list-table::
   :header-rows: 1

   * - net (run 26)
     - flow R, C
     - sign-off R, C
   * - ``clock_trunk_3_out``
     - 1094.8 ohm, 16.1 fF
     - 1101.5 ohm, 17.2 fF
   * - ``clock_trunk_middle_out``
     - 2943.1 ohm, 42.4 fF
     - 2963.9 ohm, 44.8 fF

That holds for wires of the least width only. The rules file has one width a
layer, so sign-off's extraction gives a wider wire the least width's
resistance. On run 28, whose trunk was drawn at 0.16 um, sign-off read the
trunk nets 3.5 to 3.8 times as resistive as the router did and the
partition pins 25 to 36 ps later. The router's figure describes such a wire,
and sign-off's does not. The trunk of revision 0x03 is therefore drawn at
the least width (*Top: the clk_core trunk of revision 0x03*).

The three gaps
--------------

* **Read-back resistance.** Revision 0x02's stage read its patched DEF into
  a fresh router database, which extracted ``clock_trunk_3_out`` at
  1209.3 ohm against 1094.8 ohm. The technology LEF gives the cuts no
  resistance. The flow's database holds the platform's ``set_layer_rc -via``
  values, a database read from DEF holds none, and the router then guesses
  them from the cut sizes (``LPN-0085``). The wires were the same. Sign-off
  sets the cut values itself, so its reading was never affected.
* **The trunk 12 ps later at FF at sign-off.** The cause is the RC network,
  not the coupling, the settings or the widths. OpenRCX builds one resistor
  for each straight piece of wire with the piece's capacitance at its far
  end (853.6 ohm for the 72 um M6 run of ``clock_trunk_3_out``), and the
  router cuts the same run into pieces of about 47 ohm with the capacitance
  along them. Elmore delay to the far load, flow against sign-off:
  ``clock_trunk_3_out`` 8.6 against 14.6 ps, ``clock_trunk_middle_out`` 17.5
  against 21.9 ps, ``clock_trunk_column_out`` 16.1 against 23.1 ps. Over the
  trunk that came to 12.1 to 14.5 ps at FF and 13.7 to 16.0 ps at SS at the
  partition pins. The router's extraction has no option that lumps a piece
  in the same way.
* **Revision 0x02's own path.** The flow's final report read +82.7 ps on port 3's new
  path into ``u_cluster3.u_event_counters.flag_length_error``, and sign-off
  read +135.5 ps on the same endpoint. Sign-off's worst setup of the
  revision, +130.4 ps, is a path of the base. Timed in one session, with
  only the SPEF changed, the path reads +83.2 ps on the flow's SPEF and
  +135.5 ps on sign-off's. The data arcs account for 54.6 ps of the
  difference, the launch and capture clocks for -3.8 ps together, and the
  flow's own timer for 0.5 ps. The router puts 1 to 4 fF more ground
  capacitance than OpenRCX on each net of the spare chain, with R within 1%
  and the same coupling partners. The largest is
  ``eco_r02_drop_short_3_0``, the output of ``spare_48_invx2_0`` (24.1 fF
  against 20.2 fF, R 3376 against 3397 ohm), on which the ``INVx2`` arc alone
  is 17.4 ps slower in the flow. Reading sign-off's parasitics for the six
  data nets alone over the flow's SPEF moves the slack from +83.2 to
  +138.8 ps. We have not traced why the router's extraction prices more
  ground capacitance on these M2 and M3 wires.

Fix
---

The top's final SPEF is now written by OpenRCX in OpenROAD from the final
DEF, with the cut resistances of the platform's ``setRC.tcl``, the rules
file and model index that sign-off uses (``flow/extract.tcl``, called by the
finishing stage). The flow's final report, the project's checks and the
hand-off SPEF read that file. On run 26 it equals sign-off's SPEF but for
the date line, and the final report read:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow before, setup / hold (ps)
     - flow now
     - sign-off
   * - functional, SS
     - 124.1 / 36.8
     - 124.6 / 37.0
     - 130.3 / 40.2
   * - functional, TT
     - 243.5 / 20.2
     - 239.7 / 20.5
     - 246.9 / 22.8
   * - functional, FF
     - 303.1 / 11.0
     - 301.7 / 11.4
     - 306.0 / 10.1
   * - shift, SS
     - 3721.4 / 50.9
     - 3768.0 / 50.2
     - 3770.8 / 50.2
   * - shift, TT
     - 4468.6 / 28.8
     - 4498.4 / 28.4
     - 4501.4 / 28.4
   * - shift, FF
     - 4786.1 / 14.8
     - 4780.4 / 4.6
     - 4780.9 / 6.1

In shift mode the flow now reads sign-off within 3 ps. In functional mode it
stays 3 to 7 ps low at SS and TT. The worst functional hold endpoints are
sign-off's own (``u_apb_regs.access_data0`` from ``apb_pwdata``) and read
3.5 ps lower with the same SPEF, so that part lies in the timer's reading of
the input budgets, not in the wires. Timing the SPEF in on-chip-variation
mode, or reading it again after the constraints, changed nothing.

The partition keeps the router's extraction: its clock check reads 210.4 ps
of insertion on the flow's SPEF and 208.8 ps on sign-off's, and its views
stay release 1.1's.

The gap that remains
--------------------

The routed hold passes repair on the router's own extraction, round by
round. On run 29 we timed the same database with the router's SPEF and with
OpenRCX's, for the 20 worst hold endpoints of each extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - functional, worst endpoint
     - -6.3 ps
     - -4.5 ps
     - -5.2 ps
   * - shift, worst endpoint
     - -6.3 ps
     - -5.9 ps
     - -5.9 ps
   * - partition ``clk_core`` pins
     - +12.5 to +13.1 ps
     - +10.6 to +11.2 ps
     - +9.6 to +10.1 ps

With the narrow trunk the pins' gap is 10 to 13 ps and the worst endpoint
loses 6.3 ps, against 18.0 ps at FF in shift mode on run 26. The routed hold
margins carry it:

* functional 10 ps, which covers the 6.3 ps
* shift 15 ps, which is 5 ps plus the 6.3 ps rounded up with 3.7 ps to
  spare, so that a path repaired to the shift target reads at least +5 ps
  at sign-off (release 1.2's 20 ps left 2.3 ps there, behind an 18 ps gap)

On run 32 the routed shift pass ended at +15.1 ps at FF on the router's
extraction, and the final report, on OpenRCX's, read +12.2 ps. Sign-off's
run on run 32 read its worst shift hold at +12.2 ps at FF, and +12.2 ps in
functional mode (+9.7 ps in the flow's final report).
