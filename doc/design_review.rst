Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by working concrete cases through it. The table keeps each fault that
was shown with a failing case, the change that followed, and the testbench
run or flow run that covers it. Findings R1 to R11 came from the first review
of the plan. S1 to S5 came from a second reading of the plan and were each
checked against the specification as it then stood. C1 to C8 came from a
review of the changed clock plan (one tree under a skew bound, no gate
behind a gate, transition limits), worked against the requirements, the
specification and the reports of run r14. P1 to P6 came from reading the
per-instance power of the release 1.0 sign-off and the hold cell census of
its layout (r17). G1 to G5 came from a review of the 1.5 GHz speed grade,
read against the budgets, release 1.1's records (r19), its constraints and
the testbench; that review numbered them S1 to S5, and they are renamed here
because S1 to S5 above are older. E1 to E5 came from a review of the release
1.3 plan (spare cells and the FAST_FALL change in metal), read against the
rate limiter and register RTL, the specification, r21 and r24 and the sign-off
command's rules; E5 was refuted by a run. F1 to F5 came from a review of the
release 1.4 plan (the derivative in a 3:1 outline) and its limits, read against
the requirements, the released floorplan, tree and check scripts, the model and
testbench, and runs r11, r13, r21 and r26. The plan's fix for F4 was tried and
did not route, so the floorplan was changed as the last row says. H1 and H2
came from a review of the release 1.5 plan (the derivative with
parity-protected memories), read against the requirements, the specification
and interface, the rate limiter's and allocator's RTL and the 256x34 macro's
views. That review numbered them G1 and G2, and they are renamed here because
G1 to G5 above are older. J1 to J3 are faults of release 1.5, each shown by a failing
input after its sign-off. J4 to J6 came from working cases through their
repair, read against the specification, the RTL of the allocator, rate
limiter, upsampler and accumulator, and simulations of the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Budgets are currents but the gain scales codes. Full white with a 2.2
       power law and a limit at 40% of the load gives gain 0x333 and draws 13%
       of full-white current instead of 40%.
     - high
     - Boost, grant and ratio are current ratios. A programmed ratio-to-gain
       table turns the granted ratio into the target gain.
     - ``test=rails``, ``test=workload``
   * - R2
     - Two zones of one gain word both read it before either writes, so the
       second write restores the first zone's old gain.
     - high
     - Each gain word is read once at its first zone, its four slots are
       merged in a holding register and it is written once after the fourth.
     - ``test=workload``, ``test=rails``
   * - R3
     - A 24-bit rail limit holds about five full-white zones at LOAD_SHIFT 6,
       so the rest of an 8-column rail is granted 0.
     - high
     - Rail limits and headroom are 32 bits; the rail loop is timed at that
       width. LOAD_SHIFT is derived from the zone size.
     - ``test=rails``; rail-loop slack in every placement run (+104.6 ps in r08)
   * - R4
     - A commit at end of frame grants one frame's loads against another
       setting's limits and switches tables under groups in flight.
     - medium
     - Commit at start of frame; a commit governs that frame's pixels,
       statistics and the following blank.
     - ``test=commit``
   * - R5
     - A one-cycle 10 x 12 multiply with its add misses the SS period.
     - medium
     - Both multiplies end their first cycle in carry-save form and add in the
       next; the latency stays 7.
     - setup slack at SS in every run from r04 on, and the ``rtl`` equivalence check of r07 to r09
   * - R6
     - A one-cycle gamma commit from the south centre needs over 3,000 wires
       across the west band.
     - medium
     - Each colour's pending table sits beside its active table in the
       estimator; only the register write bus crosses.
     - global route with no overflow in runs r05 to r08
   * - R7
     - A short blank cuts the last pass at the same zone every frame, so the
       same zones keep an old boost.
     - medium
     - Written flags in the gain slots, a fallback gain for unwritten slots,
       row 0 read at every start of frame, sticky overrun status.
     - ``test=overrun``
   * - R8
     - Long lines and extra lines wrap into other zones.
     - medium
     - Zone column and row saturate at 63 and 31; status bits record it.
     - ``test=extent``
   * - R9
     - A black zone beside a limited white zone keeps gain 1.0 and spills
       current into it through the interpolation.
     - medium
     - Zones with no load take the global scale. The specification bounds the
       remaining spill.
     - ``test=dim``
   * - R10
     - Small frames with a short blank never finish a sequence; zone width 4
       puts interpolation centres inside a group.
     - low
     - The blank is specified in cycles; zone width is a multiple of 8 and at
       least 16.
     - every testbench run uses full blanks of at least ``T_END`` cycles
   * - R11
     - GAMMA_ENTRIES could be raised to reach a cell count.
     - low
     - None needed. GAMMA_ENTRIES is the requirements' own parameter; it is
       set within 8 to 40 after the first synthesis.
     - synthesis runs recorded in the run table
   * - S1
     - A dim zone's scaled request is below one load unit, so grant divided by
       load gives ratio 0 and the zone turns black, while a black zone gets
       the global scale.
     - high
     - A zone whose rail does not cut its request takes boost times scale as
       its ratio; only rail-limited zones divide grant by load.
     - ``test=dim``
   * - S2
     - Zone words that the picture no longer covers keep old loads and are
       added into the global sum in every frame.
     - high
     - The accumulator records the frame's last column and row; the allocator
       reads zones beyond them as load 0 and peak 0.
     - ``test=extent``
   * - S3
     - A transfer in the first cycle after ``hresetn`` rises is missed by
       address-phase flops still held by the reset synchronizer.
     - medium
     - ``hresetn`` is released synchronously; the address-phase capture takes
       its reset from the port and holds the transfer with ``hreadyout`` low
       until the slave is out of reset.
     - ``test=reset_mid``
   * - S4
     - With one parity bit, a zone missed by two short blanks in a row takes
       a two-frame-old gain as new.
     - medium
     - The sweep in pass 0 of every blank writes each slot with the current
       mark, and the mark inverts only at ``T_SCALE``, after the sweep has
       ended, so no slot carries a mark from an earlier blank.
     - ``test=overrun``
   * - S5
     - After a short blank the rate limiter starts from the stored gain, not
       from the fallback that was displayed, and jumps.
     - medium
     - The pass-0 sweep writes the displayed fallback into every stale slot
       before the class passes.
     - ``test=overrun``
   * - C1
     - The hand-off timing views were written with the constraints' derates
       in place, while the integration notes said their arcs carry none; a
       chip that adds its own 5% derates the block twice (``vi_data[8]``
       setup arc 38.05 ps at SS).
     - medium
     - The views are written after the derates are removed.
     - hand-off views of r15
   * - C2
     - The insertion delays in the integration notes came from the flow's
       report, which counts the port's driving cell, and left the SRAM pins
       out, while the views count neither the cell nor leave out the SRAMs
       (SS register mean 231.8 ps against 209.4 ps in the view's session).
     - medium
     - The notes give both figures and say what each includes.
     - integration notes, r15
   * - C3
     - The SRAM clock advance was aimed once, at SS on placement parasitics,
       and nothing aimed or reported it again: after routing it ran from
       40.8 ps ahead to 22.1 ps behind the register mean.
     - medium
     - The ECO stage aims each SRAM buffer again on the extracted layout and
       reports every SRAM's offset.
     - ECO report and final report of r15
   * - C4
     - At the clock tree stage five zone-bank clock pins read 83 to 88 ps
       against the 74 ps limit, by placement parasitics.
     - low
     - None needed: the limit is judged on the final layout, where the
       slowest clock pin reads 59.8 ps; the SRAM buffers are BUFx12f.
     - ``make final`` of r14 and r15
   * - C5
     - In shift the removal of ``hresetn`` into the core's view of it was
       timed against ``core_clk``, and hold repair put 12 buffers on
       ``hresetn``, though ``scan_mode`` bypasses that synchronizer.
     - low
     - The shift constraints hold it as the functional ones do.
     - hold in shift, r15
   * - C6
     - The routing and ECO stages read the constraints before any
       parasitics, so their port budgets counted from an arrival about 13 ps
       later than the mean.
     - low
     - The ECO stage reads the constraints again over the extracted layout.
     - ECO stage of r15
   * - C7
     - The specification said every SRAM figure carries a 10% derate; the
       constraints derate the SRAMs' delays but not their setup and hold
       checks.
     - low
     - The specification says so; the checks are taken as the typical view
       gives them.
     - specification, SRAM banks
   * - C8
     - The r14 record put 42 ps of skew on the worst setup path; the shared
       clock path gives back 11.8 ps, so it is about 31 ps.
     - low
     - The record was corrected.
     - r14 record
   * - P1
     - About 3,000 configuration and bus staging flops of the register unit
       were clocked on every core_clk edge though they change only on a
       write or a commit, 1.63 uW each, 4.9 mW in all.
     - medium
     - Each pending word, each group of active copies and each staging word
       is clocked through a gate opened by its write, the commit or its load
       cycle.
     - clock share report of r19
   * - P2
     - The SRAM views charge 1.345 pJ on every clock edge, enabled or not,
       36.4 mW for the ten, while each zone bank is enabled in 2.4% of
       active-video cycles and each gain bank in 15%.
     - medium
     - Each SRAM wrapper clocks its macro through a gate on its chip enable;
       the gates are hung on the tree at the SRAMs' clock aim.
     - power and SRAM clock offsets of r19
   * - P3
     - 5,074 of the 6,502 hold cells were asked for by the 15 ps repair
       margin alone, and hold repair also padded ends that met it.
     - medium
     - Hold repair mends only the ends that miss, at 0 ps before the ECO
       stage and 5 ps in it, the worst optimism of its extraction against
       sign-off (r17).
     - hold census of r19
   * - P4
     - Setup repair after global routing sized 10,120 cells for slack to mend
       18 endpoints, and the hold misses that followed took 1,081 cells.
     - medium
     - The route and ECO stages repair setup on the failing paths alone.
     - route stage of r19
   * - P5
     - The flow made the shift scenes after reading the shift constraints and
       again at each later read, so its shift hold differed from sign-off's
       by -31 to +74 ps, and the ECO stage answered it with 2,251 cells.
     - medium
     - The shift scenes are made once, before the shift constraints are read.
     - ECO stage of r19
   * - P6
     - The register words written each by a gated process of its own were
       unpacked arrays, which the sign-off's reading of the RTL turned into
       memories it cannot map.
     - low
     - The words are packed arrays.
     - rtl check of r19
   * - G1
     - The transition limits were constants (74 ps on clock paths, 185 ps on
       data paths), read by the tree builder, the clock slew check and the
       electrical check. At 666.67 ps the tree would have been built and
       judged at 74 ps, and release 1.1's 73.0 ps SRAM gate input would pass.
     - high
     - Each grade's constraints set its functional period, and the limits
       are a tenth and a quarter of it: 66.67 and 166.7 ps at 1.5 GHz.
     - clock slew check and electrical check of r24
   * - G2
     - The testbench fixes the pixel latency at 7 cycles and the blank
       schedule in cycles, so an added pipeline stage would fail it in both
       grades and change the 1.35 GHz grade's latency.
     - high
     - The faster grade closes with the release 1.1 RTL, by synthesis,
       placement and repair at its period alone (placed classes in r21); both
       grades come from one RTL.
     - testbench at both clocks (bench check of r23 and r24,
       ``make bench-params`` of both grades)
   * - G3
     - The workload's activity came from a bench at 740.7 ps and the SRAMs'
       stated power is a 1.35 GHz figure.
     - medium
     - The 1.5 GHz configuration runs the workload at 666.67 ps and takes
       3.34 and 5.56 mW an SRAM; sequential and clock power is held to
       17.8 mW.
     - power check of r24
   * - G4
     - The SLVT share was measured on the synthesized netlist only, while
       repair swaps thresholds after it.
     - medium
     - ``make signoff`` and ``make ci`` measure each grade's final netlist
       (``scripts/slvt_share.py``).
     - ``make signoff`` of r25 and CI
   * - G5
     - CI might have run fewer stages of the faster grade.
     - medium
     - ``make ci`` runs both grades through the ECO stage with the
       floorplan, scan, early sign-off, router, slack, rail loop, SLVT and
       equivalence checks, side by side.
     - CI run of r25
   * - E1
     - Spare flops outside the chains: plain spare flops, or scan flops on no
       chain, would fail the floorplan and scan check on both grades, and the
       two FAST_FALL flops would be functional flops on no chain.
     - high
     - Spare flops are scan flops with D tied low on the ungated ``core_clk``
       net, not dont_touch, hung on ungated leaves by the tree builder and
       stitched into the chains by location.
     - floorplan and scan check and scan shift simulation of both bases
       (r26, r27); sequential and clock power of r26 and r27
   * - E2
     - New flops on a gated leaf: a pending spare behind a configuration
       word's gate sees no edge at a CTRL write, and an active spare behind the
       rate limiter's gate misses the commit and leaves reset unknown.
     - high
     - Both FAST_FALL flops run on ungated leaves; the pending one holds
       through a mux on the CTRL write enable, the active one loads on the
       active copies' enable (reset or commit), and both clear with the core
       reset.
     - the commit run's FAST_FALL cases on the patched RTL and, through the
       sign-off's gate simulation, on each changed netlist (r28, r29); the
       change script's check of each next-state function
   * - E3
     - A spare RVT gate driving the 12 select loads of the gain compare would
       take 75 to 77 ps at SS, beyond the compare's placed slack at 1.5 GHz,
       and no cell may be added or resized.
     - medium
     - FAST_FALL forces the sign bit of the registered lower bound, one
       flop input a cycle ahead of the compare, and the RTL patch keeps the
       same register boundaries.
     - routed slack of ``limit_down[13]`` in both changes (r28, r29)
   * - E4
     - An incremental route moves neighbours and clock trunks whatever their
       wire type, so no layer is held and the clock figures can move after
       the last repair.
     - medium
     - The changed nets are routed with every other net held as special
       wiring in a scratch session and spliced back; the frozen comparison
       names the layers held, and insertion range, port skew and clock slew
       are measured on each changed database.
     - frozen check of r28 and r29; clock slew check of both changes
   * - E5
     - A configuration ``lpl_eco`` that includes the locked limits was thought
       to need a locked limits file of its own.
     - refuted
     - The change configurations include their grade's locked limits and keep
       their own targets (no cell added, removed, moved or resized; the layers
       held) in the project's files.
     - lock check of ``lpl_eco`` (2 of 2 items) and of r28 and r29
   * - F1
     - The plan's core of 268.8 x 88.9 um in 329 rows, with the floorplan
       script's side margin of the core margin over the core aspect (3.24 um
       at 3:1), makes a die of 275.29 x 90.99 um (25,049 um2, aspect 3.026)
       that fails both outline goals; a 330-row core makes a die 91.26 um
       tall; the floorplan check held a target aspect of 2.0 in its code.
     - high
     - The core is 4,935 sites by 329 rows, a die of 272.97 x 90.99 um
       (24,837 um2, 3.000). The limits hold the die at 91.0 um at most. The
       floorplan check takes its target aspect from the settings of the
       outline built, and was seen failing on the 2:1 layout held to 3:1.
     - floorplan and scan check and the outline goals of the sign-off run
       of ``lpl_3to1`` (r35)
   * - F2
     - A clock trunk to both ends of the strip, as the plan had it, repeats
       the hand-built trunk of r11 (a 223.3 ps insertion range at SS and
       11,193 hold buffers).
     - high
     - The derivative's tree is built as the released grades build theirs,
       one tree from the south-centre port under a skew bound, and its range
       and port spread are measured on its own layout.
     - clock report of r34 and the clock checks of r35
   * - F3
     - A second stage on the pixel bus makes the latency 8, while the model
       predicts every output at input plus 7, so the patched testbench fails
       on every pixel.
     - medium
     - No stage is added; the codes pass five registers before any logic.
       The latency stays 7.
     - patched testbench at GAMMA_ENTRIES 8, 32 and 40 at 1.35 GHz and the
       bench goals of r35
   * - F4
     - The estimator (about 5,000 um2) does not fit the band under the zone
       banks (about 3,000 um2 at the placement density).
     - medium
     - The planned fix, the estimator held to the band and the west part of
       the middle section with the allocator and registers east of it, did
       not route in three sizes: held there, the estimator packed denser than
       the placer lays it out, a sixth of the die asked for more tracks than
       detailed routing could fill, and setup after global routing was -242
       to -284 ps (r31 to r33). The placer's own arrangement stands: the
       allocator and registers in the band, the estimator in the middle
       section's full-height rows. It routes with no overflow; the tables'
       and lanes' paths are read in r34.
     - runs r31 to r34; setup and router checks of r35
   * - F5
     - The derivative's limits repeat ``cells = 160000``, which reads as a
       misstated plan of about 80,000 placed cells.
     - not taken
     - The value is a ceiling of twice the estimate, the same in every
       level's limits, and the locked file says so.
     - lock check of r35
   * - H1
     - The rate limiter writes a corrupt gain back with good parity. After the
       sweep, a soft error sets bit 11 of zone A's slot (gain 0x700 reads
       0xF00). Pass 1 reads the word, finds the slot bad and, if a bad slot
       were only taken as flag 0, writes 0xF00 back with fresh parity. In
       zone A's class pass the limiter then steps from 0xF00 and writes 0xE01
       with flag 1, so the zone shows gain 1.75 for about seven frames with
       no further error reported.
     - high
     - A failing slot is replaced in the reader's copy by the fallback gain
       that the last frame displayed, unwritten and with fresh parity. The
       limiter steps from that value and writes it back, so the failed bits
       are never written.
     - project run ``flip_limiter`` (gain bit 11 flipped between the sweep
       and pass 1; the zone steps from the fallback), the macro compare after
       every blank and the parity check of every write in the flip runs, and
       the sign-off bench's ``random,parity_gain``
   * - H2
     - A zone word that fails inside the blank is granted and stepped twice.
       Zone z's statistics give class 1 and its full-white substitute class
       6. Pass 2 reads a good word and steps z; a soft error then hits the
       word, pass 7 takes it as full-white, finds class 6 and grants z again,
       charging its rail with a request that the global sum never held and
       stepping its gain twice in one frame.
     - high
     - Only pass 0 takes a failing word as full-white. In a class pass a
       failing zone is granted nothing, charges no rail, and its slot stays as
       it stands, as for a zone that an overrun leaves unreached.
     - project run ``flip_allocator`` (a zone word flipped after its grant in
       pass 2 and ahead of pass 4 keeps its pass-2 slot; zones failing in
       every class pass are never granted), and the sign-off bench's
       ``parity_zone``
   * - J1
     - In ``lpl_par`` the accumulator's write meets its own read in zone
       bank 0. ZONE_W 16, LAST_COL 8 and no idle cycle between lines: the
       last group of column 8 (bank 0, word ``r * 8 + 1``) ends its segment in
       cycle t, the next line's column 0 (bank 0, word ``r * 8``) in t + 4.
       The store stage wrote column 8 in t + 5, the cycle in which column 0's
       old word was read, so the read took the write's address. The dark
       column-0 zones were computed from another word, and STATUS.ZONE_PARITY
       was set with PARITY_LOG 0x00000008 although PARITY_TEST was never
       written.
     - high
     - The parity bits are registered beside the write word, and the write
       keeps the released cycle, three cycles after its read. Segment ends in
       one bank are at least four cycles apart, so no read meets a write.
     - sign-off bench's ``parity_zone`` (line wraps from columns 8, 16 and
       56 with no idle cycle, and a frame of 33 groups first after power-up)
   * - J2
     - A blank cut before ``T_SCALE`` shows the next frame at unity gain.
       Code 1000 settled at gain 821 under GLOBAL_LIMIT 150,000 with STEP
       32; a start of frame 1,910 cycles after the end of frame, and the next
       frame showed 1000 as 1000, then 984, 969 and so on, above the global
       limit for about 38 frames. The snapshot set the fallback gain to unity
       and every slot invalid until ``T_SCALE``, and the next sweep wrote that
       unity into every slot.
     - high
     - Bit 12 of a slot is a written mark compared with a current mark, which
       inverts, with the fallback gain, only at ``T_SCALE`` of a blank that
       finishes pass 0. The sweep writes every slot with its displayed gain
       and the current mark, so a blank cut earlier changes no displayed
       gain.
     - ``test=overrun`` (a start of frame 1,910 cycles after the end of
       frame, with every displayed code held against the frame before)
   * - J3
     - The static drop was judged at the typical corner, whose supply is
       0.7 V, so the 3% limit stood at 21.0 mV instead of the
       specification's 18.9 mV, and the recorded shares were of 0.7 V.
     - medium
     - Power and drop are taken at the slow corner (0.63 V) in every level's
       sign-off configuration, and every drop is stated in mV and as a share
       of 0.63 V.
     - ``ir`` check of r47 to r53
   * - J4
     - A run of blanks cut before ``T_SCALE`` keeps every gain of the last
       blank that finished pass 0. A dark frame with one bright pixel per
       zone is granted gain 0xFFE everywhere, and grey frames of code 512
       then follow with blanks of 1,000 cycles. Every zone keeps 0xFFE and
       shows 1023 where 163 is due at the global limit, for as long as the
       blanks stay short.
     - medium
     - None. Without pass 0 the block has no scale for the new picture, and
       the rule keeps what the last finished allocation granted. Every short
       blank sets OVERRUN, and the specification (Overrun) requires full
       blanks for the gains to follow the picture.
     - not covered by a test
   * - J5
     - A blank cut after ``T_SCALE`` shows every zone that the class passes
       did not reach at the new fallback gain, which can differ from its last
       gain by more than STEP (STEP 0x100, gains 0xCEE, a cut at
       ``T_SCALE + 1``, and the next frame shows 0x6EE).
     - low
     - None. The specification (Overrun) keeps this rule, so that unreached
       zones take the new global scale.
     - ``test=overrun``
   * - J6
     - A sweep or limiter read whose write a start of frame cuts off is still
       checked and counted in ``lpl_par``, while its data is discarded, and
       its failed bits stay in the bank.
     - low
     - The specification (Checking and outcome) states it; the design keeps
       the count.
     - not covered by a test
