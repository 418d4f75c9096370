r19: release 1.1 layout and sign-off
====================================

The layout built at commit ``d00b11c`` was signed off with
``signoff run signoff/lpl.toml --record``: SIGNOFF PASS, 28 passed, and
``runs/signoff.csv`` written (``r19-signoff-verdict.txt``). The project's own
checks passed on the same build: clock slew at every corner and mode, the
floorplan and scan checks, scan shift through all 16 chains, the four-state
simulations, the testbench at GAMMA_ENTRIES 8, 32 and 40, the routed
netlist's equivalence (EQUIVALENT) and the hand-off views of both modes.

Changes
-------

- Register unit: each pending word, each group of active copies and the
  bus staging, decode, read and response words are clocked through gates of
  their own (reason: the per-instance power of the release 1.0 sign-off).
- SRAMs: each wrapper clocks its macro through a gate on its chip enable.
  The chip enables were high in 2.4% of active-video cycles on each zone bank
  and 15% on each gain bank (release 1.0 activity), so the gate is closed
  in most cycles. The gates are taken off the clock before the tree is built,
  placed at the SRAM pins as ICGx8DC, and hung on the tree net whose trial
  brings the SRAM pin nearest 30 ps ahead of the register mean at SS.
- Hold: the r17 census and its fixes (shift scenes made once, before their
  constraints; repair of missing ends only, with the delay cells, at 0 ps
  before the ECO stage and 5 ps in it; setup repair of failing paths only
  after the clock tree stage).
- ECO stage: the scan_mode nets are repaired for slew with their case
  analysis lifted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (release 1.0)
     - r19
   * - placed cells, hold cells
     - 77,598, 6,502
     - 67,761, 797
   * - hold cells added at clock tree, route, ECO stage
     - 3,135, 1,116, 2,251
     - 312, 31, 454
   * - setup at SS, hold at FF and SS (sign-off)
     - +38.4, +14.9, +43.8 ps
     - +25.6, +1.1, +16.9 ps
   * - power: total, SRAM, sequential, clock, combinational
     - 99.5, 71.7, 13.8, 6.4, 7.7 mW
     - 57.9, 37.1, 9.0, 4.5, 7.2 mW
   * - flops whose clock runs (register unit)
     - 7,212 (3,014)
     - 4,299 (101)
   * - static IR drop
     - 2.88%
     - 1.37%
   * - core_clk range at SS, port registers from the mean
     - 33.3, 12.1 ps
     - 36.5, 12.3 ps
   * - SRAM clocks ahead of the mean, SS and FF
     - 7.1 to 20.2, -1.7 to 7.1 ps
     - 11.0 to 38.6, 3.5 to 18.0 ps
   * - slowest clock pin (SS)
     - 64.2 ps
     - 73.0 ps
   * - wire length
     - 454,127 um
     - 431,010 um

Of the 797 hold cells (``r19-hold-census.txt``), 647 are on scan stitch
paths, 67 at the video and bus inputs, 73 at SRAM inputs and 7 on resets; 360
chains are needed for hold at zero in some scene and 350 chains were asked
for by the ECO stage's 5 ps margin. The flow's final report read hold
+1.5 ps at FF after the ECO stage's incremental routing, and the sign-off
+1.1 ps, both on scan stitch paths inside the gamma tables
(``r19-worst-paths.txt``).

Worse than r15
--------------

- Hold slack at FF falls from +14.9 to +1.1 ps because the margin that
  release 1.0 bought as cells is gone, as intended.
- Setup slack falls by 12.8 ps. The worst paths are still the estimator's
  products, and the setup repair after the clock tree stage no longer sizes
  paths that met.
- The slowest clock pin, 73.0 ps at SS against the 74 ps limit, is the clock
  input of the gate of zone bank 7, which hangs a long wire from the tree net
  that meets its aim. With ICGx4 gates the gates' outputs read up to 108.6 ps
  (the project's clock slew check failed at SS, 17 pins), so they were sized
  to ICGx8DC.
- The register range widens by 3.2 ps and the port registers by 0.2 ps.

Runs that failed on the way
---------------------------

- Layout of ``5845982``: the sign-off's rtl check stopped on memories that
  the unpacked pending arrays became once each word had a process of its own;
  fixed with packed arrays (``788babd``).
- Layout of ``788babd``: the electrical check failed on the scan_mode net at
  the chains' output gates (415 ps at SS against 320 ps, 8 pins in each mode),
  which repair never saw under case analysis; fixed in the ECO stage
  (``06d27d2``).
- Layout of ``06d27d2``: SIGNOFF PASS, but the project's clock slew check
  failed at the ICGx4 gates; fixed at ``d00b11c``.

Not checked: the power and IR figures rest on the SRAMs' typical views and
the test frame, as before; the scan order after the tree (r18) was not built
on this flow.
