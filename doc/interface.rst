Earwig-LPL interface
====================

This document gives every port of ``lpl``, the register map of its AHB-Lite
slave, and what is seen at the ports and registers wherever two requests meet
on one register or resource. The function behind the registers is in the
Earwig-LPL specification.

Every level has these ports on the same edges. The bases ``lpl`` and
``lpl_1500`` have CTRL bits 0 and 1. The changed designs ``lpl_eco`` and
``lpl_1500_eco`` and the derivatives ``lpl_3to1`` and ``lpl_par`` also have
CTRL bit 2 (FAST_FALL), marked below as the changed design's; the derivatives
have it from synthesis and run at 1.35 GHz. ``lpl_par`` alone has the parity
status bits, PARITY_LOG and PARITY_TEST. Each level's views are named after it, and the
macro in every view is ``lpl``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.35 GHz or 1.5 GHz by grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 200 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - fabric reset, active low, released synchronously
   * - ``vi_valid``, ``vi_sof``, ``vi_eol``, ``vi_eof``
     - in
     - 1 each
     - ``core_clk``
     - west
     - group valid, start of frame, end of line, end of frame
   * - ``vi_data``
     - in
     - 120
     - ``core_clk``
     - west
     - four pixels, pixel 0 in bits 29:0, R G B from high to low
   * - ``vo_valid``, ``vo_sof``, ``vo_eol``, ``vo_eof``
     - out
     - 1 each
     - ``core_clk``
     - east
     - the input's valid and markers, 7 cycles later
   * - ``vo_data``
     - out
     - 120
     - ``core_clk``
     - east
     - four pixels with gain applied, in the input's bit order
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``haddr[11:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - south
     - scan shift enable, test mode
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - south
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - south
     - chain outputs, 0 in functional mode

Bus transfers
-------------

The slave accepts 32-bit transfers (``hsize`` = 2) at word-aligned addresses.
A NONSEQ or SEQ transfer with ``hsel`` and ``hready`` high is captured in its
address phase. The data phase then has wait states (``hreadyout`` low) while
the request crosses to the core and the response returns; the number of wait
states depends on the phase of the two clocks and is not fixed. IDLE and BUSY
transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - word transfer, core running
     - OKAY; a read returns the register, a write updates it
   * - ``hsize`` other than 2, or ``haddr[1:0]`` not 0
     - two-cycle ERROR with no wait state before it, no effect
   * - address not in the map
     - OKAY, reads 0, writes ignored
   * - core in reset, as seen in the fabric domain
     - two-cycle ERROR with no wait state before it, no effect
   * - transfer held after ``hresetn`` rises, or in flight when the core reset
       is asserted
     - wait states (``hreadyout`` low), then OKAY or the two-cycle ERROR

Register map
------------

All registers are 32 bits. Bits not listed read 0 and ignore writes. Every
setting register is a pending copy; reads return the pending value. The
active copy loads from it at a commit (Earwig-LPL specification,
Configuration and commit).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - CTRL
     - 0 ENABLE, 1 UPDATE, 2 FAST_FALL (changed design only)
     - ENABLE and FAST_FALL RW, UPDATE write 1 to set
     - 0
     - ENABLE 0 sends every code out unchanged; UPDATE requests a commit at the
       next start of frame and reads 1 until then; FAST_FALL 1 lets a zone's
       gain fall to its target in one frame (Earwig-LPL specification, Rate
       limit)
   * - 0x004
     - STATUS
     - 0 OVERRUN, 1 LONG_LINE, 2 EXTRA_LINES, 3 READY, 4 ZONE_PARITY and 5
       GAIN_PARITY (``lpl_par`` only)
     - bits 2:0, 4 and 5 write 1 to clear, READY read only
     - 0
     - sticky events; READY is 1 once the gain sweep after reset is done;
       ZONE_PARITY and GAIN_PARITY are set by a failing read of a zone word
       or a gain slot (Earwig-LPL specification, Status, log and test
       control)
   * - 0x008
     - ZONE_SIZE
     - 10:3 ZONE_W / 8, 25:16 ZONE_H
     - RW
     - ZONE_W 120, ZONE_H 135
     - zone width in pixels (multiple of 8, at least 16) and height in lines
       (at least 2)
   * - 0x00C
     - INTERP_STEP
     - 11:0 HSTEP, 27:16 VSTEP
     - RW
     - 34, 30
     - interpolation weight per pixel and per line, u0.12
   * - 0x010
     - SHIFTS
     - 3:0 LOAD_SHIFT, 11:8 AVG_SHIFT
     - RW
     - 6, 12
     - segment sum shift, load to average shift
   * - 0x014
     - GLOBAL_LIMIT
     - 31:0
     - RW
     - 0xFFFFFFFF
     - panel current limit in load units
   * - 0x018
     - STEP
     - 11:0
     - RW
     - 0x0FF
     - largest gain change per frame, u1.11
   * - 0x01C
     - EXTENT
     - 5:0 LAST_COL, 12:8 LAST_ROW
     - read only
     - 0
     - extent of the last finished frame
   * - 0x020 + 4i, i = 0..7
     - RAIL_LIMIT[i]
     - 31:0
     - RW
     - 0xFFFFFFFF
     - current limit of rail i in load units
   * - 0x040 + 4i, i = 0..7
     - RAIL_MAP[i]
     - 4j+2:4j, j = 0..7
     - RW
     - rail i in every field
     - rail of zone column 8i + j
   * - 0x080 + 4i, i = 0..31
     - CURVE[i]
     - 11:0 BOOST, 18:16 CLASS
     - RW
     - BOOST 0x800, CLASS 0
     - boost and priority class at peak-to-average index i
   * - 0x100 + 4i, i = 0..32
     - R2G_TABLE[i]
     - 11:0
     - RW
     - min(4095, 128 i)
     - target gain at granted ratio 128 i
   * - 0x200
     - PARITY_LOG (``lpl_par`` only)
     - 7:0 COUNT, 10:8 CLASS, 14:12 BANK, 23:16 WORD, 25:24 SLOT
     - read only
     - 0
     - first failing read seen while ZONE_PARITY and GAIN_PARITY were 0, and
       the count of failing reads from it on, saturating at 255
   * - 0x204
     - PARITY_TEST (``lpl_par`` only)
     - 0 ZONE, 1 GAIN
     - RW, not committed
     - 0
     - while a bit is 1, every write to that kind of bank stores its parity
       inverted
   * - 0x400 + 4e, e < GAMMA_ENTRIES
     - GAMMA_R[e]
     - 9:0 KNOT, 21:10 BASE, 31:22 SLOPE
     - RW
     - 0
     - red gamma entry e
   * - 0x500 + 4e
     - GAMMA_G[e]
     - as GAMMA_R
     - RW
     - 0
     - green gamma entry e
   * - 0x600 + 4e
     - GAMMA_B[e]
     - as GAMMA_R
     - RW
     - 0
     - blue gamma entry e

EXTENT is updated at each accepted end of frame. It reads the extent that the
blank sequence uses.

In ``lpl_par`` the parity fields read as follows. In the other levels STATUS
bits 4 and 5 read 0, and 0x200 and 0x204 are outside the map.

.. list-table::
   :header-rows: 1

   * - PARITY_LOG.CLASS
     - reader
     - BANK
     - SLOT
   * - 0
     - zone accumulator
     - zone bank 0 to 7
     - 0
   * - 1
     - allocator, pass 0
     - zone bank 0 to 7
     - 0
   * - 2
     - allocator, passes 1 to 8
     - zone bank 0 to 7
     - 0
   * - 3
     - upsampler
     - gain bank 0 or 1
     - lowest failing slot
   * - 4
     - pass-0 sweep
     - gain bank 0 or 1
     - lowest failing slot
   * - 5
     - rate limiter
     - gain bank 0 or 1
     - lowest failing slot

WORD is the bank address of the failing word. A zone ``z = r * 64 + c`` lies
in zone bank ``c mod 8`` at word ``r * 8 + c div 8``, and its gain slot in
gain bank ``r mod 2``, word ``(r div 2) * 16 + c div 4``, slot ``c mod 4``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register write and commit in the same core cycle
     - the commit takes the old pending value; the new one waits for the next
       commit
   * - write completed before UPDATE was written, then a start of frame
     - the write is in the commit
   * - write in flight (data phase not yet complete) at a start of frame with
       UPDATE set
     - order free: the frame uses either the old or the new value, never a mix
       within one register
   * - UPDATE written in the cycle of a commit
     - the commit happens; UPDATE is set again and commits at the next start
       of frame
   * - FAST_FALL and UPDATE written in the same CTRL write (changed design)
     - FAST_FALL is in that commit, as ENABLE is
   * - FAST_FALL written in the core cycle of a commit (changed design)
     - the commit takes the old FAST_FALL; the new one reads back at once and
       waits for the next commit
   * - FAST_FALL changed between frames without UPDATE (changed design)
     - reads back the new value; the rate limiter keeps the committed one
   * - core reset (changed design)
     - both copies of FAST_FALL clear; the fabric reset alone leaves them
   * - STATUS write 1 to clear and the event in the same cycle
     - the event wins; the bit stays 1
   * - STATUS write that clears ZONE_PARITY or GAIN_PARITY and a failing read
       of that kind in the same core cycle (``lpl_par``)
     - the event wins; the bit stays 1
   * - STATUS write that clears every parity bit that is set, and a failing
       read in the same core cycle (``lpl_par``)
     - the bit of the read's kind stays 1, and PARITY_LOG takes that read as
       its first error with COUNT restarting
   * - STATUS write that clears one parity bit while the other stays set, and
       a failing read (``lpl_par``)
     - PARITY_LOG keeps its first error and COUNT adds the read
   * - failing reads after COUNT reached 255 (``lpl_par``)
     - COUNT stays 255; CLASS, BANK, WORD and SLOT keep the first error
   * - PARITY_TEST write and a bank write in the same core cycle (``lpl_par``)
     - the bank write uses the old PARITY_TEST; the new value acts from the
       next core cycle
   * - PARITY_TEST cleared (``lpl_par``)
     - words written while it was set keep inverted parity until written
       again, and raise errors when a reader checks them
   * - PARITY_TEST written during a commit (``lpl_par``)
     - acts at once, since it is not a setting; UPDATE does not hold it
   * - core reset (``lpl_par``)
     - STATUS, PARITY_LOG and PARITY_TEST clear, and the reset sweep writes
       good parity to every gain word; reads in flight are not reported; the
       fabric reset alone leaves all three
   * - PARITY_TEST.GAIN set during the gain sweep after reset (``lpl_par``)
     - the words that the sweep writes from the next core cycle on carry
       inverted parity
   * - start of frame before the blank sequence ends
     - the sequence stops and OVERRUN is set; where ``t_s > t_e + T_SCALE``
       the gains written so far stay and unreached zones show the new
       fallback gain, and otherwise every zone shows the gain of the frame
       before
   * - start of frame during the gain sweep after reset
     - ignored, with every group up to the next start of frame after READY
   * - core reset during a transfer
     - the transfer ends with OKAY or ERROR, and a write may or may not take
       effect. A read that ends with OKAY returns the register's value from
       before the reset. Later transfers get ERROR until the fabric domain
       sees the core out of reset (Earwig-LPL specification, Resets)
   * - fabric reset during a transfer
     - the transfer is abandoned; a write may or may not take effect; the core
       keeps running
   * - transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - captured, held with ``hreadyout`` low, then completed normally

Schedule of the blank sequence
------------------------------

Counted in core cycles from the cycle in which the end-of-frame group is in
the input port register (Earwig-LPL specification, Schedule constants).

.. list-table::
   :header-rows: 1

   * - constant
     - value
   * - ``T_P0``
     - 32
   * - ``T_SWEEP``
     - 35
   * - ``T_SCALE``
     - 2,110
   * - ``T_PASS``
     - 2,125
   * - ``T_END``
     - 18,506
