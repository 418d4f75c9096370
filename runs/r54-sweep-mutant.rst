r54: a test for the surviving sweep-write mutant
================================================

In r51 one mutant of 30 survived ``lpl_1500_eco``'s sign-off bench, which
the random runs of the other levels catch by chance::

    2,all,survived,,.../lpl_rate.sv:119: u_rate.sweep_count[3] stuck at 0 in
    'sweep_count >= 10'd3', in the logic of u_rate.sweep_write

It suppresses the sweep's write of gain word 3 (zones 12 to 15 and 76 to 79).
Where those slots were written in the last blank, the skipped write changes
nothing. After a core reset they hold mark 0 under a current mark of 1, and
the skipped write leaves that mark, so when the blank finishes pass 0 and
the mark inverts they count as written with gain 0x800. The zones show it
only where the blank is then cut before pass 1 writes word 3.

``test=overrun`` now cuts the first blank after a core reset at ``t_e +
T_SCALE + 10`` (2,120 cycles), after the sweep and before pass 1's first
write, with the global limit biting, so every zone must show the new fallback
gain 0x335 (commit ``109a9af``). On a copy of the RTL with the mutation made
by hand the run fails::

    BENCH FAIL: output mismatch, cycle 164017, group x 184 y 0: ... expected
    gains 335 335 335 335 (pixel 0 first) (test overrun, seed 1, ...)

and the testbench before the change passes on the same copy. On the RTL the
case adds 2,635 cycles to the overrun run. ``make bench-params`` of the base,
``make ECO=1 bench-params`` and ``make LEVEL=lpl_par bench-params`` passed,
and ``signoff run signoff/lpl_1500_eco.toml --only
lock,design,bench,coverage,mutants`` passed with 30 of 30 mutants caught (one
set aside) and 19 of 20 in control logic, the survivor being zone bank 3's
chip enable held high. The other levels' coverage and mutants were not run
again with this case, and r48 to r53 were not repeated.
