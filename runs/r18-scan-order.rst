r18: scan chains ordered after the clock tree
=============================================

The scan chains are stitched after the first global placement, before the
clock tree exists, as a snake over 4 um columns in 15 core_clk slices and one
hclk chain. A chain therefore hops between leaves of the tree at random, and
a hop from QN to the next SI has almost no delay, so every hop whose capturing
flop is clocked later than the launching one needs hold buffers in the shift
mode. The clock tree stage now orders each chain again once the tree stands
and the SRAM clocks are hung, before repair (``flow/restitch.tcl``, sourced by
``flow/cts.tcl``). Each chain keeps its flops, its length, its ports, its
output gate and buffer, and chain 15 stays the hclk chain. No chain ends on a
synchronizer's first stage. ``reports/scan_order.rpt`` gives each chain's
leaf changes, backward arrival steps and scan wire before and after, and
``reports/scan_chains.rpt`` is written again with the new chain ends.

Cause
-----

A trial session on the placement with the tree built and nothing repaired
timed every hop of the stitched chains in the shift mode at FF (15,799 hops).
No hop between two flops on the same leaf net missed the 15 ps repair margin,
the worst read +20.4 ps. Hops between two leaves missed it even at equal
arrival: hold slack less the arrival step read a median of 23.5 ps between
sibling leaves and fell to 10.1 ps where the two branches parted five levels
up. The 5% early and late derates of the constraints apply to both branches
below their common buffer, and clock reconvergence gives back only the
common part. None of the 2,803 SI endpoints under the margin at FF was a hop
between two flops on one leaf.

Fix
---

The first version (commit ``e1cedde``) walked each chain down the tree:
branches in descending SS arrival, branches within 4 ps taken by distance,
and the flops of each leaf by location. It left 108 SI endpoints under the
margin before repair, but it more than doubled the scan wire (24,337 to
57,758 um). The longer scan wire sits on QN nets that also drive functional
logic, so setup at SS before repair fell from -42.6 to -82.9 ps and setup
repair took out 1,340 buffers and put in 4,184. It also took out 10 of the
16 scan output buffers, whose gates had moved with the chain ends.

The flow now walks each chain by distance from its scan input, and prices a
hop that falls short: the step is the launching flop's SS arrival less the
capturing one's, less 5% of both latencies below the common clock net, and
each ps under zero costs 1 um (``scan_clock_derate`` and
``scan_step_weight``). The output gate and buffer move beside the new last
flop, as at stitching, and are kept from repair. This leaves 281 SI
endpoints under the margin before repair with 40,869 um of scan wire, and
setup at SS before repair reads -58.6 ps.

From ``reports/scan_order.rpt``::

  chain clock  flops leaves     leaf  changes   backward         ps       wire         um
                            before    after     before      after     before      after
  0     core_clk   1049    150      706      193     2199.1      311.1     1646.3     3272.2
  11    core_clk   1048    164      993      242     2306.1      312.7     1416.3     4150.5
  15    hclk      85      7       16        6        4.1        2.7      265.3      271.0
  all                           9162     2225    20534.7     3243.6    24336.5    40869.3

Results
-------

The folder given as the release build does not match the release flow run
here. Its stamps carry other hashes, and the release flow run again from its
placement built a different tree (1,103 tree buffers, against 912 in its
log) and gave 7,531 hold buffers and 75,625 placed cells, against the 6,502
and 77,598 of r15. So both runs below start from that placement in a copy
of the folder, and they differ only in the scan order. The "release flow"
column is the rerun, and its ECO stage read shift hold of -6.6 ps at SS and
-11.4 ps at FF before repair, against -17.9 and -14.5 in r15.

Slack is the flow's, in ps. Before repair at the clock tree stage the worst
hold in the shift mode is not a scan hop (``u_regs.fabric_down`` at -116.5 ps
at SS in all three runs), so the SI endpoints under the margin are counted
too, in the trial session on the same unrepaired tree.

