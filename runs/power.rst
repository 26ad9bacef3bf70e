Power of release 1.3
====================

The block is four copies of the partition ``rpa_port`` and the top
``rpa_top`` with its twelve SRAMs. Sign-off computes power at TT with the
activity of the bench's workload (16,247.3 ns), from each level's final
layout and extracted parasitics. This record breaks that power down by unit,
by kind of cell and by clock, for the release run of release 1.3 (commit
a511707). Every figure below comes from that run's build folder, read
with::

    make power-report POWER_ROOT=RELEASE_BUILD

which writes ``build/power/rpa_port.txt`` and ``build/power/rpa_top.txt``.
Both reports first check their sums against the level's ``report.json``, and
every figure agreed to within 0.001 mW.

Reports read
------------

.. list-table::
   :header-rows: 1

   * - file (under the release run)
     - what it gives
   * - ``signoff/LEVEL/power/instances.tsv``
     - internal, switching, leakage and total power of every instance
   * - ``signoff/LEVEL/power/clocks.log``
     - the timer's groups (``GROUP clock``, ``GROUP sequential``) and the
       registers of each clock
   * - ``signoff/LEVEL/power/power.tcl``
     - the inputs of the power run: Liberty at TT, ``final.odb``,
       ``TT.spef``, ``ports.sdc`` and ``activity.tcl``
   * - ``signoff/LEVEL/activity/activity.tcl``
     - toggles a second and duty of every pin under the workload
   * - ``signoff/LEVEL/report.json``
     - sign-off's power figures and the clock arrivals
   * - ``signoff/rpa_port/timing/func/{SS,FF}/hold.rpt``
     - clock paths to the receive FIFO rows
   * - ``layout/LEVEL/6_final.v``
     - connectivity, to trace clocks, gates and the MAC input cone
   * - kit LEF (``asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``, ``fakeram*.lef``)
       and ``layout/rpa_port/rpa_port.lef``
     - cell areas (``SIZE``)
   * - ``signoff/rpa_top.limits.toml`` (this repository)
     - the SRAMs' locked full-load estimates (``macro_mw``)

Method
------

- A cell belongs to the unit that its name starts with (``u_*``). Logic
  without a unit name (``_NNNNN_``, ``remapN``) is given to the unit whose
  registers it feeds, looking through repair buffers. Logic that feeds
  several units, only output ports, or only the partitions' pins keeps a
  group of its own. Clock tree cells, hold cells (``hold_*``), repair
  buffers (``rebuffer*``, ``input*``, ``output*``, ``load_slew*``,
  ``max_length*``), spares, ties, port buffers and fill or tap cells are
  grouped by kind.
- The clock network is the ``GROUP clock`` cells of ``clocks.log`` (buffers,
  the clock muxes and the gates ``ICG*``) and the clock pins of the
  registers. Each clock is traced from its port through the netlist. At a
  clock mux we follow only the input whose toggle rate the mux output shows,
  so that in functional mode a register belongs to exactly the clock that
  reaches it.
- The clock-pin power of the registers comes from a second power run in
  OpenROAD (``flow/clock_power.tcl``) with the same Liberty, layout,
  parasitics, port loads and activity file, except that every pin off the
  clock network is set to 0 toggles with its duty kept. A register's
  internal and switching power in that run is its clock-pin power. Its
  data power is its sign-off total less that and its leakage. The clock
  tree comes out the same in both runs (3.030 mW at the partition,
  2.351 mW at the top) and the gates within 0.001 mW, which shows that the
  clock activity was kept whole.
- A register is gated when a clock gate lies between it and its clock
  port. For each gate we read the duty of its ``ENA`` pin and the toggle
  rate of its ``GCLK`` pin from ``activity.tcl``.
- The MAC input cone holds every cell in the fan-out of the ports
  ``rx_tdata``, ``rx_tkeep``, ``rx_tlast`` and ``rx_tvalid``, up to the
  first register or clock gate.
