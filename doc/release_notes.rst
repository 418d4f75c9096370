Earwig-LPL release notes
========================

Earwig-LPL is the local peak-luminance limiter of an 8K OLED timing
controller, one flat hard macro in ASAP7 built in two speed grades from the
same RTL (the core clock at 1.35 GHz or at 1.5 GHz at the slow corner). Each
release is a commit whose layouts the sign-off command passed, first with
``--record`` for each layout and then with ``make signoff`` from a clean
checkout of the release commit with an empty build folder. The layouts are
named as their sign-off configurations: ``lpl`` and ``lpl_1500`` are the
bases of the two grades, and ``lpl_eco`` and ``lpl_1500_eco`` their changed
designs, ``lpl_3to1`` is the derivative of release 1.4 and ``lpl_par`` that of
release 1.5. Every run named
below is listed in the runs table with its record.

Release 1.6
-----------

Release 1.6 repairs two faults of release 1.5 and judges the static drop
against the specification's 18.9 mV. Every level is laid out anew from the
repaired RTL with the released scripts and settings (r46).

- A blank cut before ``T_SCALE`` showed the next frame at unity gain, past
  STEP and the global limit, in every level. Bit 12 of a gain slot is now a
  written mark, compared with a current mark that inverts, with the fallback
  gain, only at ``T_SCALE`` of a blank that finishes pass 0. A blank cut
  earlier changes no displayed gain, and the next full blank steps from what
  was shown (Earwig-LPL specification, Gain slots, sweep and fallback; design
  review J2). The reference model follows the rule, and ``test=overrun``
  holds every displayed code across a blank cut 200 cycles before
  ``T_SCALE``.
- In ``lpl_par`` the accumulator's store stage wrote zone bank 0 in the cycle
  of the next line's column-0 read at a line wrap from a last column that is a
  multiple of 8 with ZONE_W 16 and no idle cycle. The parity bits are now
  registered beside the write word, which keeps the released cycle (design
  review J1). The derivative's ``parity_zone`` run covers such wraps.
- Power and drop are taken at the slow corner, whose supply is 0.63 V, so the
  3% limit stands at 18.9 mV (design review J3, r47). Drops are stated in mV
  and as a share of 0.63 V, and sequential and clock power is now counted at
  SS too. The drops of earlier releases below, taken at the typical corner,
  are restated the same way.

On the new bases the FAST_FALL change in metal was made again by the released
script and takes the same number of spare cells. At 1.5 GHz it now alters M1
to M6, since the load enable that it joins had M5 and M6 wiring, so
``lpl_1500_eco``'s frozen table holds V6 to M9 as ``lpl_eco``'s does.

Each level was signed off with ``--record`` by ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``2bea1e9``, after the project's checks of
each level passed (r48 to r53):

.. list-table::
   :header-rows: 1

   * - level (run)
     - verdict
     - setup SS, hold FF
     - power, drop at SS
   * - ``lpl`` (r48)
     - SIGNOFF PASS, 28 passed
     - +24.8 ps, +3.8 ps
     - 54.7 mW, 10.7 mV (1.69%)
   * - ``lpl_1500`` (r49)
     - SIGNOFF PASS, 28 passed
     - +23.0 ps, +3.8 ps
     - 61.7 mW, 11.8 mV (1.88%)
   * - ``lpl_eco`` (r50)
     - SIGNOFF PASS, 29 passed
     - +24.8 ps, +3.8 ps
     - 54.7 mW, 10.7 mV (1.69%)
   * - ``lpl_1500_eco`` (r51)
     - SIGNOFF PASS, 29 passed
     - +23.0 ps, +3.8 ps
     - 61.7 mW, 11.8 mV (1.88%)
   * - ``lpl_3to1`` (r52)
     - SIGNOFF PASS, 28 passed
     - +23.2 ps, +3.6 ps
     - 54.4 mW, 10.7 mV (1.70%)
   * - ``lpl_par`` (r53)
     - SIGNOFF PASS, 28 passed
     - +27.9 ps, +3.3 ps
     - 56.3 mW, 11.2 mV (1.77%)

