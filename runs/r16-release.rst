r16: release 1.0 from a clean checkout
======================================

Commit ``49d428b`` was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and ``make signoff`` ran from there. It
rebuilt every result from the RTL: synthesis, floorplan, power grid, scan,
placement, the clock tree, routing, the ECO stage, the GDS, the pictures,
clock slew at every corner and mode, the hand-off views and their checks,
the floorplan and scan checks, the scan shift and four-state simulations,
the testbench at GAMMA_ENTRIES 8, 32 and 40, the equivalence of both
netlists with the RTL, the router, slack and rail loop checks, and last the
sign-off command under its release bars (``signoff run signoff/lpl.toml
--release``). The command gave SIGNOFF PASS: 29 checks passed, the record
check among them (21 of 21 figures within 2% of the ``runs/signoff.csv`` of
r15), and frozen, antenna, rebuilt, levels and faults had nothing to judge.
The status lines are in ``r16-release-verdict.txt``.

The rebuilt ``6_final.def`` is byte for byte the one of r15, so every figure
of r15 holds for the release.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 28 s
   * - floorplan, power grid, placement
     - 30 s
   * - clock tree
     - 107 s
   * - routing
     - 58 s
   * - ECO stage
     - 95 s
   * - GDS, pictures
     - 24 s
   * - clock slew, 6 sessions
     - about 7 minutes
   * - hand-off views, own checks, equivalence
     - about 2 minutes
   * - sign-off command, every check
     - about 1,020 s (the IR drop check ended at 1,015 s, DRC at 756 s)
   * - ``make signoff``, whole
     - 1,886 s

Not judged by the command, as in r15: the DRC deck ran on 56 of the die's
276 windows, and markers in 12 rules that stock blocks also break were not
judged. The SRAMs' typical-only views make their paths, power and the IR drop
estimates.