- The threshold table counts logic cells only, without fill, taps, SRAMs and
  partitions.

Block
-----

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - share
   * - four copies of ``rpa_port``, 13.491 mW each, from the partition's own run
     - 53.964
     - 65.9%
   * - SRAM full-load estimates, 8 x ``fakeram_256x128`` at 1.5 mW and
       4 x ``fakeram7_256x34`` at 0.6 mW
     - 14.400
     - 17.6%
   * - SRAM Liberty power in the top's run
     - 3.114
     - 3.8%
   * - the top's own cells
     - 10.424
     - 12.7%
   * - **block** (``power_mw`` of ``rpa_top``)
     - **81.902**
     - 100%

The composition is the one we expected. The top's instances give
13.538 mW (internal 6.459, switching 5.523, leakage 1.556 mW), and that
includes the SRAMs' Liberty power. Adding the 14.4 mW of estimates and four
times 13.491 mW gives 81.902 mW. Sign-off's ``macro_power_mw`` (71.478 mW)
holds the SRAMs' Liberty power, their estimates and the partitions.

The clock network of the block (four partitions and the top, trees, gates
and register clock pins) takes 43.43 mW, 53.0% of the block. Register clock
pins alone take 28.86 mW.

Partition ``rpa_port``
----------------------

The partition draws 13.491 mW, of which 9.510 mW is internal, 3.973 mW
switching and 0.008 mW leakage. Sign-off's groups are 3.039 mW of clock
cells, 8.088 mW of registers and 2.364 mW of other cells.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - of which by load
     - area (um2)
     - mW
   * - ``u_payload_align``
     - 5,445
     - 3,846
     - 1056.42
     - 2.639
   * - ``u_lookup``
     - 3,852
     - 2,424
     - 770.36
     - 1.707
   * - ``u_hdr_parse``
     - 4,367
     - 3,347
     - 730.62
     - 1.407
   * - ``u_residual_cache``
     - 3,240
     - 2,174
     - 566.72
     - 1.213
   * - ``u_word_out``
     - 1,201
     - 906
     - 192.16
     - 0.646
   * - ``u_rx_fifo``
     - 2,457
     - 89
     - 869.52
     - 0.583
   * - ``u_merge``
     - 1,630
     - 1,348
     - 277.54
     - 0.548
   * - ``u_writeback``
     - 822
     - 559
     - 142.23
     - 0.318
   * - ``u_core_reset``, ``u_enable_sync``
     - 12
     - 5
     - 2.52
     - 0.007
   * - clock tree
     - 248
     - 
     - 69.49
     - 3.030
   * - repair buffers
     - 2,776
     - 
     - 237.67
     - 0.576
   * - logic shared by units
     - 2,077
     - 
     - 192.94
     - 0.463
   * - hold cells
     - 3,070
     - 
     - 251.29
     - 0.269
   * - spares
     - 576
     - 
     - 69.81
     - 0.083
   * - ties, port buffers, logic to outputs, and the register
       ``sts_idle`` with its logic
     - 27
     - 4
     - 2.13
     - 0.001
   * - fill and tap
     - 124,382
     - 
     - 3488.61
     - 0.000
   * - **all**
     - **156,182**
     - **14,702**
     - **8920.04**
     - **13.491**

Clock network
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - mW
   * - clock tree buffers and the receive clock mux
     - 248
     - 3.030
   * - clock gates
     - 11
     - 0.009
   * - register clock pins (clock-only run)
     - 8,387
     - 6.597
   * - **clock network**
     - 
     - **9.636**
   * - register data and outputs
     - 8,387
     - 1.488
   * - register leakage
     - 8,387
     - 0.004

The clock network is 71.4% of the partition. Of the registers' 8.088 mW,
82% is spent at their clock pins.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - registers
     - mW
     - uW a register
     - clock-pin mW
   * - ``clk_core``
     - 1.00
     - 6,035
     - 7.536
     - 1.249
     - 6.396
   * - ``rx_clk``
     - 1.28
     - 2,352
     - 0.553
     - 0.235
     - 0.200

