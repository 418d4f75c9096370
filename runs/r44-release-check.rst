r44: release check of the six levels from a clean checkout
==========================================================

A clone of commit ``fb2e2d0`` beside the project checkout (so the lock check
ran), with ``build/`` linked to a new, empty folder and an empty home folder,
ran ``make signoff-layouts`` and then ``make LEVEL=lpl_par signoff-grade``.
The first builds all six levels to GDS, pictures, final report and hand-off
views; the second runs ``lpl_par``'s project checks and ``signoff run
signoff/lpl_par.toml --release``. It took 3,605 s and ended with exit 0.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpl_par: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - 6_final.def compared with
     - result
   * - ``lpl``, ``lpl_1500``, ``lpl_eco``, ``lpl_1500_eco``
     - release 1.4 (r36), which equals r26 to r29
     - byte-identical
   * - ``lpl_3to1``
     - release 1.4 (r36), which equals r35
     - byte-identical
   * - ``lpl_par``
     - r42
     - byte-identical

``lpl_par``'s project checks passed: the floorplan and scan check with the
spares, scan shift, known outputs after reset, the testbench at
GAMMA_ENTRIES 8, 32 and 40 with the bit-flip runs (``flip_sweep`` now on slot
3) and three random starts, both equivalence checks (EQUIVALENT), the router,
slack and rail loop checks (+88.1 / +326.0 ps) and the SLVT share (5.4%).
The sign-off bench's mutant survivors are those of r42.

Not run: the sign-off command on the five released levels. Their layouts are
the ones release 1.4 signed off, and their function checks on the RTL with
the parity code passed in CI (r43), but ``make signoff`` of all six levels
from one checkout, which the release asks for, was not run. The verdict lines
are in ``r44-release-verdict.txt``.
