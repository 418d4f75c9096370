r24: sign-off of the 1.5 GHz grade
==================================

``signoff run signoff/lpl_1500.toml --record`` on the 1.5 GHz layout built
at commit ``19dd38f`` gave SIGNOFF PASS (28 passed) and wrote the grade's
rows of ``runs/signoff.csv``. The verdict lines are in
``runs/r24-signoff-verdict.txt``, the worst paths in
``runs/r24-worst-paths.txt`` and the running flops by unit in
``runs/r24-clock-share.txt``.

An earlier full run on the layout before commit ``19dd38f`` had failed one
item, as the timing-only run of r22 had::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The buffer that placement gave the loads left on ``scan_en`` had been removed
by the clock tree stage's setup repair, which hung three scan enables back on
the port. The buffer is now kept from repair (dont_touch), and ``scan_en``
drives only buffers after the tree.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - r24
   * - setup slack at SS (666.67 ps)
     - >= 0
     - +23.5 ps
   * - hold slack at FF, at SS, both modes
     - >= 0
     - +3.6 ps, +19.3 ps
   * - rail loop into / out of the counters, final layout at SS (flow)
     - >= 0
     - +62.7 / +259.8 ps
   * - slowest clock pin, every corner and mode (project's check)
     - 66.67 ps
     - 56.6 ps at SS, zone bank 1's gate output
   * - register insertion range at SS (flow)
     - 60 ps
     - 25.5 ps
   * - port registers from the mean (flow, every corner)
     - 30 ps
     - within 8.9 ps
   * - hold cells (flow)
     - 2,000
     - 524
   * - sequential and clock network power
     - 17.8 mW
     - 15.0 mW (10.0 and 5.0)
   * - total power
     -
     - 64.7 mW, of which SRAM 41.2 (37.8 the stated power)
   * - static IR drop per rail
     - 3%
     - 1.52% (10.6 mV)
   * - SLVT share of the final netlist
     - 35%
     - 7.6% of 70,789 logic cells
   * - utilization of the frozen outline
     -
     - 66.6% of the core after placement and repair (62.75% at the
       floorplan from the synthesized cells)
   * - throughput, latency at 666.67 ps
     - 4 pixels per cycle, at most 8
     - 4.0, 7 cycles

The worst setup paths are the estimator lanes' products and peak stage, and
the worst hold paths at FF are neighbours on the scan chains through the
gamma tables, at +3.6 to +4.2 ps. Sequential and clock power is 15.0 mW
against 13.5 mW for release 1.1 at 1.35 GHz: the energy per cycle is about
the same, and 4,299 of 15,823 flops run in active video in both. The SRAM
clocks land 61.1 ps ahead to 6.3 ps behind the register mean at SS (r22
explains the coarser aim); their paths are within the passing slack above.