The traced register counts equal those of ``clocks.log``.

Clock gates
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - registers
     - ENA duty
     - GCLK toggles/s
     - GCLK edges of the clock's
   * - ``u_hdr_parse.u_beat_gate``
     - ``clk_core``
     - 292
     - 0.510
     - 1.019e9
     - 0.510
   * - ``u_hdr_parse.u_held_gate``
     - ``clk_core``
     - 278
     - 0.469
     - 9.37e8
     - 0.469
   * - ``u_hdr_parse.u_raw_gate``
     - ``clk_core``
     - 270
     - 0.469
     - 9.37e8
     - 0.469
   * - ``u_rx_fifo.g_entry[0..7].u_row_gate``, each
     - ``rx_clk``
     - 289
     - 0.0815 to 0.0816
     - 1.274e8 to 1.275e8
     - 0.082

.. list-table::
   :header-rows: 1

   * - unit
     - gated registers
     - gated mW
     - ungated registers
     - ungated mW
   * - ``u_rx_fifo``
     - 2,312
     - 0.510
     - 46
     - 0.058
   * - ``u_hdr_parse``
     - 840
     - 0.876
     - 177
     - 0.209
   * - ``u_payload_align``
     - 0
     - 
     - 1,599
     - 2.242
   * - ``u_lookup``
     - 0
     - 
     - 1,428
     - 1.699
   * - ``u_residual_cache``
     - 0
     - 
     - 1,066
     - 1.209
   * - ``u_word_out``
     - 0
     - 
     - 295
     - 0.454
   * - ``u_merge``
     - 0
     - 
     - 282
     - 0.425
   * - ``u_writeback``
     - 0
     - 
     - 263
     - 0.315
   * - spares, reset and enable synchronizers, ``sts_idle``
     - 0
     - 
     - 79
     - 0.091
   * - **all**
     - **3,152**
     - **1.386**
     - **5,235**
     - **6.702**

The largest ungated banks, with how often their outputs change:

.. list-table::
   :header-rows: 1

   * - bank
     - registers
     - output toggles a cycle
     - mW
     - clock-pin mW
   * - ``u_lookup.entry_bytes``
     - 992
     - 0.0030
     - 1.190
     - 1.184
   * - ``u_residual_cache.entry_bytes``
     - 992
     - 0.0021
     - 1.124
     - 1.120
   * - ``u_payload_align.array_data``
     - 768
     - 0.0072
     - 0.864
     - 0.853
   * - ``u_payload_align.aligned_data``
     - 256
     - 0.2302
     - 0.471
     - 0.285
   * - ``u_payload_align.in_data``
     - 256
     - 0.2333
     - 0.442
     - 0.285
   * - ``u_word_out.word_data``
     - 256
     - 0.2251
     - 0.404
     - 0.297
   * - ``u_payload_align.chunk_data``
     - 256
     - 0.2302
     - 0.388
     - 0.286
   * - ``u_merge.leftover``
     - 248
     - 0.2374
     - 0.383
     - 0.276
   * - ``u_writeback.wb_bytes``
     - 248
     - 0.0082
     - 0.296
     - 0.292
   * - ``u_lookup.rsp_bytes_q``
     - 248
     - 0.0078
     - 0.284
     - 0.279

Hold cells and MAC input padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
     - mW
   * - all ``hold_*`` cells
     - 3,070
     - 251.29
     - 0.269
   * - MAC input cone (290 bits), all cells
     - 1,884
     - 182.09
     - 0.312
   * - of which hold padding, ``hold_*`` and 2 delay cells under other names
     - 1,563
     - 156.59
     - 0.239
   * - of which repair buffers (291) and logic (30)
     - 321
     - 25.50
     - 0.073

