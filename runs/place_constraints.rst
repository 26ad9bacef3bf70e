Run 1: constraint faults at placement
=====================================

Cause
-----

The placement before this run showed rpa_port at -623.7 ps and rpa_top at
-1176.4 ps, and nearly every failing path began or ended at a scan port. The
functional SDCs timed ``scan_in`` and ``scan_out`` against ``clk_core`` with
500 ps either side. At the partition, chains 0 and 1 are on the receive tree,
so their ports were timed across two asynchronous clocks. At the top the same
500 ps had to cover 100 to 450 um of wire from the west edge. In functional
mode ``scan_en`` is 0 by case analysis, so none of these paths carries data.

::

    Startpoint: u_rx_fifo.u_write_reset.delay1_n$_DFF_P_ (... clocked by rx_clk)
    Endpoint: scan_out[1] (output port clocked by clk_core)
                               -623.7   slack (VIOLATED)
    Startpoint: u_port2 (rising edge-triggered flip-flop clocked by rx2_clk)
    Endpoint: scan_out[16] (output port clocked by clk_core)
                              -1176.4   slack (VIOLATED)

Three top-level bounds into the partitions were also too tight, because the
partition's timing view counts the partition's own share into the pin. For
``cfg_opcode`` that share is 722 ps of a 1000 ps bound.

::

    Startpoint: u_apb_regs.cfg_opcode[0]$_DFFE_PP_
    Endpoint: u_port3 (rising edge-triggered flip-flop clocked by clk_core)
                         1000.0 1000.0   max_delay
                         -721.8  278.2   library setup time
                                 -266.7   slack (VIOLATED)

``rst_core_n`` into ``u_port3`` missed its 500 ps bound by 224.7 ps, and the
cluster's enable synchronizer output into ``u_port3`` by 141.5 ps.

Fix
---

- In functional mode each scan port takes the clock of its chain's tree and
  is bounded by its shift budget from *Dennisonite-RPA interface*, section
  Ports (4.0 ns at the top, 5.0 ns at the partition), with its hold check
  removed. The false paths name the scan ports only, for hold only.
- In shift mode the scan ports and ``scan_en`` are timed on ``scan_clk`` with
  the same 4.0 and 5.0 ns.
- ``rst_core_n`` at the top and the partition pins that feed synchronizers
  (``cfg_enable``, ``tbl_ready``, ``rst_core_n``, ``rx_rst_n``) are bounded
  by one core period. ``cfg_opcode`` is bounded by two core periods from the
  OPCODE register to the parser's flops, because it is static while any port
  is enabled.
- The partition's core ports now carry the 600 ps of *Dennisonite-RPA
  interface*, section Partition ports, in place of 500 ps.
- The sign-off configurations give the driver, the load, the ``scan_clk``
  uncertainty and the shift-mode budgets. ``scan_clk`` keeps the SDC's
  100 ps setup and 10 ps hold uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - run 1
   * - rpa_port WNS
     - -623.7 ps
     - 123.6 ps
   * - rpa_port TNS
     - -1729.5 ps
     - 0
   * - rpa_top WNS
     - -1176.4 ps
     - -107.2 ps
   * - rpa_top TNS
     - -21179.0 ps
     - -112.0 ps
   * - rpa_top overflow
     - 297
     - 126
   * - early sign-off, sdc, rpa_port
     - FAIL, 14 of 21
     - PASS, 21 of 21
   * - early sign-off, sdc, rpa_top
     - FAIL, 17 of 26
     - PASS, 26 of 26

Not checked
-----------

Shift mode is not timed at placement, and hold is judged with ideal clocks
only. The early sign-off of the top notes the hold exception on the partition
synchronizer pins as a false path inside one clock, because ``cfg_enable``
runs from a ``clk_core`` flop at the top into a ``clk_core`` synchronizer in
the partition. A hold miss there can only let the first stage take the new
value one edge early, which the second stage then absorbs.
