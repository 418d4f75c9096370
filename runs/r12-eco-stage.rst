r12: ECO stage on the routed database
=====================================

The routing stage now ends at ``5_route.odb``, and an ECO stage
(``flow/eco.tcl``, ``make eco``) writes the final views from it. It was run on
the routed database of the build at commit ``ad3051e``, the layout of r10
(460,910 um of wire), with the change list ``eco/hold_chain_loads.tcl``
(``make eco ECO_CHANGES=eco/hold_chain_loads.tcl``). This list has since
become the default of ``ECO_CHANGES``, so every rebuild applies it; an empty
``ECO_CHANGES`` leaves the stage's repair alone. The clock tree and routing stages were not run again: their
stamps were moved to the new hashes, since the routing script only lost its
final steps. The new routing script, run on 4 threads from the same clock tree
database, wrote a ``5_route.def`` identical to the one in the build.

The two worst setup paths at SS ended in ``u_zone_acc.record_sum[0]`` (+6.6
ps) and ``u_zone_acc.record_sum[3]`` (+10.6 ps). Both started at
``u_zone_acc.segment_sum_q[4]``, whose output passes six hold buffers
(``hold35311`` to ``hold35316``, 243 ps at SS) before it reaches the adder at
``_097442_/B``. The chain serves the scan input of ``record_sum[4]`` on the
same net, and the adder needed none of it. Both endpoints also had hold chains
of their own (six and four buffers) with 36 and 49 ps of hold slack at FF,
where the repair margin is 15 ps. The stage without a change list (run once in
a scratch folder) left ``record_sum[0]`` at +6.6 ps: the setup repair found no
move (RSZ-0062), since the delay sits in hold buffers.

The change list takes each load on the worst setup paths at SS (slack under 20
ps) that sits behind hold buffers, and moves it to the earliest net of the
chain at which hold through it keeps the 15 ps margin in every scene. Buffers
left without a load are removed. It finds the loads by query, so it applies to
any rebuild. From ``reports/6_eco.rpt``::

    change list: eco/hold_chain_loads.tcl
      _097442_/B moved to net35058, 5 of 6 hold buffers passed, none removed, setup at ss 6.6 to 201.8, hold 21.3
      u_zone_acc.record_sum[0]$_DFF_P_/D moved to net35508, 1 of 6 hold buffers passed, hold35762 removed, setup at ss 25.1 to 49.6, hold 25.9
      u_zone_acc.record_sum[3]$_DFF_P_/D moved to net35666, 2 of 4 hold buffers passed, hold35921, hold35920 removed, setup at ss 29.0 to 88.8, hold 21.5
    instances added: 1408
    instances removed: 3
    instances resized or swapped: 73
    instances moved: 0
    nets rerouted: 2959
    router violations: 0
    antenna violations: 0

The slacks in the change list's lines are estimates on the global routes. The
stage's hold repair then found 66 endpoints under the 15 ps margin at FF (the
worst, 8.4 ps, at scan inputs of the gamma tables) and put in 1408 hold
buffers, one on each of 1,402 nets and two on 3, so it padded many endpoints
that already met the margin; it also resized 73 cells. The stage without a
change list put in the same 1408, so every rebuild through the stage carries
them. The detailed route of the 2959 changed nets took 5 s and left no
violation. The whole stage took 63 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - routed database (r10 layout)
     - after the ECO (r12)
   * - setup WNS, SS (flow, extracted)
     - +6.6 ps (``record_sum[0]``)
     - +20.6 ps (``u_alloc.divide_remainder[31]``)
   * - ``record_sum[0]`` and ``record_sum[3]``, setup at SS
     - +6.6 ps, +10.6 ps
     - +26.0 ps, +37.3 ps
   * - hold WNS, FF (flow, extracted)
     - +8.4 ps
     - +15.7 ps
   * - setup slack, SS (sign-off)
     - +20.3 ps (r10)
     - +26.3 ps
   * - hold slack, FF (sign-off)
     - +2.9 ps (r10)
     - +12.5 ps
   * - rail loop at SS, from and to the headroom counters
     - +356.9 ps, +104.6 ps (placement, ideal clocks)
     - +251.2 ps, +47.9 ps (final layout, extracted)
   * - router violations
     - 0
     - 0
   * - hold buffers
     - 9,788
     - 11,193
   * - utilization of the core
     - 69.9%
     - 70.3%
   * - wire length
     - 460,910 um
     - 462,547 um

The sign-off figures come from a run of the slack and electrical checks
alone (``signoff run signoff/lpl.toml --only slack,electrical``) on the new
layout. Both passed (48 and 13 items), and SRAM paths are estimates, since
the SRAM views are typical only. The routed netlist ``6_final.v`` is
equivalent to the RTL (``make equiv-final``: EQUIVALENT, exit 0). The scan
shift simulation passed on all 16 chains, the clock slew reports passed at
every corner and mode (no limit is set in the constraints yet), and the
hand-off views were written again and passed their checks.

The rest of the sign-off was not run on this layout: DRC, LVS, routing, the
power grid, IR drop, power, crossings and the testbench on the new netlist are
unchecked. The layout picture was not drawn again. The refusal of the stage
was seen only with the router's count forced to 3 by a test harness: the stage
exited with 1 and wrote no final view. No real router violation was produced.