After these runs the overrun run gained a case, a blank cut just after
``T_SCALE`` on the slots of a core reset, which catches a mutant of the
sweep's write that survived ``lpl_1500_eco``'s bench in r51 (commit
``109a9af``). The testbench of the base, the changed design and ``lpl_par``
at GAMMA_ENTRIES 8, 32 and 40 and the function checks of ``lpl_1500_eco``
passed with it, and the sign-off runs were not repeated. Under the release
bars, with the lock and record checks, ``lpl`` and ``lpl_par`` then gave
SIGNOFF PASS (29 checks passed, record 21 of 21) at ``5c28c8b`` with that
testbench (r57). ``make signoff`` from a clean checkout under the release bars
has not been run for release 1.6.

The specification and interface now also give the spacing of segment ends
in one zone bank, the parts of ``T_SCALE`` and ``T_END``, the minimum blank
as ``t_s >= t_e + 32``, the READY time and the end of the ERROR window after a
core reset, the wait states before an ERROR, that ``hclk`` may stop between
transfers but must run while ``core_rst_n`` is low, the outputs in a core
reset, that lines and frames have no greatest length, the cycles of pass 0's
and the sweep's reads, the upsampler's checks while ENABLE is 0, and the data
of a read in flight at a core reset.

Open at release 1.6, beside release 1.5's items: a run of blanks cut before
``T_SCALE`` keeps the gains of the last full blank for as long as it lasts
(J4); a blank cut after ``T_SCALE`` moves the zones that the class passes did
not reach to the new fallback by more than STEP, as the specification keeps it
(J5); and ``lpl_par`` counts a sweep or limiter read whose write a start of
frame cuts off (J6).

Release 1.5
-----------

Release 1.5 adds the derivative ``lpl_par`` for a timing controller that must
detect a soft error in the limiter's SRAMs and keep it off the panel: the
1.35 GHz grade with the changed design's function and parity on every memory
word (Earwig-LPL specification, Derivative with parity-protected memories).
The zone banks become ``fakeram7_256x34`` macros with a parity bit for the
load and one for the peak, and each gain slot carries a parity bit in bit 13.
Every reader checks the words whose data it uses and replaces a failing one
as the specification's outcome table gives, so that no failed bits reach the
panel or are written back; STATUS bits 4 and 5, PARITY_LOG and PARITY_TEST
report and test it. The parity logic is selected by the parameter ``PARITY``
of the RTL, which the macro ``LPL_PARITY`` sets, so the released levels
synthesize to their released netlists byte for byte. The released testbench
is locked, so the derivative's model and tests are a patch on the changed
testbench, and the bit flips into the macro models run in the project's own
simulations under a wrapper top.

The layout comes from the released scripts with the derivative's settings.
Its outline, sized from its own synthesis at 63% utilization, is the
released 223.02 x 111.51 um. The SRAM clock gates are hung on the tree by a
predicted-arrival rule instead of the released trial, which put every SRAM
clock pin from 37.8 to 18.7 ps ahead of the register mean at SS (r38, r39).
Signed off with ``--record`` (r42): SIGNOFF PASS, 28 checks passed, setup
+27.4 ps at SS, hold +3.8 ps at FF, 14.5 mW sequential and clock power of
60.5 mW, 10.0 mV IR drop (1.59% of 0.63 V), 69,510 placed cells, insertion range 32.5 ps, port
registers within 11.7 ps of the mean, 633 hold cells.

The released five levels keep their netlists and layouts. ``make signoff``
from a clean checkout of ``7a13d96`` with an empty build folder rebuilt all
six levels and gave SIGNOFF PASS for each under its release bars, with the
lock check and the record check (21 of 21 each), in 11,256 s (r45); the five
released levels' final DEF files are byte-identical to release 1.4's and
``lpl_par``'s to r42's. CI from a fresh clone of ``9c820ce`` passed in
1,395 s with both derivatives' flows and the parity testbench (r43).

Open at release 1.5: three mutants survive on ``lpl_par``'s sign-off bench,
which can raise parity errors only through PARITY_TEST: two are caught by the
project's bit-flip runs, and the third changes only when zone bank 3 is read.
The upsampler's share of PARITY_LOG.COUNT follows its read schedule, which the
specification does not fix.

Release 1.4
-----------

