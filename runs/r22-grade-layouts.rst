r22: first layouts of both grades
=================================

Both grades were taken through the ECO stage and the clock slew check from
the release 1.1 RTL, each with the constraints of its own period (commits
``e531e0a`` to ``974ba84``). The layouts were judged on the flow's final
report on the extracted layout, the project's clock slew check and, for the
1.5 GHz grade, a timing-only sign-off run. Four faults were found and fixed.

Port buffers
------------

The timing-only sign-off of the first 1.5 GHz layout passed ``slack`` (48 of
48 items) but failed ``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Placement's slew repair had rebuffered the wide ``scan_en`` net and left the
SE pins of three scan flops of the AHB slave on the port net, beside the
port's buffer; ``scan_mode`` had 23 such loads. Release 1.1's layout happened
not to. Placement now gives such loads a buffer of their own after repair.
The floorplan check's chain trace then stopped at the scan output gates,
which take ``scan_mode`` through that buffer, and was taught to follow it.

SRAM clock hookup
-----------------

The first 1.5 GHz layout, with release 1.1's hookup, passed the clock slew
check with its slowest pin at 65.4 ps against the limit of 66.67 ps, at the
clock input of zone bank 0's gate, which hung on a long branch of a leaf net
as in release 1.1 (73.0 ps at 74 ps). An SRAM's clock pin lies at the top of
the macro, 42 um above the rows where the tree ends, and the gate stood at
the pin.

.. list-table::
   :header-rows: 1

   * - hookup
     - 1.5 GHz, slowest clock pin at SS
     - 1.35 GHz, slowest clock pin at SS
   * - release 1.1: gate at the SRAM pin, any tree net
     - 65.4 ps, zone bank 0's gate input
     - 73.0 ps (r19)
   * - gate at the foot of the channel, tree nets within 40 um
     - 69.7 ps, zone bank 4's gate input: four gates on one leaf net
     - 130.7 ps, a leaf net that the ECO stage's re-aim loaded further
   * - tap buffer beside the tree net's driver, at most two to a net, slew
       within 85% of the limit when chosen
     - 57.4 ps, zone bank 1's gate output
     - 69.1 ps, the root buffer of a gated branch

The second attempt showed that the leaf nets, which the tree builder sizes
for their own loads, cannot take 30 to 40 um branches. In the third, each gate
is driven by a tap buffer (BUFx6f) that stands within 1 um of the driver of
the tree net that it takes, so the tree net gains one short pin, and the tap
drives at most 40 um to the gate. The ECO stage no longer moves gates, since
a move would take the tap to another driver and reroute nets of the finished
tree. The price is a coarser aim: the SRAM clocks land between 61 ps ahead of
and 6 ps behind the register mean at SS in the 1.5 GHz grade (80 ps ahead to
8 ps behind in the 1.35 GHz grade), against 11 to 39 ps ahead in release 1.1.
Their read and write paths keep at least +40 ps at SS in the flow's report.

Change list
-----------

The ECO stage's default change list read a margin variable that the settings
had renamed in release 1.1. It is reached only when a setup path within 20 ps
of the limit passes through a hold chain, which first happened at 1.5 GHz
(``can't read "repair_hold_margin"``). It now reads the ECO stage's margin.

SLVT share
----------

The SLVT share of the final netlist, which ``make signoff`` and ``make ci``
now measure, first counted the 210,000 fill and tap cells of the final
netlist. They are left out: the share is 7.7% of 70,813 cells at 1.5 GHz and
5.6% of 67,605 at 1.35 GHz, against 13.0% and 6.5% of the synthesized cells.

Flow figures
------------

From the flow's final report at commit ``974ba84``; sign-off figures are in
r23 and r24.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.35 GHz
     - 1.5 GHz
   * - setup slack at SS
     - +21.0 ps
     - +18.9 ps
   * - hold slack at FF, at SS
     - +5.0 ps, +16.7 ps
     - +3.8 ps, +18.5 ps
   * - rail loop into / out of the counters at SS
     - +75.0 / +329.8 ps
     - +63.9 / +259.2 ps
   * - register insertion range at SS, TT, FF
     - 37.0, 21.4, 15.6 ps
     - 26.9, 18.4, 16.7 ps
   * - port registers from the mean
     - within 8.6 ps
     - within 7.9 ps
   * - clock buffers, hold buffers
     - 1,010, 566
     - 1,042, 504
   * - slowest clock pin at SS (limit)
     - 69.1 ps (74.07)
     - 57.4 ps (66.67)
