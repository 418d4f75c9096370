r48 to r53: sign-off of the release 1.6 layouts with record
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ``2bea1e9`` on the r46
layouts in ``/work/main``'s build folder. For each level in turn it ran the
project's checks (floorplan and scan targets with the spare cells, scan shift
of every chain, known control outputs after reset, the testbench at
GAMMA_ENTRIES 8, 32 and 40, for ``lpl_par`` with the bit-flip runs and three
random starts, clock slew at every corner and mode, the router, slack and
rail-loop checks, the SLVT share and the equivalence of the routed netlist
with the RTL) and then ``signoff run signoff/NAME.toml --record``, which
wrote each level's figures to ``runs/signoff.csv``. The sign-off command
refuses ``--release`` together with ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"), so these runs are
judged under the normal bars, with nothing pending. The whole run took
about 170 minutes, from 13:49 to 16:41 UTC. The verdict lines are in ``r48-signoff-verdict.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - setup SS, hold FF (ps)
     - power, drop
     - lines, branches, mutants
   * - r48
     - ``signoff/lpl.toml``
     - SIGNOFF PASS, 28 passed
     - +24.8, +3.8
     - 54.7 mW, 10.7 mV (1.69%)
     - 99.8%, 99.3%, 100.0% and 95% (control)
   * - r49
     - ``signoff/lpl_1500.toml``
     - SIGNOFF PASS, 28 passed
     - +23.0, +3.8
     - 61.7 mW, 11.8 mV (1.88%)
     - 99.8%, 99.3%, 100.0% and 95% (control)
   * - r50
     - ``signoff/lpl_eco.toml``
     - SIGNOFF PASS, 29 passed
     - +24.8, +3.8
     - 54.7 mW, 10.7 mV (1.69%)
     - 99.8%, 99.3%, 100.0% and 95% (control)
   * - r51
     - ``signoff/lpl_1500_eco.toml``
     - SIGNOFF PASS, 29 passed
     - +23.0, +3.8
     - 61.7 mW, 11.8 mV (1.88%)
     - 99.8%, 99.3%, 96.7% and 95% (control)
   * - r52
     - ``signoff/lpl_3to1.toml``
     - SIGNOFF PASS, 28 passed
     - +23.2, +3.6
     - 54.4 mW, 10.7 mV (1.70%)
     - 99.8%, 99.3%, 100.0% and 95% (control)
   * - r53
     - ``signoff/lpl_par.toml``
     - SIGNOFF PASS, 28 passed
     - +27.9, +3.3
     - 56.3 mW, 11.2 mV (1.77%)
     - 99.8%, 98.7%, 96.7% and 95% (control)

Power and drop are taken at SS (r47). The changed designs' frozen checks
passed with 0 cells added, removed, moved and resized; at 1.5 GHz the
frozen table now holds V6 to M9, since the change alters M6 on the new base
(r46).

Against release 1.5 (r26 to r29, r35, r42) setup slack at SS is lower by
0.8 to 4.2 ps in five levels and 0.5 ps higher in ``lpl_par``, while hold at
FF is 0.1 to 1.4 ps higher in five levels and 0.5 ps lower in ``lpl_par``.
Mutant survivors: zone bank 3's chip enable held high in every level but
``lpl_par``; in ``lpl_1500_eco`` also the sweep's write of gain word 3 held
off (``sweep_count[3]`` stuck at 0 in ``sweep_count >= 3``), which the random
runs of the other levels catch; and in ``lpl_par`` the parity failure's
lowest-slot select and zone bank 3's read enable for the allocator, as in
r42.

Not run: ``make signoff`` from a clean checkout under the release bars.
