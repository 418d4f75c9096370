r07: sign-off at 32 gamma entries
=================================

The flow ran at GAMMA_ENTRIES = 32 with the fixes of r06 (crossings listed,
pending gamma entries as registers, scan outputs gated and buffered, port
buffers, no clock non-default rules, SRAM clock buffers named without
brackets, the mesh landing through M7 straps). The sign-off command then ran
every check in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (40 entries)
     - r07 (32 entries)
   * - setup slack, SS
     - +11.2 ps
     - +17.4 ps
   * - hold slack, FF
     - +4.0 ps
     - +6.6 ps
   * - placed cells
     - 87,423
     - 77,630
   * - core
     - 227.3 x 113.7 um
     - 218.7 x 109.4 um
   * - power, workload run
     - not run
     - 102.7 mW
   * - static IR drop
     - not run
     - 2.88% (20.2 mV)
   * - DRC markers judged
     - 205
     - 2
   * - mutants caught
     - 22 of 30
     - 23 of 30

Twenty-six checks passed, among them equivalence with the RTL (rtl), gate-level
simulation of every run from random starts, crossings, electrical, parasitics,
slack, clocks and IR drop. Three failed:

- drc: ``rule/V0.M1.AUX.3``, 2 markers in the 56 windows checked, at
  (134.76, 106.78) and (137.03, 94.90). Both sit on M1 patches that the router
  added beside a cell's contact on nets ``_007385_`` and ``_044202_``. Signal
  routing now starts on M2, and M1 carries only the cells' own pins.
- mutants: 23 of 30 caught, against 26. The prover could now model the design,
  but set none of the survivors aside. The gamma lanes' higher entries, the
  granted-ratio divider and the gain sweep's write timing need sharper tests.
- record: no row yet in ``runs/signoff.csv``.

The workload run holds three small frames with full blanks, so most of its
cycles are blank and the power and drop figures understate those of continuous
8K video.
