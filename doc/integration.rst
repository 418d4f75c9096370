Integration notes
=================

``lpl`` is delivered as a hard macro for the timing controller's strip, with
the scaler abutting its west edge and panel compensation its east edge, in
two speed grades: ``core_clk`` at 1.35 GHz or at 1.5 GHz at SS. Both have the
same ports, outline, pin edges, latency and register map. This note gives
what the chip level needs beyond the ports and registers, which the
Earwig-LPL interface describes. Figures are from the layouts of run r46,
their flow reports and their hand-off sessions, and power and drop from
their sign-off runs r48 to r53, where a paragraph does not name another run. The changed designs' clock and rail loop figures are those
of their bases to within 0.1 ps, and their hold in the timing views is given
apart.

Views
-----

``make handoff`` writes a grade's views into its ``handoff/`` folder
(``build/lpl/`` for 1.35 GHz, ``build/lpl_1500/`` for 1.5 GHz) from the final
database of the ECO stage, and ``scripts/check_handoff.py`` checks them (the
abstract against the die and the ports, each Liberty view read back, each
mode's constraints against their source). The files of the 1.35 GHz grade are
named ``lpl*`` as below, those of the 1.5 GHz grade ``lpl_1500*`` in their
place (``lpl_1500.gds``, ``lpl_1500_ss.lib`` and so on). The macro is
``lpl`` in both.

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

Release 1.3 delivers each grade in two forms from one set of base layers:
the base, whose views are as above, and the changed design, which adds CTRL
bit 2 (FAST_FALL) in metal alone. ``make ECO=1 handoff`` writes the changed
design's views into ``build/lpl_eco/handoff/`` and
``build/lpl_1500_eco/handoff/`` under the same file names. A chip that takes
the changed design takes all of its views: the GDS differs from the base on
M1 to M6 and their vias in both grades, the netlist in the connections of 21
spare cells, and the timing views and parasitics are written again from the
changed layout. The outline, the pins, the abstract and the base layers are
those of the base. The register map gains FAST_FALL (Earwig-LPL
interface, Register map); nothing else at the ports changes.

The timing views are written without the port's driving cell, which would
otherwise be counted into every arc, and their delay arcs carry no derate:
the chip level applies its own 5% on-chip variation, and 10% on anything
that depends on the SRAMs, whose views are typical only. Time the macro with
propagated clocks. The models leave out the exceptions that end inside the
block (the crossing bounds and the reset paths), so they are slightly
pessimistic there.

Placement and pins
------------------

The die is 223.02 x 111.51 um in both grades. The video input pins are on
the west edge and the video output pins on the east edge at the same heights,
bit for bit, so the pixel bus passes straight through the strip. No pin is on
the north edge. The south pins follow the placement of the logic that they
serve, so most of their positions differ between the grades. Positions are in
um from the die's south-west corner, as the final layouts of r46 place them.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - 1.35 GHz
     - 1.5 GHz
   * - ``vi_data``, ``vi_valid``, ``vi_sof``, ``vi_eol``, ``vi_eof``
     - west
     - y 5.1 to 62.2
     - y 5.1 to 62.2
   * - ``vo_data``, ``vo_valid``, ``vo_sof``, ``vo_eol``, ``vo_eof``
     - east
     - y 5.1 to 62.2, each at the height of its ``vi_*`` bit
     - the same
   * - ``core_clk``
     - south
     - x 126.5
     - x 126.5
   * - ``hclk``, ``hresetn``, ``core_rst_n``
     - south
     - x 111.7 to 122.2
     - x 105.8 to 114.5
   * - AHB-Lite (``haddr``, ``hwdata``, ``hrdata``, ``hsel``, ``htrans``,
       ``hwrite``, ``hsize``, ``hready``, ``hreadyout``, ``hresp``)
     - south
     - x 111.8 to 137.1
     - x 105.9 to 138.9
   * - ``scan_mode``, ``scan_en``
     - south
     - x 113.2, x 111.2
     - x 107.6, x 108.6
   * - ``scan_out``
     - south
     - x 167.7 to 169.2
     - x 167.1 to 168.8
   * - ``scan_in``
     - south
     - x 0.7 to 1.8 (chains 0 to 5 and 10 to 15) and x 221.5 to 221.8
       (chains 6 to 9)
     - the same

Timing
------

The pixel latency from the input port register to the output port register
is 7 core cycles in both grades, at every value of GAMMA_ENTRIES from 8 to 40,
at 4.0 pixels per cycle (the testbench's workload run at each grade's clock,
r48 to r53 and ``make bench-params``). The video ports are registered at the
boundary: the block takes 300 ps of input delay and 335 ps of output delay
against ``core_clk`` at SS in both grades.

The rail loop, the one-cycle update of the headroom counters from the rail
grants, has this setup slack on the final layout at SS with extracted
parasitics (the flow's final report of r46):

.. list-table::
   :header-rows: 1

   * - grade
     - into the counters
     - out of the counters
   * - 1.35 GHz
     - +75.6 ps
     - +324.7 ps
   * - 1.5 GHz
     - +67.1 ps
     - +233.4 ps

The timing views leave out the port driving cell of the constraints
(BUFx4), which the chip's own driver replaces. Without it, hold from the
video inputs to the input registers reads +26.7, +13.8 and +4.5 ps at SS, TT
and FF in the 1.35 GHz base's views, and +2.8, -0.2 and -2.0 ps in the
1.5 GHz base's views (the hand-off sessions of r46). The changed designs'
views read +3.8 ps (1.35 GHz) and -2.4 ps (1.5 GHz) at FF. With the BUFx4
driver that the specification gives every input, hold is met in both grades
and both forms on the final layout, with at least +3.8 ps at FF in the
sign-off runs r48 to r51 (+5.0 ps in the flow's final report of r46). Without a driver the 1.5 GHz grade's video inputs fail
hold at TT and FF, so the chip level must keep at least the delay of that
driver in front of the video inputs.

Power
-----

VDD and VSS are the M9 straps, 1.6 um wide every 10.8 um, running north to
south. The chip's grid should join every strap. With the testbench's
workload (about 3 us of active video in a 512 x 32 frame, at each grade's
clock) the sign-off runs r48 (1.35 GHz) and r49 (1.5 GHz) counted at SS
(0.63 V, 100 C):

.. list-table::
   :header-rows: 1

   * - part
     - 1.35 GHz, mW
     - 1.5 GHz, mW
   * - SRAM macros
     - 37.1
     - 41.2
   * - sequential cells
     - 7.4
     - 8.2
   * - combinational cells
     - 6.3
     - 7.7
   * - clock network
     - 3.9
     - 4.6
   * - total
     - 54.7
     - 61.7
   * - static drop inside the block
     - 10.7 mV (1.69% of 0.63 V)
     - 11.8 mV (1.88% of 0.63 V)

The chip's own grid has what is left of the 3% budget above the block at
that activity. The SRAM figure is each SRAM's typical Liberty power plus the
stated power per instance, 3 mW (zone bank) and 5 mW (gain bank) at
1.35 GHz, scaled with the clock to 3.34 and 5.56 mW at 1.5 GHz, which alone
give 34.0 and 37.8 mW of it; the figure, the total and the drop are therefore
pessimistic estimates. Each SRAM is clocked through a gate on its chip
enable, so its Liberty clock energy is drawn only in the cycles that access
it. Continuous 8K video draws more than the test frame, and the chip level
should plan its share with that in mind.

Clocks and resets
-----------------

``core_clk`` (1.35 or 1.5 GHz) and ``hclk`` (200 MHz) are asynchronous. One
tree from the ``core_clk`` port drives all registers and clock gates. The
chip's clock budget should take these insertion delays to the registers,
from the flow's final report of r46 on the extracted layout. They count the
port's driving cell of the constraints (BUFx4) and the 5% derate, and leave
the SRAM clock pins out:

.. list-table::
   :header-rows: 1

   * - grade, corner
     - insertion, least to greatest
     - mean
     - range
   * - 1.35 GHz, SS
     - 224.5 to 252.9 ps
     - 234.8 ps
     - 28.4 ps
   * - 1.35 GHz, TT
     - 161.8 to 184.6 ps
     - 170.6 ps
     - 22.8 ps
   * - 1.35 GHz, FF
     - 128.1 to 147.1 ps
     - 135.7 ps
     - 19.0 ps
   * - 1.5 GHz, SS
     - 221.2 to 248.9 ps
     - 230.9 ps
     - 27.7 ps
   * - 1.5 GHz, TT
     - 160.2 to 181.1 ps
     - 168.5 ps
     - 21.0 ps
   * - 1.5 GHz, FF
     - 126.4 to 144.5 ps
     - 134.1 ps
     - 18.0 ps

The timing views give the clock tree's own delay, without a driving cell and
without derate, as the least and greatest clock tree path from the
``core_clk`` pin. For a rising edge at the smallest input slew of their
tables these are 160.4 and 236.5 ps (SS), 121.5 and 175.3 ps (TT) and 100.2
and 140.9 ps (FF) in the 1.35 GHz grade, and 160.7 and 241.8 ps (SS), 121.0
and 177.7 ps (TT) and 99.0 and 144.8 ps (FF) in the 1.5 GHz grade, in the
views of r46. The least is an SRAM clock pin. The video port registers lie
within 18.0 ps of the register mean at every corner in the 1.35 GHz grade
and within 7.7 ps in the 1.5 GHz grade, so the abutting blocks can budget
against one latency.

The SRAM clock pins are clocked through a clock gate each, driven by a tap
buffer beside a tree driver, and aimed at 30 ps ahead of the register mean
at SS. They read -47.5 to +3.6 ps at SS and -24.0 to +7.4 ps at FF in the
1.35 GHz base and -50.0 to +15.4 ps at SS and -25.9 to +14.2 ps at FF in the
1.5 GHz base (negative is ahead). ``hclk`` reaches its registers in 49 to
61 ps at SS in the 1.35 GHz grade and 51 to 62 ps in the 1.5 GHz grade, in
the flow's final report of r46. The clock path transition limit is a tenth of
the grade's period, 74.07 and 66.67 ps, and the slowest pin of the trees reads
59.7 ps and 56.7 ps at SS (r46).

Both resets may be asserted at any time and must be held low for at least
20 ns. ``hresetn`` must be released synchronously to ``hclk``.

Test
----

Scan shift runs with ``scan_mode`` and ``scan_en`` at 1 and both clocks at up
to 100 MHz. The 16 chains hold 1,058 or 1,059 core flops each (chains 0 to
14) and the 85 fabric-domain flops (chain 15); every stage inverts, since the
scan flops have only an inverted output. ``scan_mode`` at 1 also routes both
reset ports straight to the registers. The scan outputs are held at 0 while
``scan_mode`` is 0.

Timing scan shift
-----------------

The chip times scan shift with the abstract, netlist and parasitics of the
functional mode, the shift timing views and ``lpl_shift.sdc`` (or
``lpl_1500_shift.sdc``). ``make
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
     - 740.7 ps (1.35 GHz), 666.67 ps (1.5 GHz)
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

Setup has over 6.9 ns of slack on every chain port at every corner in both
grades. Hold is tight at the chain inputs. Without a port driver the worst
hold slack from a ``scan_in`` port is +21.8 ps at SS, +14.0 ps at TT and
+4.8 ps at FF in the 1.35 GHz base, and +12.0, +7.7 and +3.5 ps in the
1.5 GHz base, and the changed designs' views read +4.1 ps and +3.5 ps at FF
(the hand-off sessions of r46). The chip's own driver and wire add delay to
that path, and the chip level must check hold at the scan inputs with them in
place.

Derivative in a 3:1 outline
---------------------------

``lpl_3to1`` is the level for a strip 91 um tall. It has the ports, pin edges,
port budgets, registers and modes of the 1.35 GHz grade, with the changed
design's function (CTRL bit 2, FAST_FALL), and runs ``core_clk`` at 1.35 GHz
at SS. ``make LEVEL=lpl_3to1 handoff`` writes its views into
``build/lpl_3to1/handoff/``, the same set as above named ``lpl_3to1`` in place
of ``lpl`` (``lpl_3to1.gds``, ``lpl_3to1.lef``, ``lpl_3to1_ss.lib`` and so on).
The macro in every view is ``lpl``. Figures below are from its layout of run
r46, the flow's final report and the hand-off sessions of that layout, but for
power and drop, which are from its sign-off run r52.

The die is 272.97 x 90.99 um. Positions are in um from the die's south-west
corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position
   * - ``vi_data``, ``vi_valid``, ``vi_sof``, ``vi_eol``, ``vi_eof``
     - west
     - y 5.1 to 41.7
   * - ``vo_data``, ``vo_valid``, ``vo_sof``, ``vo_eol``, ``vo_eof``
     - east
     - y 5.1 to 41.7, each at the height of its ``vi_*`` bit
   * - ``core_clk``
     - south
     - x 128.1
   * - ``hclk``, ``hresetn``, ``core_rst_n``
     - south
     - x 140.4 to 151.5
   * - AHB-Lite
     - south
     - x 134.1 to 188.2
   * - ``scan_mode``, ``scan_en``
     - south
     - x 184.7, x 23.7
   * - ``scan_out``
     - south
     - x 189.9 to 191.5
   * - ``scan_in``
     - south
     - x 0.7 to 1.2 (chains 0 and 10 to 14) and x 271.4 to 272.2 (chains 1
       to 9 and 15)

The pixel latency is 7 core cycles at 4.0 pixels per cycle, at GAMMA_ENTRIES
8, 32 and 40 (``make LEVEL=lpl_3to1 bench-params``). The video input wires
run from the west pins to the input port registers beside the estimator, near
the middle of the die, and meet the 300 ps input budget on the final layout.
The rail loop has +91.9 ps of setup slack into the headroom counters and
+341.4 ps out of them on the final layout at SS.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - SRAM macros
     - 37.1
   * - sequential cells
     - 7.4
   * - combinational cells
     - 6.4
   * - clock network
     - 3.4
   * - total
     - 54.4
   * - static drop inside the block
     - 10.7 mV (1.70% of 0.63 V)

Power and drop were counted at SS in the sign-off run r52 over the same test
frame as the 1.35 GHz grade's and carry the same SRAM estimate. The register
insertion delay at SS runs from
205.4 to 238.4 ps (range 33.0 ps), and the input and output port registers lie
within 15.8 ps of the mean. The clock of zone bank 0 lands 32.7 ps after the
register mean, the other SRAM clocks from 69.8 ps to 0.8 ps before it. The
derivative's timing views, written without the port driver, read hold from
the video inputs of +38.5, +21.2 and +11.5 ps at SS, TT and FF, since the
input wires are long, and hold from the scan inputs in shift of +12.0, +5.2
and -0.7 ps (the hand-off sessions of r46). The scan inputs fail hold at FF
without a driver, so the chip level must check hold at the scan inputs with
its own drivers in place, as for the released grades.

Derivative with parity-protected memories
-----------------------------------------

``lpl_par`` has the ports, pin edges, port budgets and modes of the 1.35 GHz
grade, the changed design's function (CTRL bit 2, FAST_FALL), and parity on
its zone and gain banks. ``make LEVEL=lpl_par handoff`` writes its views into
``build/lpl_par/handoff/``, named ``lpl_par`` in place of ``lpl``. The macro
in every view is ``lpl``.

The die is 223.02 x 111.51 um, as for ``lpl``, and the video pins stand at
the same heights. The south pins follow the derivative's own placement.
Positions are in um from the die's south-west corner (run r46's layout).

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
     - x 126.3 to 126.5
   * - AHB-Lite
     - south
     - x 126.6 to 155.8
   * - ``scan_mode``, ``scan_en``
     - south
     - x 140.6, x 195.8
   * - ``scan_out``
     - south
     - x 179.8 to 182.3
   * - ``scan_in``
     - south
     - x 0.7 to 1.8 (chains 0 to 5 and 10 to 15) and x 221.5 to 221.8
       (chains 6 to 9)

The pixel latency is 7 core cycles at 4.0 pixels per cycle at GAMMA_ENTRIES
8, 32 and 40 (``make LEVEL=lpl_par bench-params``). The rail loop has +59.0 ps
of setup slack into the headroom counters and +335.9 ps out of them on the
final layout at SS. The flow's final report of r46 gives +22.6 ps of setup
slack at SS and +5.0 ps of hold slack at FF in both modes. The timing views,
written without the port driver, read hold from the video inputs of +29.6,
+15.0 and +4.2 ps at SS, TT and FF and from the scan inputs in shift of
+26.4, +16.7 and +6.3 ps (the hand-off sessions of r46).

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - SRAM macros
     - 38.7
   * - sequential cells
     - 7.5
   * - combinational cells
     - 6.3
   * - clock network
     - 3.8
   * - total
     - 56.3
   * - static drop inside the block
     - 11.2 mV (1.77% of 0.63 V)

Power and drop were counted at SS in the sign-off run r53 over the same test frame
as the 1.35 GHz grade's and carry the same SRAM estimate, with the 256x34 at
3.2 mW. The register insertion delay at SS runs from 213.1 to 241.4 ps (range
28.3 ps), the port registers lie within 12.4 ps of the mean, and every SRAM
clock pin lands from 43.0 to 22.8 ps ahead of the register mean at SS (r46).

Parity status
~~~~~~~~~~~~~

The block needs no software action to keep a soft error off the panel: a
failing read is replaced as the specification's outcome table gives, and the
banks are rewritten within a frame. Software learns of errors from STATUS and
PARITY_LOG over AHB-Lite, since the block has no interrupt output. A driver
that polls STATUS once a frame should:

1. read STATUS, and if ZONE_PARITY or GAIN_PARITY is 1, read PARITY_LOG;
2. record CLASS, BANK, WORD, SLOT and COUNT (a COUNT of 255 means 255 or
   more failing reads since the first);
3. write STATUS with bits 4 and 5 set to the bits it read, to clear them and
   re-arm the log.

An error that arrives between the read of PARITY_LOG and the clearing write is
counted in COUNT if it came before the write, or logged as the next first
error if it came in or after the write's core cycle. A gain slot that keeps
failing in the upsampler between two sweeps is counted on every line that
reads it, so COUNT can reach 255 within a frame from one bad word. A zone
word that fails again in the next frame, or a slot that fails again after the
sweep has rewritten it, points to a fault that rewriting does not clear.

PARITY_TEST checks the detection path in system. With bit 0 set for one frame
and then cleared, every zone word written in that frame carries inverted
parity, so the accumulator and the blank's reads set ZONE_PARITY, the frame's
global scale is that of a full-white panel, and the next frame writes good
words again. With bit 1 set over one blank, every gain word written in it
fails in the upsampler during the next frame, which shows the fallback gain
everywhere until the following sweep rewrites the words. PARITY_TEST is
cleared by a core reset and must be written 0 again after a test.
