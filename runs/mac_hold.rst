Partition: MAC hold counted from the rx_clk pin
==============================================

Run 17 met the project's flat timing check, but sign-off of the top missed
hold at the MAC pins, through the partition's timing views::

    fail hold/func/FF: -0.033600 ns, rx1_tdata[142] into u_port1; 1,160 endpoints miss at FF,
        1,053 at TT and 8 at SS (-26.8 and -18.0 ps)

Cause
-----

The partition counted its MAC budgets from the mean arrival of its receive
registers, 127.6 ps behind its ``rx_clk`` pin at FF. Its view's hold arcs at
the MAC pins therefore asked the top for data up to 48.4 ps after the clock
at the pin (``rx_tdata[142]``). The top's flow added the receive latency to
its own MAC budgets while the partitions were views, so it padded nothing
there, while sign-off reads the top's constraints as they are and counts
from the pin. The flow and sign-off closed against different targets, and a
chip team given the views would have had to pad every MAC bit.

Fix
---

- The partition's MAC inputs take ``-min 0`` from the ``rx_clk`` port, at
  every corner, so the partition pads each bit for its whole receive tree and
  its view asks nothing of the top. Setup still counts from the receive
  registers' mean arrival at SS.
- The top's flow reads the same constraints as sign-off. The receive latency
  is no longer added, and the latency files stay for the integration notes.
- Hold passes in the partition take low-Vt delay cells alone. On the worst
  flat path, five regular-Vt delay cells gave 150 ps at FF and 450 ps at SS,
  where the receive tree's low-Vt buffers grow by 1.76 from FF to SS.
- The partition keeps 630 ps of the MAC path, not 680, because the top's
  port buffer and wire take up to 100 ps behind the 550 ps that the top
  gives the MAC (``-max`` of 650 ps outside the partition).
- In shift mode the top's APB register file drives ``cfg_opcode`` about
  135 ps at FF ahead of the partition's ``clk_core`` pin, and the capture
  cycles of a test sample it. The partition now pads those inputs for that
  lead (``-min -150`` in shift mode), which the top cannot see through the
  functional views.

Attempts
--------

Run 18 took the budget from the pin alone. The views then asked nothing of
the top (worst MAC hold arc -7.8 ps at FF, from +48.4), but flat setup
missed at SS on the receive FIFO's control paths::

    flat: func ss setup WNS -27.2 ps TNS -307.9 ps, hold WNS 29.3 ps TNS 0.0 ps
    rx0_tlast to u_port0/u_rx_fifo.dropping: five delay cells, 150 ps at FF, 450 ps at SS

Run 19 padded with low-Vt buffers and no delay cells. Flat setup came within
2 ps, but hold cells took 9.08% of the partition's cell area, over its 8%
budget, and flat shift hold missed by 8.9 ps at FF. It was not kept.

Run 20 used low-Vt delay cells alone and the 650 ps budget, and also spaced
the top's trunk buffers 180 um apart instead of 90 (see Margins below). Flat
timing met functional mode (+6.9 ps at SS) and missed shift hold by 35.3 ps
at FF, from ``cfg_opcode`` into the header parser, which run 21 pads.

Run 22 rebuilt the top of run 21 with a lower SRAM clock target (see
Margins). Flat shift hold then missed by 2.8 ps at FF on the APB outputs::

    flat: shift ff setup WNS 4736.6 ps TNS 0.0 ps, hold WNS -2.8 ps TNS -11.8 ps
    u_apb_regs.apb_pslverr to apb_pslverr, -2.8 ps

Through the partition views, the top's mean arrival of ``scan_clk`` leaves
out the partitions' registers, which sit later, so the top's shift pass
padded these outputs for a reference about 30 ps earlier than the flat one.
Run 23 raised the top's routed hold margin in shift mode from 20 to 30 ps.
That closed flat shift hold (+6.2 ps at FF), but the margin applies to every
shift endpoint, and the top's shift cells grew from 3,059 to 7,943. Run 24
keeps 20 ps and adds a shift-mode pass for the outputs alone, in a session
where every other endpoint is left out of hold, with 15 ps more margin. It
put 29 cells on 30 outputs after routing, and flat shift hold came out at
+10.1 ps at FF with the top's hold cells at 4.23% of its cell area.

