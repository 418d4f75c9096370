r05: first full route at GAMMA_ENTRIES = 40
===========================================

Synthesis, floorplan, power grid, scan, placement, clock tree, routing and
stream ran in one make call with the macro row on the M4 tracks. Figures are
the flow's own, with the router's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - note
   * - placement
     - +17.1 ps
     - not timed
     - 64% utilization, core 227.3 x 113.7 um
   * - clock tree and repair
     - +12.1 ps
     - +0.7 ps
     - about 8,100 hold buffers
   * - global route
     - +18.0 ps
     - +15.0 ps
     - no overflow
   * - detailed route
     - +13.9 ps
     - +4.5 ps
     - 0 router violations

The core clock arrives between 189 and 389 ps at SS (mean 259 ps). The port
registers lie within 18.4 ps of the mean at every corner. The spread comes
from the allocator, whose registers sit behind its own clock gate and then a
gate inferred by synthesis; its headroom counters arrive latest (426 ps). The
rail loop has 385 ps of setup slack at placement, so the late clock costs it
nothing, but the spread is what the hold buffers pay for.
