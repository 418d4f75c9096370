r17: census of the hold cells of release 1.0, and stage-to-sign-off hold correlation
====================================================================================

What was measured
-----------------

- Layout: release 1.0, rebuilt with ``make eco`` at ``65d8220`` (which
  changes only records after ``49d428b``) in ``/var/cache/lpl-census``. The
  rebuild's ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``,
  ``6_final.spef`` and ``6_final.def`` are byte-identical to those in
  ``/var/cache/lpl-r15/lpl``. ``6_final.def`` hashes to ``e19e05d6...``, the
  hash that the sign-off's ``report.json`` gives for its input. It has 6,502
  hold buffers, and its ``6_eco.rpt`` shows the ECO stage adding 2,251 cells,
  with shift hold at -17.9 ps (SS) and -14.5 ps (FF) before repair.
- Caution about the input folder. At the start of this session
  ``/var/cache/lpl-r15`` did *not* hold release 1.0. Its DEF, netlist, logs,
  reports and ``signoff/`` came from the r10 layout: 9,788 hold cells, 6,028
  of them in ``4_cts``; no ECO stage (``6_final`` was ``5_route`` plus
  fill); clock range 223 ps; sign-off hold +2.9 ps at FF. The figures in the
  brief that read "CTS 2,694, route 3,266" come from that old
  ``4_cts.log``, where both passes ran inside the clock tree stage. The
  folder was replaced at about 20:08 UTC on 2026-12-25, during this session,
  and not by this session. Everything below uses the release 1.0 files:
  my own rebuild, and the sign-off output in ``/var/cache/lpl-r15/signoff/lpl``
  as it is after the replacement (hold +14.9 ps at FF and +43.8 ps at SS, as
  in r15).
- Scripts: ``flow/hold_census.tcl`` (``make hold-census``, from
  ``tools/census.mk``) and ``scripts/hold_census.py`` for the census;
  ``flow/hold_correlation.tcl`` and ``scripts/hold_correlation.py`` for the
  correlation. The full tables are in ``r17-hold-census.txt``.

Method
------

The census reads ``6_final.odb`` with ``6_final.spef`` as the ECO stage does:
``read_design``, ``read_modes``, propagated clocks, the SPEF, then
``read_modes`` again over the parasitics. It takes the hold cells of
``4_cts.odb`` and ``5_route.odb`` from child sessions of the same script.

- Stage of a cell: the first of those databases that holds its name. No hold
  cell of an earlier database was later removed, and the counts match the
  logs' RSZ-0032 lines: clock tree stage 7 + 3,128 = 3,135, route stage
  34 + 1 + 1,081 = 1,116, ECO stage 2,251.
- Chain: the tree of hold cells behind one driver that is not a hold cell.
  There are 5,793 chains. For each net where a chain hands its signal to a
  cell that is not a hold cell (an exit), and for each scene, the script
  finds the worst hold path through the exit (``find_timing_paths -through
  -path_delay min -scenes``). From that path's slack it takes off the arrival
  difference between the chain's first input pin and its last output pin on
  the path, which is the chain's own delay, wires between its cells
  included. The result is the slack *without the chain*; each chain keeps
  the lowest value over its exits. This is a first-order figure: taking the
  chain out also changes the load and the wire on the driver's net, by a few
  ps at most for these one- and two-cell chains.
- Asked by: every scene where that figure is below 0. "margin" means at or
  above 0 in every scene but under ``repair_hold_margin`` (15 ps) in one.
  "none" means at or above 15 ps everywhere.
- Class: taken from the asking path (the scene with the lowest figure), in
  this order:

  1. output port: other.
  2. reset: from a reset port or synchronizer, or into RESETN/SETN.
  3. crossing: different launch and capture clocks.
  4. SRAM input, then SRAM output.
  5. port input.
  6. scan stitch: into SI from a register.
  7. flop to flop, inside a unit or across units, where a unit is the first
     name component and "top" for top-level names.

Census
------

Cells, by stage and class (chains by their first cell in
``r17-hold-census.txt``):

.. list-table::
   :header-rows: 1

   * - class
     - CTS
     - route
     - ECO
     - cells
   * - scan stitch (QN to next SI)
     - 2,760
     - 771
     - 1,632
     - 5,163 (79.4%)
   * - flop to flop, one unit
     - 83
     - 281
     - 301
     - 665 (10.2%)
   * - flop to flop, across units
     - 0
     - 13
     - 41
     - 54
   * - port input to flop
     - 124
     - 45
     - 203
     - 372 (5.7%)
   * - SRAM input
     - 157
     - 5
     - 73
     - 235 (3.6%)
   * - reset (incl. one shift-mode hresetn bypass into core_clk)
     - 11
     - 1
     - 1
     - 13
   * - crossing (request and response words), SRAM output, other
     - 0
     - 0
     - 0
     - 0
   * - all
     - 3,135
     - 1,116
     - 2,251
     - 6,502

