r15: the release layout
=======================

The layout of r14 was built again at commit ``9ecff0f`` after the review of
the changed clock plan (design review C1 to C8) and two fixes of the pins and
the SRAM clocks:

- ``htrans[0]``, which nothing reads, had been placed in the south-west
  corner, 130 um from the other bus pins; it now stands with them.
- The ECO stage aims each SRAM's clock buffer again on the extracted layout.
  The first build with that step hung zone bank 7's buffer behind bank 4's and
  bank 0's behind its own output, since SRAM buffer nets were among the nets
  it could choose. That build was stopped in its clock slew step and never
  signed off; nets that drive an SRAM are now left out of the choice.
- The ECO stage reads the constraints again over the extracted parasitics,
  the shift constraints hold the release of ``hresetn`` into the core's view
  of it as the functional ones do, and the timing views are written without
  derates.

The sign-off command ran every check with ``--record`` and gave SIGNOFF PASS
(28 passed; frozen, antenna, rebuilt, levels, faults and record had nothing
to judge) and wrote ``runs/signoff.csv``. The status lines are in
``r15-signoff-verdict.txt`` and the five worst setup paths in
``r15-worst-paths.txt``. The project's own checks passed on the same build:
floorplan and scan targets (8 of 8), scan shift through all 16 chains, the
four-state runs, the testbench at GAMMA_ENTRIES 8, 32 and 40, clock slew at
every corner and mode (slowest 64.2 ps at SS against 74 ps), the hand-off
views' checks, the router's results and the rail loop.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - setup slack, SS (sign-off)
     - +17.7 ps
     - +38.4 ps
   * - hold slack, FF / SS (sign-off)
     - +15.5 / +37.4 ps
     - +14.9 / +43.8 ps
   * - core_clk insertion at SS, flow's final report
     - 220.1 to 254.9 ps, range 34.8
     - 208.1 to 241.4 ps, range 33.3
   * - range at FF
     - 19.4 ps
     - 18.1 ps
   * - clock skew, port skew (sign-off)
     - 33.9, 22.7 ps
     - 31.9, 20.9 ps
   * - SRAM clock pins from the register mean, SS
     - 40.8 ps ahead to 2.9 ps ahead
     - 20.2 to 7.1 ps ahead
   * - clock buffers, hold buffers
     - 908, 5,445
     - 922, 6,502
   * - placed cells
     - 76,094
     - 77,598
   * - rail loop at SS, into / out of the counters
     - +85.9 / +322.4 ps
     - +82.8 / +321.8 ps
   * - power, active video
     - 99.1 mW
     - 99.5 mW
   * - static IR drop
     - 2.88%
     - 2.88% (20.2 mV)

The ECO stage added 2,251 cells, most of them hold buffers: read over the
extracted layout, the port budgets count from the true mean arrival, and
hold in the shift mode read -17.9 ps at SS and -14.5 ps at FF before the
stage's repair, against +33.3 ps in the functional mode. The change list found no load behind a hold chain on
a path within 20 ps of failing, so it changed nothing.

The worst setup paths are now the allocator's ``sum[0]`` into
``divide_remainder[31]`` (+38.4 ps) and ``s8_product`` into
``stage_request``, and the estimator's code selection and lane products. No
path asked for a change.

Power, by the command's breakdown: SRAMs 71.7 mW, sequential cells 13.8,
combinational cells 7.7, clock network 6.4, total 99.5 mW. Of the total,
internal power is 54.5 mW, switching 9.6 and leakage 1.4, and the
requirements' stated SRAM figures 34.0 mW. The SRAM figure adds those stated
figures to each SRAM's own Liberty power, so it, the total and the drop are
pessimistic estimates.

Not judged by the command: the DRC deck ran on 56 of the die's 276 windows,
and 47,251 markers in 12 rules that stock blocks also break were not judged.
The same three mutants as in r14 survived.
