Integration notes
=================

``lpl`` is delivered as a hard macro for the timing controller's strip, with
the scaler abutting its west edge and panel compensation its east edge. This
note gives what the chip level needs beyond the ports and registers, which
the Earwig-LPL interface describes.

Views
-----

``make handoff`` writes the views into ``build/lpl/handoff/`` from the routed
database.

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
the pixel bus passes straight through the strip. The AHB-Lite, clock, reset
and scan pins are on the south edge, the clocks and resets within 30 um of
its centre. No pin is on the north edge.

Power
-----

VDD and VSS are the M9 straps, 1.6 um wide every 10.8 um, running north to
south. The chip's grid should join every strap. With the workload of the
testbench the static drop inside the block was 2.88% of the supply (run r08),
so the chip's own grid has 0.12% of the 3% budget left above the block at
that activity. That workload spends most of its cycles in vertical blank;
continuous 8K video draws more, and the chip level should plan its share with
that margin in mind.

Clocks and resets
-----------------

``core_clk`` (1.35 GHz) and ``hclk`` (200 MHz) are asynchronous. The core
clock's insertion delay is about 261 ps at SS and 157 ps at FF to the
registers' mean (run r08); the video port registers lie within 30 ps of that mean, so
the abutting blocks can budget against one latency. Both resets may be
asserted at any time and must be held low for at least 20 ns. ``hresetn``
must be released synchronously to ``hclk``.

Test
----

Scan shift runs with ``scan_mode`` and ``scan_en`` at 1 and both clocks at up
to 100 MHz. The 16 chains hold about 1,050 core flops each (chains 0 to 14)
and the 85 fabric-domain flops (chain 15); every stage inverts, since the
scan flops have only an inverted output. ``scan_mode`` at 1 also routes both
reset ports straight to the registers. The scan outputs are held at 0 while
``scan_mode`` is 0.
