r20: release 1.1 from a clean checkout
======================================

Commit ``55ff0ae`` was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and ``make signoff`` ran from there in
1,731 s. It rebuilt every result from the RTL (synthesis, floorplan, power
grid, scan, placement, clock tree, routing, the ECO stage, the GDS and
pictures, clock slew at every corner and mode, the hand-off views of both
modes and their checks, the floorplan and scan checks, the scan shift and
four-state simulations, the testbench at GAMMA_ENTRIES 8, 32 and 40 and the
equivalence of both netlists with the RTL), ran the router, slack and rail
loop checks, then the sign-off command under its release bars, and last the
table of running flops by unit. The command gave SIGNOFF PASS: 29 checks
passed, the record check among them (21 of 21 figures within 2% of the
``runs/signoff.csv`` of r19), and frozen, antenna, rebuilt, levels and
faults had nothing to judge (``r20-release-verdict.txt``).

The rebuilt ``6_final.def`` is byte for byte the one of r19, so every figure
of r19 holds for the release, and the clock share table is the same as
``r19-clock-share.txt``.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - floorplan, power grid, placement
     - 28 s
   * - clock tree
     - 86 s
   * - routing
     - 38 s
   * - ECO stage
     - 77 s
   * - hand-off views, six sessions
     - 32 s
   * - whole make signoff
     - 1,731 s
