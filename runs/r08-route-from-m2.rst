r08: signals routed from M2
===========================

r07's two V0.M1.AUX.3 markers sat on router patches beside cells' contacts on
M1. The router's bottom signal layer was raised to M2, so that M1 keeps only
the cells' own pins, and the flow ran again from the floorplan (the floorplan
stage's hash had changed with its make include).

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - setup slack, SS (sign-off)
     - +17.4 ps
     - +20.3 ps
   * - hold slack, FF (sign-off)
     - +6.6 ps
     - +2.9 ps
   * - DRC markers judged
     - 2
     - 0
   * - wire length
     - 459,420 um
     - 460,910 um
   * - power, workload run
     - 102.7 mW
     - 102.7 mW

Twenty-seven checks passed. Two failed: mutants (23 of 30 caught, against 26)
and record (no row yet in ``runs/signoff.csv``).