.. list-table::
   :header-rows: 1

   * - figure
     - release flow
     - tree order (``e1cedde``)
     - walk with step price
   * - hold buffers after the clock tree stage
     - 3,612
     - 666
     - 998
   * - added on global routes
     - 1,502
     - 460
     - 517
   * - added in the ECO stage
     - 2,417
     - 1,876
     - 1,815
   * - hold buffers in the design, final
     - 7,531
     - 3,002
     - 3,330
   * - SI endpoints under 15 ps at FF, clock tree stage before repair
     - 2,803
     - 108
     - 281
   * - shift hold SS / FF, global routes before repair
     - -14.3 / -3.8
     - +1.6 / +1.3
     - +2.3 / +1.2
   * - shift hold SS / FF, extracted routes before repair
     - -6.6 / -11.4
     - -34.0 / -23.4
     - -13.2 / -14.7
   * - setup SS, functional, final
     - +19.6
     - +19.1
     - +20.2
   * - hold SS / FF, functional, final
     - +40.4 / +15.4
     - +46.0 / +17.2
     - +45.9 / +16.7
   * - hold SS / FF, shift, final
     - +28.2 / +3.9
     - +34.4 / +1.1
     - +36.2 / +4.3
   * - scan wire, estimate
     - 24,337 um
     - 57,758 um
     - 40,869 um
   * - routed wire
     - 461,259 um
     - 490,644 um
     - 473,281 um
   * - repair buffers (``rebuffer*``), final
     - 3,675
     - 6,844
     - 4,736
   * - placed cells
     - 75,625
     - 73,964
     - 72,333
   * - rail loop at SS, from / into the headroom counters, final
     - +334.4 / +62.7
     - +339.0 / +64.6
     - +337.7 / +51.5
   * - router violations
     - 0
     - 0
     - 0

From ``reports/6_final.rpt`` of the walk::

  router violations: 0
  ss: setup wns 20.2 tns 0.0, hold wns 45.9 tns 0.0
  ff: setup wns 254.8 tns 0.0, hold wns 16.7 tns 0.0
  shift_ss: setup wns 6338.3 tns 0.0, hold wns 36.2 tns 0.0
  shift_ff: setup wns 6912.8 tns 0.0, hold wns 4.3 tns 0.0
  core_clk: 1113 clock buffers, 355 clock gates; 3330 hold buffers in the design

Hold buffers fell by 4,201 and placed cells by 3,292, for 12,022 um (2.6%)
more routed wire. The tree order saved 328 more hold buffers but cost 1,631
more cells and 17,363 um more wire than the walk. Its ECO stage also found
``scan_in[1]`` at -34.0 ps into its chain's first flop: the chain began with
the latest leaf, 57 ps after the flop that the port budget counts from.

Hold repair delays a whole net at its driver, so in the release flow many of
the buffers placed for scan hops also delayed the functional loads of the
same QN nets. With fewer of them, functional endpoints need buffers of their
own: hold buffers that drive a D pin rose from 918 to 1,417, and the ECO
stage still adds about 1,800. Of the pins that its buffers drive, the largest
groups are D pins (573) and SI pins (459) of the estimator.

``make scan-sim`` passed on the final netlist (``scan shift: 16 passed, 0
failed``), and ``make equiv-final`` gave EQUIVALENT (exit 0). The clock tree
stage took 111 to 121 s, routing 58 to 69 s and the ECO stage 85 to 92 s.
The walk was built twice from the same placement and gave the same reports.

Not taken into release 1.1
--------------------------

The ordering was measured against the release 1.0 flow, with its 15 ps
margin and padding. Release 1.1 (r19) took the repair changes that the r17
census called for instead, and kept the stitching by location: its layout
holds 783 hold cells, 583 of them on scan stitch paths, without the
ordering, which would add about 2.6% of routed wire and 16 ps of setup loss
before repair. The ordering script and its hook are kept on the branch
``scan-order`` (commit ``f0164b9``) and are not part of the flow.

Not checked
-----------

- The sign-off command was not run, nor the clock slew reports, the hand-off
  views, the pictures or the GDS.
- ``make scan-sim`` checks each chain's length and inversion, not that the
  netlist holds the order that the clock tree stage chose. The equivalence
  check holds ``scan_en`` at 0, so it does not compare the scan path.
- The trial figures (hop slacks by branch depth, SI endpoints under the
  margin before repair) come from sessions outside the flow on the unrepaired
  tree, with placement parasitics.
- Shift hold at FF on the final layout is +4.3 ps, above zero but under the
  15 ps repair margin, as in the release flow (+3.9 ps).
- The chain membership was kept. A trial that cut one walk of the whole
  core_clk tree into the 15 core chains estimated less scan wire and fewer
  hops under the margin than the per-chain tree order, but it would move
  chains away from their scan inputs, and it was not built.
