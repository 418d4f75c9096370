r17: scan shift views of the release layout
===========================================

The hand-off was run again on the final database and GDS of release 1.0
(the layout of r15, copied into a new build folder), with the shift views
added. The layout stages were not run. The copied folder's stage stamps
match no hash of the current tree, so ``make handoff`` was given the final
database and GDS as up to date (``make -o``). Nine sessions ran, one per
mode and corner for the views, each in 6.5 to 8.2 s with 4 threads, and
``scripts/check_handoff.py`` passed:

.. code-block:: text

   build/lpl/handoff/lpl.sdc: clocks core_clk 740.7, hclk 5000, propagated 2; case analysis scan_en=0, scan_mode=0; 0 input and 0 output bits without both delays; 0 driving cells
   build/lpl/handoff/lpl_shift.sdc: clocks core_clk 10000, hclk 10000, propagated 2; case analysis scan_mode=1; 0 input and 0 output bits without both delays; 0 driving cells
   build/lpl/handoff/lpl_shift_ss.lib: 0 errors, 0 warnings, read back, 0 port bits missing
   build/lpl/handoff/lpl_shift_ss.lib: 0 bits of scan_out without a timing arc

The functional views hold ``scan_out`` at 0 (``same_signal : "0"``, no
arc) and have no arc on ``scan_en`` or ``scan_mode``, so the chip could not
time shift with them. The shift views time all 16 scan outputs and
``scan_en``.

Worst chain port paths of the shift sessions, without a port driver:

.. list-table::
   :header-rows: 1

   * - path
     - SS
     - TT
     - FF
   * - ``scan_in`` setup
     - +7,160.6 ps
     - +7,259.6 ps
     - +7,280.3 ps
   * - ``scan_in`` hold (``scan_in[8]``)
     - +17.0 ps
     - +9.2 ps
     - -0.04 ps
   * - ``scan_out`` setup
     - +7,117.2 ps
     - +7,235.1 ps
     - +7,267.9 ps
   * - ``scan_out`` hold
     - +106.5 ps
     - +66.5 ps
     - +40.7 ps

The hold miss at FF is 0.04 ps against a minimum input delay of 0 with an
ideal input edge. The sign-off, which times the ports with their driving
cell, passed hold in both modes at r15. The chip must check this input with
its own driver.

The functional views written now differ from those kept in the copied
folder, while the functional script at the previous commit writes the same
files as the new one on this database. The new ``lpl.sdc`` carries the four
transition limits of the common constraints, which the kept one lacks, and
the kept Liberty views differ in 6,200 lines at SS (``core_clk`` minimum
period 688.0 ps now, 734.3 ps kept). The kept views were therefore written
from other inputs than the current tree, which was not traced further.

The extended check was seen to fail on a shift SDC without ``hclk`` and with
``core_clk`` at 740.7 ps, together with the functional SS view standing in
for the shift one (16 ``scan_out`` bits without an arc), and on a missing
shift SDC beside a functional one with a driving cell.
