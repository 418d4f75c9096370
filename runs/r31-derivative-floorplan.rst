r31 to r34: floorplan of the 3:1 derivative
===========================================

The derivative ``lpl_3to1`` was synthesized from the patched RTL (58,192
cells, 15,825 registers, met by the synthesis estimate with 2 ps to spare) and
laid out in the 3:1 outline of 4,935 sites by 329 rows, a die of
272.97 x 90.99 um. The macro row, pins and power grid come from the released
scripts with the derivative's settings; the floorplan check passed the
outline at 62.47% utilization.

The plan put the estimator in the band under the zone banks and the west part
of the middle section, and the allocator, registers and rate limiter east of
it (design review, F4). The placer, left to itself, does the opposite: the
allocator and configuration registers go under the zone banks and the
estimator into the full-height rows of the middle section. Runs r31 to r33
held the estimator to the planned place during global placement with a fence
region, taken out again before repair and legalization. The script is kept on
the branch ``band-region``.

r31 held the estimator, the zone accumulator and the input registers to the
band and the first 40 um east of the zone banks. Placement met timing
(+25.6 ps), but global routing stopped with overflow (GRT-0116) along the top
edge over zone bank 7 and at the south edge near x = 122 um. The zone
accumulator had gone to the top of the held column, so its bank nets ran along
the die's top edge over the macros:

::

   comment: capacity:40 usage:54 congestion:14
   bbox = (91.2000, 90.0600) - (91.7700, 90.9900)

r32 gave the zone accumulator its own 8 um strip under the banks and held the
estimator to the rest of the band and 50 um east of the banks. Global routing
passed, but 17% of the die asked for more than detailed routing can fill, up
to 138% near (119.7, 6.8) um inside the held estimator, setup after global
routing was -283.6 ps, and detailed routing still had 39,415 violations after
its first passes. r33 widened the reach to 75 um. The estimator then drifted
east and left the west of the band empty, and the die was as crowded (16%,
up to 135% near (143.6, 12.5) um, setup -242.5 ps, 36,810 violations). Both
routes were stopped. Held to a region, the estimator packs denser than the
placer lays it out when free, and its table and lane nets do not fit.

r34 placed the units freely. Global routing left one gcell edge one track
over, detailed routing finished with no violation, and the final layout met
setup by +20.4 ps at SS and hold by +5.1 ps at FF. The floorplan and scan
check failed on the spares, though: 67 clusters against the planned 70, and
a rate limiter cell 27.0 um from the nearest spare flop (limit 24 um). The
centred spare grid's top row under the macro row touched the halo and was
dropped, and the checkerboard skipped the point at the foot of gain bank 0's
west side, where rate limiter cells lie among estimator cells. The grid was
shifted 0.6 um south and the checkerboard given the other phase in the 3:1
outline (r35).

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - setup at placement
     - global route
     - setup after global route
     - detailed route
   * - r31
     - estimator, zone accumulator and inputs held, 40 um
     - +25.6 ps
     - overflow, stopped
     - not reached
     - not reached
   * - r32
     - zone strip, estimator held, 50 um
     - +29.2 ps
     - 17% of the die over 115%
     - -283.6 ps
     - 39,415 violations, stopped
   * - r33
     - zone strip, estimator held, 75 um
     - +22.5 ps
     - 16% of the die over 115%
     - -242.5 ps
     - 36,810 violations, stopped
   * - r34
     - free
     - +20.1 ps
     - one edge one track over
     - +3.2 ps
     - 0 violations

In r34 the allocator lies under the zone banks (x = 11 to 114 um, 10th to
90th percentile), the configuration registers from x = 55 to 170 um, the zone
accumulator under banks 5 to 7, the estimator in the middle section from
x = 120 to 201 um at full height with its tables among its lanes, and the
input port registers at its south edge, as ``scripts/unit_extents.tcl`` read
the placement. The paths the plan named were read at placement: the
estimator's own paths (tables to lanes included) +21.2 ps worst, the lanes to
the zone accumulator +93.9 ps, the input registers to the upsampler +81.2 ps,
the video ports to the input registers +69.8 ps and the rail loop +78.7 ps
(``reports/place_classes.rpt``).
The specification, section Derivative in a 3:1 outline, takes this
arrangement, and the design review's F4 row records why.