The cone ends at 2,322 receive FIFO row registers and the 8 row gates. Its
hold padding matches the hold report of release 1.3 (1,563 cells,
156.59 um2). The hold report's 3,214 hold cells of the partition also count
delay cells that keep other names, which the ``hold_*`` line leaves out.

Threshold flavours
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - flavour
     - cells
     - area (um2)
     - leakage (mW)
     - mW
   * - RVT (``_R``)
     - 27,562 (86.67%)
     - 4857.79 (89.44%)
     - 0.004
     - 9.324
   * - LVT (``_L``)
     - 4,238 (13.33%)
     - 573.64 (10.56%)
     - 0.004
     - 4.167
   * - SLVT (``_SL``)
     - 0 (0%)
     - 0 (0%)
     - 0
     - 0

Top ``rpa_top``
---------------

The top's own cells draw 10.424 mW, and with the SRAMs' Liberty power
13.538 mW. Sign-off's groups are 2.410 mW of clock cells, 3.605 mW of
registers, 4.408 mW of other cells and 3.114 mW for the SRAMs, whose
leakage is 1.547 of the top's 1.556 mW.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - of which by load
     - area (um2)
     - mW
   * - ``u_cluster0`` to ``u_cluster3``
     - 20,431
     - 13,380
     - 3811.82
     - 2.455
   * - ``u_edge0`` to ``u_edge3``
     - 2,301
     - 1,149
     - 499.66
     - 1.916
   * - ``u_apb_core``, ``u_apb_regs`` and both reset synchronizers
     - 965
     - 664
     - 165.29
     - 0.086
   * - SRAMs (Liberty)
     - 12
     - 
     - 12736.08
     - 3.114
   * - repair buffers
     - 7,727
     - 
     - 606.29
     - 3.050
   * - clock tree
     - 474
     - 
     - 107.40
     - 2.351
   * - logic to output ports
     - 1,146
     - 
     - 58.22
     - 0.307
   * - spares
     - 944
     - 
     - 114.41
     - 0.142
   * - hold cells
     - 1,780
     - 
     - 132.12
     - 0.107
   * - logic into the partitions' pins
     - 1,092
     - 1,092
     - 48.73
     - 0.007
   * - logic shared by units, port buffers, ties
     - 106
     - 
     - 5.79
     - 0.001
   * - partitions (counted with their own run)
     - 4
     - 
     - 37330.87
     - 0
   * - fill and tap
     - 1,160,893
     - 
     - 33611.80
     - 0
   * - **all**
     - **1,197,875**
     - **16,285**
     - **89228.48**
     - **13.538**

The clusters draw 0.586, 0.605, 0.616 and 0.648 mW, and the edges 0.506,
0.502, 0.567 and 0.341 mW.

Clock network
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - mW
   * - clock tree buffers and muxes
     - 474
     - 2.351
   * - clock gates
     - 86
     - 0.059
   * - register clock pins (clock-only run)
     - 8,507
     - 2.475
   * - **clock network**
     - 
     - **4.885**
   * - register data and outputs
     - 8,507
     - 1.128
   * - register leakage
     - 8,507
     - 0.003

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - registers
     - mW
     - uW a register
     - clock-pin mW
   * - ``clk_core``
     - 1.00
     - 8,328
     - 3.589
     - 0.431
     - 2.459
   * - ``pclk``
     - 10.00
     - 179
     - 0.016
     - 0.091
     - 0.016

``clocks.log`` gives ``clk_core`` 8,344 registers, because the timer counts
the 12 SRAMs and the 4 partitions among them. The receive clocks
``rx0_clk`` to ``rx3_clk`` reach only the partitions' ``rx_clk`` pins.

Clock gates
~~~~~~~~~~~

The 86 gates come in groups, one a cluster or edge. The duty given is that
of ``ENA``, and for every gate it matched the gated clock's share of clock
edges to the three decimals reported.

