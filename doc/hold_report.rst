Hold report
===========

.. Written by checks/hold_report.tcl from the figures of checks/hold_buffers.tcl
   (make hold-report). Edits are lost when it runs again.

Hold buffers are inserted by three repair passes, one for functional paths,
one for SRAM input pins and one for scan shift paths. Each pass names its
cells by their class and by the corner that had the worst hold slack at the
cell's endpoint before the pass. A cell marked none served an endpoint that
met hold before the pass and was missed only by the repair itself. The
figures below are read from those names in the final layout of each level.
Hold repair also sizes some input buffers at the ports up to delay cells,
which keep their own names. They are counted as port buffers, whose corner
is not known.
Cell area leaves out fill, taps, decaps and macros, and the budget is the
specification's: under 8% of the cell area of a partition and under 10% at
the top, where the top's own cells are counted.

These figures were taken at commit 1b0f32bc74eb with uncommitted changes.

rpa_port
--------

The figures come from ``build/layout/rpa_port/final.def`` (SHA-256 d6a44b0aefa03668).
Its hold buffers take 176.36 um2 of 5246.64 um2 of cell area, 3.36%, within the budget
of 8%.

.. list-table::
   :header-rows: 1

   * - path class
     - cells
     - area (um2)
     - share of cell area
   * - functional
     - 1597
     - 107.75
     - 2.05%
   * - SRAM pin
     - 0
     - 0.00
     - 0.00%
   * - scan shift
     - 633
     - 56.96
     - 1.09%
   * - port buffer
     - 176
     - 11.65
     - 0.22%
   * - all
     - 2406
     - 176.36
     - 3.36%

.. list-table::
   :header-rows: 1

   * - path class
     - corner that required it
     - cells
     - area (um2)
     - share of cell area
   * - functional
     - SS
     - 355
     - 32.88
     - 0.63%
   * - functional
     - FF
     - 1129
     - 66.81
     - 1.27%
   * - functional
     - none
     - 113
     - 8.06
     - 0.15%
   * - scan shift
     - SS
     - 19
     - 1.79
     - 0.03%
   * - scan shift
     - FF
     - 608
     - 54.73
     - 1.04%
   * - scan shift
     - none
     - 6
     - 0.44
     - 0.01%
   * - port buffer
     - none
     - 176
     - 11.65
     - 0.22%

rpa_top
-------

The figures come from ``build/layout/rpa_top/final.def`` (SHA-256 c3e34aa0119b364a).
Its hold buffers take 250.34 um2 of 5558.81 um2 of cell area, 4.50%, within the budget
of 10%.

.. list-table::
   :header-rows: 1

   * - path class
     - cells
     - area (um2)
     - share of cell area
   * - functional
     - 398
     - 27.19
     - 0.49%
   * - SRAM pin
     - 16
     - 1.34
     - 0.02%
   * - scan shift
     - 3259
     - 210.75
     - 3.79%
   * - port buffer
     - 179
     - 11.05
     - 0.20%
   * - all
     - 3852
     - 250.34
     - 4.50%

.. list-table::
   :header-rows: 1

   * - path class
     - corner that required it
     - cells
     - area (um2)
     - share of cell area
   * - functional
     - SS
     - 2
     - 0.17
     - 0.00%
   * - functional
     - FF
     - 337
     - 23.14
     - 0.42%
   * - functional
     - none
     - 59
     - 3.88
     - 0.07%
   * - SRAM pin
     - FF
     - 16
     - 1.34
     - 0.02%
   * - scan shift
     - SS
     - 491
     - 46.45
     - 0.84%
   * - scan shift
     - FF
     - 2664
     - 158.24
     - 2.85%
   * - scan shift
     - none
     - 104
     - 6.07
     - 0.11%
   * - port buffer
     - none
     - 179
     - 11.05
     - 0.20%

