Dennisonite-RPA documents
=========================

* `Dennisonite-RPA specification <spec.rst>`_ describes the design, its
  pipeline, coherence rules, clocks, resets, floorplan and budgets.
* `Dennisonite-RPA interface <interface.rst>`_ gives what is seen at the
  ports and registers of ``rpa_top`` and ``rpa_port``.
* `Dennisonite-RPA integration notes <integration.rst>`_ list the hand-off
  views and what the chip must provide.
* `Dennisonite-RPA design review <design_review.rst>`_ keeps the review's
  findings, their fixes and the runs that cover them.
