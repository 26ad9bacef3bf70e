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
Cell area leaves out fill, taps, decaps and macros, and the budget is the
specification's: under 8% of the cell area of a partition and under 10% at
the top, where the top's own cells are counted.

These figures were taken at commit f241745f5f9f with uncommitted changes.

rpa_port
--------

The figures come from ``build/layout/rpa_port/final.def`` (SHA-256 be1252c641c6d213).
Its hold buffers take 159.59 um2 of 5251.57 um2 of cell area, 3.04%, within the budget
of 8%.

.. list-table::
   :header-rows: 1

   * - path class
     - cells
     - area (um2)
     - share of cell area
   * - functional
     - 1583
     - 106.84
     - 2.03%
   * - SRAM pin
     - 0
     - 0.00
     - 0.00%
   * - scan shift
     - 627
     - 52.75
     - 1.00%
   * - all
     - 2210
     - 159.59
     - 3.04%

.. list-table::
   :header-rows: 1

   * - path class
     - corner that required it
     - cells
     - area (um2)
     - share of cell area
   * - functional
     - SS
     - 331
     - 31.39
     - 0.60%
   * - functional
     - TT
     - 1
     - 0.09
     - 0.00%
   * - functional
     - FF
     - 1208
     - 72.86
     - 1.39%
   * - functional
     - none
     - 43
     - 2.51
     - 0.05%
   * - scan shift
     - SS
     - 23
     - 2.13
     - 0.04%
   * - scan shift
     - FF
     - 596
     - 50.08
     - 0.95%
   * - scan shift
     - none
     - 8
     - 0.54
     - 0.01%

rpa_top
-------

The rpa_top level has no final layout yet, so its hold buffers are not
measured.

