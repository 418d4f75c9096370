r37: the parity derivative's flow on a stand-in netlist
=======================================================

The level ``lpl_par`` was added to the make files, the settings and the
floorplan, grid, tree and check scripts before its parity RTL was written, so
that the floorplan, macro row, power grid, pins and spare grid could be
brought up first. The stand-in was a private copy of the patched sources with
each zone bank behind a 34-bit wrapper on ``fakeram7_256x34`` and both parity
bits written as 0. Its synthesis gave 58,268 cells and 10,526.2 um2 of cells
with every flop counted as its scan flop, beside 4,405.0 um2 of macros, so the
outline was sized for it at 4,040 sites by 404 rows (218.16 x 109.08 um), and
the layout ran from the released scripts with the derivative's settings to
the final views, the GDS, the hand-off views and the clock slew reports.

The released scripts named ``fakeram7_256x32`` in the floorplan, the floorplan
check, the stream to GDS, the constraints' memory derate and the make
includes of synthesis, equivalence and simulation. Each now takes the zone
bank macro from the level: the settings from the outline
(``LAYOUT_OUTLINE=2to1_parity``), the make includes from
``ZONE_BANK_MACRO``, the stream from the DEF's components, and the
constraints derate every ``fakeram*`` view that the session reads. The
floorplan check takes the masters, the utilization and the aspect from the
settings.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - stand-in, r37
   * - floorplan and scan check
     - 14 of 14 passed, 62.98% at the floorplan, 77 spare clusters
   * - zone row, channels
     - 8 x 8.93 um banks, 6 um channels, open stretch 79.8 um
   * - setup at placement (SS)
     - +17.8 ps
   * - global route
     - no overflow
   * - setup, hold at the final layout
     - +25.2 ps at SS, +5.1 ps at FF
   * - router violations
     - 0
   * - SRAM clock pins from the register mean at SS
     - -49.9 to +5.5 ps (window -60 to 0)

The clock tree stage still hung the SRAM clock gates as the released levels
do, by trying the nearest tree nets and keeping the best measured one. Zone
bank 6 came out 5.5 ps after the register mean and banks 2 to 5 up to 49.9 ps
ahead, since each gate took whatever net lay within 40 um. Run r38 replaces
that choice for this level.

What this run did not check: the function, which the stand-in did not have;
the equivalence, the simulations and the sign-off command, which were left to
the real RTL.
