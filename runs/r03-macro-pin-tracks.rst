r03: first detailed routing, macro pins off the track grid
==========================================================

The first clock tree and routing run started from the r02 placement. Detailed
routing stopped with DRT-0073 (no access point) on the pins of every SRAM. The
macro row stood flush with the top of the core at y = 68.700 um, while the
macros' M4 pins lie on a 0.048 um pitch from their origin and the M4 tracks on
0.048 um from 0.012 um. No pin was on a track.

A trial with the macros moved down by 12 nm routed the signals with no
violation, but left 7,425 markers on M4 at the SRAM supply pins, because the
power grid had been built for the old position. The floorplan now lowers the
whole row onto the track grid before the power grid is built (68.688 um for
this core), which r05 confirms.