The reset row holds a 7-cell chain from ``hresetn`` to
``u_regs.fabric_down`` through the shift-mode reset bypass. It crosses from
hclk to core_clk, and the census puts reset nets ahead of crossings.

Who asked (chains; a chain counts in every scene where the slack without it
is below 0):

.. list-table::
   :header-rows: 1

   * - class
     - ss
     - tt
     - ff
     - shift_ss
     - shift_ff
     - margin only
     - none
   * - scan stitch
     - 0
     - 3
     - 123
     - 1
     - 39
     - 4,376
     - 161
   * - flop to flop, one unit / across
     - 0
     - 0
     - 0
     - 0
     - 0
     - 155 / 17
     - 509 / 37
   * - port input
     - 31
     - 38
     - 38
     - 76
     - 135
     - 50
     - 2
   * - SRAM input
     - 0
     - 0
     - 0
     - 0
     - 6
     - 115
     - 72
   * - all (5,793 chains)
     - 32
     - 42
     - 162
     - 79
     - 182
     - 4,714
     - 782

In cells:

- 645 cells in 297 chains are needed for hold at 0 in some scene.
- 5,074 cells (78%) sit in chains that only the 15 ps margin asked for.
- 783 cells stand in chains that have 15 ps or more without them in every
  scene on the final layout.

By stage, needed / margin / none:

- CTS: 305 / 2,757 / 73.
- Route: 97 / 702 / 317.
- ECO: 243 / 1,615 / 393.

Of the ECO stage's needed cells, 223 were asked for by shift scenes alone.

Chains are short: 5,142 of one cell, 604 of two, 39 of three, 7 of four, one
of seven. The cells are BUFx2_ASAP7_75t_R (5,631) and BUFx4_ASAP7_75t_R
(871); the don't-use list keeps out everything else, the HB delay cells
too. The median delay through a chain at FF is 16.9 ps for scan stitch,
12.6 ps flop to flop, 28.9 ps for port inputs and 20.1 ps into SRAMs.

Causes, from the asking paths
-----------------------------

Medians at FF / SS, in ps:

- launch clock: early arrival at the launching register.
- capture clock: late arrival at the capturing register.
- hold requirement: uncertainty plus library hold, less CRPR.
- data delay: launching clock pin to endpoint, without the chain.

.. list-table::
   :header-rows: 1

   * - class
     - capture - launch
     - hold requirement
     - data delay
     - slack without chain
   * - scan stitch
     - 22.3 / 42.4
     - 9.4 / 7.9
     - 42.0 / 89.4
     - 11.6 / 41.5
   * - flop to flop, one unit
     - 22.9 / 44.1
     - 9.5 / 6.2
     - 49.8 / 104.1
     - 17.7 / 53.2
   * - flop to flop, across units
     - 22.4 / 40.2
     - 11.0 / 11.4
     - 57.1 / 119.2
     - 25.9 / 69.7
   * - port input (capture only)
     - capture 137.9 / 238.2
     - 15.9 / 18.0
     -
     - 17.9 / 59.2
   * - SRAM input
     - 18.2 / 22.7
     - 47.8 / 39.6
     - 85.9 / 178.3
     - 21.7 / 118.7

- **Scan stitch**, 79% of the cells, mostly in ``u_estimator`` (3,816
  cells), ``u_regs`` (559) and ``u_alloc`` (374). A QN-to-SI hop has only the
  flop's clock-to-Q (about 37 ps at FF) and a short wire. The chains are
  stitched by location before the tree is built (``flow/stitch.tcl``), so
  consecutive flops often sit on different leaves or behind different clock
  gates. The median capture clock is 22 ps later than the launch clock at
  FF. In the worst case that was read, c152
  (``u_estimator.g_table[0]...pending_entry[29]`` to
  ``g_lane[7].lin[4]/SI``), the launching flop hangs behind a table entry's
  ICG at 112.3 ps and the capturing flop on ``clkbuf_leaf_86`` at 145.1 ps,
  33 ps apart. With CRPR of only 3.2 ps and 9.6 ps of library hold plus 8 ps
  of uncertainty, the slack without the chain was -9.0 ps. Fix: order the
  chains again after the tree. Within each slice, walk the flops by leaf net
  (or by gate), and link them from later to earlier arrival, so that
  capture is never later than launch. Link across leaves only where the
  arrivals allow it. Most of these 5,163 cells are margin-only, so ordering
  by arrival removes nearly all of them. Where a delay is still needed, a
  single HB1xp67 is the right cell.
