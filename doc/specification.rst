Earwig-LPL specification
========================

The local peak-luminance limiter (``lpl``) sits in the timing controller of an
8K OLED panel, between the scaler and panel compensation. It receives four
pixels per core cycle, estimates the panel current drawn in each zone of a
64 x 32 grid, and in the following vertical blank turns those loads into one
gain per zone under a global current limit and eight rail limits. Every output
pixel is multiplied by a gain interpolated bilinearly from the zone gains.

The block is one flat hard macro in ASAP7, built in two speed grades from the
same RTL: 1.35 GHz and 1.5 GHz at the slow corner (SS, 0.63 V, 100 C), with
hold also checked at the fast corner. Two derivatives of the 1.35 GHz grade
are laid out from the same scripts, one in a 3:1 outline and one with parity
on its memories. Ports,
registers and the outcome of every access are given in the interface
description (Earwig-LPL interface). This document gives the function, the
number formats, the pipeline, the vertical blank sequence, the memories, the
clocks, resets and modes, and the floorplan.

The reference model (``tb/lpl_model.sv``) implements the rules below and
nothing else. Where this document and the model disagree, this document is
right and the model is corrected.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - storage
     - clock
   * - ``lpl_ahb``
     - AHB-Lite slave, request and response handshake to the core
     - request holding register
     - ``hclk``
   * - ``lpl_regs``
     - pending and active settings, commit at frame start, status
     - flops
     - ``core_clk``
   * - ``lpl_estimator``
     - 12 lanes (4 pixels x 3 colors), gamma lookup, pixel and group current
     - pending and active gamma tables in flops
     - ``core_clk``
   * - ``lpl_zone_acc``
     - line-segment sums and peaks, read-modify-write of zone statistics
     - 8 zone banks
     - ``core_clk``
   * - ``lpl_alloc``
     - vertical blank sequence: request and class, global scale, class passes
       with the rail loop, granted ratio, ratio-to-gain table
     - rail headroom counters
     - ``core_clk``
   * - ``lpl_rate``
     - gain sweep, rate limit, gain word merge and write, read port for the
       upsampler
     - 2 gain banks
     - ``core_clk``
   * - ``lpl_upsample``
     - position counters, vertical then horizontal interpolation of the zone
       gains
     - column gain registers
     - ``core_clk``
   * - ``lpl_gain``
     - 12 multiplies of code by gain, round half up, clamp, output register
     - pipeline
     - ``core_clk``

Pixels take two paths from the input port register. The output path
(upsampler, gain stage, output port register) has a fixed latency of 7 cycles.
The statistics path (estimator, zone accumulator) ends in the zone banks and
only has to keep up with four pixels per cycle.

SRAMs, clock gates and synchronizers are instantiated only through wrappers
(``lpl_sram_256x32``, ``lpl_sram_256x64``, ``lpl_clock_gate``, ``lpl_sync``,
``lpl_reset_sync``). Every flop outside the reset synchronizers has a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset.

Video format
------------

A group is four horizontally adjacent pixels, presented in one cycle with
``vi_valid`` high. Pixel ``p`` (0 leftmost) occupies ``vi_data[30p+29:30p]``,
with red in bits 29:20, green in 19:10 and blue in 9:0 of the pixel.
``vi_sof`` marks the first group of a frame, ``vi_eol`` the last group of each
line and ``vi_eof`` the last group of the frame, which also carries
``vi_eol``. Markers are read only with ``vi_valid``. Cycles with ``vi_valid``
low may occur anywhere.

The block relies on the following properties of its source:

- Every line of a frame has the same length, a multiple of 4 pixels and at
  least 128 pixels.
- The next start-of-frame group comes at ``t_s >= t_e + 32``, where ``t_e``
  and ``t_s`` are the cycles in which the end-of-frame group and that group
  are in the input port register.
- The vertical blank, from the end-of-frame group to the next start of frame,
  is at least ``T_END`` cycles (see `Vertical blank sequence`_) for the gains
  of every zone to be renewed. A shorter blank is legal and is handled as an
  overrun.

Lines and frames have no greatest length. The accumulator and the upsampler
hold every position beyond the grid at zone column 63 and row 31.

The output repeats the input's valid and markers 7 cycles later, with every
code multiplied by its gain. In a cycle with ``vo_valid`` low, ``vo_sof``,
``vo_eol``, ``vo_eof`` and ``vo_data`` are 0.

After a core reset, groups are ignored (not output and not counted) until the
first start-of-frame group that arrives once the gain sweep has finished
(``STATUS.READY`` is 1). From that group on every valid group is accepted.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - pixel code
     - 10 bits unsigned per color
   * - gamma entry
     - knot code 10 bits, linear base 12 bits, slope u4.6 (10 bits)
   * - subpixel linear current
     - 12 bits, saturating at 4095
   * - pixel current
     - 14 bits, sum of three subpixels
   * - group current
     - 16 bits, sum of four pixels
   * - segment sum
     - 24 bits, saturating
   * - zone statistic word
     - load 22 bits (saturating) in bits 21:0, peak code 10 bits in 31:22
   * - boost, granted ratio, target gain, gain, fallback gain, STEP
     - unsigned 1.11, 12 bits
   * - request, scaled request, grant
     - 24 bits, load units
   * - rail limit, headroom, global limit
     - 32 bits, load units
   * - global sum
     - 35 bits
   * - global scale
     - unsigned 1.16, 17 bits, at most 1.0
   * - interpolation weight, HSTEP, VSTEP
     - unsigned 0.12, 12 bits

In the formulas below ``>>`` is a shift toward minus infinity, ``div`` is
integer division of non-negative numbers, and ``min`` and ``max`` have their
usual meaning.

Current estimate
----------------

Each color has its own table of ``GAMMA_ENTRIES`` entries. For a code ``c`` of
that color the segment ``e`` is the highest entry index whose knot is at or
below ``c``. Entry 0 always qualifies and its knot is read as 0, wherever it
is used. Knots need not ascend. The linear current is::

    lin = min(4095, base[e] + (((c - knot[e]) * slope[e]) >> 6))

The pixel current is the sum of the red, green and blue linear currents, and
the group current the sum of its four pixel currents. The group peak is the
largest of the twelve codes of the group.

Zone statistics
---------------