Release 1.4 adds the derivative ``lpl_3to1`` for a timing controller that
places the limiter in a strip 91 um tall: the 1.35 GHz grade with the changed
design's function, CTRL.FAST_FALL synthesized from the patched RTL, laid out
anew in a 3:1 outline of 272.97 x 90.99 um (Earwig-LPL specification,
Derivative in a 3:1 outline). The released four levels keep their RTL,
scripts' results and figures; their final DEF files rebuilt from the release
1.4 scripts are byte-identical to those of r26 to r29.

The derivative is made by the released layout scripts with its own settings:
the outline, and a spare grid shifted 0.6 um south with the other checkerboard
phase, so that every unit stays within the reach limits. The plan's floorplan,
with the estimator held to the band under the zone banks, did not route in
three sizes (r31 to r33), so the placer's own arrangement stands, with the
allocator and registers under the zone banks and the estimator in the middle
section (r34). With the fitted spare grid the layout was signed off with
``--record`` (r35): SIGNOFF PASS, 28 checks passed, setup +24.5 ps at SS, hold
+3.5 ps at FF, 58.4 mW, 9.6 mV IR drop (1.52% of 0.63 V), 68,739 placed cells, insertion range
22.0 ps and port registers within 8.3 ps of the mean.

Release 1.4 is commit ``9cd2c91``. ``make signoff`` from a clean checkout of
it with an empty build folder rebuilt all five levels, the four released ones
byte for byte as r26 to r29 and the derivative as r35, and gave SIGNOFF PASS
for each under the release bars, with the lock check and the record check
(21 of 21 figures each) passing (r36, 8,094 s). CI from a fresh clone of
``2027b1b`` with an empty home folder passed in 1,151 s, the derivative's flow
through the ECO stage taking 721 s of it beside the released levels' flows.

Release 1.3
-----------

Release 1.3 is commit ``d3f3c4c``. Both grades gain spare cells in their base
layers: 75 and 76 clusters of 14 RVT cells (two scan flops, NAND2, NOR2, INV,
AOI22, OAI21, XOR2, BUFx2 and a tie cell), placed after global placement on a
12 um grid, twice as dense over the control units as over the datapath, and
fixed (Earwig-LPL specification, Spare cells). Each base was signed off with
``--record`` (r26 at 1.35 GHz, r27 at 1.5 GHz). On each grade's routed base
one change of function was then made in metal alone: CTRL bit 2, FAST_FALL,
lets a zone gain fall to its target in one frame (Earwig-LPL specification,
Rate limit). The change is kept as patches in ``eco/`` to the RTL and the
testbench, which ``make`` applies to a copy, and as the change script
``eco/fast_fall.tcl``, which takes two spare flops and 19 spare gates a grade
and adds, moves, resizes or removes no cell. Each change has its own sign-off
configuration (``signoff/lpl_eco.toml``, ``signoff/lpl_1500_eco.toml``) with a
frozen comparison against its base, and both gave SIGNOFF PASS with
``--record`` (r28, r29). Then ``make signoff`` from a clean checkout of
``d3f3c4c`` with an empty build folder rebuilt both bases and both changes,
byte for byte as r26 to r29, and gave SIGNOFF PASS for all four under the
command's release bars with the record check passing (r30, 110 minutes).
Later commits of release 1.3 add only records and documents.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.35 GHz: 1.2 (r23), 1.3 base (r26), changed (r28)
     - 1.5 GHz: 1.2 (r24), 1.3 base (r27), changed (r29)
   * - placed cells (of them spare)
     - 67,610; 68,650 (1,050); 68,650
     - 70,789; 71,882 (1,064); 71,882
   * - cells added, removed, moved, resized by the change
     - 0, 0, 0, 0 (37 nets rerouted)
     - 0, 0, 0, 0 (37 nets rerouted)
   * - layers the change alters
     - M1 to M6, V1 to V5
     - M1 to M5, V1 to V4
   * - hold cells
     - 573; 719; 719
     - 524; 614; 614
   * - cell area
     - 11,457; 11,603; 11,603 um2
     - 11,657; 11,826; 11,826 um2
   * - setup slack at SS
     - +26.4; +29.0; +29.0 ps
     - +23.5; +23.8; +23.8 ps
   * - hold slack at FF (both modes)
     - +3.6; +2.4; +2.8 ps
     - +3.6; +3.5; +3.5 ps
   * - hold slack at SS (both modes)
     - +16.8; +15.9; +16.8 ps
     - +19.3; +16.6; +16.6 ps
   * - rail loop into the counters at SS (flow)
     - +74.4; +76.2; +76.2 ps
     - +62.7; +53.5; +53.5 ps
   * - register insertion range at SS
     - 33.5; 30.5; 30.2 ps
     - 25.5; 32.5; 32.5 ps
   * - port registers from the mean
     - 8.6; 9.3; 9.4 ps
     - 8.9; 10.5; 10.5 ps
   * - slowest clock pin at SS (limit)
     - 68.5; 66.4; 66.4 ps (74.07)
     - 56.6; 61.1; 61.1 ps (66.67)
   * - sequential and clock power (limit)
     - 13.3; 13.9; 13.9 mW (16.0)
     - 15.0; 15.6; 15.6 mW (17.8)
   * - total power
     - 57.6; 58.3; 58.3 mW
     - 64.7; 65.3; 65.3 mW
   * - static IR drop per rail
     - 9.6 mV (1.52% of 0.63 V) in each
     - 10.6 mV (1.68% of 0.63 V) in each
   * - SLVT share of the final netlist
     - 5.6%; 5.5%; 5.5%
     - 7.6%; 7.0%; 7.0%

