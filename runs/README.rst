Runs
====

``signoff.csv`` holds the main figures of the last recorded sign-off run of
each level (rows named after the levels: ``lpl``, ``lpl_1500``, ``lpl_eco``,
``lpl_1500_eco``, ``lpl_3to1`` and ``lpl_par``); the
sign-off command writes them with ``--record`` and compares later runs with
them.

Each row is one run of the flow or of the sign-off command. The records named
in the last column give the failing paths or report lines, the diagnosis and
the fix that followed. WNS and TNS are setup slack at SS and hold is the worst
hold slack at FF, all in ps; overflow is the global router's; DRC counts the
router's markers, or the sign-off deck's where the run is a sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - GAMMA_ENTRIES
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 8, 32, 40
     - synthesis
     - +3, +3, +16 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 10,912, 13,830, 14,930 (cells)
     - r01-gamma-entries
   * - r02
     - 32
     - placement
     - -1,997, then -33.3
     - -57,180, then -100.3
     - not timed
     - not run
     - not run
     - 15,499 (cells, 64%)
     - r02-scan-ports
   * - r03
     - 32
     - detailed route (stopped)
     - +17.3
     - 0
     - +2.3
     - 0
     - stopped at macro pins
     - not recorded
     - r03-macro-pin-tracks
   * - r04
     - 40
     - placement
     - +17.1
     - 0
     - not timed
     - not run
     - not run
     - 16,651 (cells, 64%)
     - r05-first-route
   * - r05
     - 40
     - detailed route, GDS
     - +13.9
     - 0
     - +4.5
     - 0
     - 0
     - 25,842 (core)
     - r05-first-route
   * - r06
     - 40
     - sign-off, whole
     - +11.2
     - 0
     - +4.0
     - 0
     - 205 (deck)
     - 13,903 (cells), 25,842 (core)
     - r06-first-signoff
   * - r07
     - 32
     - sign-off, whole
     - +17.4
     - 0
     - +6.6
     - 0
     - 2 (deck)
     - 12,416 (cells), 23,915 (core)
     - r07-signoff-32-entries
   * - r08
     - 32
     - sign-off, whole
     - +20.3
     - 0
     - +2.9
     - 0
     - 0 (deck)
     - 12,416 (cells), 23,915 (core)
     - r08-route-from-m2
   * - r09
     - 32
     - sign-off, whole: PASS
     - +20.3
     - 0
     - +2.9
     - 0
     - 0 (deck)
     - 12,416 (cells), 23,915 (core)
     - r09-signoff-pass
   * - r10
     - 32
     - make signoff, clean checkout: PASS
     - +20.3
     - 0
     - +2.9
     - 0
     - 0 (deck)
     - 12,416 (cells), 23,915 (core)
     - r10-clean-signoff.txt
   * - r11
     - 32
     - clock tree, three ways; routed
     - +27.3 (flow)
     - 0
     - +12.3 (flow)
     - 0
     - 0 (router)
     - 23,915 (core)
     - r11-clock-tree
   * - r12
     - 32
     - ECO stage on the r10 layout
     - +26.3
     - 0
     - +12.5
     - 0
     - 0 (router)
     - 23,915 (core)
     - r12-eco-stage
   * - r13
     - 8, 32, 40
     - testbench and synthesis
     - +1, +1, +2 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 11,010, 13,868, 14,901 (cells)
     - r13-gamma-range
   * - r14
     - 32
     - sign-off, whole: PASS
     - +17.7
     - 0
     - +15.5
     - 0
     - 0 (deck)
     - 12,169 (cells), 23,915 (core)
     - r14-signoff-clock-tree
   * - r15
     - 32
     - sign-off, whole: PASS (release layout)
     - +38.4
     - 0
     - +14.9
     - 0
     - 0 (deck)
     - 12,260 (cells), 23,915 (core)
     - r15-release-layout
   * - r16
     - 32
     - make signoff, clean checkout, release bars: PASS
     - +38.4
     - 0
     - +14.9
     - 0
     - 0 (deck)
     - 12,260 (cells), 23,915 (core)
     - r16-release
   * - r17
     - 32
     - ECO stage (rebuild of r15), hold cell census
     - +38.4
     - 0
     - +14.9
     - 0
     - 0 (deck)
     - 12,260 (cells), 23,915 (core)
     - r17-hold-census
   * - r18
     - 32
     - clock tree to ECO stage, scan chains ordered after the tree
     - +20.2 (flow)
     - 0
     - +4.3 (flow, shift)
     - 0
     - 0 (router)
     - 23,915 (core)
     - r18-scan-order
   * - r19
     - 32
     - sign-off with record, release 1.1 layout
     - +25.6
     - 0
     - +1.1
     - 0
     - 0 (deck)
     - 11,469 (cells), 23,915 (core)
     - r19-release-1.1-layout
   * - r20
     - 32
     - make signoff from a clean checkout, release bars
     - +25.6
     - 0
     - +1.1
     - 0
     - 0 (deck)
     - 11,469 (cells), 23,915 (core)
     - r20-release
   * - r21
     - 32
     - placement of the 1.5 GHz grade, release 1.1 RTL, paths by class
     - +22.0 (placement, ideal clocks)
     - 0
     - not timed
     - not run
     - not run
     - 23,915 (core)
     - r21-timing-plan-1500
   * - r22
     - 32
     - both grades to the ECO stage and clock slew check; port buffers, SRAM
       clock hookup (three attempts), change list, SLVT count
     - +21.0 (1.35 GHz, flow), +18.9 (1.5 GHz, flow)
     - 0
     - +5.0, +3.8 (flow)
     - 0
     - 0 (router)
     - 23,915 (core)
     - r22-grade-layouts
   * - r23
     - 32
     - sign-off with record, 1.35 GHz grade of release 1.2
     - +26.4
     - 0
     - +3.6
     - 0
     - 0 (deck)
     - 11,457 (cells), 23,915 (core)
     - r23-signoff-1350
   * - r24
     - 32
     - sign-off with record, 1.5 GHz grade of release 1.2
     - +23.5
     - 0
     - +3.6
     - 0
     - 0 (deck)
     - 11,657 (cells), 23,915 (core)
     - r24-signoff-1500
   * - r25
     - 32
     - make signoff from a clean checkout of release 1.2, both grades,
       release bars; CI of the same commit
     - +26.4, +23.5
     - 0
     - +3.6, +3.6
     - 0
     - 0 (deck)
     - 11,457 and 11,657 (cells), 23,915 (core)
     - r25-release
   * - r26
     - 32
     - sign-off with record, 1.35 GHz base of release 1.3 (spare cells)
     - +29.0
     - 0
     - +2.4
     - 0
     - 0 (deck)
     - 11,603 (cells), 23,915 (core)
     - r26-spare-base
   * - r27
     - 32
     - sign-off with record, 1.5 GHz base of release 1.3 (spare cells)
     - +23.8
     - 0
     - +3.5
     - 0
     - 0 (deck)
     - 11,826 (cells), 23,915 (core)
     - r26-spare-base
   * - r28
     - 32
     - metal-only FAST_FALL change on the r26 base, sign-off with record
     - +29.0
     - 0
     - +2.8
     - 0
     - 0 (deck)
     - 11,603 (cells), no cell changed
     - r28-metal-change
   * - r29
     - 32
     - metal-only FAST_FALL change on the r27 base, sign-off with record
     - +23.8
     - 0
     - +3.5
     - 0
     - 0 (deck)
     - 11,826 (cells), no cell changed
     - r28-metal-change
   * - r30
     - 32
     - make signoff from a clean checkout of release 1.3, both bases and
       both changes, release bars
     - +29.0, +23.8, +29.0, +23.8
     - 0
     - +2.4, +3.5, +2.8, +3.5
     - 0
     - 0 (deck)
     - 11,603 and 11,826 (cells), 23,915 (core)
     - r30-release
   * - r31
     - 32
     - ``lpl_3to1``: estimator, zone accumulator and inputs held to the band
       and 40 um east during global placement; global route
     - +25.6 (placed)
     - 0
     - not timed
     - overflow, stopped
     - not run
     - 15,666 (design)
     - r31-derivative-floorplan
   * - r32
     - 32
     - ``lpl_3to1``: zone strip, estimator held to 50 um; detailed route
       stopped
     - -283.6 (global route)
     - -13,364
     - -17.7
     - 17% of the die over 115%
     - 39,415 (router)
     - 15,644 (design)
     - r31-derivative-floorplan
   * - r33
     - 32
     - ``lpl_3to1``: zone strip, estimator held to 75 um; detailed route
       stopped
     - -242.5 (global route)
     - -17,418
     - -26.6
     - 16% of the die over 115%
     - 36,810 (router)
     - 15,636 (design)
     - r31-derivative-floorplan
   * - r34
     - 32
     - ``lpl_3to1``: free placement, final views; spare check failed
     - +20.4
     - 0
     - +5.1
     - 1 edge, 1 track
     - 0
     - 15,503 (design)
     - r31-derivative-floorplan
   * - r35
     - 32
     - ``lpl_3to1``: spare grid fitted, sign-off with record
     - +24.5
     - 0
     - +3.5
     - 0
     - 0 (deck)
     - 11,540 (cells), 23,672 (core)
     - r35-derivative-signoff
   * - r36
     - 32
     - make signoff from a clean checkout of release 1.4, both bases, both
       changes and the derivative, release bars
     - +29.0, +23.8, +29.0, +23.8, +24.5
     - 0
     - +2.4, +3.5, +2.8, +3.5, +3.5
     - 0
     - 0 (deck)
     - 11,603, 11,826 and 11,540 (cells)
     - r36-release
   * - r37
     - 32
     - ``lpl_par`` stand-in (parity bits tied), final views; SRAM clock
       window missed
     - +25.2
     - 0
     - +5.1
     - 0
     - 0
     - 10,526 (cells, synthesis)
     - r37-parity-standin
   * - r38
     - 32
     - ``lpl_par`` stand-in, SRAM clock gates hung by the predicted-arrival
       rule, final views
     - +23.0
     - 0
     - +5.1
     - 0
     - 0
     - 10,526 (cells, synthesis)
     - r38-sram-clock-rule
   * - r39
     - 32
     - ``lpl_par`` from the parity RTL, final views and hand-off
     - +21.1
     - 0
     - +4.9
     - 0
     - 0
     - 11,742 (cells)
     - r39-parity-layout
   * - r40
     - 32
     - ``lpl_par`` sign-off try; lock and record failed
     - +27.4
     - 0
     - +3.8
     - 0
     - 0 (deck)
     - 11,742 (cells)
     - r40-parity-signoff-try
   * - r41
     - 32
     - the five released levels and ``lpl_par`` rebuilt in a clone, DEFs
       compared
     - as r26 to r29, r35, r39
     - 0
     - as released
     - 0
     - 0
     - as released
     - r41-released-levels-unchanged
   * - r42
     - 8, 32, 40
     - ``lpl_par`` sign-off with record
     - +27.4
     - 0
     - +3.8
     - 0
     - 0 (deck)
     - 11,742 (cells), 23,915 (core)
     - r42-parity-signoff
   * - r43
     - 8, 32, 40
     - CI from a fresh clone of ``9c820ce``, six levels through the ECO
       stage, 1,395 s
     - as r26 to r29, r35, r42
     - 0
     - as released
     - 0
     - 0
     - as released
     - r43-ci
   * - r44
     - 8, 32, 40
     - six layouts from a clean checkout of ``fb2e2d0``, DEFs compared;
       ``lpl_par`` project checks and release bars
     - +27.4 (``lpl_par``)
     - 0
     - +3.8 (``lpl_par``)
     - 0
     - 0 (deck)
     - as released, 11,742 (``lpl_par`` cells)
     - r44-release-check
   * - r45
     - 8, 32, 40
     - make signoff from a clean checkout of release 1.5, all six levels,
       release bars
     - +29.0, +23.8, +29.0, +23.8, +24.5, +27.4
     - 0
     - +2.4, +3.5, +2.8, +3.5, +3.5, +3.8
     - 0
     - 0 (deck)
     - as released, 11,742 (``lpl_par`` cells)
     - r45-release
   * - r46
     - 32
     - all six levels laid out anew at ``0d38014`` (``make
       signoff-layouts``), flow's final report
     - +20.2, +16.9, +20.2, +16.9, +19.6, +22.6
     - 0
     - +5.1, +5.1, +5.1, +5.0, +5.1, +5.0
     - 0
     - 0 (router)
     - see r48 to r53
     - r46-layouts
   * - r47
     - 32
     - ``lpl`` power and drop at SS (``--only power,ir``)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - drop 10.67 mV (1.69% of 0.63 V)
     - r47-drop-at-ss
   * - r48 to r53
     - 8, 32, 40
     - sign-off of the six r46 layouts with record (``make signoff
       SIGNOFF_FLAGS=--record`` at ``2bea1e9``)
     - +24.8, +23.0, +24.8, +23.0, +23.2, +27.9
     - 0
     - +3.8, +3.8, +3.8, +3.8, +3.6, +3.3
     - 0
     - 0 (deck)
     - 11,645, 11,811, 11,645, 11,811, 11,679, 11,699 (cells)
     - r48-signoff-record
   * - r54
     - 8, 32, 40
     - ``lpl_1500_eco`` function checks after the overrun case of
       ``109a9af`` (``--only lock,design,bench,coverage,mutants``)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - mutants 30 of 30, control 19 of 20
     - r54-sweep-mutant
   * - r55
     - 8, 32, 40
     - CI (``.ci/run``) from a fresh clone of ``cda4552`` with an empty home
       folder, all levels' flows through the ECO stage
     - passed
     - 0
     - passed
     - 0
     - 0 (router)
     - 1,366 s
     - none
   * - r56
     - 8, 32, 40
     - CI (``.ci/run``) from a fresh clone of ``109a9af`` with an empty home
       folder, all levels' flows through the ECO stage
     - passed
     - 0
     - passed
     - 0
     - 0 (router)
     - 1,212 s
     - none
   * - r57
     - 8, 32, 40
     - ``lpl`` and ``lpl_par`` under the release bars at ``5c28c8b`` (the
       project's checks and ``signoff run --release``, on the r46 layouts)
     - +24.8, +27.9
     - 0
     - +3.8, +3.3
     - 0
     - 0 (deck)
     - record 21 of 21 each
     - r57-release-bars-verdict.txt
