r35: sign-off of the 3:1 derivative
====================================

The derivative ``lpl_3to1`` was laid out at commit ``a3a6862`` with the
placer's own arrangement (r34) and the spare grid fitted to the 3:1 core, and
``signoff run signoff/lpl_3to1.toml --record`` gave SIGNOFF PASS with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. The verdict lines are in ``runs/r35-signoff-verdict.txt``, the
running flops by unit in ``runs/r35-clock-share.txt`` and the hold cells by
stage and class in ``runs/r35-hold-census.txt``.

The project's own checks passed on the same layout: the floorplan and scan
check 14 of 14 (78 spare clusters, 1,092 cells, 145.6 um2, 0.62% of the core;
the farthest control unit cell 18.7 um from a spare of every type, limit
24 um, and the farthest datapath cell 29.1 um, in the zone accumulator, limit
30 um), scan shift through all 16 chains (15,973 scan flops), four-state and
random-start simulations with every control output known after reset, the
patched testbench at GAMMA_ENTRIES 8, 32 and 40 at 1.35 GHz (12 of 12 runs
each, 4.0 pixels per cycle, latency 7), clock slew at every tree pin in both
modes at SS, TT and FF (slowest 57.8 ps at SS, limit 74.07 ps), the SLVT share
of the final netlist (5.6%), the equivalence of the routed netlist with the
patched RTL (EQUIVALENT) and the hand-off views' check.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - ``lpl`` base, r26
     - ``lpl_3to1``, r35
   * - die
     - 223.02 x 111.51 um
     - 272.97 x 90.99 um
   * - setup slack at SS, sign-off
     - +29.0 ps
     - +24.5 ps
   * - hold slack at FF, TT, SS (both modes)
     - +2.4, not listed, +15.9 ps
     - +3.5, +12.4, +21.6 ps
   * - rail loop into / out of the counters (flow)
     - +76.2 / +330.5 ps
     - +72.9 / +315.2 ps
   * - register insertion range at SS (60 ps)
     - 30.5 ps
     - 22.0 ps
   * - port registers from the mean (30 ps)
     - 9.3 ps
     - 8.3 ps
   * - hold cells (2,000)
     - 719
     - 496
   * - sequential and clock power (16.0 mW)
     - 13.9 mW
     - 14.0 mW
   * - total power, IR drop (3%)
     - 58.3 mW, 1.37%
     - 58.4 mW, 1.38%
   * - placed cells, cell area
     - 68,650, 11,603 um2
     - 68,739, 11,540 um2
   * - wire length
     - 434,045 um
     - 439,519 um

The longer die adds 1.3% of wire. The tree from the south-centre port spans
about 135 um each way and still balances the registers within 22.0 ps at SS
with 782 clock buffers. The clocks of zone banks 0 and 1, at the far west end
of the macro row, land 75.7 ps after the register mean, 105.6 ps after the
aim, because their gate took the only tree net within its 40 um reach; 30 of
the 496 hold cells sit at SRAM inputs. 448 hold cells are on scan stitch
links, most of them added by the ECO stage's extracted repair at FF. The
mutant survivors are those of the changed designs (the rate limiter's
start-up flag in the gain banks' write enable, a zone bank's chip enable held
high); line and branch coverage are 99.8% and 99.3%.

The hand-off views, written without the port driver, read hold from the
video inputs of +17.9 ps at FF and from the scan inputs in shift of +6.2 ps
at FF (``reports/handoff_ff.rpt``, ``reports/handoff_shift_ff.rpt``). Not
checked here: hold at the chip level with its own drivers; the DRC deck ran
on 56 of the die's 280 windows.
