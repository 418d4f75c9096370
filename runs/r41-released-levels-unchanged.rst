r41: the released levels rebuilt beside the parity derivative
=============================================================

The parity derivative changes scripts that every level runs: the settings,
floorplan, clock tree and stream scripts, the memory derate of the
constraints, and the make includes of synthesis, equivalence and simulation.
Each change is gated on the level's own settings or reads what the level
places, so the released levels must build exactly as before. To show it, a
clone of commit ``5377ae0`` (the parity RTL of ``dc8eed8`` included) with the
working tree's changes of the flow applied was built in a folder of its own
with ``make eco gds``, ``make eco-source``, ``make LEVEL=lpl_3to1 eco``,
``make LEVEL=lpl_par eco``, ``make GRADE=1500 eco``, ``make ECO=1 eco`` and
``make ECO=1 GRADE=1500 eco``, and each ``6_final.def`` was compared byte for
byte with ``cmp``.

.. list-table::
   :header-rows: 1

   * - level
     - compared with
     - result
   * - ``lpl``
     - ``build/lpl`` and the release 1.4 build
     - identical (``1_synth.v`` too)
   * - ``lpl_3to1``
     - ``build/lpl_3to1`` and the release 1.4 build
     - identical
   * - ``lpl_par``
     - ``build/lpl_par`` of r39, read by the sign-off command in r40
     - identical (``1_synth.v`` too)
   * - ``lpl_1500``
     - ``build/lpl_1500`` and the release 1.4 build
     - identical
   * - ``lpl_eco``
     - ``build/lpl_eco`` and the release 1.4 build
     - identical
   * - ``lpl_1500_eco``
     - ``build/lpl_1500_eco`` and the release 1.4 build
     - identical

The stream script now takes the memories' views from the DEF's components.
The clone's ``lpl`` GDS differs in its bytes from the released one from the
library header's dates on, as the released GDS differs from the release 1.4
one, and ``strmcmp`` found no object that differs (exit 0; against the
``lpl_3to1`` GDS it exits 1). The patched sources that ``make eco-source``
wrote in the clone are those from which ``lpl_par`` was laid out.

Not compared here: the hand-off views and the reports, which carry paths and
times, and the released levels' sign-off runs, which were not repeated.