Run record r26 explains each base figure that is worse than release 1.2's.
The spare flops' scan links and the chains restitched over the changed
placement take the added hold cells. Hold at FF in the 1.35 GHz grade is set
by a video input whose capture register hangs later in the rebuilt tree. The
150 and 152 spare flops clock every cycle (0.6 mW of sequential and clock
power in each grade), and the 1.5 GHz rail loop's worst path runs past three
spare clusters. Run record r28 gives the change's attempts. The planned force
behind the lower bound's old next state left no setup slack, so the carry of
that bit is built again from spares. A route to M3 alone has no access to
some spare pins. The frozen table lists the layers held, not those altered.
The changed netlist is proved equal to the patched RTL through the
synthesized netlist of the patched RTL.

Targets and results at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits are the specification's. The faster grade takes the same ones
with its period, a tenth and a quarter of it as transition limits, its
SRAMs' stated power scaled with the clock and 17.8 mW for sequential and
clock power (the 16.0 mW of the 1.35 GHz grade at the same energy per
cycle). The changed designs are held to their grade's limits and to their
own targets: no cell added, removed, moved or resized, and the base layers,
pins, pin order, outline and the layers above the change unchanged. Figures
are from runs r26 and r28 (1.35 GHz base and changed) and r27 and r29
(1.5 GHz). Where the change moves a figure, base and changed are given in
that order.

.. list-table::
   :header-rows: 1

   * - target
     - limit (1.35 GHz; 1.5 GHz)
     - 1.35 GHz
     - 1.5 GHz
   * - core clock at SS (0.63 V, 100 C), setup
     - 740.7 ps; 666.67 ps, slack >= 0
     - +29.0 ps
     - +23.8 ps
   * - hold at FF and SS, both modes
     - slack >= 0
     - +2.4 / +2.8 ps at FF, +15.9 / +16.8 ps at SS
     - +3.5 ps at FF, +16.6 ps at SS
   * - fabric clock
     - 5 ns
     - met
     - met
   * - throughput
     - 4 pixels per cycle at GAMMA_ENTRIES 8 to 40
     - 4.0 at 8, 32 and 40
     - 4.0 at 8, 32 and 40
   * - pixel latency, input to output port register
     - at most 8 cycles
     - 7 cycles at 8, 32 and 40
     - 7 cycles at 8, 32 and 40
   * - rail loop (one-cycle headroom update), final layout at SS
     - slack >= 0
     - +76.2 ps into the counters, +330.5 / +330.2 ps out
     - +53.5 ps into the counters, +265.8 ps out
   * - core_clk register insertion range
     - at most 60 ps at SS
     - 30.5 / 30.2 ps at SS
     - 32.5 ps at SS
   * - port registers from the mean arrival
     - within 30 ps
     - within 9.3 / 9.4 ps at every corner
     - within 10.5 ps at every corner
   * - clock slew on the trees, every corner and mode
     - 74.07 ps; 66.67 ps
     - 66.4 ps (SS)
     - 61.1 ps (SS)
   * - hold cells
     - at most 2,000
     - 719
     - 614
   * - sequential and clock network power
     - 16.0 mW; 17.8 mW
     - 13.9 mW
     - 15.6 mW
   * - SLVT share of the final netlist's logic cells
     - at most 35%
     - 5.5%
     - 7.0%
   * - cells added, removed, moved or resized by the change
     - none
     - none (37 nets rerouted)
     - 0, 0, 0, 0 (37 nets rerouted)
   * - outline
     - die at most 24,869 um2, aspect 1.99 to 2.01
     - 223.02 x 111.51 um (24,869 um2, 2.00)
     - the same
   * - utilization of the frozen outline
     - 63% at RTL freeze, not more since
     - 61.9% at the floorplan, 66.4% placed
     - 62.8% at the floorplan, 67.3% placed
   * - placed cells
     - about 68,000 (measured; planned 80,000)
     - 68,650, of them 1,050 spare
     - 71,882, of them 1,064 spare
   * - static IR drop per rail
     - at most 3%
     - 9.6 mV (1.52% of 0.63 V), estimate
     - 10.6 mV (1.68% of 0.63 V), estimate
   * - router and DRC violations
     - none
     - 0 router, 0 deck
     - 0 router, 0 deck

