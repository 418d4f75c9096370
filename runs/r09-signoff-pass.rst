r09: sign-off pass
==================

The layout of r08, unchanged, was signed off again after the testbench had
been sharpened against the surviving mutants and power had been moved to one
frame of active video. The sign-off command ran every check in both modes at
SS, TT and FF and gave SIGNOFF PASS: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The run wrote
``runs/signoff.csv`` (``signoff run signoff/lpl.toml --record``), against
which later runs are compared.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - mutants caught
     - 23 of 30, control 18 of 20
     - 28 of 30, control 19 of 20
   * - power
     - 102.7 mW (whole run)
     - 99.3 mW (active video, 3.03 us)
   * - static IR drop
     - 2.88%
     - 2.88% (20.2 mV)
   * - setup slack, SS
     - +20.3 ps
     - +20.3 ps
   * - hold slack, FF
     - +2.9 ps
     - +2.9 ps

The two remaining survivors (a zone bank's chip enable held high, and the
gain sweep after reset writing nothing) change nothing at the ports: the
extra reads are never sampled, and no slot written by the reset sweep is ever
displayed before the first pass-0 sweep rewrites it. Of the 99.3 mW, 71.7 mW
is the SRAMs, counted at the figures of the requirements; their views are
typical only, so power and drop are estimates. The DRC deck ran on 56 of the
die's 276 windows.

The project's own checks passed on the same build: floorplan and scan
targets (8 of 8), scan shift through all 16 chains, the four-state runs,
clock slew at every corner and mode (worst 45.0 ps at FF in shift, no limit
set in the constraints), the hand-off views' checks, the router's results and
the rail loop (+104.6 ps into the counters at placement).
