r47: power and static drop at the slow corner
=============================================

The specification allows a static drop of 3% of 0.63 V (18.9 mV) on each
rail. Every sign-off configuration included the locked 3% and named no corner
for power, so the sign-off command took power and drop at the typical corner,
whose libraries give a supply of 0.7 V: the bar stood at 21.0 mV, and the
recorded shares were shares of 0.7 V (``lpl`` 1.37% of 0.7 V in r26, which is
9.6 mV or 1.52% of 0.63 V). A level's configuration cannot set the locked
percentage again, so each now names the slow corner in its power table::

    [power]
    corner = "SS"

``signoff run signoff/lpl.toml --only power,ir`` on the r46 layout of
``lpl`` (while the other layouts were still running):

.. code-block:: text

    PASS  power        4 of 4 items passed, 881 s
    PASS  ir           2 of 2 items passed, 1073 s
            note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 21 pin shapes on M9
    figures: power_mw=54.65
    ir_drop_mv 10.667, ir_drop_pct 1.693

The share is now of 0.63 V (10.67 mV / 630 mV). At SS the block draws
54.65 mW, of which 37.12 mW are the SRAMs' stated and Liberty power, 7.36 mW
sequential cells, 6.25 mW combinational cells and 3.93 mW the clock network.
The drop is larger than at the typical corner although the power is lower,
since the same power at 0.63 V is more current. Sequential and clock power
(11.3 mW) is now counted at SS as well, where it is lower than at the typical
corner (13.9 mW for release 1.5's ``lpl`` in r26), so the figure of this
target moved to the slow corner's basis with the drop.

The full sign-off runs r48 to r53 take power and drop the same way.
