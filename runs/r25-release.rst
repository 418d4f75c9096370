r25: release 1.2 from a clean checkout
======================================

``make signoff`` ran in a clean clone of the release commit ``8b3e740``, with
``build/`` linked to a new, empty folder. It built both grades from the RTL
to GDS and the hand-off views side by side, then for each grade ran the
project's own checks and the sign-off command under its release bars. It
ended with exit 0 after 2,680 s (44.7 minutes).

::

    SIGNOFF PASS lpl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpl_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 21 of 21 items for each grade against
``runs/signoff.csv`` of r23 and r24. Both grades' ``6_final.def`` are byte
for byte those of r23 and r24, so every figure of those records stands. The
project's checks passed in both grades: floorplan and scan targets (8 of 8),
scan shift through all 16 chains, known control outputs after reset, the
testbench at GAMMA_ENTRIES 8, 32 and 40 at the grade's clock, clock slew at
every corner and mode (slowest 68.5 ps of 74.07 and 56.6 ps of 66.67 at SS),
the router, slack and rail loop checks (+74.4 and +62.7 ps into the
counters), the SLVT share of the final netlist (5.6% and 7.6%), the hand-off
views of both modes and the equivalence of the routed netlists with the
RTL. The status lines are in ``runs/r25-release-verdict.txt``.

CI ran after it: ``.ci/run`` in a fresh clone of ``8b3e740`` with an empty
home folder and a new build folder passed in 536 s. It ran the lock, design,
testbench, coverage and mutants checks and the testbench at GAMMA_ENTRIES 8,
32 and 40, the testbench at the 1.5 GHz clock, and both grades' flows through
the ECO stage side by side, each with the floorplan and scan checks, the
early sign-off of the placed design, the router, slack and rail loop checks,
the SLVT share of the final netlist and the routed netlist's equivalence.
Running the grades side by side keeps CI under its 30-minute aim with room
to spare; release 1.1's CI, with one grade, took 838 s.
