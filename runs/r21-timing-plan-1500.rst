r21: timing plan of the 1.5 GHz grade
=====================================

Release 1.1's RTL was synthesized for ``core_clk`` at 666.67 ps and placed in
the frozen outline at commit ``dfc2fed`` (``make GRADE=1500 place``), before
any change for the faster grade was made. The question was which path classes
miss at 666.67 ps, and whether any needs the RTL changed.

The extrapolation from release 1.1 (+25.6 ps at 740.7 ps, so about -48 ps at
666.67 ps) did not hold, because it kept release 1.1's netlist. Synthesis
aimed at the shorter period maps the estimator's and allocator's products
into faster cells: 60,406 cells against 58,291, and 13.0% of them SLVT
against 6.5%. Placement then met the period with 22.0 ps left at SS with ideal
clocks, and no class fails.

.. list-table::
   :header-rows: 1

   * - class (start unit to end unit)
     - endpoints
     - worst slack at placement, SS
   * - upsampler to gain stage (second multiply)
     - 459
     - +22.0 ps
   * - estimator lanes (gamma segment select, products)
     - 4,604
     - +25.1 ps
   * - upsampler (horizontal interpolation)
     - 936
     - +25.9 ps
   * - register unit (gamma read-back)
     - 1,835
     - +37.3 ps
   * - allocator (request products, divider)
     - 1,716
     - +38.4 ps
   * - rail loop (into and out of the headroom counters)
     - 699
     - +62.9 ps
   * - video in to the input registers
     - 124
     - +83.8 ps
   * - gain banks to the upsampler (SRAM read)
     - 27
     - +117.2 ps
   * - output registers to video out
     - 124
     - +115.8 ps

``runs/r21-placed-classes-1500.txt`` lists every class with its worst path,
and the worst read and write slack of each SRAM (gain banks +98.9 ps read,
+82.9 ps write; zone banks at least +140.3 ps read and +93.2 ps write). The
rail loop has +62.9 ps into the counters and +278.2 ps out of them.

Decision: no RTL change. Every class meets the period at placement, where the
plan only asked to come within about 5% of it (33 ps) before routing. The
1.35 GHz grade is synthesized from the same RTL with its own period, so the
RTL stays release 1.1's for both grades.

What the first layouts of the grade found is in r22.
