r02: first placement, scan ports timed at the core clock
========================================================

The first placement (GAMMA_ENTRIES = 32, 62,600 cells, core 219.2 x 109.6 um)
showed a worst setup slack of -1,997 ps and a total of -57,180 ps at SS. Every
failing path started at ``scan_in`` or ended at ``scan_out``: the functional
constraints gave these ports their 2.5 ns budget against ``core_clk``, and a
2.5 ns input delay can never meet a 740.7 ps period.

In functional mode ``scan_en`` is held at 0, so no flop selects its scan input
and the scan outputs carry no functional data. The chain ends are now bounded
with set_max_delay at their budget plus one core period, and their hold checks
stay. The shift mode times the same paths at the scan clock.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (same netlist, chain ends bounded)
   * - worst setup slack, SS
     - -1,997 ps
     - -33.3 ps
   * - total negative slack
     - -57,180 ps
     - -100.3 ps

The worst remaining path (-33.3 ps) is the code-times-gain carry-save tree in
the gain stage, five full adders in series between registers 2 um apart.