- **Flop to flop** (719 cells) is the same skew (about 22 ps at FF) on real
  short paths: shift registers and pipeline copies in ``u_estimator``
  (541 cells) and ``u_upsample`` (91). None is needed for hold at 0 on the
  final layout: 172 chains are margin-only and 546 have 15 ps or more.
  Those were added by earlier stages on estimates (281 and 301 cells at
  route and ECO). Fix: a smaller margin (below); scan
  reordering does not reach these.
- **Port inputs** (372 cells) are the only class where many chains are
  needed in every scene:

  - ``vi_data`` (280 cells): 0 ps of minimum input delay at the mean clock
    arrival, into port registers that a balanced tree clocks at about the
    mean. The path then has only the input wire to beat the 16 to 18 ps of
    hold requirement.
  - scan inputs (36 cells), ``hwdata`` (32) and ``haddr`` (10).
  - ``scan_en`` into the SE pins (6 cells, shift only): one chain
    ``c134``, 59.7 ps short without it at shift SS.

  Fix: this is a budget question, not a layout one. Either the integration
  notes give a real minimum input delay (any nonzero board or top-level
  delay removes most of them), or the ports keep their hold buffers. An
  HB2xp67 or HB3xp67 would do the work of two or three BUFx2 here.
- **SRAM inputs** (235 cells): the fakeram pins need about 48 ps of hold at
  FF. The SRAM clocks run 20 ps ahead of the register mean, which gives the
  address and data 18 ps of skew *against* them (capture minus launch is
  still +18 ps at FF, because the register launching the data is early too).
  Only 6 chains are needed, all in shift FF. Fix: aim the SRAM clock a few ps
  earlier still, as far as the read path allows; otherwise keep the cells.
- **Reset**: ``hresetn`` into ``u_fabric_reset.stage*/RESETN`` (removal)
  needs its 3-cell chain in every scene (-15 to -20 ps without it).
  ``core_rst_n`` into ``u_core_reset.stage2/RESETN`` needs 2 cells in shift.
  In shift the reset bypass takes ``hresetn`` to ``u_regs.fabric_down``
  (core_clk) through a 7-cell CTS chain, 112 ps at FF. Only +2.1 ps is left
  at shift FF without it, so it is margin-only. Fix: the functional SDC
  bounds the hresetn crossing to the fabric reset view. In shift, the
  ``set_false_path -hold`` covers only ``u_fabric_reset_seen.stage*``, not
  the bypass into ``u_regs.fabric_down``. Whether that path must be held is
  for the DFT review: the tester keeps hresetn inactive in shift, as the
  shift SDC says.
- **Crossings**: none. The request and response words are held false, as
  the constraints intend.

Correlation of each stage's hold estimate
-----------------------------------------

Difference = stage estimate - reference, per hold endpoint, over endpoints
where either figure is under 50 ps. Positive means the estimate is
optimistic.

Clock tree stage (``estimate_parasitics -placement``) and route stage
(``global_route`` then ``estimate_parasitics -global_routing``), both on
``5_route.odb`` against ``extract_parasitics`` with ``rcx_patterns.rules``
on the same database:

.. list-table::
   :header-rows: 1

   * - estimate, scene
     - endpoints
     - mean
     - p5
     - p95
     - p99
     - most optimistic
   * - placement, FF
     - 23,961
     - -0.5
     - -4.1
     - +2.3
     - +5.0
     - +29.8
   * - placement, SS
     - 468
     - -0.4
     - -3.9
     - +3.6
     - +6.1
     - +29.9
   * - global routes, FF
     - 23,815
     - 0.0
     - -2.7
     - +2.7
     - +4.8
     - +13.3
   * - global routes, SS
     - 432
     - +0.5
     - -2.8
     - +4.4
     - +7.0
     - +12.4

The extraction read on ``5_route.odb`` gives exactly the ECO report's slack
on the routed database: SS +33.3, FF +13.0, shift SS -17.9, shift FF -14.5.

ECO stage (flow extraction, ``6_final.spef`` timed in the flow's
two-mode session) against sign-off's ``timing/MODE/CORNER/sta.tsv``, read as
it stands, on ``6_final``:

.. list-table::
   :header-rows: 1

   * - scene
     - endpoints
     - mean
     - p5
     - p95
     - p99
     - most optimistic
     - worst flow / sign-off
   * - func FF
     - 23,672
     - +0.4
     - -0.7
     - +1.5
     - +2.3
     - +4.5
     - 15.0 / 14.9
   * - func TT
     - 16,105
     - +0.8
     - 0.0
     - +1.9
     - +2.7
     - +4.7
     - 26.6 / 28.3
   * - func SS
     - 58
     - 0.0
     - -2.0
     - +2.0
     - +2.7
     - +2.7
     - 43.6 / 43.8
   * - shift FF
     - 25,639
     - -3.7
     - -17.0
     - +3.7
     - +8.9
     - +20.0
     - 9.1 / 14.9
   * - shift SS
     - 224
     - -7.3
     - -20.3
     - +2.1
     - +4.3
     - +5.6
     - 39.4 / 43.8