The RTL was frozen at commit ``311e95b`` for release 1.0, when the
synthesized cells took 10,855 um2 with every flop counted as its scan flop
and the ten macros 4,213 um2, so 63% utilization set a core of
218.70 x 109.35 um in a die of 223.02 x 111.51 um. Both grades keep that
outline. Release 1.1 changed the RTL for power alone, and release 1.2 leaves
it as it was.

Closed and open at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed at release 1.3, for both grades' bases (r26, r27) and both changed
designs (r28, r29, r30): setup and hold in both modes at every corner,
clocks and port skew, the register insertion range and clock slew, electrical
limits, constraints and exceptions, crossings, equivalence of the routed
netlist with the synthesized netlist and with the RTL (the patched RTL for
the changed designs), the testbench on the RTL and on both netlists from
random starts, the testbench at GAMMA_ENTRIES 8, 32 and 40 at each grade's
clock, coverage (99.8% of lines, 99.3% of branches), mutants (29 of 30,
control 19 of 20), routing, DRC and LVS as the kit allows, the power grid and
static IR drop, the throughput and latency goals, the outline goals, the
frozen comparison of each change with its base (no cell added, removed,
moved or resized, and the base layers, pins, pin order, outline and the
layers above the change kept), the rail loop on the final layout, scan shift
through all 16 chains, known control outputs after reset, the spare cells'
count, mix, ties, places, clocks, chains and reach, the hand-off views of
both modes, and the hold cell, power and SLVT targets. ``signoff/pending`` is
empty.

Open, or resting on estimates:

- The spare cells take 0.59% of the core (140 and 142 um2), where the plan
  expected under half a point. The count of about 75 clusters is the plan's
  70 on a 12 um grid, and a coarser grid gave fewer than planned.
- The sign-off command's frozen table names the layers that a change must
  leave as they are, so each change configuration lists the layers above the
  change (V6 to M9 at 1.35 GHz, V5 to M9 at 1.5 GHz) and the altered layers
  (M1 to M6, M1 to M5) are named in the run record and the integration notes.
  M1 is among them because every new via to a cell pin has a pad there.
- The reset of the active FAST_FALL copy cannot be seen at the ports. The
  next commit reloads it from the pending copy before any gain could show
  it, so a mutant that removes it survives the testbench. The change script's
  own check of each next-state function and the equivalence proofs cover it.
- The project's equivalence check of a changed netlist runs against the
  synthesized netlist of the patched RTL, with the two taken spare flops
  named as the registers they stand for, and that netlist is proved equal to
  the patched RTL. Against the patched RTL directly the check gave no answer
  (r28).
- The SRAMs have typical-only views, so every figure that depends on them
  (their paths, power and IR drop) is an estimate, with a 10% derate on their
  timing.
- Power counts each SRAM's own Liberty power and adds the stated per-instance
  power (3 and 5 mW at 1.35 GHz, 3.34 and 5.56 mW at 1.5 GHz), so the total
  and the drop are pessimistic. The SRAMs' Liberty clock energy is drawn only
  in cycles that enable them, since each is clocked through a gate on its
  chip enable.
- Power and IR drop come from about 3 us of active video in a testbench frame
  of 512 x 32 pixels, not from a full 8K frame.