``ZONE_W`` (pixels, a multiple of 8 and at least 16) and ``ZONE_H`` (lines,
at least 2) set the zone size. Lines are counted from 0 at the start of
frame, and pixels from 0 at the start of each line. A group whose first pixel
is ``x`` on line ``y`` lies in zone column ``min(63, x div ZONE_W)`` and zone
row ``min(31, y div ZONE_H)``. All four pixels of a group lie in one zone
because ``ZONE_W`` is a multiple of 8.

A line segment is the run of groups of one line in one zone. Its sum is the
sum of the group currents, saturating at 2^24 - 1, and its peak the largest
group peak. At the end of a segment (the group before the zone column
changes, or the end of line) the zone word is updated::

    first = (y == row * ZONE_H)            # first line of the zone row
    load  = min(2^22 - 1, (first ? 0 : load) + (segment_sum >> LOAD_SHIFT))
    peak  = max(first ? 0 : peak, segment_peak)

For rows 0 to 30 ``first`` holds on the first line of the row. Row 31 takes
every line from ``31 * ZONE_H`` on, so only line ``31 * ZONE_H`` is first.

The accumulator records for the frame the highest zone column reached on any
line (``LAST_COL``) and the row of the last line (``LAST_ROW``). A group with
``x >= 64 * ZONE_W`` sets the sticky ``STATUS.LONG_LINE``, and a line with
``y >= 32 * ZONE_H`` sets ``STATUS.EXTRA_LINES``.

Choice of LOAD_SHIFT
~~~~~~~~~~~~~~~~~~~~

A full-white zone draws at most ``ZONE_W * ZONE_H * 3 * 4095`` before the
shift. With the panel's 120 x 135 zones that is 199.0 million, which needs 28
bits. LOAD_SHIFT must satisfy::

    ZONE_W * 3 * 4095 * ZONE_H >> LOAD_SHIFT  <  2^22

so the smallest usable value is ``ceil(log2(ZONE_W * ZONE_H * 12285 / 2^22))``,
which is 6 for 120 x 135 zones (3.11 million, 74% of the 22-bit range). A
smaller value saturates bright zones and understates their load. A larger
one loses resolution in dark zones, where the request is then truncated to 0.

Vertical blank sequence
-----------------------

The sequence starts on every accepted end-of-frame group and processes the
statistics of the frame that just ended with the settings that were active
in it. It is one fixed schedule, counted from cycle ``t_e``, the cycle in
which the end-of-frame group is in the input port register.

.. list-table::
   :header-rows: 1

   * - step
     - cycles (from ``t_e``)
   * - flush of the statistics path into the zone banks
     - up to ``T_P0``
   * - pass 0: request of every zone, global sum, gain sweep
     - ``T_P0`` to about ``T_P0 + 2,048``
   * - global scale and fallback gain valid
     - ``T_SCALE``
   * - passes 1 to 8, class 0 first, raster order
     - zone writes from ``T_PASS`` to ``T_PASS + 8 * 2,048``
   * - sequence ends
     - ``T_END``

The constants are properties of the implementation and are given in
`Schedule constants`_. A line has at least 1,920 cycles at 7,680 pixels with
no horizontal blank, so a 10-line vertical blank is at least 19,200 cycles.

Per-zone request and class
~~~~~~~~~~~~~~~~~~~~~~~~~~

Zone ``z = r * 64 + c`` is read from its zone word in every pass. A zone with
``c > LAST_COL`` or ``r > LAST_ROW`` is taken as load 0 and peak 0, so zones
that the frame did not cover carry no old or power-up data into the
sequence. Then::

    avg   = min(1023, load >> AVG_SHIFT)
    index = avg == 0 ? (peak == 0 ? 0 : 31) : min(31, (4 * peak) div avg)
    boost = CURVE[index].BOOST
    class = CURVE[index].CLASS
    req   = (load * boost) >> 11

Pass 0 and the global scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 0 adds the requests of all 2,048 zones into a 35-bit sum. Then::

    scale = sum <= GLOBAL_LIMIT ? 65536 : (GLOBAL_LIMIT * 65536) div sum

The fallback gain of the blank is ``R2G(scale >> 5)``.

Class passes and the rail loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before pass 1 each rail headroom ``H[i]`` is loaded with ``RAIL_LIMIT[i]``.
Pass ``k`` (1 to 8) visits all zones in raster order and grants every zone of
class ``k - 1``::

    sreq  = (req * scale) >> 16
    rail  = RAIL_MAP[c]
    grant = min(sreq, H[rail])
    H[rail] = H[rail] - grant

The select, compare, subtract and write-back of ``H`` complete in one cycle,
so that the next zone, which may be on the same rail, sees the headroom left
by this one. The granted current ratio is::

    ratio = load == 0     ? scale >> 5
          : grant == sreq ? min(4095, (boost * scale) >> 16)
          :                 min(4095, (grant * 2048) div load)

A zone with no load takes the global scale, so that a boost does not spread
into its neighbours through the interpolation. A zone whose rail did not cut
its request takes its boost times the scale directly. Dividing the grant by
the load would round a small request to 0 in load units and turn a dim zone
black. Only rail-limited zones use the divider.

Ratio to gain
~~~~~~~~~~~~~

The allocator budgets current, while the gain stage scales codes, so the
granted ratio passes through a programmed table, the inverse of the panel
transfer, of 33 knots at ratios ``0, 128, ... 4096``::

    R2G(v) = T[i] + (((T[i + 1] - T[i]) * f + 64) >> 7),   i = v >> 7, f = v & 127

with ``T[i] = R2G_TABLE[i]``. The result is the zone's target gain.

Rate limit
~~~~~~~~~~

The rate limiter moves the stored gain ``g`` of the zone toward the target::

    g = g + max(-STEP, min(STEP, target - g))

and stores it as written (with the current mark).

In the changed design of release 1.3, CTRL bit 2 (FAST_FALL) is a setting that
commits with the others. With the active FAST_FALL at 1, a gain above its
target falls to the target at once, and a rise is still limited to STEP::

    g = target                                   if FAST_FALL and target < g
    g = g + max(-STEP, min(STEP, target - g))    otherwise

The limiter registers its bounds ``g + STEP`` and ``g - STEP`` one cycle ahead
of the compare. FAST_FALL sets the sign bit of the registered lower bound, so
the compare never selects it. The pixel latency, the blank schedule and the
rail loop keep their cycles.

