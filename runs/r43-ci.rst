r43: CI with the parity derivative
==================================

``.ci/run`` was run from a fresh clone of commit ``9c820ce`` with an empty
home folder and a new, empty build folder. It passed in 1,395 s, within the
30 minutes that CI may take, against 1,151 s at ``2027b1b`` with one
derivative. The parity derivative adds two jobs beside the others: its flow
through the ECO stage with its checks (911 s) and its testbench, which is
``make LEVEL=lpl_par bench-params`` (eighteen runs at GAMMA_ENTRIES 8, 32 and
40 and three random start states) followed by the sign-off command's lock,
design, bench, coverage and mutant checks on its bench.

.. list-table::
   :header-rows: 1

   * - job
     - result
   * - function checks of ``lpl`` (RTL with the parity code present)
     - lock, design, bench, coverage and mutants passed; survivors 28 (the
       rate limiter's start-up flag in the gain banks' write enable) and 91
       (zone bank 3's chip enable held high), as in release 1.4
   * - function checks of the changed design
     - passed, with the same two survivors
   * - ``lpl_par`` testbench
     - 54 runs and 3 random starts passed; coverage and mutants passed with
       survivors 24, 25 and 90 (run r42)
   * - flows of ``lpl``, ``lpl_1500``, their changes, ``lpl_3to1``
     - passed; ``lpl_3to1`` in 944 s
   * - flow of ``lpl_par``
     - passed in 911 s, with the early sign-off, floorplan and scan check,
       router, slack, rail loop, SLVT and equivalence checks

The run's build folder was removed when it passed, so its DEF files were not
compared with the released ones here; run r44 does that. The later change of
``eco/parity_tb.patch`` (``flip_sweep`` on slot 3) postdates this run.
