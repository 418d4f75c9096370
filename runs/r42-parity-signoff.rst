r42: sign-off of the parity derivative
======================================

``signoff run signoff/lpl_par.toml --record`` was run on the layout of r39
(built at ``dc8eed8``; the flow commits after it change no stage of this
level) with the derivative's testbench as ``eco/parity_tb.patch`` applies it
in ``build/par/src``, at commit ``ec3052a``. It took 30 minutes and gave
SIGNOFF PASS with 28 checks passed, writing the level's row into
``runs/signoff.csv``. The verdict lines are in ``r42-signoff-verdict.txt``,
the clock share by unit in ``r42-clock-share.txt`` and the hold cell census
of the layout in ``r42-hold-census.txt``.

::

   PASS  bench        16 of 16 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1775 s
   PASS  ir           2 of 2 items passed, 1792 s
   SIGNOFF PASS lpl_par: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the same layout passed before the run: the
floorplan and scan check (14 of 14, 73 spare clusters of 1,022 cells), scan
shift through all 16 chains, known control outputs after reset, the router,
slack and rail loop checks, the SLVT share (5.4%), the routed netlist's
equivalence with the RTL, and ``make LEVEL=lpl_par bench-params``: the twelve
sign-off runs and the six bit-flip runs at GAMMA_ENTRIES 8, 32 and 40 (54 of
54) and runs from three random start states, with no false parity error.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - ``lpl_par``, r42
   * - setup slack at SS, TT, FF, both modes (0)
     - +27.4, +187.6, +246.3 ps
   * - hold slack at FF, TT, SS, both modes (0)
     - +3.8, +12.7, +22.0 ps
   * - die, aspect (25,600 um2, 1.99 to 2.01)
     - 223.02 x 111.51 um, 24,869 um2, 2.000
   * - register insertion range at SS (60 ps), flow
     - 32.5 ps (205.5 to 238.1 ps)
   * - port registers from the mean (30 ps), flow
     - 11.7 ps
   * - SRAM clock pins from the register mean at SS (-60 to 0)
     - -37.8 to -18.7 ps
   * - slowest clock pin (74.07 ps)
     - 66.6 ps (SS, a leaf buffer's input)
   * - hold cells (2,000)
     - 633
   * - sequential and clock power (16.0 mW)
     - 9.54 + 4.96 = 14.50 mW
   * - total power, of it SRAM (estimate)
     - 60.5 mW, 38.7 mW
   * - static IR drop (3%)
     - 1.43% (10.0 mV)
   * - SLVT share (35%)
     - 5.4%
   * - router and DRC violations (0)
     - 0, 0
   * - placed cells (of them spare), cell area
     - 69,510 (1,022), 11,742 um2
   * - pixels per cycle, latency (4.0, 8)
     - 4.0, 7 at GAMMA_ENTRIES 8, 32 and 40
   * - rail loop into / out of the counters
     - +88.1 / +326.0 ps
   * - line and branch coverage
     - 99.8%, 98.7%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20

Three mutants survive. Survivor 24 sets the slot that a failing gain word
logs in the sweep and the rate limiter to 2 where only slot 3 fails, and
survivor 25 makes the upsampler check the bottom row of a line in gain bank 1
whatever the row. The sign-off bench can raise parity errors only through
PARITY_TEST, which inverts every slot of a written word, so a word with slot
3 alone failing cannot arise there, and the bottom row's bank matters only
where a line's two rows differ in parity. Both were put into the RTL by hand
and run against the project's bit-flip runs. Survivor 25 failed
``flip_upsampler`` (an output mismatch in line 8) and ``flip_lookahead``.
Survivor 24 passed them, so ``flip_sweep`` now flips slot 3 of its written
word, and the mutant fails it (PARITY_LOG read 0x02a20401 against
0x03a20401) while the RTL passes. A sign-off bench test with PARITY_TEST
cleared inside pass 1 at a row boundary, meant to reach survivor 25 there,
ended in more open outcomes than the bench allows for a write in flight over
pass 1's writes, and was not kept. Survivor 90 inverts zone bank 3's
bank compare for the allocator's reads. The allocator reads in raster order,
and each read of bank 3 follows a read of bank 2 at the same address, so
under the mutant bank 3 reads that word one cycle early and holds it; no test
can see it at the ports, since only the macro's enable changes, but the
sign-off command did not prove it equivalent.

Power and drop are estimates, since both memory views are typical only. The
DRC deck ran on its sample of windows, as for every level.
