r39: layout of the parity derivative
====================================

The parity RTL of commit ``dc8eed8`` was synthesized with ``LPL_PARITY``
defined from the patched sources: 58,720 cells, 15,981 of them registers,
met by the synthesis estimate with 0 ps to spare on the estimator's lane
paths, as in the released levels. The outline follows from it. The cells take
10,643.9 um2 with every flop counted as its scan flop and the ten macros
4,405.0 um2, so 63% utilization asks for a core of 23,887 um2. A 2:1 core of
ten sites a row (0.054 um sites, 0.27 um rows) covers 0.1458 um2 times the
rows squared, which needs 404.8 rows: 405 rows and 4,050 sites, a core of
218.70 x 109.35 um (62.93%) in a die of 223.02 x 111.51 um, 24,869 um2 and an
aspect of 2.000. That is the released grades' outline, since the released
netlists, too, now synthesize smaller than at their freeze. The floorplan and
scan check passed 14 of 14 (63.16% at the floorplan, 73 spare clusters of
1,022 cells, the farthest control unit cell 22.2 um and datapath cell
24.1 um from a spare of every type).

The placer put the allocator under zone banks 0 to 5 with the configuration
registers beside it (x = 34 to 82 um, 10th to 90th percentile), the zone
accumulator under banks 4 to 7, the estimator in the stretch between the bank
groups at full height (x = 103 to 171 um), the rate limiter under the gain
banks, and the upsampler and gain stage in the south-east, as
``scripts/unit_extents.tcl`` read the placement. The paths that the parity logic touches
were read at placement at SS (``reports/place_classes.rpt``) before the tree
was built:

.. list-table::
   :header-rows: 1

   * - path class at placement
     - worst slack
   * - whole design (period 740.7 ps)
     - +23.6 ps
   * - zone bank read to the allocator
     - +140.9 ps
   * - accumulator to the allocator (parity flag)
     - +58.7 ps
   * - gain bank read to the upsampler
     - +45.0 ps
   * - gain bank read to the rate limiter (its check)
     - +74.2 ps
   * - zone bank read to the accumulator
     - +139.7 ps
   * - accumulator to the zone banks (write word and address)
     - +137.2 ps
   * - accumulator's own paths (check, substitute, store)
     - +75.3 ps
   * - rail loop into the headroom counters
     - +83.6 ps

The zone bank channels carry 79 pins a bank. Global routing left no overflow
(26 gcell edges used their reserve, all in the estimator and south of it, none
under the macro row), and setup on the
global routes was +6.4 ps before repair and +18.2 ps after; detailed routing
ended with no violation after 7,307 in the first pass. The ECO stage added
435 cells (slew buffers on ``scan_mode`` and hold cells) and rerouted 872
nets.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - ``lpl``, r26
     - ``lpl_par``, r39
   * - setup at SS, flow
     - +29.0 ps (sign-off)
     - +21.1 ps
   * - hold at FF, TT, SS (both modes)
     - +2.4, not listed, +15.9 ps (sign-off)
     - +4.9, +12.7, +22.1 ps
   * - rail loop into / out of the counters
     - +76.2 / +330.5 ps
     - +88.1 / +326.0 ps
   * - register insertion range at SS (60 ps)
     - 30.5 ps
     - 32.5 ps
   * - port registers from the mean (30 ps)
     - 9.3 ps
     - 11.7 ps
   * - SRAM clock pins from the mean at SS (-60 to 0 ps)
     - -78.4 to +40.6 ps
     - -37.8 to -18.7 ps
   * - slowest clock pin at SS (74.07 ps)
     - 66.4 ps
     - 66.6 ps
   * - hold cells (2,000)
     - 719
     - 633
   * - placed cells, SLVT share (35%)
     - 68,650, 6.5%
     - 69,510, 5.4%
   * - wire length
     - 434,045 um
     - 453,567 um

The SRAM clock gates were hung by the rule of r38: the gain banks 26.8 and
23.6 ps ahead of the mean, zone banks 0 and 1 37.6 and 37.8 ps, 2 and 3 27.2
and 26.2 ps, 4 and 5 31.2 and 31.8 ps, 6 and 7 18.7 and 20.7 ps, all at SS on
the final layout (``reports/6_final.rpt``). The rule's predictions lay 0.4 ps
above to 6.8 ps below the tree stage's estimates, with tap wires of 17.5 to
55.3 um. From the tree stage's estimate to
the final layout the pins moved 15.0 to 22.2 ps (19.1 on average) further
ahead of the mean, against the 16 ps that the rule allows, so they came out a
few ps earlier against the aim than on the stand-in. Clock slew passed at
every corner of both modes, and the hand-off views passed their check.

The scan shift simulation of the final netlist passed all 16 chains (16,119
scan flops), the four-state and random-start simulations of the RTL with
``LPL_PARITY`` kept every control output known after reset, and both the
synthesized and the routed netlist were proved equivalent to the patched RTL.
The hold cells by stage and class are in ``census/hold_census.txt`` of the
build (551 on scan stitch links, 65 at input ports, 9 at SRAM inputs). The
sign-off command's run is r40. Not run: ``make bench-params`` (the testbench
at GAMMA_ENTRIES 8, 32 and 40) for this level, which waits for the parity
testbench.