Gain slots, sweep and fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 16-bit gain slot holds the gain in bits 11:0 and the written mark in bit
12; bits 15:13 are 0. A slot is written when its mark equals the block's
current mark. The upsampler uses the gain of a written slot and the fallback
gain for any other slot. A core reset sets the current mark to 1 and the
fallback gain to unity (0x800), and the reset sweep writes every slot with
gain 0x800 and mark 0.

The current mark and the fallback gain change only at ``T_SCALE`` of a blank
that finishes pass 0. There the mark is inverted and the fallback gain becomes
the blank's fallback. During pass 0, while the banks are not otherwise used,
the gain sweep reads every gain word and writes each slot back with the gain
that it displayed in the last frame and the current mark, so the sweep
changes no displayed gain. At ``T_SCALE`` every slot becomes unwritten. The
rate limiter starts each zone from the gain that was on the panel, and a zone
that the class passes do not write shows the new fallback gain.

A blank that does not finish pass 0 therefore changes no displayed gain.
Every zone shows in the next frame the gain that it showed in the frame
before, and the next blank that finishes pass 0 steps from that gain.

Overrun
~~~~~~~

A start-of-frame group that arrives before ``T_END`` stops the sequence and
sets the sticky ``STATUS.OVERRUN``. No zone bank read and no gain bank write
of the sequence happens in or after the cycle ``t_s`` in which that group is
in the input port register. The gains already written stay, and a gain word
whose write falls at or after ``t_s`` keeps its old contents. Pass 0 counts
as finished when ``t_s > t_e + T_SCALE``. After that, the zones of a word
that its class pass did not reach keep their swept value, unwritten, and show
the new fallback gain. A blank cut earlier changes no displayed gain (see
`Gain slots, sweep and fallback`_), and a run of such blanks keeps every gain
of the last blank that finished pass 0, so the source must give full blanks
for the gains to follow the picture.

Schedule constants
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event (cycle from ``t_e``)
     - constant
   * - sweep write of gain word ``a`` (both banks, 0 to 255)
     - ``T_SWEEP + 2 * a``
   * - global scale and fallback gain valid
     - ``T_SCALE``
   * - write of gain word ``j = z >> 2`` in pass ``k``
     - ``T_PASS + (k - 1) * 2048 + 4 * j``
   * - end of sequence
     - ``T_END``

The values of the implementation are measured by the testbench and kept in
the model; they are listed in the interface description. With
``T_END = 18,506`` the sequence fits a 10-line blank of 19,200 cycles with 694
cycles to spare, 3.6% of the blank. ``T_SCALE`` is the sum of ``T_P0``, the
2,048 zone reads of pass 0 (one a cycle), 9 cycles for the last request to
reach the global sum, 17 for the scale divide and 4 for the ratio-to-gain
table that gives the fallback gain: 32 + 2,048 + 9 + 17 + 4 = 2,110. The class
passes write a gain word every 4 cycles with no gap between passes, so the
last word of pass 8 is written at ``T_PASS + 7 * 2,048 + 4 * 511`` = 18,505,
and ``T_END`` is the cycle after it.

Width of the rail loop
~~~~~~~~~~~~~~~~~~~~~~

A full-white 120 x 135 zone holds 3.11 million load units at LOAD_SHIFT 6.
A rail of eight zone columns carries 256 zones, 796 million units, and the
whole panel 6.37 billion. The rail limits and headroom counters are 32 bits
(4.29 billion), so one rail never saturates, while 24 bits (16.8 million)
would hold about five zones. The global sum is 35 bits, since 2,048 requests
of at most 23 bits each stay below 2^34.

Interpolation spill
~~~~~~~~~~~~~~~~~~~

Bilinear interpolation gives each pixel a gain between the smallest and the
largest of the four surrounding zone gains. A zone therefore draws at most
its load times the largest granted ratio among itself and its eight
neighbours, mapped through the panel transfer. The excess over the grant is
at most ``max_neighbour_ratio / own_ratio - 1`` of the grant. With boosts of
at most 2.0 and a rail that cuts one zone to 0.5 beside neighbours at 1.0,
that is up to 100% of that zone's grant, but only on the pixels nearer the
neighbour's centre. Because zero-load zones take the global scale, the bound
is set by lit neighbours. GLOBAL_LIMIT and RAIL_LIMIT should be programmed
with that margin on the panel's true limits; STEP limits how fast a
neighbour's gain can change.

Pixel output path
-----------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - input port register, in the west half of the core
   * - 1
     - position counters, zone column and horizontal phase
   * - 2
     - transit toward the east, horizontal weights
   * - 3
     - horizontal interpolation, partial products in carry-save form
   * - 4
     - carry-propagate add, round half up to 1.11
   * - 5
     - code times gain (12 lanes), carry-save form with the rounding constant
   * - 6
     - carry-propagate add and clamp
   * - 7
     - output port register at the east edge

The latency from the input port register to the output port register is 7
cycles whatever the valid pattern. Markers and valid travel with the data.

Gain of a pixel
~~~~~~~~~~~~~~~

Zone gains ``G[r][c]`` are the slot gains after the fallback rule. For line
``y``, with ``hh = ZONE_H div 2``::

    y <  hh:  rt = 0, rb = 0, wv = 0
    y >= hh:  rt = min(31, (y - hh) div ZONE_H)
              dv = (y - hh) - rt * ZONE_H
              rb = min(rt + 1, 31)
              wv = min(4095, dv * VSTEP)

and the vertically interpolated column gain is
``V[c] = interp(G[rt][c], G[rb][c], wv)``. For pixel ``x``, with
``hw = ZONE_W div 2``::

    x <  hw:  cl = 0, cr = 0, wh = 0
    x >= hw:  cl = min(63, (x - hw) div ZONE_W)
              dh = (x - hw) - cl * ZONE_W
              cr = min(cl + 1, 63)
              wh = min(4095, dh * HSTEP)

and the pixel's gain is ``interp(V[cl], V[cr], wh)``, where::

    interp(a, b, w) = a + (((b - a) * w + 2048) >> 12)

rounds half up and stays between ``a`` and ``b``. Software sets
``HSTEP = 4096 div ZONE_W`` and ``VSTEP = 4096 div ZONE_H``. Because ``hw``
is a multiple of 4, the four pixels of a group share ``cl`` and ``cr``.

