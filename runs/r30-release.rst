r30: make signoff of release 1.3 from a clean checkout
======================================================

``make signoff`` ran on a fresh clone of commit ``d3f3c4c`` with ``build/``
linked to an empty folder and an empty home folder. It rebuilt both grades'
bases from the RTL, applied the patches and made both metal-only changes on
those bases, then for each of the four designs ran the project's own checks
and the sign-off command under its release bars. Every run passed:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - record
   * - ``signoff/lpl.toml`` (1.35 GHz base)
     - SIGNOFF PASS, 28 passed
     - 21 of 21 figures within 2%
   * - ``signoff/lpl_1500.toml`` (1.5 GHz base)
     - SIGNOFF PASS, 28 passed
     - 21 of 21
   * - ``signoff/lpl_eco.toml`` (1.35 GHz change)
     - SIGNOFF PASS, 29 passed (frozen included)
     - 21 of 21
   * - ``signoff/lpl_1500_eco.toml`` (1.5 GHz change)
     - SIGNOFF PASS, 29 passed (frozen included)
     - 21 of 21

The whole run took 6,616 s (110 minutes). The four ``6_final.def`` files are byte for byte
those of r26 to r29. The verdict lines of all four runs are in
``runs/r30-release-verdict.txt``. The project's own checks passed for each design: the
floorplan and scan targets (bases), the scan shift through all 16 chains,
known control outputs after reset, the testbench at GAMMA_ENTRIES 8, 32 and
40 at the grade's clock, clock slew at every corner of both modes, the
router, slack and rail loop checks, the SLVT share of the final netlist
(5.5% and 7.0%) and the equivalence of each routed netlist (the changed ones
through the synthesized netlist of the patched RTL).

The clone stood outside the project's usual folder, so the command found no
lock to compare with and listed the lock check as not applicable. The lock
check, run in the project's own checkout at commit ``07bbb72`` (whose
changes since ``d3f3c4c`` are run records only) for all four
configurations, passed (3, 3, 2 and 2 items).
