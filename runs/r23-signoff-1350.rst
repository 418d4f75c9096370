r23: sign-off of the 1.35 GHz grade
===================================

``signoff run signoff/lpl.toml --record`` on the 1.35 GHz layout built at
commit ``19dd38f`` gave SIGNOFF PASS (28 passed) and renewed the grade's rows
of ``runs/signoff.csv``. The verdict lines are in
``runs/r23-signoff-verdict.txt``, the worst paths in
``runs/r23-worst-paths.txt`` and the running flops by unit in
``runs/r23-clock-share.txt``.

The grade has release 1.1's RTL and floorplan. What changed in its flow is
the transition limits, now a tenth and a quarter of 740.7 ps (74.07 and
185.2 ps in place of 74 and 185), the SRAM clock hookup through tap buffers
and the buffers for the loads left on input ports (r22).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r19)
     - r23
   * - setup slack at SS
     - +25.6 ps
     - +26.4 ps
   * - hold slack at FF, at SS, both modes
     - +1.1 ps, +16.9 ps
     - +3.6 ps, +16.8 ps
   * - rail loop into / out of the counters at SS (flow)
     - +82.8 / +335.1 ps
     - +74.4 / +332.6 ps
   * - register insertion range at SS (flow)
     - 36.5 ps
     - 33.5 ps
   * - slowest clock pin at SS (project's check)
     - 73.0 ps, an SRAM gate's input
     - 68.5 ps, a register gate's input in the estimator
   * - clock buffers, hold cells (flow)
     - 939, 797
     - 1,010 (10 of them SRAM taps), 573
   * - placed cells, cell area
     - 67,761, 11,469 um2
     - 67,610, 11,457 um2
   * - power: total, SRAM, sequential, clock, combinational
     - 57.9, 37.1, 9.0, 4.5, 7.2 mW
     - 57.6, 37.1, 9.0, 4.3, 7.2 mW
   * - static IR drop per rail
     - 1.37% (9.6 mV)
     - 1.37% (9.6 mV)
   * - SRAM clocks from the register mean at SS (flow)
     - 11.0 to 38.6 ps ahead
     - 80.3 ps ahead to 9.8 ps behind
   * - SLVT share of the final netlist's logic cells
     - 5.8%
     - 5.6%

Four figures are worse than release 1.1's.

- The rail loop has 8.4 ps less into the counters. Its clocks arrive as in
  release 1.1 (246.5 ps at the launch, 205.2 ps at the counters); the data
  path is 12.6 ps longer and starts at ``s12_headroom[0]`` rather than
  ``s12_scaled[7]``, because the port load buffers moved the placement and
  repair sized the allocator differently. It keeps +74.4 ps.
- Hold at SS is 0.1 ps lower (+16.8 ps); hold at FF, the binding corner, is
  2.5 ps better.
- Sequential and combinational power are 0.003 and 0.02 mW higher, within
  the workload's repeatability; the total is 0.2 mW lower.
- The SRAM clocks spread wider around their aim: the taps choose among tree
  nets within 40 um and within the slew budget, so the aim is coarser than
  release 1.1's gates on any net (r22). The SRAM paths pass within the slack
  above.