.. list-table::
   :header-rows: 1

   * - gate, in each of the four clusters or edges
     - gates
     - registers
     - ENA duty
   * - ``u_edgeN.u_word_gate``
     - 4
     - 1,140
     - 0.457 to 0.502
   * - ``u_clusterN.u_link_out.u_word_gate``
     - 4
     - 1,140
     - 0.450 to 0.495
   * - ``u_clusterN.u_residual_store.g_slot[0..1].u_gate``
     - 8
     - 2,088
     - 0.0099
   * - ``u_clusterN.u_event_counters.g_counter[0..9].u_gate``
     - 40
     - 1,280
     - 0.0064 (counter 0 0.0262)
   * - ``u_clusterN.u_response_gate``
     - 4
     - 1,076
     - 0.0198
   * - ``u_clusterN.u_flow_table.u_stage_gate``
     - 4
     - 224
     - 0.0198
   * - ``u_clusterN.u_flow_table.u_write_gate``
     - 4
     - 168
     - 0.0198
   * - ``u_clusterN.u_access_gate``
     - 4
     - 172
     - 0.0006
   * - SRAM clock gates (``u_sram``, ``u_sram_high``, ``u_sram_low``)
     - 12
     - 0, one SRAM each
     - 0.0617 and 0.0396
   * - ``u_apb_core.u_command_gate`` (``clk_core``)
     - 1
     - 47
     - 0.0025
   * - ``u_apb_regs.u_command_gate`` (``pclk``)
     - 1
     - 47
     - 0.0245

7,382 registers (2.393 mW) are gated and 1,125 (1.210 mW) are not. Per
cluster 1,537 are gated and 203 are not, and per edge 285 and 2. The
spares (118), ``u_apb_regs`` (126) and ``u_apb_core`` (53) hold the rest.
The largest ungated banks are small: ``access_result`` (34 registers a
cluster) and ``u_flow_table.queue_flow`` (32 a cluster), about 0.04 mW
each, whose outputs did not change under the workload.

Hold cells, MAC inputs and flavours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has 1,780 ``hold_*`` cells (132.12 um2, 0.107 mW). The cone of its
1,160 MAC input bits up to the partitions' pins holds 1,160 repair buffers
(84.56 um2, 0.224 mW) and no hold cell. Of its logic cells
34,588 (93.57%, 5267.52 um2) are RVT and 2,378 (6.43%, 282.21 um2) LVT,
with no SLVT cell.

Receive clock latency to the FIFO rows
--------------------------------------

Sign-off gives the mean ``rx_clk`` arrival at the partition's 2,322 receive
registers (``clock_arrival_rx_clk_func_*_ns``) and, in its clocks check,
the earliest of them.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - earliest (ps)
   * - SS
     - 239.6
     - 234.3
   * - TT
     - 176.8
     - 171.7
   * - FF
     - 141.6
     - 136.7

