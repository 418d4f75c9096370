r36: make signoff of release 1.4 from a clean checkout
======================================================

``make signoff`` ran on a fresh clone of commit ``9cd2c91`` beside the
project's own checkout, with ``build/`` linked to an empty folder and an
empty home folder. It rebuilt both grades' bases from the RTL, applied the
patches, made both metal-only changes on those bases and built the derivative
``lpl_3to1`` beside them, then for each of the five designs ran the project's
own checks and the sign-off command under its release bars, with the lock
check included. Every run passed:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - record
   * - ``signoff/lpl.toml`` (1.35 GHz base)
     - SIGNOFF PASS, 29 passed
     - 21 of 21 figures within 2%
   * - ``signoff/lpl_1500.toml`` (1.5 GHz base)
     - SIGNOFF PASS, 29 passed
     - 21 of 21
   * - ``signoff/lpl_eco.toml`` (1.35 GHz change)
     - SIGNOFF PASS, 30 passed (frozen included)
     - 21 of 21
   * - ``signoff/lpl_1500_eco.toml`` (1.5 GHz change)
     - SIGNOFF PASS, 30 passed (frozen included)
     - 21 of 21
   * - ``signoff/lpl_3to1.toml`` (3:1 derivative)
     - SIGNOFF PASS, 29 passed
     - 21 of 21

The whole run took 8,094 s (135 minutes), of which the five layouts took
about 26 minutes and each sign-off with its checks about 26 minutes. The four
released designs' ``6_final.def`` files are byte for byte those of r26 to r29
(release 1.3), and the derivative's that of r35. The verdict lines of all five
runs are in ``runs/r36-release-verdict.txt``. The project's own checks passed
for each design: the floorplan and scan targets (bases and derivative), the
scan shift through all 16 chains, known control outputs after reset, the
testbench at GAMMA_ENTRIES 8, 32 and 40 at the design's clock, clock slew at
every corner of both modes, the router, slack and rail loop checks, the SLVT
share of the final netlist and the equivalence of each routed netlist.

.. list-table::
   :header-rows: 1

   * - design
     - setup at SS
     - hold at FF
     - power
     - IR drop
     - placed cells
   * - ``lpl``
     - +29.0 ps
     - +2.4 ps
     - 58.3 mW
     - 1.37%
     - 68,650
   * - ``lpl_1500``
     - +23.8 ps
     - +3.5 ps
     - 65.3 mW
     - 1.52%
     - 71,882
   * - ``lpl_eco``
     - +29.0 ps
     - +2.8 ps
     - 58.3 mW
     - 1.37%
     - 68,650
   * - ``lpl_1500_eco``
     - +23.8 ps
     - +3.5 ps
     - 65.3 mW
     - 1.52%
     - 71,882
   * - ``lpl_3to1``
     - +24.5 ps
     - +3.5 ps
     - 58.4 mW
     - 1.38%
     - 68,739

The commits after ``9cd2c91`` change documents and run records only.
