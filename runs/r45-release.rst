r45: make signoff of release 1.5 from a clean checkout
======================================================

``make signoff`` ran on a fresh clone of commit ``7a13d96`` beside the
project's own checkout (so the lock check ran), with ``build/`` linked to a
new, empty folder and an empty home folder. It rebuilt both grades' bases
from the RTL, applied the patches, made both metal-only changes on those
bases, built the derivatives ``lpl_3to1`` and ``lpl_par`` beside them, and
then for each of the six designs ran the project's own checks and the
sign-off command under its release bars, with the lock and record checks.
It ended with exit 0 after 11,256 s (188 minutes): about 29 minutes for the
six layouts, then the six sign-offs one after another. Every run passed:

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
   * - ``signoff/lpl_par.toml`` (parity derivative)
     - SIGNOFF PASS, 29 passed
     - 21 of 21

The six ``6_final.def`` files were compared with ``cmp`` after the layouts:
those of ``lpl``, ``lpl_1500``, ``lpl_eco``, ``lpl_1500_eco`` and
``lpl_3to1`` are byte-identical to release 1.4's clean build (r36), and
``lpl_par``'s to that of r44, which equals r42's. The project's own checks
passed for each design: the floorplan and scan targets (bases and
derivatives, spares included), the scan shift through all chains, known
control outputs after reset, the testbench at GAMMA_ENTRIES 8, 32 and 40 at
the design's clock (for ``lpl_par`` with the bit-flip runs and three random
start states), clock slew at every corner of both modes, the router, slack
and rail loop checks, the SLVT share of the final netlist and the
equivalence of each routed netlist.

Figures read from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - design
     - setup at SS
     - hold at FF
     - power
     - IR drop
     - placed cells
     - mutants caught, all / control
   * - ``lpl``
     - +29.0 ps
     - +2.4 ps
     - 58.3 mW
     - 1.37%
     - 68,650
     - 96.7% / 95.0%
   * - ``lpl_1500``
     - +23.8 ps
     - +3.5 ps
     - 65.3 mW
     - 1.52%
     - 71,882
     - 96.7% / 95.0%
   * - ``lpl_eco``
     - +29.0 ps
     - +2.8 ps
     - 58.3 mW
     - 1.37%
     - 68,650
     - 96.7% / 95.0%
   * - ``lpl_1500_eco``
     - +23.8 ps
     - +3.5 ps
     - 65.3 mW
     - 1.52%
     - 71,882
     - 96.7% / 95.0%
   * - ``lpl_3to1``
     - +24.5 ps
     - +3.5 ps
     - 58.4 mW
     - 1.38%
     - 68,739
     - 96.7% / 95.0%
   * - ``lpl_par``
     - +27.4 ps
     - +3.8 ps
     - 60.5 mW
     - 1.43%
     - 69,510
     - 93.3% / 95.0%

These equal the figures of release 1.4 (r36) and of r42. The mutant
survivors are those named before: on the released levels the rate limiter's
``init_active`` in the gain banks' write enable and zone bank 3's chip
enable held high; on ``lpl_par`` survivors 24, 25 and 90 of r42. The DRC
deck ran on its sample of windows, and power and drop remain estimates with
typical-only memory views, as for every level.

The verdict lines of all six runs, with the project's floorplan and scan
lines before each, are in ``r45-release-verdict.txt``, taken from the run's
log with ``grep -E '^(PASS|FAIL|N/A) |^SIGNOFF '``. The commits after
``7a13d96`` change documents and run records only.
