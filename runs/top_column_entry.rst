Runs 3 and 4: the east column's entry
=====================================

Cause
-----

All 70 tracks of overflow after run 2, and all 126 after run 1, were
horizontal and lay between x = 420 and 440 um and y = 80 and 125 um, where
the band meets the east column.

::

    GRT-9011 Tightest area (428.6, 104.9) (430.9, 107.2) um: 147% of what
             detailed routing can fill; 4.4% of the die is above 100%.
    M2 29   M3 2   M4 19   M5 1   M6 19   M7 0   total 70

Every word bit of the four links (about 1,140 nets) must cross into the
column west of u_port3's east edge. Above the band, u_port3 blocks M1 to M6
and M7 runs north. Below the band stood cluster 3's ``u_sram_high``, whose
east edge met the column, so under the band only M6 could enter. The 25 um
band carried nearly every entry on M2, M4 and M6.

Fix of run 3
------------

The SRAMs of each port now start at the partition's west side instead of
ending at its east side. Order, orientation and channels are as before.
Under every partition the free rows move to its east end, under its word
pins, and beside the column they open the whole height of the SRAM row to
M2, M4 and M6. The overflow went to 0, and the routed demand fell from
1,472,935 to 1,334,000.

Run 3 then failed at a link output.

::

    Startpoint: u_edge0.alu_data[101]$_DFF_P_
    Endpoint: alu0_data[101] (output port clocked by clk_core)
         2   11.5  145.3  143.9  143.9 v u_edge0.alu_data[101]$_DFF_P_/QN
         1   21.7  348.6  206.7  350.5 ^ _28682_/Y (INVx1_ASAP7_75t_R)
                                  -67.4   slack (VIOLATED)

The link registers have only QN, so synthesis puts an inverter between each
register and its pin. Only the registers were held to their port's stretch
of the column. The inverter of this bit stood at (430.2, 108.0) um, 48 um
south of its register and pin.

Fix of run 4
------------

The cells that drive a port's ALU pins join that port's stretch with its
registers (286 a port).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
     - run 4
   * - rpa_top WNS
     - 17.7 ps
     - -67.4 ps
     - 108.8 ps
   * - rpa_top TNS
     - 0
     - -67.4 ps
     - 0
   * - rpa_top hold WNS
     - 44.3 ps
     - 33.8 ps
     - 32.7 ps
   * - overflow
     - 70
     - 0
     - 0
   * - routed demand (tracks)
     - 1,472,935
     - 1,334,000
     - 1,211,805
   * - top cells
     - 5574.0 um2
     - 5518.3 um2
     - 5487.7 um2

Not checked
-----------

The global route still finds 2.8% of the die above what detailed routing can
fill, mostly in the band (121% near (371.6, 109.4) um). Only a detailed
route will show whether that closes.