Output code
~~~~~~~~~~~

With ENABLE at 1 each code becomes ``min(1023, (code * gain + 1024) >> 11)``.
With ENABLE at 0 the gain is 0x800 and every code passes unchanged. The
statistics path, the blank sequence and the upsampler's reads of the gain
slots, with their parity checks (class 3), run whatever ENABLE is.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
     - address
   * - 8 zone banks
     - ``fakeram7_256x32``
     - zone statistic word
     - bank ``c mod 8``, word ``r * 8 + c div 8``
   * - 2 gain banks
     - ``fakeram_256x64``
     - four gain slots, slot ``c mod 4`` in bits ``16 * (c mod 4) + 15`` down
       to ``16 * (c mod 4)``
     - bank ``r mod 2``, word ``(r div 2) * 16 + c div 4``

The zone banks are written by the accumulator in active video and read by
the allocator in the blank. Segment ends in one bank are at least
``ZONE_W / 4`` cycles apart. The closest pair falls at a line wrap: where a
line's last zone column is a multiple of 8 it lies in bank 0, and the next
line's column 0, also in bank 0, ends its segment ``ZONE_W / 4`` cycles later
(4 cycles at ZONE_W 16 with no idle cycle between lines). In every level the
accumulator reads the old word in the cycle after a segment end and writes the
new one three cycles after that read, a cycle before the earliest next read
of that bank, so a read never meets a write in one bank. The gain banks are
read by the upsampler in active video, and read and written by the sweep and
the rate limiter in the blank. Row parity banking lets the upsampler read both
rows of a line in one cycle.

After a core reset a sweep writes 0x0800 (gain unity, written mark 0) to
every slot of both gain banks, one word of each bank a cycle, before
``STATUS.READY`` is set. The zone banks are not cleared: only words that
the frame covered are read as data.

Both macros have a typical-only Liberty view, so every figure that depends
on them is an estimate. Their delays carry a 10% derate; their setup and
hold checks are taken as the view gives them. During scan shift the chip
enables are held low.

Each wrapper clocks its macro through a clock gate enabled by the chip
enable, because the macro views charge their clock energy on every edge,
enabled or not, and the banks are idle in most cycles. In the active-video
window of the release 1.0 sign-off the chip enable of each zone bank was
high in 2.4% of cycles and that of each gain bank in 15%. The macro model
acts only on an enabled edge, so the gate does not change its function.

Configuration and commit
------------------------

Register writes go to pending copies. Writing 1 to ``CTRL.UPDATE`` requests a
commit. When an accepted start-of-frame group is in the input port register
and UPDATE is set, every active setting loads from its pending copy in that
cycle, and UPDATE clears. The start-of-frame group and everything after it
use the new settings: its position and weights, its lookups, the statistics
gathered in the frame and the blank that follows. Because at least 32 cycles
separate the end of one frame from the start of the next, no group of the
previous frame is still in a stage that reads a setting.

A write that the core applies in the cycle of a commit goes to the pending
copy after the commit has read it, and so waits for the next commit. A write
that completed on the bus before UPDATE was written is always in the commit.

The pending copies are clocked through a clock gate for each register word,
opened by a write to that word, and the active copies through gates opened by
a commit. The bus staging, decode, read and response words have a gate each,
opened in the cycle that loads them. Every gate is open during a core reset,
so that the synchronous reset reaches its registers.

Speed grades
------------

The two grades share the RTL, the cycle behaviour (pixel latency, the blank
schedule in cycles, the rail loop in one cycle), the ports, the port budgets,
the frozen outline and the floorplan. They differ in the functional
``core_clk`` period and what follows from it: the constraints, the synthesis
target, the placement and clock tree built for that period, the transition
limits, and the stated SRAM power, which scales with the clock (3.34 mW for a
256x32 bank and 5.56 mW for a 256x64 bank at 1.5 GHz).

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk`` in ``func``
     - constraints
     - hand-off views
   * - 1.35 GHz
     - 740.7 ps
     - ``constraints/lpl_func.sdc``, ``constraints/lpl_shift.sdc``
     - ``lpl.*``
   * - 1.5 GHz
     - 666.67 ps
     - ``constraints/lpl_1500_func.sdc``, ``constraints/lpl_1500_shift.sdc``
     - ``lpl_1500.*``

Each grade's constraint files set its functional period and read the shared
mode constraints, so the two grades cannot drift apart in anything else.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
     - domain
   * - ``core_clk``
     - 740.7 ps (1.35 GHz grade), 666.67 ps (1.5 GHz grade)
     - 10 ns
     - 20 ps, 8 ps
     - pixel path, tables, allocator, memories
   * - ``hclk``
     - 5 ns
     - 10 ns
     - 150 ps, 8 ps
     - AHB-Lite slave only

The two clocks are asynchronous. The crossings are one request word (address,
write data, direction) held stable under a toggle, one response word held
stable under a second toggle, and two-flop synchronizers for both toggles and
for each domain's view of the other's reset. Crossing paths are bounded with
set_max_delay, never removed by clock groups.

``hclk`` may stop between transfers. While no transfer is in progress the core
needs nothing from ``hclk``, so video, commits and the blank sequence go on,
and transfers work again once ``hclk`` restarts. ``hclk`` must run while
``core_rst_n`` is low, because the slave clears its side of the request
handshake on ``hclk`` edges. Otherwise the core can carry out the last
transfer again after its reset.

Resets
~~~~~~