Run 24's full sign-off of the partition (run 21) then missed setup at SS by
15.3 ps, where the flow had read +16.1 ps::

    fail setup/func/SS: -0.015298 ns (at least 0), rx_tvalid to u_rx_fifo.write_gray[0]$_DFF_P_/D;
        3 of 16613 endpoints miss, by 0.02675 ns in all

The data path delays agreed to the picosecond, and the input delay did not:
849.2 ps in the flow against 890.2 ps in sign-off. The ``-max`` adds the
receive registers' mean arrival as a number, which keeps the value that it
had when the SDC was read, and every stage of the flow read the SDC before
its wires were estimated or extracted, where that mean is 41 ps short at SS.
The hold passes had padded these paths into setup slack that was not there,
and left them 25 to 54 ps over their hold target at FF. Run 25 reads the SDC
after the parasitics in every stage, as sign-off does. Its partition reads
+38.6 ps of setup at SS in the flow and +44.6 ps in OpenSTA on the same
wires, with the views' MAC hold arcs still at -6.1 ps or less at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
     - run 20
     - run 21
     - run 23
     - run 24
     - run 25
   * - worst view hold arc at a MAC pin, FF
     - +48.4 ps
     - -7.8 ps
     - -6.3 ps
     - -6.7 ps
     - -6.7 ps
     - -6.7 ps
     - -6.1 ps
   * - partition hold cells in cell area
     - 3.36%
     - 3.88%
     - 5.07%
     - 5.10%
     - 5.10%
     - 5.10%
     - 5.08%
   * - partition setup WNS at SS (flow)
     - 34.0 ps
     - 42.3 ps
     - 19.3 ps
     - 16.1 ps
     - 16.1 ps
     - 16.1 ps
     - 38.6 ps
   * - top functional and shift hold cells
     - 398, 3,259
     - 473, 3,075
     - 485, 3,020
     - 481, 3,233
     - 407, 7,943
     - 437, 3,157
     - 482, 3,214
   * - top hold cells in cell area
     - 4.30%
     - 4.27%
     - 4.10%
     - 4.42%
     - 9.24%
     - 4.23%
     - 4.50%
   * - flat setup WNS at SS, functional
     - +47.1 ps
     - -27.2 ps
     - +6.9 ps
     - +16.5 ps
     - +4.3 ps
     - +4.2 ps
     - +68.8 ps
   * - flat hold WNS at FF, functional and shift
     - 1.8, 1.1 ps
     - 4.5 ps, met
     - 10.1, -35.3 ps
     - 9.8, 10.1 ps
     - 9.7, 6.2 ps
     - 10.1, 10.1 ps
     - 10.1, 10.1 ps

The view arcs are read from each partition's FF Liberty view, the flat
figures from the project's flat timing check and the rest from the flow's
final reports (run 17's partition figures are run 10's sign-off). Runs 22
to 24 reuse run 21's partition, which came out bit for bit the same. Run
19's top was not rebuilt, so its flat figures pair the new partition with run
18's top.

Margins
-------

The top's ``clk_core`` reached its partitions' pins at about 330 ps at SS in
run 18. The trunk has seven BUFx24 stages at most 90 um apart, whose input
slews stay under 20 ps, so each stage costs its intrinsic delay of about
33 ps. Run 20 spaced them 180 um apart, which took the worst insertion from
550.3 to 508.6 ps at SS, but the SRAM clock lead then rose to 43.7 ps against
its limit of 40. Run 21 went back to 90 um. Its SRAM lead still came out at
44.3 ps, from the partitions' new latency, so run 22 sets the SRAM target
lead from 20 to 12 ps, low in the window, because the leads of the twelve
SRAMs spread over about 31 ps after routing.

Open
----

- Hold in shift mode across the boundary is still seen only flat.
- The partition pads every MAC bit by about its receive tree's latency at
  FF, which the flat setup margin at SS (+68.8 ps in run 25) pays for.
