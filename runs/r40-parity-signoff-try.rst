r40: first sign-off run of the parity derivative
================================================

``signoff run signoff/lpl_par.toml --out build/signoff/lpl_par_try`` was run
once, without ``--record``, on the layout of r39, with the patched sources of
commit ``dc8eed8`` in ``build/eco/src`` and the testbench of that commit. It
took 26 minutes and gave SIGNOFF FAIL with 27 checks passed and two failed:

::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 2 of 9 locked files are missing or changed: tb/lpl_model.sv, tb/lpl_tb.sv
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lpl_par: run once with --record, and commit it
   SIGNOFF FAIL lpl_par (not signed off): 27 passed; failed: lock, record; not applicable: frozen, antenna, rebuilt, levels, faults

Neither is a fault of the layout. The lock check compares the working tree's
testbench, which was being extended for parity when the run started, with the
locked one, and the record check needs the level's first run with
``--record``, which writes its row into ``runs/signoff.csv``. Every check of
the layout, timing, power and drop passed, and the bench, coverage, mutants
and gate simulations passed on the testbench of ``dc8eed8``, which does not
yet inject parity errors.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - ``lpl_par``, r40
   * - setup slack at SS, TT, FF (both modes, 0)
     - +27.4, +187.6, +246.3 ps
   * - hold slack at FF, TT, SS (both modes, 0)
     - +3.8, +12.7, +22.0 ps
   * - die, aspect (25,600 um2, 1.99 to 2.01)
     - 223.02 x 111.51 um, 24,869 um2, 2.000
   * - sequential and clock power (16.0 mW)
     - 9.54 + 4.96 = 14.50 mW
   * - total power, IR drop (3%)
     - 60.5 mW, 1.43% (10.0 mV)
   * - clock skew, port skew (sign-off's figures)
     - 29.6 ps, 16.6 ps
   * - router violations, DRC violations
     - 0, 0
   * - placed cells, cell area, utilization
     - 69,510, 11,742 um2, 67.8%
   * - wire length, vias
     - 452,734 um, 759,875
   * - pixels per cycle, latency (4.0, 8)
     - 4.0, 7
   * - line and branch coverage, mutants caught (all, control)
     - 98.6%, 96.0%, 86.7%, 95.0%

Power and drop are estimates, since both memory views are typical only and
their power is the stated 3.2 mW and 5 mW a macro. The DRC deck's markers in
the 13 rules that stock blocks also break (48,683) are not judged.

The lock holds the released testbench and model as they are, so the parity
model and tests cannot live in ``tb/``. They became the patch
``eco/parity_tb.patch``, which ``make eco-source`` applies to a second copy of
the changed testbench in ``build/par/src``, and the derivative's design
description reads its bench from there. The lock check then passes, and the
record check with the first ``--record`` run (r42).
