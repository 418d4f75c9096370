r13: GAMMA_ENTRIES at 8, 32 and 40
===================================

The requirements accept GAMMA_ENTRIES from 8 to 40 with four pixels per
cycle at any value. The reference model and the testbench now follow the
parameter, and ``make bench-params`` runs every testbench run of
``design.json`` at 8, 32 and 40, each value in a folder of its own with a
simulator configuration that sets the value on the testbench and on the
design. ``scripts/check_bench_params.py`` judges the logs. CI and
``make signoff`` run it.

.. list-table::
   :header-rows: 1

   * - GAMMA_ENTRIES
     - runs passed
     - pixels per cycle
     - latency (cycles)
     - workload cycles
   * - 8
     - 12 of 12
     - 4.0000
     - 7
     - 52,875
   * - 32
     - 12 of 12
     - 4.0000
     - 7
     - 55,308
   * - 40
     - 12 of 12
     - 4.0000
     - 7
     - 56,119

The check was seen failing on copies of the logs with a workload figure of
3.9385 pixels per cycle, with a latency of 8 at one value, and with one run's
exit status set to 1.

Synthesis ran at 8 and 40 with the script of the current flow (no inferred
clock gate behind an instantiated one), at SS and 740.7 ps, into
``build/g8`` and ``build/g40``. Slack is synthesis's estimate of the layout
(wires, clock tree, port buffers). The r01 figures came from an earlier
script and RTL snapshot.

.. list-table::
   :header-rows: 1

   * - GAMMA_ENTRIES
     - cells (r01)
     - cells (r13)
     - registers
     - area, um2 (r01 / r13)
     - slack by the estimate (r01 / r13)
     - SLVT share (r13)
   * - 8
     - 44,110
     - 45,014
     - 10,927
     - 10,911.7 / 11,009.8
     - +3 / +1 ps
     - 6.7%
   * - 32
     - 61,513
     - 61,927
     - 15,823
     - 13,829.6 / 13,868.4
     - +3 / +1 ps
     - 5.4%
   * - 40
     - 68,768
     - 67,940
     - 17,455
     - 14,929.5 / 14,900.7
     - +16 / +2 ps
     - 6.8%

Both ends of the range meet the clock by the estimate. Neither was placed or
routed: the outline is frozen for 32 entries, and 40 entries would need a
larger one (about 87,000 placed cells in r05).