The hold reports show the path through the port buffer, the receive clock
mux, two tree buffers, the row gate and two more buffers. In the worst
row-to-row hold path at FF the launching row register sees the clock at
125.9 ps (early) and the capturing one at 157.3 ps (late), and at SS at
211.5 and 264.8 ps. The launch path at FF (``FF/hold.rpt``, arrival in
ns)::

    0.0116 ^ rx_clk_port3116/Y (BUFx4f_ASAP7_75t_L)
    0.0300 ^ _25067_/Y (OA222x2_ASAP7_75t_L)
    0.0458 ^ clkbuf_0__08391_/Y (BUFx24_ASAP7_75t_L)
    0.0677 ^ clkbuf_leaf_0__08391_/Y (BUFx24_ASAP7_75t_L)
    0.0836 ^ u_rx_fifo.g_entry[5].u_row_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    0.1027 ^ clkbuf_0__08324_/Y (BUFx24_ASAP7_75t_L)
    0.1255 ^ clkbuf_leaf_6__08324_/Y (BUFx12f_ASAP7_75t_L)
    0.1259 ^ u_rx_fifo.g_entry[5].row_value[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Leakage
-------

Leakage is small at TT: 0.008 mW a partition and 1.556 mW at the top, of
which 1.547 mW is the SRAMs' Liberty leakage. The block's Liberty leakage is
1.588 mW. No cell is SLVT at either level.

Not measured
------------

- The enables of the ungated banks are folded into their data logic by
  synthesis, so the netlist has no enable net whose duty could be read. For
  ``u_lookup.entry_bytes`` the response strobe that writes it,
  ``u_lookup.rsp_valid_q``, is high 1.98% of cycles (its ``D`` pin in
  ``activity.tcl``), and head pops shift the entries as well. We found no
  such figure for ``u_residual_cache.entry_bytes`` or
  ``u_payload_align.array_data``.
- The SRAMs count with their Liberty power and the locked estimates only,
  as sign-off counts them. Their real power was not measured.
- Activity comes from a run without cell delays, so glitch power is left
  out at both levels, as sign-off notes.
- The partitions count with their own run at the top. No flat power run of
  the block was made.

Observations
------------

- The partitions carry two thirds of the block's power (53.96 of 81.90 mW),
  the SRAMs 17.51 mW with their estimates, and the top's own cells
  10.42 mW.
- In the partition, power goes to the clock. The tree takes 3.03 mW and the
  register clock pins 6.60 mW, 71% of the partition together. A
  ``clk_core`` register costs 1.25 uW and a gated ``rx_clk`` row register
  0.24 uW.
- 62% of the partition's registers run ungated on ``clk_core``, and they
  draw 6.70 of the 8.09 mW of registers. The three table banks
  ``u_lookup.entry_bytes``, ``u_residual_cache.entry_bytes`` and
  ``u_payload_align.array_data`` (2,752 registers) take 3.18 mW a
  partition, 3.16 mW of it at the clock pins, while their outputs change in
  0.2% to 0.7% of cycles. Over four partitions that is 12.7 mW, 15.5% of
  the block. Their writes come one entry at a time (``rsp_valid_q`` at
  1.98% for the lookup), as the FIFO rows do, whose gates run at 8.2%.
- The data path banks of ``u_payload_align``, ``u_word_out`` and
  ``u_merge`` change in about 23% of cycles and are ungated too. The
  header parser's gates run at 47% to 51%.
- At the top, gating covers 87% of the registers. Repair buffers
  (3.05 mW, 2.52 mW of it switching) take more than the clock tree
  (2.35 mW).
- Hold padding costs little power: 0.27 mW a partition, of which 0.24 mW on
  the MAC inputs, and 0.11 mW at the top.

Plan for release 1.4
--------------------

The plan was written from this record before the numbered runs of release
1.4. Gains are per partition at TT unless said otherwise, and a partition
counts four times in the block. The function and the register map stay as
they are.

.. list-table::
   :header-rows: 1

   * - change
     - cause in the record
     - expected gain
     - timing cost
     - needs RTL
   * - clock gates on the table banks ``u_lookup.entry_bytes``,
       ``u_residual_cache.entry_bytes`` and ``u_payload_align.array_data``
     - 2,752 free registers, 3.16 mW at their clock pins, outputs change in
       0.2% to 0.7% of cycles
     - about 3.0 mW (12 mW a block); their hold multiplexers go
     - enable setup at each gate, which sits ahead of its subtree
     - yes
   * - clock gates on the data path banks (``in_data``, ``aligned_data``,
       ``chunk_data``, ``word_data``, ``leftover`` and the like)
     - about 1,300 free registers that change in about 23% of cycles, about
       1.5 mW at their clock pins
     - 0.5 to 1.0 mW, and their multiplexers
     - as above, on the busiest enables
     - yes
   * - capture register in front of the receive FIFO
     - 290 MAC bits captured by eight rows 141.6 ps (FF) and 239.6 ps (SS)
       behind the ``rx_clk`` pin, 1,563 hold cells (156.59 um2, 0.24 mW)
     - pads shortened by the capture clock's lead on the rows; 290 registers
       added (about 106 um2 and, gated at the writes' 65% duty, about
       0.18 mW)
     - none on the MAC budget; one more receive cycle of FIFO latency
     - yes
   * - row and capture gates hung on the receive root's own net
     - the tree builder hangs the FIFO gates on a leaf 40 ps behind the
       root at FF
     - rows and capture register earlier by that much
     - none
     - no

RTL is needed for the gates because the specification puts every clock gate
behind the project's wrapper, and for the capture register because it adds
a pipeline stage. The gates hang high in the ``clk_core`` tree, so that they
take the place of a buffer level: the top's ``clk_core`` insertion stands at
534.3 ps of its 560 ps limit.

Expected at release: the block at 60 to 70 mW against the limit of 77.8 mW,
the partition's cell area lower by its multiplexers, and the MAC pads
shorter by the capture clock's lead. Exploratory placements of the capture
register before the plan put its clock 95 to 110 ps behind the pin at FF:
the port buffer, the root multiplexer, a driver, the gate and a leaf take
about that, so the pads are not expected to fall to a third of release
1.3's. Spare flip-flops on the free clock (72 a partition, 0.08 mW) and the
top's repair buffers (3.05 mW) are left as they are unless a target needs
them.

Release 1.4
-----------

The same report on release 1.4's layouts, the partition's run 33 and the
top's run 34, read from the release run (``release.rst``) with
``make power-report POWER_ROOT=RELEASE_BUILD``. The block's power is
58.694 mW at TT against the 77.8 mW asked for.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - plan
   * - partition, total at TT
     - 13.491 mW
     - 7.648 mW
     - 
   * - partition, clock tree buffers and multiplexers
     - 3.030 mW
     - 1.433 mW
     - 
   * - partition, clock gates
     - 0.009 mW (11)
     - 0.022 mW (32)
     - 
   * - partition, register clock pins (clock-only run)
     - 6.597 mW
     - 2.247 mW
     - 
   * - partition, register data and outputs
     - 1.488 mW
     - 1.973 mW
     - 
   * - partition, gated and ungated registers
     - 3,152 (1.386 mW), 5,235 (6.702 mW)
     - 7,832 (3.198 mW), 845 (1.025 mW)
     - 
   * - partition, hold cells (``hold_*``)
     - 3,070, 251.29 um2, 0.269 mW
     - 1,784, 166.11 um2, 0.166 mW
     - 
   * - partition, MAC input pads
     - 1,563, 156.59 um2, 0.239 mW
     - 1,458, 139.90 um2, 0.163 mW
     - 
   * - partition, capture register (new)
     - 
     - 289 registers, 0.368 mW (0.252 mW at the clock pins)
     - about 0.18 mW gated; built without a gate
   * - partition, change in total
     - 
     - -5.84 mW, with the capture register's 0.37 mW in it
     - -3.5 to -4.0 mW from the gates, +0.18 mW from the capture register
   * - partition, LVT cells
     - 4,238
     - 2,973 (11.7% of cells)
     - 
   * - top's own cells (SRAM Liberty power left out)
     - 10.424 mW
     - 10.591 mW
     - 
   * - top's clock network (trees, gates, register clock pins)
     - 4.885 mW
     - 4.974 mW
     - 
   * - SRAMs, Liberty power and full-load estimates
     - 17.514 mW
     - 17.511 mW
     - 
   * - block (``power_mw`` of ``rpa_top``)
     - 81.902 mW
     - 58.694 mW
     - 60 to 70 mW

Each partition copy drew 5.84 mW less, 23.4 mW over the block, more than
the plan's 3.5 to 4.0 mW a copy, which counted the clock pins of the gated
banks alone: the clock tree also fell from 3.03 to 1.43 mW. The capture
register, built without a gate to keep its clock short, costs 0.37 mW a
copy where the plan had 0.18 mW gated. The top's own cells rose by
0.17 mW, which was not traced by part.
