Residual cache depth
====================

The residual cache depth moves the partition's size most, and the depth is
chosen to come nearest the 26,000-cell estimate. ``make depth-sweep``
synthesizes rpa_port at every accepted depth with the project's synthesis
script and constraints, and writes ``build/synth/depth_sweep.txt``. Cells
include the clock gates, and flops include the synchronizers. Area is the
cell area after synthesis, before scan flops are swapped in.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - area (um2)
   * - 2
     - 21,713
     - 7,232
     - 3,606.2
   * - 3
     - 23,258
     - 7,778
     - 3,915.2
   * - 4
     - 25,875
     - 8,323
     - 4,220.2
   * - 5
     - 28,513
     - 8,872
     - 4,533.3
   * - 6
     - 30,212
     - 9,416
     - 4,823.0

Depth 4 comes nearest 26,000 cells and keeps minimum packets among four flows
free of stalls. Each step of depth costs about 545 flops and 300 um2, since
both the cache and the response queue grow by one entry. The sweep gave the
same table on RTL commit 1ea2576 in the working tree and in a clean copy.
