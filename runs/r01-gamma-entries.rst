r01: first synthesis and the choice of GAMMA_ENTRIES
====================================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) at
740.7 ps with three values of GAMMA_ENTRIES, from one snapshot of the RTL.

.. list-table::
   :header-rows: 1

   * - GAMMA_ENTRIES
     - cells
     - registers
     - area (um2)
     - slack by the layout estimate
     - SLVT share
   * - 8
     - 44,110
     - 10,927
     - 10,911.7
     - +3 ps
     - 6.3%
   * - 32
     - 61,513
     - 15,823
     - 13,829.6
     - +3 ps
     - 5.4%
   * - 40
     - 68,768
     - 17,455
     - 14,929.5
     - +16 ps
     - 10.1%

Each entry costs about 840 cells, nearly all in the twelve lanes' knot
comparators and entry multiplexers of the estimator. The placed design adds
taps, the clock tree and repair buffers (about 11,000 cells at 40 entries in
r05), so 40 entries come nearest the 80,000 placed cells of the requirements.
GAMMA_ENTRIES is set to 40.
