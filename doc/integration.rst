Integration notes
=================

``lpl`` is delivered as a hard macro for the timing controller's strip, with
the scaler abutting its west edge and panel compensation its east edge. This
note gives what the chip level needs beyond the ports and registers, which
the Earwig-LPL interface describes.

Views
-----

``make handoff`` writes the views into ``build/lpl/handoff/`` from the final
database of the ECO stage, and ``scripts/check_handoff.py`` checks them (the
abstract against the die and the ports, each Liberty view read back, each
mode's constraints against their source).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``lpl.gds``
     - cells kept as instances; the SRAMs are the kit's abstract macros
   * - abstract
     - ``lpl.lef``
     - the die outline, every port, supplies on M9, M1 to M9 obstructed
   * - netlist
     - ``lpl.v``
     - the routed netlist with scan
   * - timing
     - ``lpl_ss.lib``, ``lpl_tt.lib``, ``lpl_ff.lib``
     - one session per corner, functional mode
   * - parasitics
     - ``lpl_ss.spef``, ``lpl_tt.spef``, ``lpl_ff.spef``
     - one extraction; the kit has one set of RC rules
   * - constraints
     - ``lpl.sdc``
     - the functional constraints without the driving cell
   * - shift timing
     - ``lpl_shift_ss.lib``, ``lpl_shift_tt.lib``, ``lpl_shift_ff.lib``
     - one session per corner, scan shift mode
   * - shift constraints
     - ``lpl_shift.sdc``
     - the shift constraints without the driving cell

The timing views are written without the port's driving cell, which would
otherwise be counted into every arc, and their delay arcs carry no derate:
the chip level applies its own 5% on-chip variation, and 10% on anything
that depends on the SRAMs, whose views are typical only. Time the macro with
propagated clocks. The models leave out the exceptions that end inside the
block (the crossing bounds and the reset paths), so they are slightly
pessimistic there.

Placement and pins
------------------

The die is 223.02 x 111.51 um. The video input pins are on the west edge and
the video output pins on the east edge at the same heights, bit for bit, so
the pixel bus passes straight through the strip. No pin is on the north edge.
Positions are those of the release 1.1 layout (run r19), in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position
   * - ``vi_data``, ``vi_valid``, ``vi_sof``, ``vi_eol``, ``vi_eof``
     - west
     - y 5.1 to 62.2
   * - ``vo_data``, ``vo_valid``, ``vo_sof``, ``vo_eol``, ``vo_eof``
     - east
     - y 5.1 to 62.2, each at the height of its ``vi_*`` bit
   * - ``core_clk``
     - south
     - x 103.5
   * - ``hclk``, ``hresetn``, ``core_rst_n``
     - south
     - x 122.7 to 126.5
   * - AHB-Lite (``haddr``, ``hwdata``, ``hrdata``, ``hsel``, ``htrans``,
       ``hwrite``, ``hsize``, ``hready``, ``hreadyout``, ``hresp``)
     - south
     - x 123.7 to 136.0, among the clock and reset pins
   * - ``scan_mode``, ``scan_en``, ``scan_out``
     - south
     - x 123.5, x 20.6, x 133.7 to 155.3
   * - ``scan_in``
     - south
     - spread from x 0.7 to 221.8, each near the start of its chain

Timing
------

The pixel latency from the input port register to the output port register
is 7 core cycles at every value of GAMMA_ENTRIES from 8 to 40, at 4.0 pixels
per cycle (the testbench's workload run, r13, r15 and r19). The video ports are
registered at the boundary: the block takes 300 ps of input delay and
335 ps of output delay against ``core_clk`` at SS.

The rail loop, the one-cycle update of the headroom counters from the rail
grants, has +82.8 ps of setup slack into the counters and +335.1 ps out of
them on the final layout at SS with extracted parasitics (r19).

Power
-----

VDD and VSS are the M9 straps, 1.6 um wide every 10.8 um, running north to
south. The chip's grid should join every strap. With the testbench's
workload (3 us of active video in a 512 x 32 frame) the sign-off counted
57.9 mW and a static drop of 1.37% (9.6 mV) inside the block, so the chip's
own grid has 1.63% of the 3% budget left above the block at that activity
(r19).

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - SRAM macros
     - 37.1
   * - sequential cells
     - 9.0
   * - combinational cells
     - 7.2
   * - clock network
     - 4.5
   * - total
     - 57.9

The SRAM figure is each SRAM's typical Liberty power plus the 3 mW (zone
bank) or 5 mW (gain bank) per instance that the requirements state, which
alone give 34.0 mW of it; the figure, the total and the drop are therefore
pessimistic estimates. Each SRAM is clocked through a gate on its chip
enable, so its Liberty clock energy is drawn only in the cycles that access
it (2.4% of active-video cycles on a zone bank, 15% on a gain bank). Of the
total, the cells' and SRAMs' Liberty power is 14.3 mW internal, 8.2 mW
switching and 1.4 mW leakage. Continuous 8K video draws more than the test
frame, and the chip level should plan its share with that in mind.

Clocks and resets
-----------------

``core_clk`` (1.35 GHz) and ``hclk`` (200 MHz) are asynchronous. One tree
from the ``core_clk`` port drives all registers and clock gates. The chip's
clock budget should take these insertion delays to the registers, from the
flow's final report on the extracted layout of r19. They count the port's
driving cell of the constraints (BUFx4) and the 5% derate, and leave the
SRAM clock pins out:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, least to greatest
     - mean
     - range
   * - SS
     - 218.2 to 254.6 ps
     - 230.9 ps
     - 36.5 ps
   * - TT
     - 158.7 to 182.8 ps
     - 167.3 ps
     - 24.1 ps
   * - FF
     - 124.0 to 143.5 ps
     - 132.7 ps
     - 19.5 ps

The timing views give the clock tree's own delay, without a driving cell and
without derate, as the least and greatest clock tree path from the
``core_clk`` pin. At the smallest input slew of their tables these are 165.6
and 243.2 ps (SS), 124.4 and 176.5 ps (TT) and 102.5 and 139.3 ps (FF); the
least is an SRAM clock pin. The video port registers lie within 12.3 ps of
the register mean at every corner, so the abutting blocks can budget against
one latency. The SRAM clock pins are clocked ahead of the registers on
purpose, through a clock gate each, aimed at 30 ps at SS on the extracted
layout, and read 11.0 to 38.6 ps ahead at SS and 3.5 to 18.0 ps ahead at FF.
``hclk`` reaches its registers in 49 to 60 ps at SS in the flow's report.
The clock path transition limit is 74 ps; the slowest pin of the trees read
73.0 ps at SS, at the clock input of an SRAM's gate (r19).

Both resets may be asserted at any time and must be held low for at least
20 ns. ``hresetn`` must be released synchronously to ``hclk``.

Test
----

Scan shift runs with ``scan_mode`` and ``scan_en`` at 1 and both clocks at up
to 100 MHz. The 16 chains hold about 1,050 core flops each (chains 0 to 14)
and the 85 fabric-domain flops (chain 15); every stage inverts, since the
scan flops have only an inverted output. ``scan_mode`` at 1 also routes both
reset ports straight to the registers. The scan outputs are held at 0 while
``scan_mode`` is 0.

Timing scan shift
-----------------

The chip times scan shift with the abstract, netlist and parasitics of the
functional mode, the shift timing views and ``lpl_shift.sdc``. ``make
handoff`` writes the shift views and constraints from the final layout as it
writes the functional ones: each corner in a session of its own, the
constraints read over the extracted layout with propagated clocks and without
the port driving cell, the constraints written at SS and the arcs without
derate. The functional views cannot stand in for the shift views, because
they hold ``scan_out`` at 0 and carry no arc on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
   * - ``core_clk``
     - 740.7 ps
     - 10 ns
   * - ``hclk``
     - 5 ns
     - 10 ns

``scan_mode`` is held at 1 by case analysis, which also routes both resets
past their synchronizers. ``scan_en`` is not held. It is timed as an input
of ``core_clk``, so that its change between shift and capture reaches every
scan flop within the budget. Every port but the clocks has 2,500 ps of the
period outside the block and a minimum delay of 0, counted from the mean
clock arrival at the registers of its clock, which the written constraints
name as a reference register.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - ``scan_in[14:0]``, ``scan_en``, ``scan_mode``
     - ``core_clk``
     - input, 0 to 2,500 ps
   * - ``scan_out[14:0]``
     - ``core_clk``
     - output, 0 to 2,500 ps
   * - ``scan_in[15]``
     - ``hclk``
     - input, 0 to 2,500 ps
   * - ``scan_out[15]``
     - ``hclk``
     - output, 0 to 2,500 ps

Setup has over 7 ns of slack on every chain port at every corner. Hold is
tight at the chain inputs: without a port driver the worst hold slack from a
``scan_in`` port is +14.9 ps at SS, +7.0 ps at TT and +1.6 ps at FF (the
hand-off sessions of r19). The chip's own driver and wire add delay to that
path, and the chip level must check hold at the scan inputs with them in
place.