- The DRC deck ran on a sample of 56 of the die's 276 windows, as the command
  does for a die of this size.
- The synthesis at GAMMA_ENTRIES 8 and 40 was not placed or routed. The
  outline is frozen for 32 entries.
- Hold at FF passes with +2.4 ps (1.35 GHz base), +2.8 ps (its change) and
  +3.5 ps (1.5 GHz base and change) left. Without the specified port driver,
  which the timing views leave out, hold from the video inputs reads +0.7 to
  +2.2 ps at FF in release 1.3's views (release 1.2's 1.5 GHz views read
  -4.6 ps at SS), and hold from the scan inputs is thin in both grades. The
  chip level must check both with its drivers in place (integration notes,
  Timing and Timing scan shift).
- The SRAM clocks land -78.4 to +40.6 ps from the register mean at SS in
  the 1.35 GHz base (release 1.2: -80.3 to +9.8 ps) and -58.8 to +4.3 ps in
  the 1.5 GHz base, against an aim of 30 ps ahead. The tap hookup chooses
  among tree nets within reach and within the slew budget, so its aim is
  coarse (r22). In the rebuilt 1.35 GHz tree zone bank 3's tap took a net
  that lands 40.6 ps after the mean, and why no net nearer the aim was within
  reach was not traced. Its paths pass at sign-off (r26).
- The scan chains keep their order by location. Ordering them after the
  clock tree (r18, kept on the branch ``scan-order``) was measured against
  the release 1.0 flow only.
- Mutants: the command lists two survivors, the rate limiter's start-up
  sweep flag held low in the gain banks' write enable, which no displayed
  slot depends on, and in control logic a zone bank's chip enable held high,
  whose extra reads are never sampled. It set aside a third, the chip enable
  held high at a zone bank's macro pin, which the bank's own clock gate makes
  harmless.
- The locked limits give ``cells = 160000`` as the planned cell count, while
  the specification planned about 80,000 and the block places about 68,000
  to 71,000. Nothing fails under it, so there is no pending row, but the
  limit misstates the plan.

