r38: SRAM clock gates hung on the tree by rule
==============================================

The derivative must clock every SRAM between 60 ps ahead of the register mean
and the mean itself at SS on the final layout, aiming at 30 ps ahead. The
released clock tree stage hangs each SRAM clock gate behind a tap buffer on a
tree net within 40 um, tries up to seven nets for each tap, and keeps the one
whose measured arrival comes nearest the aim. On the stand-in of r37 that left
the pins from 49.9 ps ahead to 5.5 ps after the mean on the final layout, and
the released layouts show the same spread (zone banks 0 and 1 of
``lpl_3to1`` land 75.7 ps after the mean in r35).

Two things were read on the stand-in's tree. First, the trial's ranking took
the hookup as 65 ps (``sram_gate_delay`` and ``sram_tap_delay``), while the
stage measured 85 to 95 ps from the tap's input to the SRAM pin: about 61 ps
for the gate and its wire up the 42 um channel, and the tap with its wire,
which grows with the distance from the tree net's driver, where the tap
stands, to the gate. Second, the placement estimate of the tree stage puts an
SRAM pin later against the register mean than extraction does: from the tree
stage to the final layout the ten pins moved by 13.6 to 19.4 ps against the
mean, 16 ps on average. The trial measured against the first estimate, and
the nets within 40 um of banks 2 to 6 held no arrival near the aim.

For ``lpl_par`` (``sram_hookup_choice`` = ``predicted`` in the backend
settings) the net is chosen by rule. The pin's arrival from each tree net
within 60 um is predicted as the net driver's arrival, 24 ps for the tap,
0.25 ps per um of wire from the driver to the gate, and 61 ps for the gate and
its channel, and the net whose prediction comes nearest the aim plus 16 ps is
taken, at most two taps to a net. Nothing is tried: each tap is hooked once
and the stage reports the prediction beside the estimate. The released levels
keep the trial (``measured``) and their routed layouts are unchanged. On the
stand-in the prediction came within 1.6 ps of the stage's estimate for every
pin (``macro clock ... predicted ... estimated`` in ``logs/4_cts.log``).

.. list-table::
   :header-rows: 1

   * - SRAM clock pin, ps from the register mean at SS
     - trial, tree stage
     - trial, final
     - rule, tree stage
     - rule, final
   * - gain bank 0
     - -5.3
     - -24.7
     - -5.0
     - -25.5
   * - gain bank 1
     - -4.8
     - -23.8
     - -4.5
     - -24.6
   * - zone bank 0
     - -6.5
     - -24.5
     - -7.8
     - -24.6
   * - zone bank 1
     - -8.7
     - -22.3
     - -9.9
     - -25.5
   * - zone bank 2
     - -32.5
     - -49.9
     - -5.9
     - -20.8
   * - zone bank 3
     - -31.4
     - -47.9
     - -7.9
     - -22.8
   * - zone bank 4
     - -31.8
     - -46.1
     - -10.8
     - -23.3
   * - zone bank 5
     - -31.9
     - -45.7
     - -8.2
     - -20.5
   * - zone bank 6
     - +19.5
     - +5.5
     - -11.0
     - -26.4
   * - zone bank 7
     - -15.1
     - -30.9
     - -13.0
     - -25.2

With the rule the ten pins lie 20.5 to 26.4 ps ahead of the mean on the final
layout. The register insertion range (29.6 ps against 31.3 ps with the
trial), setup at SS (+23.0 ps against +25.2 ps) and hold at FF (+5.1 ps in
both) changed little. The pins land a few ps later than
the aim because the tree offers no net between the chosen ones and those
about 25 ps earlier. The 60 um reach brings tap wires of up to 47 um and a
slew of at most 39.8 ps at the taps and gates by the stage's estimate; the
clock slew reports found the slowest clock pin at 65.6 ps at SS (limit
74.07 ps).

Not checked here: whether the 16 ps between the estimate and extraction holds
on other placements. The final figures of each layout are read in
``reports/6_final.rpt``.
