r11: a balanced core clock tree and transition limits
=====================================================

The layout of r09 and r10 clocked its registers over a wide range. Its own
final report read, at SS and FF::

  core_clk ss: 15734 registers, insertion 184.4 to 407.7, mean 260.7, range 223.3
  core_clk ff: 15734 registers, insertion 108.2 to 237.4, mean 156.1, range 129.1

A walk of that tree (registers grouped by unit, by the clock gates and by the
buffers on their way) showed the cause. The hand-built trunk balanced its
eight register taps to within about 35 ps, but the clock gates hung on taps
of their own, and the tree builder balanced each of those nets alone. Gates
with four registers behind them arrived as early as 200 ps. The allocator's
instantiated gate drove 1,654 registers through three more buffer levels, and
396 of its registers stood behind a second gate that synthesis had inferred
below it, at 403 to 439 ps. Hold repair paid for the spread with 11,193 hold
buffers.

Synthesis now infers no gate for registers whose clock an instantiated gate
in the same module already gates, which took the count of gates from 355 to
281. Three ways of building the tree were then tried on the same placement.

1. Trunk kept, the allocator's gate split into copies of at most 64
   registers each, and each gate moved after the tree was built onto the
   register tree net whose arrival suited its own delay. The gates' own
   trees were three buffers deep behind an ICGx1 (170 ps from gate input to
   register for 32 registers), so most needed an arrival earlier than any
   register tree net could give.
2. Trunk kept, the gates taken as sinks of the register taps with one
   BUFx12f behind each larger gate, and then moved as in the first try. The
   tree builder already balances the registers behind a gate against the
   rest of its net, and the moves fought that. One tap came out at 400 ps
   and the delay cells that the other taps got to meet it made everything
   later.
3. No hand trunk. The tree builder builds ``core_clk`` from the port in one
   piece, balancing the gated branches with the rest, under a skew bound of
   40 ps, and may copy gates (it copied none). The SRAMs' clock pins are
   still taken off before the tree is built and hung on it through their
   own buffers afterwards. The transition limits of the constraints (74 ps
   on clock paths) set the builder's slew aim; it aimed at 57 ps at the
   registers.

The third stands. Figures are the flow's own: at the clock tree stage with
placement parasitics, and on the routed layout with the router's extraction.

.. list-table::
   :header-rows: 1

   * - build
     - stage
     - insertion at SS (ps)
     - range SS / FF (ps)
     - clock buffers
     - hold buffers
     - setup SS / hold FF (ps)
   * - r10 layout
     - routed
     - 184.4 to 407.7, mean 260.7
     - 223.3 / 129.1
     - 1,748
     - 11,193
     - +20.6 / +15.7
   * - try 1
     - clock tree
     - 251.3 to 445.6, mean 332.6
     - 194.4 / not read
     - 1,911
     - 11,410
     - +13.0 / +10.9
   * - try 2
     - clock tree
     - 365.0 to 586.1, mean 412.7
     - 221.1 / 128.3
     - 883
     - 10,832
     - +0.5 / -35.5
   * - try 3
     - clock tree
     - 228.9 to 261.0, mean 239.2
     - 32.1 / 22.1
     - 908
     - 3,022
     - +21.4 / +14.9
   * - try 3
     - routed
     - 219.8 to 250.8, mean 231.1
     - 31.0 / 17.8
     - 915
     - 4,068
     - +27.3 / +12.3

The last row is from the routed layout with the SRAM clock buffers at
BUFx6f, whose outputs then read 74.8 and 74.3 ps at SS, over the 74 ps
limit. They are BUFx12f since; with them the routed layout read a range of
34.8 ps at SS and 19.4 ps at FF, setup +13.7 ps and hold +12.7 ps, and the
slowest clock pin 59.8 ps at SS (a rate limiter register), 39.4 ps at FF.
The port registers lie within 8 ps of the mean at every corner.

A tighter skew bound of 25 ps was tried on the same placement. The tree
builder then used 1,741 clock buffers instead of 908, the mean insertion rose
from 239 to 261 ps, the range fell only from 32.1 to 27.6 ps at SS, and setup
at the clock tree stage fell from +21.4 to +6.3 ps with 3,488 hold buffers.
The bound stays at 40 ps.

The clock slew script now fails where a clock has no clock path limit or a
pin of the tree carries no clock with a limit. Seen failing on two bad
inputs, on the routed layout at SS in functional mode::

  limit of 40 ps:   clock_slew: FAIL func ss: 3921 pins over the limit
  no -clock_path:   clock_slew: FAIL func ss: no clock path transition limit for core_clk, hclk

Not done here: the sign-off command did not run on these builds; the
figures of the layout that was signed off are in the run table.