``core_rst_n`` and ``hresetn`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. ``hresetn`` must rise synchronously to ``hclk``, as AHB requires; the
slave's address-phase capture takes its reset straight from the port, so a
transfer in the first cycle after ``hresetn`` rises is captured and held with
``hreadyout`` low until the rest of the slave has left reset.

A core reset alone returns every core register and setting to its reset
value, clears the status, stops any blank sequence, runs the gain sweep and
holds video off until the first start of frame after the sweep. The output
port register clears ``vo_valid``, the markers and ``vo_data`` at the first
``core_clk`` edge after ``core_rst_n`` falls. ``STATUS.READY`` is set at the
258th ``core_clk`` edge after ``core_rst_n`` rises (two synchronizer edges,
then 256 sweep cycles), or at the 259th where the rise meets an edge.

While the fabric domain sees the core in reset the slave answers every
transfer with an ERROR response and drops writes. A transfer whose address
phase ends up to the third ``hclk`` edge after ``core_rst_n`` rises gets
ERROR (up to the fourth where the rise meets an edge), and later transfers
reach the core. A transfer in flight when the core reset is asserted ends with
ERROR or OKAY, and its write may or may not take effect. A read that ends with
OKAY returns the register's value from before the reset, because the slave
completes only on the core's answer, which was read before the reset.

A fabric reset alone resets the slave. The core keeps its settings and keeps
processing video. A write in flight when ``hresetn`` is asserted may or may
not take effect.

Each reset must be held low for at least 20 ns (four ``hclk`` periods, and 27
``core_clk`` periods at 1.35 GHz or 30 at 1.5 GHz). That covers both
synchronizers and clears both sides of the request and response handshake.

Modes
~~~~~

In ``func``, ``scan_en`` and ``scan_mode`` are 0 by case analysis. In
``shift``, both clock ports run at 100 MHz, ``scan_mode`` is 1 and
``scan_en`` is timed as an input. ``scan_mode`` bypasses both reset
synchronizers, so the reset ports control every flop during test. There are
16 chains (``scan_in[15:0]``, ``scan_out[15:0]``); chain 15 holds the fabric
domain, so no chain mixes clocks. Clock gates are ICG cells with their test
enable on ``scan_en``.

The block is one flat level, so timing across a hierarchy does not arise.

Floorplan
---------

The RTL was frozen at commit ``311e95b``; the outline below follows from it.
Both grades keep it. The derivative of release 1.4 has an outline of its own
(section Derivative in a 3:1 outline).

The outline is a 2:1 rectangle with its long axis west to east, sized for 63%
utilization of cells and macros. At the synthesis of r07 (GAMMA_ENTRIES = 32)
the cells take 10,855 um2 with every flop counted as its scan flop, and the
ten macros 4,213 um2, so the core is 23,915 um2: 218.70 x 109.35 um, inside a
die of 223.02 x 111.51 um.

The plan expected about 80,000 placed cells at GAMMA_ENTRIES = 32, from an
estimate of 15,000 scan flops and 65,000 other cells. The block as built
places about 68,000 in the 1.35 GHz grade (67,610 at run r23, from 58,291
synthesized cells) and about 71,000 in the 1.5 GHz grade (70,789 at r24, from
60,406), because its logic maps into fewer cells than
estimated and few hold and repair cells remain. GAMMA_ENTRIES stays at the
planned 32: the size is what the function needs, with no cell added to reach
the estimate and none of the function taken out. From release 1.3 the spare
cells add 1,050 and 1,064 placed cells and the hold cells on their scan
links follow, so the grades place 68,650 (r26) and 71,882 (r27).

.. list-table::
   :header-rows: 1

   * - item
     - place
   * - 8 zone banks (8.36 x 42 um)
     - north edge, west of centre, in pairs mirrored so that each pair's pins
       face a 6 um channel
   * - 2 gain banks (16.72 x 42 um)
     - north edge at the east end, facing a 10 um channel
   * - estimator lanes and gamma tables
     - west, below the zone banks, reaching into the west third of the stretch
   * - zone accumulator
     - beside the east end of the zone banks, across the west of the stretch
   * - allocator, configuration registers, AHB-Lite slave
     - the 84 um stretch between the two groups of banks, the slave at its
       south pins
   * - rate limiter
     - below and between the gain banks, which it reads and writes
   * - upsampler, gain stage, output registers
     - east
   * - video in, ``vi_*``
     - west edge, bit i of the bus at the height of ``vo_data[i]``
   * - video out, ``vo_*``
     - east edge
   * - AHB-Lite, clocks, resets, scan
     - south edge, clocks and resets at the centre

No pin is on the north edge. The macro row stands on the M4 track grid, since
the macros' pins lie on a 0.048 um pitch from their origin. Signals route on
M2 to M7; M1 keeps the cells' own pins. The macros and pins are placed by the
floorplan script and the cells by the placer alone, which follows the data
flow between them. The units' places in the table are those of the release
placements (runs r15 and r19), as ``scripts/unit_extents.tcl`` reads them.

The power grid has M1 and M2 rails in every row, M5 straps of 0.216 um every
5.4 um, M6 straps of 0.288 um every 10.8 um, M7 straps of 0.544 um every
10.8 um, and a mesh of 1.6 um straps every 10.8 um on M8 and M9. The M9 straps
are the block's power pins. The macros' M4 supply pins are joined by M5
straps over each macro. The static drop allowed per rail is 3% of 0.63 V
(18.9 mV); the block has one level, so the whole budget is its own.

Clock tree
----------

``core_clk`` enters at the south centre. One tree, built from the port,
drives every register and clock gate, and balances the registers behind each
gate against the ungated ones. It may copy a gate whose registers lie far
apart. No clock gate stands behind another, since synthesis infers no gate for
registers that an instantiated gate already clocks. The registers' insertion
delay must lie within a range of 60 ps at the slow corner, and the input and
output port registers within 30 ps of the mean arrival. The tree is built with a skew bound of 40 ps,
leaving the rest for legalization and routing.

The clock path transition limit is a tenth of the grade's functional
``core_clk`` period and the data path limit a quarter, in both modes, since
the shift period would allow far slower edges than the functional clock
tolerates. That is 74.07 ps and 185.2 ps in the 1.35 GHz grade and 66.67 ps
and 166.7 ps in the 1.5 GHz grade. The tree is built to the clock limit at the
slow corner, and the clock slew is read on the final layout at every pin of
the tree in both modes and at every corner.

The SRAMs' clock pins hang on the register tree through their own clock
gates, aimed about 30 ps ahead of the register mean at the slow corner, and
not on a separate macro tree. An SRAM's clock pin lies at the top of its pin
edge, 42 um above the rows under the macro row, where the tree ends. Its gate
stands in those rows at the foot of the channel and drives the channel up to
the pin alone. The gate takes a tree net whose driver lies within 40 um of it,
so that no clock pin hangs on a long branch of a shared net, and of those the
net that brings the SRAM nearest its aim. Where no net within reach meets the
aim, the SRAM clock lands later than aimed, which costs hold buffers at its
inputs rather than slew. The SRAMs' offsets are reported apart from the
registers' range. ``hclk`` has its own small tree in the fabric domain.

Spare cells
-----------

From release 1.3 the base layers of both grades hold spare cells, so that a
change of function can be made in metal alone. The set is sized from the
changes it must serve:

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - a configuration bit with its commit copy and read-back
     - two flops, a hold mux for each (AOI22 and inverters, since a spare flop
       runs on an ungated leaf and has only QN), a NOR2 for each clear with
       the core reset, and a NOR2, NAND2 and inverters for the term in the
       read multiplexer: about 15 gates, as the FAST_FALL change shows
   * - a gate on a control term
     - one NAND2 or NOR2, or an OAI21 for an AND-OR, with an inverter
   * - a mux on a datapath bit
     - one AOI22 and an inverter, or an XOR2 for a bit inverted under a control

A cluster therefore holds two scan flops (SDFHx1), two each of NAND2x1,
NOR2x1, INVx1 and AOI22x1, one OAI21x1, one XOR2x1 and one BUFx2, the last for
a new net that runs far, and one TIELOx1: 14 cells. Every spare is RVT, so a
change reaches a faster cell only by taking another spare. A cluster serves a
control term or a datapath mux alone. A configuration bit takes the flops of
one cluster and the gates of about three, so clusters stand twice as dense
where changes of control land.

Clusters are placed by the flow after global placement and before detailed
placement, on a grid of 12 um over the core. A grid point takes the unit that
owns most cells within its 12 um square. Every point over the configuration
registers, the AHB-Lite slave, the allocator and the rate limiter gets a
cluster, and every second point (a checkerboard) over the estimator, the zone
accumulator, the upsampler and the gain stage. A point with fewer than 40
cells in its square, or whose cluster would touch a macro or its halo, gets
none. The cluster's cells are legalized in two rows at the point and then
fixed.

.. list-table::
   :header-rows: 1

   * - grade
     - clusters
     - cells
     - area
     - share of the core
   * - 1.35 GHz
     - 75
     - 1,050
     - 140.0 um2
     - 0.59%
   * - 1.5 GHz
     - 76
     - 1,064
     - 141.8 um2
     - 0.59%

Any cell of a control unit lies within 24 um (Manhattan) of a spare of every
type, and any cell of a datapath unit within 30 um. These are two and two and
a half grid pitches, which allow one point missing beside a cell, under a
macro halo or at the core edge, and the checkerboard's half pitch. The
floorplan and scan check (``scripts/check_floorplan.py``) holds the count,
the mix, the ties, the fixed places, the clocks, the chains and the reach on
the placed design.

Every gate input of a cluster and both flops' D are tied to the cluster's
TIELO, and the outputs are left open. The gates and the tie cell are kept
from every repair (no resize, removal or reuse). The flops are not, because
the tree builder must hang them: their clock pins are on the ungated
``core_clk`` net when the tree is built, so each lands on an ungated leaf, and
they are stitched into the chains by location like every other flop. A spare
flop taken into use is therefore scanned and clocked on every edge, and holds
its value through a mux on its enable. The spare flops clock every cycle in
the base.

A cluster is named ``spare_<unit>_<nn>`` after the unit that owns its grid
point, and its cells ``spare_<unit>_<nn>_<type>_<k>``, with the type one of
``sdf``, ``nand2``, ``nor2``, ``inv``, ``aoi22``, ``oai21``, ``xor2`` and
``buf``, and the tie ``spare_<unit>_<nn>_tielo``. A change script takes the
nearest spare of a type whose inputs are all still on its tie net.

Derivative in a 3:1 outline
---------------------------

Release 1.4 adds the level ``lpl_3to1`` for a timing controller that places
the limiter in a strip 91 um tall. It is a new layout of the 1.35 GHz grade:
the same ports, pin edges, port budgets, driver and load, ``core_clk`` at
740.7 ps at SS and ``hclk`` at 5 ns, in the modes ``func`` and ``shift``. Its
function is the changed design's. It is built from the RTL with the FAST_FALL
patch applied, so CTRL bit 2 is present from synthesis in the same register
boundaries as the metal change, and the patched model, testbench and
equivalence hold for it. GAMMA_ENTRIES is 32 and the pixel latency 7 cycles,
since the codes pass five registers before any logic and no stage is added.
The macro in every view is ``lpl``, and the views are named ``lpl_3to1``.

Outline
~~~~~~~

The die must stay within the 2:1 block's footprint (24,869 um2) and be at
most 91.0 um tall, with a width 2.99 to 3.01 times its height. The floorplan
script keeps the top and bottom core margins at 1.08 um and sets the side
margins to the core margin over the core aspect, 3.24 um at 3:1. A core of
329 rows (88.83 um) and 4,935 sites (266.49 um) then gives a die of
272.97 x 90.99 um, 24,837 um2, with an aspect of 3.000. One row more would
make a die 91.26 um tall. The core is 23,672 um2 against 23,915 um2 in the 2:1
block, and cells and macros fill 62.5% of it at the floorplan (63% in the 2:1
block).

Floorplan
~~~~~~~~~

The macro row keeps its order and pin channels along the north edge: the zone
banks from the west core edge to x = 94.1 um, the gain banks from
x = 226.3 um to the east core edge. The macros are 42 um tall, so the row's
bottom lies at y = 47.9 um, and 44.7 um of rows remain under it below the
halo, against 65 um in the 2:1 block. Between the two groups 132.2 um of
full-height rows stand open.

The cells are placed by the placer alone, as in the 2:1 block. The placer
puts the allocator and the configuration registers in the band under the zone
banks, the allocator reading its banks from directly below, with the zone
accumulator in the rows at the channels' feet. The estimator, whose 7,820
flops and table logic take about 4,900 um2, does not fit the band (about
3,000 um2 of cells at the placement density) and takes the full-height rows
of the middle section, with its gamma tables between its lanes and the input
port registers at its south edge. The rate limiter lies under its gain banks,
and the upsampler and the gain stage east of the estimator, with the output
registers at the east edge. The AHB-Lite slave stays at the south centre.

.. list-table::
   :header-rows: 1

   * - unit
     - place in run r35 (x, 10th to 90th percentile of cells)
   * - allocator
     - band under the zone banks, x = 11 to 114 um
   * - configuration registers
     - band under the zone banks and the west of the middle section, x = 55
       to 170 um
   * - zone accumulator
     - rows under zone banks 5 to 7, x = 61 to 101 um
   * - estimator (lanes and gamma tables)
     - middle section, full height, x = 120 to 201 um
   * - input port registers
     - south of the estimator, x = 131 to 204 um
   * - rate limiter
     - under gain bank 0, x = 219 to 250 um
   * - upsampler, gain stage
     - east, x = 208 to 265 um
   * - output port registers
     - east edge
   * - AHB-Lite slave
     - south centre, x = 136 to 164 um

The plan held the estimator to the band and the west part of the middle
section, with the allocator and registers east of it. Held there during global
placement, the estimator packed denser than the placer lays it out freely, and
a sixth of the die asked for more tracks than detailed routing could fill. The
placer's own arrangement routes with no overflow, so it stands (runs r31 to
r34).

The pins keep their edges: video in on the west edge and video out on the
east edge, bit i of each bus at the same height, in a band from 5.1 to 41.7 um
under the macro row; AHB-Lite, clocks, resets and scan on the south edge, the
clocks and resets at its centre; none on the north edge. The 124-bit pixel bus
crosses about 265 um. The video input wires run from the west edge to the
input port registers beside the estimator, and the pixel path then runs east
through the upsampler and gain stage to the output registers.

The power grid keeps the 2:1 block's layers, widths and pitches: M1 and M2
rails, M5 straps every 5.4 um, M6 and M7 straps every 10.8 um, and the M8 and
M9 mesh every 10.8 um, whose M9 straps are the power pins. The drop follows
the current per unit area and the strap pitch, which are unchanged, while the
M9 straps that feed the rows are 91 um long instead of 111.5 um. The static
drop allowed per rail stays 3% of 0.63 V.

The core clock is built as in the released grades: one tree from the
south-centre port under a skew bound of 40 ps, gated branches balanced, the
SRAM gates hung on the tree afterwards. The tree spans about 135 um each way.
Its insertion range, the port registers' spread and the clock slew are
measured on the derivative's own layout.

The spare clusters follow the plan of the 2:1 block, on the same 12 um grid
and with the same reach limits of 24 um for control units and 30 um for
datapath units. The grid is fitted to the new core in two ways. Centred on the
core, its top row in the band would touch the macro halo and be dropped, so
the grid is shifted 0.6 um south and that row stands just under the halo at
the channels' feet. The checkerboard over the datapath units takes the other
phase, so that the point at the foot of gain bank 0's west side, where rate
limiter cells lie in an estimator square, carries a cluster. With the centred
grid those cells lay 27.6 um from the nearest spare flop.

Derivative with parity-protected memories
-----------------------------------------

Release 1.5 adds the level ``lpl_par`` for a timing controller that must
detect a soft error in the limiter's SRAMs and keep it off the panel. It is
the 1.35 GHz grade with the changed design's function (CTRL bit 2 present from
synthesis, as in ``lpl_3to1``) and parity on every memory word, laid out anew
in a 2:1 outline. Ports, pin edges, port budgets, driver and load, the clocks,
the modes, GAMMA_ENTRIES (32) and the pixel latency (7 cycles) are those of
``lpl``, and no port is added, so the derivative is pin-compatible. The macro
in every view is ``lpl``, and the views are named ``lpl_par``.

The parity logic is selected by the parameter ``PARITY`` of ``lpl``, which is
1 when the RTL is read with the macro ``LPL_PARITY`` defined and 0 otherwise.
The released levels are built without it and contain no parity logic.
The derivative's reference model and testbench are the changed design's with
the patch ``eco/parity_tb.patch`` applied (``make eco-source`` writes them to
``build/par/src``), so that the other levels keep a testbench without the
parity classes.

Memory words
~~~~~~~~~~~~

The eight zone banks are ``fakeram7_256x34`` macros (8.93 x 42 um, the
256x32's timing), each behind its wrapper ``lpl_sram_256x34``. The gain banks
stay ``fakeram_256x64``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - parity
   * - zone word
     - 33 peak parity, 32 load parity, 31:22 peak, 21:0 load
     - bit 33 makes bits 33 and 31:22 even, bit 32 makes bits 32 and 21:0 even
   * - gain slot (16 bits, four a word)
     - 15:14 zero, 13 parity, 12 written mark, 11:0 gain
     - bit 13 makes bits 13:0 even

The reset sweep therefore writes 0x2800 to every slot (gain 0x800, mark 0,
parity 1). Every write generates fresh parity, unless PARITY_TEST asks for
it inverted.

Checking and outcome
~~~~~~~~~~~~~~~~~~~~

Parity is checked on every read whose data is used and on no read whose data
is discarded, with two exceptions. The upsampler also checks its look-ahead
reads of the next line's first columns, whose gains are not displayed where
that line never comes, and a sweep or limiter read whose write a start of
frame cuts off is still checked. The gain banks are written whole after every reset,
so such a read fails only on a real error. The zone banks are not cleared
after reset, so reads that the released design makes of words that the frame
has not written are not checked: the allocator's reads of zones outside the last frame's extent, which
it takes as load 0 and peak 0, and an accumulator read of a column that the
zone row's first line did not reach. In a frame whose lines differ in length,
zones inside the extent that no line of their row reached are still read by
the allocator and checked, so after power-up such a frame can report a
parity error from a word that was never written. Frames of equal lines, as
the video format requires, cover every zone inside their extent. A read is one word of one bank by one
reader. The readers are numbered by class.

.. list-table::
   :header-rows: 1

   * - class
     - reader and checked reads
     - outcome of a failing read
   * - 0
     - accumulator, adding a segment on a line after the zone row's first,
       for a column that the row's first line reached
     - the word is taken as a full-white zone (load 0x3FFFFF, peak 1023),
       and the saturated sum is written back with good parity
   * - 1
     - allocator, pass 0, zones inside the extent
     - the word is taken as a full-white zone in the request and the global
       sum
   * - 2
     - allocator, passes 1 to 8, zones inside the extent
     - the zone is granted nothing in that pass, charges no rail, and its
       target is not updated, so its gain slot stays as it stands
   * - 3
     - upsampler, each slot that it reads, look-ahead reads included
     - the slot shows the fallback gain that is displayed now, as an
       unwritten slot
   * - 4
     - pass-0 sweep, each slot
     - the slot is taken as the fallback gain that the last frame displayed
       and written back with the current mark and fresh parity
   * - 5
     - rate limiter, every slot of every gain word that it fetches in passes
       1 to 8
     - the slot is replaced in the limiter's copy by the fallback gain that
       the last frame displayed, unwritten and with fresh parity; a zone granted
       in that pass steps from it, and a zone not granted is written back
       with it

A full-white zone is the most current a zone can draw, so a bad statistic in
the accumulator or in pass 0 can only lower the global scale. A zone whose
word fails in a class pass is handled like a zone that an overrun leaves
unreached: a zone not yet granted in the blank keeps its swept slot, which is
unwritten, and shows the new fallback gain, and a zone granted earlier in the blank from
a good read keeps that grant. Only pass 0 takes a failing word as full-white,
because a substitute that matched a later class would grant and step the zone
a second time, with a request that the global sum never held.

A failing gain slot is never written back. The sweep and the rate limiter
write the substitute in its place, so the failed bits are gone from the bank
once a sweep write reaches the word, and the limiter steps from the gain that
was on the panel rather than from the failed value. A bad slot that the
upsampler reads shows the fallback gain until a sweep write reaches its word,
which is within the next blank unless a start of frame cuts the sweep short.

Status, log and test control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.ZONE_PARITY`` (bit 4) is set by a failing read of class 0, 1 or 2,
and ``STATUS.GAIN_PARITY`` (bit 5) by one of class 3, 4 or 5. Both are sticky
and cleared by writing 1, as the other events.

``PARITY_LOG`` holds the first failing read seen while both bits were clear:
its class, bank (zone bank 0 to 7 or gain bank 0 or 1), word (the bank
address) and slot (the lowest failing slot of a gain word, 0 for a zone word).
``COUNT`` starts at the number of failing reads in that cycle and adds every
later failing read, saturating at 255. A STATUS write that clears every parity
bit that is set re-arms the log, and a failing read in the same cycle as that
write is logged as the first. Where several reads fail in the first cycle, the
log takes the lowest class, then the lowest bank. The log keeps its contents
until the next first error.

The upsampler reads the two slots of a zone column (its top and bottom rows)
each time a line needs the column, up to two columns ahead of use, and reads
the first three columns of the next line ahead of its start. It checks every
slot that it reads, including the look-ahead reads near a line's end whose gains are not displayed. A bad slot
is therefore counted once or more on every line that reads its column, and
the number of class-3 reads in COUNT follows the upsampler's read schedule,
which this specification does not fix. The first error's class, bank, word and
slot, the displayed gains and the saturation at 255 are fixed. Every other
reader's count is exact: one read per pass per zone word inside the extent
(classes 1 and 2), one per segment (class 0), and one per gain word and bank
in the sweep (class 4) and per fetched gain word in each class pass (class 5).

The accumulator checks a word one cycle after the bank returns it. It
generates the parity bits beside the sum, so the write keeps the cycle given
in Memories. The blank's schedule constants and the pixel latency
are those of the released levels. A failing read reaches STATUS and
PARITY_LOG two cycles after the cycle in which the bank returns its data.

Pass 0 reads zone ``z`` in cycle ``T_P0 + z``, in raster order, and the sweep
reads gain word ``a`` of both banks in cycle ``T_P0 + 2 * a``, both counted
from ``t_e``. Each read's data returns in the next cycle, so a failing read of
pass 0 reaches STATUS and PARITY_LOG in cycle ``T_P0 + z + 3`` and one of the
sweep in cycle ``T_P0 + 2 * a + 3``.

``PARITY_TEST`` is a test control, not a setting: it is not committed and acts
from the core cycle after the write. While its bit 0 is 1, every zone bank
write stores both parity bits inverted. While its bit 1 is 1, every gain bank
write (reset sweep, blank sweep and rate limiter) stores the parity bit of
every slot inverted. Words written meanwhile keep the inverted parity until
they are written again. A core reset clears STATUS, PARITY_LOG and
PARITY_TEST, and the fabric reset alone leaves them.

Outline
~~~~~~~

The outline is sized as the released block's was, from the derivative's own
synthesis: 10,643.9 um2 of cells with every flop counted as its scan flop and
4,405.0 um2 of macros, at 63% utilization, ask for a core of 23,887 um2. A
2:1 core of ten sites a row (0.054 um sites, 0.27 um rows) covers 0.1458 um2
times the rows squared, so it needs 404.8 rows, and 405 rows of 4,050 sites
give a core of 218.70 x 109.35 um (62.93%) in a die of 223.02 x 111.51 um
(24,869 um2, aspect 2.000). That is the released outline, within the 25,600
um2 that the next controller reserves, because the parity logic (about 280
um2 of cells and macros) fits the room that the released netlists left under
their outline at 63%.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The macro row stands along the north edge in data-flow order, the eight zone
banks from the west core edge and the two gain banks at the east, with the
released halos and pin channels. Each 256x34 is 0.57 um wider than the
256x32 and has 79 pins on its M4 edge, so its channel carries four more
wires. The pins keep the edges of ``lpl``: video in on the west and out on
the east edge at the same heights, AHB-Lite, clocks, resets and scan on the
south edge, none on the north. The power grid, the spare-cell plan and its
grid are the released block's, and the spare grid needed no shift.

The placer alone arranges the cells, as in ``lpl``. It puts the allocator
under zone banks 0 to 5 with the configuration registers beside it, the zone
accumulator under banks 4 to 7, the estimator in the stretch between the two
bank groups at full height, the rate limiter under the gain banks, and the
upsampler and gain stage in the south-east (run r39).

The core clock is one tree from the south port under the released skew bound.
Each SRAM clock gate is hung on the tree by a rule rather than by trial: the
arrival at the macro's clock pin from each tree net within 60 um is predicted
as the net driver's arrival plus 24 ps for the tap buffer, 0.25 ps per um of
wire from the driver to the gate and 61 ps for the gate and its channel wire,
and the net nearest the aim is taken, at most two gates to a net. The aim is
30 ps ahead of the register mean at SS on the final layout, and every pin
must land from 60 ps ahead of the mean to the mean. The tree stage's
placement estimate puts an SRAM pin about 16 ps later against the mean than
extraction does, so the rule aims 16 ps later at that stage (run r38). The
released levels keep the trial of up to seven nets for each gate.
