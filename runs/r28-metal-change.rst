r28 and r29: FAST_FALL in metal on both grades' bases
=====================================================

The FAST_FALL change of function (CTRL bit 2) was made on each grade's
routed base of r26 and r27 by ``make ECO=1 GRADE=1350 eco`` and
``make ECO=1 GRADE=1500 eco``: ``eco/fast_fall.tcl`` finds the change points and
the nearest free spares by query and only connects and disconnects pins, the
changed nets are routed with every other net held as special wiring in a
scratch session and spliced back, and the final session extracts the result
and writes the views. ``signoff run signoff/lpl_eco.toml --record`` gave
SIGNOFF PASS (29 passed, r28) and ``signoff run signoff/lpl_1500_eco.toml
--record`` gave SIGNOFF PASS (r29). The verdict lines are in
``runs/r28-signoff-verdict.txt`` and ``runs/r29-signoff-verdict.txt``.

Each grade takes two spare flops and 19 spare gates, which the change report
(``reports/6_metal_eco_changes.rpt``) lists with every pin connected or
disconnected. In the 1.35 GHz grade the flops come from ``spare_regs_01``, the
register logic from ``spare_regs_01``, ``spare_regs_04`` and
``spare_estimator_29`` and ``_30``, and the force on the lower bound from
``spare_alloc_12``; in the 1.5 GHz grade the flops come from
``spare_estimator_18``, the logic from that cluster and ``spare_regs_03``,
``_04`` and ``_06``, and the force from ``spare_alloc_06``. The script checks
each new next-state function against the RTL patch over every input value,
from the cells' own functions.

Both new flops hang on ungated leaves of the ``core_clk`` tree:
``spare_regs_01_sdf_0`` (pending) and ``spare_regs_01_sdf_1`` (active) on
``clknet_leaf_211_core_clk`` at 1.35 GHz, ``spare_estimator_18_sdf_1``
(pending) on ``clknet_leaf_156_core_clk`` and ``spare_estimator_18_sdf_0``
(active) on ``clknet_leaf_134_core_clk`` at 1.5 GHz. The pending flop holds
through a mux on the CTRL write enable (the output of
``u_regs.scalar_write[0]``), the active flop loads through a mux on the net
at the enable pins of the active copies' clock gates (``net5707`` at 1.35 GHz,
``_058209_`` at 1.5 GHz, or a buffered copy of it), and both clear
through a gate with the core reset, tapped from its buffer tree. Both flops
stay on their scan chains.

Attempts that failed
--------------------

- The force as the plan's INV and NAND2 behind the old next state of
  ``limit_down[13]`` left +0.0 ps of setup at 1.35 GHz (+102.8 ps in the base)
  and would have failed at 1.5 GHz, and the active flop's QN, driving the
  long net to the rate limiter, reached a transition of 231 ps against the
  data limit of 185 ps. The force now builds the carry of bit 13 again from
  five spare gates, with both operands gated by the active flop, so that the
  late carry input passes one AOI22, and a spare BUFx2 repeats the active
  flop's output. The function is the same; ``limit_down[12]`` keeps the old
  adder.
- The routes with M3 as the top layer stop on both grades with DRT-0073 (no
  access point for a spare pin). Routes to M4, M5, M6 and M7 are clean; the
  stage keeps the one that changes the fewest layers, then the fewest
  shapes: M6 at 1.35 GHz (three tapped nets, the low hit flop's output, the
  reset tap and the load enable, already reach M7 and climb with their new
  branches) and M5 at 1.5 GHz.
- The first frozen table listed the layers that the change alters, and the
  frozen check failed (``fail layer/M1: 36 changes``, 4 of 15 items): the
  command's ``layers`` are the layers held. The tables now list V6 to M9
  (1.35 GHz) and V5 to M9 (1.5 GHz), and the change's own documents name the
  altered ones.
- The project's equivalence of the changed netlist with the patched RTL,
  with the synthesis hints of either netlist, ended without an answer
  (INCONCLUSIVE, 339 registers without a partner), which the check counts as
  a failure. The changed netlist is now compared with the synthesized
  netlist of the patched RTL, with the two taken spare flops given the names
  of the registers that they stand for, and that netlist with the patched RTL
  (both EQUIVALENT). Given the base's netlist in place of the changed one,
  the same check fails (exit 2).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - 1.35 GHz base, r26
     - 1.35 GHz changed, r28
     - 1.5 GHz base, r27
     - 1.5 GHz changed, r29
   * - cells added, removed, moved, resized (0)
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 37
     -
     - 37
   * - layers changed
     -
     - M1 to M6 with V1 to V5
     -
     - M1 to M5 with V1 to V4
   * - setup slack at SS
     - +29.0 ps
     - +29.0 ps
     - +23.8 ps
     - +23.8
   * - hold slack at FF, at SS (both modes)
     - +2.4, +15.9 ps
     - +2.8, +16.8 ps
     - +3.5, +16.6 ps
     - +3.5, +16.6 ps
   * - into ``u_regs.settings_read[2]`` at SS (flow)
     - +116.2 ps
     - +75.2 ps
     - +70.4 ps
     - +21.9 ps
   * - into ``u_rate.limit_down[13]`` at SS (flow)
     - +102.8 ps
     - +76.1 ps
     - +91.1 ps
     - +91.1 ps
   * - into the two new flops at SS (flow)
     -
     - +374.3, +234.3 ps
     -
     - +294.6, +241.0 ps
   * - register insertion range at SS (60 ps)
     - 30.5 ps
     - 30.2 ps
     - 32.5 ps
     - 32.5 ps
   * - port registers from the mean (30 ps)
     - 9.3 ps
     - 9.4 ps
     - 10.5 ps
     - 10.5 ps
   * - slowest clock pin at SS (74.07, 66.67 ps)
     - 66.4 ps
     - 66.4 ps
     - 61.1 ps
     - 61.1 ps
   * - sequential and clock power (16.0, 17.8 mW)
     - 13.9 mW
     - 13.9 mW
     - 15.6 mW
     - 15.6
   * - total power
     - 58.3 mW
     - 58.3 mW
     - 65.3 mW
     - 65.3

The router's rule check, the antenna check and the placement check of the
final session are clean on both grades, the clock slew check passes at every
corner of both modes, and the testbench with the FAST_FALL cases passes at
both clocks and at GAMMA_ENTRIES 8, 32 and 40. In the sign-off runs the frozen
check passed with base layers, pins, pin order and outline kept and the
listed layers unchanged.

Not covered: the active copy's reset cannot be seen at the ports, because the
next commit reloads it from the pending copy before a gain could show it; a
hand-made mutant that removes that reset survives the testbench.
