r26 and r27: sign-off of both grades' bases with spare cells
============================================================

The release 1.3 base places spare cell clusters after global placement in
both grades (specification, Spare cells). Both grades were rebuilt from
synthesis at commit ``11b0f84`` and signed off with ``--record``:
``signoff run signoff/lpl.toml --record`` gave SIGNOFF PASS (28 passed, r26)
and ``signoff run signoff/lpl_1500.toml --record`` gave SIGNOFF PASS (28
passed, r27). The verdict lines are in ``runs/r26-signoff-verdict.txt`` and
``runs/r27-signoff-verdict.txt``, the running flops by unit in
``runs/r26-clock-share.txt`` and ``runs/r27-clock-share.txt``.

The flow put 75 clusters (1,050 cells, 140.0 um2) into the 1.35 GHz grade and
76 (1,064 cells, 141.8 um2) into the 1.5 GHz grade: 17 and 16 over the
configuration registers, 17 and 19 over the allocator, one each over the rate
limiter, and the rest over the datapath units. The farthest cell of a control
unit lies 22.3 um from a spare of every type (limit 24 um), of a datapath unit
26.2 um (1.35 GHz, the gain stage) and 28.0 um (1.5 GHz, the upsampler; limit
30 um). The floorplan and scan check passes 14 of 14 on both placements and
failed, as it must, on copies of the 1.35 GHz placement with a spare gate
deleted, a spare moved 20 um, an input left off the tie, a spare flop
unclocked, six clusters removed, and on release 1.2's placement. The scan
shift simulation passes all 16 chains on both final netlists (15,965 scan
flops at 1.35 GHz, the 150 spare flops among them).

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - 1.35 GHz, r23
     - 1.35 GHz, r26
     - 1.5 GHz, r24
     - 1.5 GHz, r27
   * - setup slack at SS
     - +26.4 ps
     - +29.0 ps
     - +23.5 ps
     - +23.8 ps
   * - hold slack at FF, at SS (both modes)
     - +3.6, +16.8 ps
     - +2.4, +15.9 ps
     - +3.6, +19.3 ps
     - +3.5, +16.6 ps
   * - hold cells (2,000)
     - 573
     - 719
     - 524
     - 614
   * - placed cells
     - 67,610
     - 68,650
     - 70,789
     - 71,882
   * - cell area
     - 11,457 um2
     - 11,603 um2
     - 11,657 um2
     - 11,826 um2
   * - utilization, placed
     - 65.76%
     - 66.38%
     - 66.60%
     - 67.30%
   * - sequential and clock power (16.0, 17.8 mW)
     - 13.3 mW
     - 13.9 mW (9.28 and 4.63)
     - 15.0 mW
     - 15.6 mW (10.23 and 5.35)
   * - total power
     - 57.6 mW
     - 58.3 mW
     - 64.7 mW
     - 65.3 mW
   * - static IR drop (3%)
     - 1.37%
     - 1.37%
     - 1.52%
     - 1.52%
   * - rail loop into the counters at SS (flow)
     - +74.4 ps
     - +76.2 ps
     - +62.7 ps
     - +53.5 ps
   * - register insertion range at SS (60 ps)
     - 33.5 ps
     - 30.5 ps
     - 25.5 ps
     - 32.5 ps
   * - port registers from the mean (30 ps)
     - 8.6 ps
     - 9.3 ps
     - 8.9 ps
     - 10.5 ps
   * - slowest clock pin at SS
     - 68.5 ps (74.07)
     - 66.4 ps
     - 56.6 ps (66.67)
     - 61.1 ps
   * - SLVT share of the final netlist (35%)
     - 5.6%
     - 5.5%
     - 7.6%
     - 7.0%

Every figure stays inside its limit. The worse ones have these causes.

- Hold cells rose by 146 and 90. Almost all of them sit on scan links between
  flops on different tree leaves: the links that needed a hold cell went from
  399 to 547 and from 397 to 503, with about as many links in all, while the
  functional hold cells fell by 6 and 12. The spare flops' own links take 31
  and 43 of the added cells. The rest follow the chains restitched by
  location over the changed placement and the rebuilt tree.
- Hold at FF in the 1.35 GHz grade is 1.2 ps lower. The worst path is a video
  input (``vi_data[101]`` into ``in_data[101]``), whose input budget counts from
  the register mean while its capture register hangs 30 ps later in the
  rebuilt tree. Hold at SS follows the restitched links, the worst an ordinary
  one (``u_alloc.s6_index[4]`` into ``u_zone_acc.segment_peak_q[2]/SI``).
- Sequential and clock power rose by 0.6 mW in each grade: the 150 and 152
  spare flops clock every cycle (0.25 mW of their own in r26, the rest in the
  tree that drives them). Cell area and utilization grew by the spare and hold
  cells.
- The 1.5 GHz grade's rail loop into the counters lost 9.2 ps: its worst path
  now ends at ``headroom[0][29]`` through a cone that runs 47 um across the
  stretch past three spare clusters, a data path 5.9 ps longer. Its insertion
  range, port register skew and slowest clock pin follow the rebuilt tree;
  the spare flops lie inside the range (215.9 to 240.0 ps).

The SRAM clocks of the 1.35 GHz base land -78.4 to +40.6 ps from the
register mean at SS (release 1.2: -80.3 to +9.8 ps). Zone bank 3's tap took a
tree net 40.6 ps after the mean; the hookup chooses among nets within 40 um
and the slew budget, and why the rebuilt tree offered none nearer the aim was
not traced. The bank's paths pass at sign-off. The 1.5 GHz base's SRAM clocks
land -58.8 to +4.3 ps.

What was not run: the hold census, the gate-level simulation outside the
sign-off command, and a DRC of all windows (the command samples 56 of 276).