Continuous integration at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` runs the lock, design, testbench, coverage and mutants checks,
the testbench at 8, 32 and 40 and at the 1.5 GHz clock, and both grades'
flows at full size through the ECO stage side by side. Each flow has the
floorplan and scan checks, the early sign-off of the placed design, the
router, slack and rail loop checks, the SLVT share of the final netlist and
the routed netlist's equivalence. Then each grade's metal-only change is
built with the frozen check, the router, slack, rail loop and SLVT checks and
its equivalence, and the function checks of the patched design are run.
``make ci`` is what ``.ci/run`` calls, and each CI run builds in a new, empty
folder. At commit ``232fdde`` of release 1.3, ``.ci/run`` from a fresh clone
with an empty home folder passed in 1,312 s (limit 30 minutes), with a
sign-off run of the command going on beside it. Release 1.2's CI took 536 s
(r25).

Hand-off views at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes a grade's views into its ``handoff/`` folder, and
``make ECO=1 handoff`` the changed design's into ``build/lpl_eco/handoff/``
or ``build/lpl_1500_eco/handoff/``. They are named after the grade, ``lpl``
for 1.35 GHz and ``lpl_1500`` for 1.5 GHz, below as NAME. They are
``NAME.gds`` (layout), ``NAME.lef`` (abstract), ``NAME.v`` (routed netlist
with scan), ``NAME_ss.lib``, ``NAME_tt.lib`` and ``NAME_ff.lib`` (timing, one
view per corner), ``NAME_ss.spef``, ``NAME_tt.spef`` and ``NAME_ff.spef``
(parasitics), ``NAME.sdc`` (constraints), and for scan shift
``NAME_shift_ss.lib``, ``NAME_shift_tt.lib``, ``NAME_shift_ff.lib`` and
``NAME_shift.sdc``. The macro in every view is ``lpl``.
``scripts/check_handoff.py`` requires the abstract to match the die and carry
every port bit and both supplies on M9, each Liberty view to read back
without an error or a warning and name every port bit, each shift view to
time every ``scan_out`` bit, and the constraints of each mode to carry both
clocks at the periods of their source, propagated, the source's case
analysis, both port delays on every port bit and no driving cell. The
integration notes give each grade's latency, clock, loop, power and IR
figures.

Release 1.2
-----------

Release 1.2 is commit ``8b3e740``. It adds the 1.5 GHz grade beside the
1.35 GHz one. The new grade has the same RTL as release 1.1, the same cycle
behaviour, ports, port budgets and outline, and is synthesized, placed and
repaired for 666.67 ps (runs r21 and r22). Both grades' constraints now
derive the transition limits from their own functional period, and both hang
each SRAM's clock gate on the tree through a tap buffer beside a tree driver,
so that no clock pin hangs on a long branch of a shared net. The sign-off
command gave SIGNOFF PASS with ``--record`` on both grades' layouts, built at
commit ``19dd38f`` (r23 for 1.35 GHz, r24 for 1.5 GHz). Then ``make signoff``
from a clean checkout of ``8b3e740`` with an empty build folder rebuilt both
grades and gave SIGNOFF PASS for each under the command's release bars with
the record check passing (r25). Later commits of release 1.2 add only records
and documents.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 1.35 GHz (r19)
     - release 1.2, 1.35 GHz (r23)
     - release 1.2, 1.5 GHz (r24)
   * - placed cells
     - 67,761
     - 67,610
     - 70,789
   * - synthesized cells
     - 58,291
     - 58,291
     - 60,406
   * - hold cells
     - 797
     - 573
     - 524
   * - cell area
     - 11,469 um2
     - 11,457 um2
     - 11,657 um2
   * - wire length
     - 431,010 um
     - 430,625 um
     - 437,313 um
   * - setup slack at SS
     - +25.6 ps
     - +26.4 ps
     - +23.5 ps
   * - hold slack at FF, at SS (both modes)
     - +1.1 ps, +16.9 ps
     - +3.6 ps, +16.8 ps
     - +3.6 ps, +19.3 ps
   * - power, total
     - 57.9 mW
     - 57.6 mW
     - 64.7 mW
   * - SRAM macros
     - 37.1 mW
     - 37.1 mW
     - 41.2 mW
   * - sequential cells and clock network
     - 13.5 mW (9.0 and 4.5)
     - 13.3 mW (9.0 and 4.3)
     - 15.0 mW (10.0 and 5.0)
   * - combinational cells
     - 7.2 mW
     - 7.2 mW
     - 8.6 mW
   * - static IR drop per rail
     - 9.6 mV (1.52% of 0.63 V)
     - 9.6 mV (1.52% of 0.63 V)
     - 10.6 mV (1.68% of 0.63 V)
   * - rail loop into / out of the counters at SS
     - +82.8 / +335.1 ps
     - +74.4 / +332.6 ps
     - +62.7 / +259.8 ps
   * - register insertion range at SS
     - 36.5 ps
     - 33.5 ps
     - 25.5 ps
   * - slowest clock pin at SS (limit)
     - 73.0 ps (74)
     - 68.5 ps (74.07)
     - 56.6 ps (66.67)

The 1.35 GHz grade keeps or betters release 1.1's figures but for those that
run record r23 explains. Four are worse. The rail loop has 8.4 ps less into
the counters (+74.4 ps, a data path 12.6 ps longer after the port load
buffers moved the placement), hold at SS is 0.1 ps lower, sequential and
combinational power are 0.003 and 0.02 mW higher, and the SRAM clocks spread
wider around their aim (80.3 ps ahead to 9.8 ps behind) since the taps choose
among tree nets within reach and within the slew budget. The slowest clock
pin of the 1.35 GHz grade reads 68.5 ps at SS (release 1.1: 73.0 ps) at a
register gate's input in the estimator, and no SRAM hookup wire is longer
than 40 um.

Releases 1.1 and 1.0
--------------------

Release 1.1 is commit ``55ff0ae`` (runs r19 and r20) and release 1.0 is
commit ``49d428b`` (runs r15 and r16), both at 1.35 GHz alone. Either is
rebuilt with ``git checkout`` of its commit and ``make signoff`` with
``build/`` linked to an empty folder. The locked limits now also hold the
1.5 GHz grade's and the derivative's files, which an older checkout lacks,
so the lock check fails there until ``signoff/lpl_1500.limits.toml`` and
``signoff/lpl_3to1.limits.toml`` are copied into it from a later release. The
same holds for release 1.3's checkout and the derivative's file. The 1.35 GHz limits that the older releases are judged by are
unchanged.