In the functional mode the flow's final extraction and timing track
sign-off within +4.5 ps (p99 +2.3 ps). The shift mode does not track.

- Sign-off's shift slack equals its functional slack on every shared
  endpoint, to 0.02 ps.
- The flow's shift scenes differ from its own functional scenes by -31 to
  +74 ps on paths launched by registers.
- On paths from ports, the flow's shift scenes are 29 ps *pessimistic* on
  average.

So the 2,251 cells of the ECO stage answer shift-mode figures that sign-off
does not share: 223 of its 243 needed cells were asked for by shift scenes
alone.

A flow fault lies behind part of this, and was confirmed on
``5_route.odb``. ``read_modes`` reads the shift constraints before it
defines the shift scenes (STA-3373, "mode shift has no scene"). Until the
modes are read a second time, the shift scenes time hold exactly as the
functional ones: ``u_zone_acc.fetch_addr[7]/SI`` from ``scan_in[3]`` reads
+68.1 ps in both ff and shift_ff; after a second ``read_modes`` it reads
+62.6 and -14.1 ps.

- ``flow/route.tcl`` reads the modes once. Its repair therefore never saw
  the shift scenes, and its report's shift lines copy the functional ones.
- ``flow/cts.tcl`` and ``flow/eco.tcl`` read them twice.
- The shift comparisons of the placement and global-route estimates above
  show no spread (p5 = p95 = 0). Those two scenes did not follow the new
  parasitics in that session, so only the functional rows count there.

Recommended margins
-------------------

Sign-off hold at 0 or better needs the *last* repair to cover the optimism
of its own estimate. That is the ECO stage: flow extraction against
sign-off, at most +4.5 ps optimistic at FF and TT (+2.7 at SS) over 40,000
functional endpoints under 50 ps. The earlier stages only need to keep the
ECO stage's work small and routable. Every ps of their margin buys cells that
the final layout does not need.

If each chain's slack without it had been required to reach only *m*
instead of 15 ps, the final layout would still ask for these (first order,
the rest of the layout held):

- m = 0: 294 chains, 640 cells
- m = 2: 479 chains, 959 cells
- m = 5: 998 chains, 1,658 cells
- m = 8: 1,910 chains, 2,608 cells
- m = 10: 2,670 chains, 3,375 cells
- m = 15: 5,004 chains, 5,712 cells

Recommendations:

- **ECO stage: 5 ps**, over the 8 ps uncertainty and 5% derates already in
  the constraints. This covers the worst functional optimism of +4.5 ps. On
  this layout it would have left about 1,650 hold cells in place of 6,502.
  Before it is lowered, the shift scenes must be made to time as sign-off
  does: define the shift scenes before reading the shift SDC in
  ``read_modes``, and read the modes again after every change of
  parasitics. Otherwise the shift figures, up to +20 ps optimistic on
  register paths, are not covered by 5 ps.
- **Route stage: 5 ps.** Global routes against extraction are within
  +4.8 ps at p99 and +13.3 ps at worst at FF. Together with the ECO stage's
  +2.3 ps p99, a 5 ps margin leaves about 1% of near-critical endpoints to
  the ECO stage, which repairs them on extracted parasitics anyway.
- **Clock tree stage: 2 ps, or 0.** Placement estimates against extraction
  are within +5 ps at p99 but up to +30 ps at worst. The tree stage cannot
  see routing, and the census shows most of its 3,135 cells to be
  margin-only (2,757). A small margin there, with the route and ECO stages
  at 5 ps, spends the cells where the figures are good.

The one figure that would change this is a decision on the port budgets.
With a real minimum input delay, the port-input class, the only one needed
in every scene, largely goes away.

Not done in the time box
------------------------

- The delay cells HB1xp67 to HB4xp67 were not tried. The don't-use pattern
  ``*xp*_ASAP7*`` would need an exception for hold repair only (set_dont_use
  before repair_timing -hold and back after). A delay cell carries about
  three BUFx2's delay in one site, so for the port, SRAM and reset classes it
  would cut the cell count.
- The scan chains were not reordered, no layout was rebuilt with other
  margins, and sign-off was not run. The margin figures above are first
  order.
- The census's path report prints each class's examples at FF and SS of the
  functional mode. A chain asked for only in shift shows "No paths found"
  there. Its figures are in ``chains.tsv``.
- The shift-scene fault in ``read_modes`` is reported here, not fixed.
