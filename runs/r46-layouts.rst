r46: the six layouts of release 1.6
===================================

Two faults of release 1.5 changed the RTL. In every level, a blank cut before
``T_SCALE`` showed the next frame at unity gain, because the snapshot reset
the fallback gain and the slots' validity; the gain slots now carry a written
mark that inverts only at ``T_SCALE`` of a blank that finishes pass 0 (design
review J2). In ``lpl_par``, the accumulator's store stage wrote zone bank 0 in
the cycle of the next line's column-0 read at a line wrap; the parity bits are
now made beside the sum and the write keeps the released cycle (J1). Every
level was therefore laid out again by ``make signoff-layouts`` at commit
``0d38014``, with the released scripts and settings, 8 threads a layout. The
layouts took 36 minutes, both bases first and then the two metal-only
changes and the two derivatives side by side. Later commits up to the
release change no input of a layout stage.

Every level routed with no overflow and no router violation, and met setup
and hold at every corner in both modes in the flow's final report. The
metal-only changes were made again on the new bases by the released change
script, which took the same spare cells (2 flops and 19 gates a grade) and
kept the fewest layers that routed, M4 and below at 1.5 GHz and M6 and below
at 1.35 GHz.

.. list-table::
   :header-rows: 1

   * - figure (flow's final report)
     - ``lpl``
     - ``lpl_1500``
     - ``lpl_3to1``
     - ``lpl_par``
   * - setup at SS, hold at FF (ps)
     - +20.2, +5.1
     - +16.9, +5.1
     - +19.6, +5.1
     - +22.6, +5.0
   * - rail loop into / out of the counters (ps)
     - +75.6 / +324.7
     - +67.1 / +233.4
     - +91.9 / +341.4
     - +59.0 / +335.9
   * - register insertion at SS (ps)
     - 224.5 to 252.9 (28.4)
     - 221.2 to 248.9 (27.7)
     - 205.4 to 238.4 (33.0)
     - 213.1 to 241.4 (28.3)
   * - port registers from the mean at SS (ps)
     - 18.0
     - 6.9
     - 15.8
     - 12.4
   * - SRAM clock pins from the register mean at SS (ps)
     - -47.5 to +3.6
     - -50.0 to +15.4
     - -69.8 to +32.7
     - -43.0 to -22.8
   * - slowest clock pin, any corner and mode (ps)
     - 59.7 (limit 74.07)
     - 56.7 (limit 66.67)
     - 65.6 (limit 74.07)
     - 65.9 (limit 74.07)
   * - hold cells (``make hold-census``)
     - 476
     - 654
     - 832
     - 464

The changed designs keep their bases' figures within 0.1 ps (``lpl_eco``
+20.2 and +5.1 ps, ``lpl_1500_eco`` +16.9 and +5.0 ps). The hold cell census of
each layout is in ``r46-hold-census.txt``. Against release 1.5 (r26, r27, r35,
r42), setup at SS is 4.8 to 8.8 ps lower and hold at FF 1.2 to 2.7 ps higher
in the flow's figures. The SRAM clock pins of the 1.35 GHz grade now lie
within -47.5 to +3.6 ps of the register mean, against -78.4 to +40.6 ps, while
``lpl_3to1``'s zone bank 0 lands 32.7 ps after it. Setup, power and drop at
sign-off are in the runs r48 to r53.

Not run on these layouts: synthesis at GAMMA_ENTRIES 8 and 40 was not placed
or routed, as before.
