r06: first whole sign-off run
=============================

The sign-off command ran every check on the r05 layout (GAMMA_ENTRIES = 40) in
both modes at SS, TT and FF. Setup, hold, clocks, constraints, exceptions,
routing, LVS, equivalence with the synthesized netlist, the testbench and
coverage (99.8% of lines, 99.3% of branches) passed. The verdict was SIGNOFF
FAIL, with these misses.

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
     - fix
   * - structure
     - 1 unread input: htrans[0]
     - the slave reads only htrans[1]
     - listed as allowed, with the reason
   * - crossings
     - 83 crossings with no entry
     - none listed yet
     - the toggles, the words they qualify, the reset synchronizers and the
       shift mode's reset bypass are listed
   * - rtl
     - $mem_v2 in no library; a syntax error in the second reader
     - the pending gamma entries were one array written under forty gated
       clocks, kept as a memory
     - each pending entry is its own register
   * - gatesim, power, ir
     - BENCH FAIL: scan_out ffff in functional mode
     - the chain ends drove the scan outputs, which the RTL ties to 0
     - each scan output is gated with scan_mode
   * - electrical
     - 46 ports meet logic with no buffer
     - no port buffers
     - buffer_ports after the first placement
   * - parasitics
     - 16 clock nets partly extracted
     - the nets carried a non-default rule (double width and spacing)
     - the rule is dropped; the tree is built without one
   * - drc
     - M6.W.2: 204 markers, V0.M1.AUX.3: 1
     - M5-to-M8 via stacks left M6 pads 1.6 um tall, over the 640 nm limit
     - the mesh lands through M7 straps
   * - mutants
     - 22 of 30 caught (bar 26); control 90%
     - the prover could not model the memory above, so no survivor was set
       aside; the gamma lanes' higher entries and partial grants are rarely
       exercised
     - better tests
   * - record
     - no row in runs/signoff.csv
     - first run
     - recorded once the layout settles

Figures: setup slack +11.2 ps at SS, hold +4.0 ps at FF, 87,423 placed cells,
utilization 70.4% after the tree and repair, core 227.3 x 113.7 um, clock
skew 201 ps, clock slew at register pins 36.7 ps at TT.

The placed cell count (87,423, of which about 8,100 are hold buffers) is 9%
over the 80,000 of the requirements. At 32 entries the synthesized netlist is
7,245 cells smaller, which puts the placed count near 80,000, so
GAMMA_ENTRIES goes back to 32.
