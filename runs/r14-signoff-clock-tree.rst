r14: sign-off of the balanced clock tree
=========================================

The whole flow ran from synthesis to the hand-off views at commit
``a0c9a95``: the tree of r11, routing, and the ECO stage of r12 with its
default change list. The sign-off command then ran every check in both
modes at SS, TT and FF with ``--record`` and gave SIGNOFF PASS (28 passed;
frozen, antenna, rebuilt, levels, faults and record had nothing to judge).
It wrote ``runs/signoff.csv`` again. The status lines are in
``r14-signoff-verdict.txt`` and the five worst setup paths in
``r14-worst-paths.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r14
   * - setup slack, SS (sign-off)
     - +20.3 ps
     - +17.7 ps
   * - hold slack, FF / SS (sign-off)
     - +2.9 / +15.4 ps
     - +15.5 / +37.4 ps
   * - core_clk insertion at SS, flow's final report
     - 184.4 to 407.7 ps, mean 260.7
     - 220.1 to 254.9 ps, mean 231.8
   * - range at SS / FF
     - 223.3 / 129.1 ps
     - 34.8 / 19.4 ps
   * - clock skew, port skew (sign-off)
     - 224 / 147 ps
     - 33.9 / 22.7 ps
   * - clock buffers, hold buffers
     - 1,748, 11,193
     - 908, 5,445
   * - placed cells
     - 77,582
     - 76,094
   * - synthesized cells
     - 61,503
     - 61,917
   * - rail loop at SS, into / out of the headroom counters
     - +104.6 / +356.9 ps (placement)
     - +85.9 / +322.4 ps (final layout, extracted)
   * - slowest clock pin, SS
     - 92.1 ps (no limit set)
     - 59.8 ps (limit 74 ps)
   * - power, active video
     - 99.3 mW
     - 99.1 mW
   * - static IR drop
     - 2.88%
     - 2.88% (20.2 mV)

Of the 5,445 hold buffers, 4,068 come from repair at the clock tree and
routing stages and 1,377 from the ECO stage, which repairs hold again on the
extracted layout to the 15 ps margin. The change list found no load behind a
hold chain on a path within 20 ps of failing at SS, so it changed nothing
here; the 42 cells that the stage resized came from its repair.

The worst paths are the classes that r08 named, now with the zone
accumulator's off the list. The estimator lanes' products lead: the worst,
``slope_3[1]`` to ``product_low_4[13]`` of lane 3, is launched at 255.5 ps
and captured at about 213 ps, on two branches of the tree that part below
its second level. With 11.8 ps given back for the shared part of the two
clock paths, about 31 ps of skew, derates included, lands on it. The
allocator's ``sum[0]`` to ``within_limit`` follows at +18.2 ps. No path needed
a change: the tighter bound that would take the skew off these paths cost
more than it gave (r11).

Power, by the command's own breakdown (activity from the workload run, 3.03
us of active video):

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - SRAM macros
     - 71.7
   * - sequential cells
     - 13.8
   * - combinational cells
     - 7.2
   * - clock network
     - 6.4
   * - total
     - 99.1
   * - of the total: internal, switching, leakage of the cells and the SRAMs' Liberty power
     - 54.2, 9.5, 1.4
   * - of the total: the requirements' 3 mW for each zone bank and 5 mW for each gain bank
     - 34.0

The SRAM figure counts each SRAM's Liberty power and adds the 3 mW or 5 mW
that the requirements state for each instance on top. The requirements'
figures alone give 34 mW for the ten SRAMs, so the 71.7 mW, the total and the
2.88% drop that follows from it are pessimistic estimates.

Not judged by the command: the DRC deck ran on 56 of the die's 276 windows,
and 47,646 markers in 12 rules that stock blocks also break were not judged.
Three mutants survived (two zone banks' chip enables stuck at 1, and the rate
limiter's ``init_active`` stuck at 0).
