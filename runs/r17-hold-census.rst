r17: hold cells of release 1.0
==============================

The release 1.0 layout of r15 was rebuilt from 65d8220 (its databases and
6_final.def are identical to r15's) and every hold cell in it was classed by
the stage that added it, the scenes that asked for it and the class of its
path (``make hold-census``, ``flow/hold_census.tcl``). A chain of hold cells
is asked for by a scene where the slack of the path through it, less the
chain's own delay, falls below zero. The full tables are in
``r17-hold-census.txt``.

.. list-table:: Hold cells by class and stage
   :header-rows: 1

   * - class
     - clock tree
     - route
     - ECO
     - cells
   * - scan stitch (QN to the next SI)
     - 2,760
     - 771
     - 1,632
     - 5,163
   * - flop to flop inside a unit
     - 83
     - 281
     - 301
     - 665
   * - flop to flop across units
     - 0
     - 13
     - 41
     - 54
   * - port input
     - 124
     - 45
     - 203
     - 372
   * - SRAM input
     - 157
     - 5
     - 73
     - 235
   * - reset
     - 11
     - 1
     - 1
     - 13
   * - all
     - 3,135
     - 1,116
     - 2,251
     - 6,502

Only 645 cells (297 chains) are needed for hold at zero in any scene: 162
chains at FF, 182 at shift FF, 32 at SS. 5,074 cells were asked for by the
15 ps repair margin alone, and 783 have 15 ps or more without them in every
scene. Chains are short (5,142 of one cell), and all cells are BUFx2 or
BUFx4, because the don't-use pattern ``*xp*_ASAP7*`` also bars the kit's
HB1xp67 to HB4xp67 delay cells.

Causes
------

- Scan stitch (79 %): a QN-to-SI hop has only the flop's clock-to-Q and a
  short wire, while the chains are stitched by location before the clock
  tree exists, so consecutive flops sit on different leaves or behind
  different gates. The median capture clock is 22 ps later than the launch
  clock at FF (33 ps in the worst case read).
- Flop to flop: the same skew on short pipeline paths in the estimator and
  the upsampler. None is needed at zero on the final layout.
- Port inputs: 0 ps of minimum input delay at the mean clock arrival leaves
  only the input wire against 16 to 18 ps of hold requirement, in every
  scene. The budget is the locked one, so these stay.
- SRAM inputs: the macro pins need about 48 ps of hold at FF.
- Setup repair: in the clock tree and route stages it sized every cell for
  slack (8,949 and 10,120 cells, 6,838 and 7,549 of them to another
  threshold) to mend 129 and 18 endpoints, and the hold violations found
  right after it rose from 7 to 3,061 and from 1 to 382.
- Repair margin: each stage padded every end below 15 ps, and also ends
  that met it narrowly.

Correlation of the stage estimates
----------------------------------

Difference between a stage's estimate and the reference, per hold endpoint
under 50 ps (positive is optimistic), ps:

.. list-table::
   :header-rows: 1

   * - stage estimate
     - reference
     - p95
     - p99
     - worst
   * - placement (clock tree stage), FF
     - extraction of 5_route
     - +2.3
     - +5.0
     - +29.8
   * - global routes (route stage), FF
     - extraction of 5_route
     - +2.7
     - +4.8
     - +13.3
   * - extraction (ECO stage), FF
     - sign-off of r15
     - +1.5
     - +2.3
     - +4.5
   * - extraction (ECO stage), TT
     - sign-off of r15
     - +1.9
     - +2.7
     - +4.7
   * - extraction (ECO stage), SS
     - sign-off of r15
     - +2.0
     - +2.7
     - +2.7

The functional mode tracks sign-off. The flow's shift scenes did not:
sign-off's shift slack equals its functional slack on every shared endpoint,
while the flow's differed from its own functional figures by -31 to +74 ps.
The cause is ``read_modes``, which made the shift scenes after reading the
shift constraints and made them again at each later read. Scenes made after
the constraints time them as the functional mode, and the second set is
timed beside the first. The clock tree and ECO stages read the modes twice,
so 223 of the ECO stage's 243 needed cells answered shift figures that
sign-off does not share.

Fixes taken into release 1.1
----------------------------

- The shift scenes are made once, before the shift constraints are read.
- Scan chains are ordered again after the clock tree (r18).
- Hold repair pads no end that meets its margin, and takes the delay cells.
- The clock tree and route stages repair to 0 ps, the ECO stage to 5 ps, the
  worst optimism of its extraction against sign-off.
- The route and ECO stages repair setup on the failing paths alone.

Only first-order figures were derived from this layout. The effect of the
fixes is measured on the release 1.1 layout.
