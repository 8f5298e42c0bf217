First routed block of the present flow, with the trunks routed first
====================================================================

Run ``route-8`` is the routed database of the first attempt at run ``release-2``: ``make signoff`` in a clean
checkout at 8 threads, with the clone brought forward to newer commits ahead of the steps that it had not reached.
Synthesis ran at commit ``cf1914c``, the floorplan to global routing at commits ``a7eceed`` to ``eeb437b`` (with the
trunk pass at the end of global routing), and detailed routing at commit ``cdc1393`` by the stock step
(``do-5_2_route``), which started from the trunks' wires without holding them. Its ``5_route.odb`` was copied
into the flow variant ``r2``. ``eco-6`` is ``make eco`` on it (variant ``r2eco``, 4 threads, repairs ``limits sizing
hold``), judged by the full sign-off command (4 jobs) and the own checks. ``trunk-3`` is the ECO's trunk repair alone
on it (variant ``r2trk``, 3 threads).

Flow figures
------------

============================================= ======================= =======================
Figure                                        ``release-1``           ``route-8``
============================================= ======================= =======================
hold buffers after the tree / global routing  1,221 / 0               193 / 210
setup after global-route repair (estimate)    -0.157 ns               0.000 ns
detailed routing, violations by iteration     12,136 2,188 1,846 49 1 12,399 2,299 1,937 11 0
setup, extracted (ECO's extraction)           -0.082 ns               -0.176 ns (TNS -4.57)
hold, extracted                               -0.009 ns               -0.049 ns
slew / capacitance misses, extracted          98 / 3                  30 / 0
trunk nets with lower wires (own check)       255 of 1,272            230 of 1,186
============================================= ======================= =======================

The trunk pass at the end of global routing had left 151 trunk nets with lower wires further than a gcell from
their pins, although it had only Metal4 and Metal5 for wires: pin access takes lower wires where a pin is crowded.
Detailed routing then moved more of them.

ECO and sign-off (``eco-6``)
----------------------------

The ECO's figures::

    input, extracted                 -0.176  -4.573  -0.049  -0.134     30 slew, 0 capacitance violations
    setup sizing round 3, extracted   0.102   0.000  -0.049  -0.134
    hold repair                       0.102   0.000   0.032   0.000
    result, extracted                 0.097   0.000   0.032   0.000     0 slew, 0 capacitance violations

Sign-off on ``eco-6`` passed setup (+0.108 ns in ``func``), hold, slew and capacitance, antenna, clocks and
crossings, and failed on the trunks::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 112 of 50820 loaded nets have no or partial parasitics (unrouted or open?): clknet_1_0_0_u_finish/variance_clk, ...
    FAIL  routing      4 of 8 items passed
            fail opens: 112 of 50820 signal nets open: clknet_3_3_0_u_finish/g_phase_root[1].stage_clk (clock_balance_11410742/A on Metal1 at 520.365 262.920 um does not reach clkload309/A), ...
            fail rules/Min_Area/Metal4: 55 ...
            fail rules/Min_Area/Metal5: 132 ...
    FAIL  drc          3 of 4 items passed
            fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (883.68, 242.97) in seacoast_cfw
    FAIL  lvs          9 of 10 items passed
            fail opens: 112 opens: clknet_6_34_0_clk_core_regs is in 2 pieces, ...

Every failing net is a clock trunk net: detailed routing, starting from the trunk pass's wires, left 112 of them in
two pieces and short Metal4 and Metal5 stubs under the minimum area. The own checks on ``eco-6``: scan shift PASS,
skew 0.588 ns PASS (0.450 in ``release-1``), hold cells 995 with none at a macro input PASS, trunk rule FAIL (230
nets). The trunk pass was taken out of the flow (commit ``99cc0d3``), and the release run was started again from
global routing.

Trunk repair in the ECO (``trunk-3``)
-------------------------------------

The ECO's trunk repair destroys the wires of each trunk net with a lower wire further than a gcell from its pins,
routes those nets alone with only Metal4 and Metal5 for wires while every other net is held, lets go of the held
nets that block them, and routes those in the next sessions with the trunks held::

    [INFO FLW-0957] 233 clock trunk nets with wires off Metal4 and Metal5 to be routed again
    [INFO FLW-0989] trunk pass: 157 held nets released, 0 trunk nets unrouted      (10 iterations, 389 to 269 violations)
    [INFO FLW-0994] 184 held nets released after router violations                (first round, 10 iterations)
    [INFO FLW-0992] 558 edited nets (217 trunk, 341 released)
        Completing 100% with 1655 violations.    (second round)
        Completing 100% with 695 violations.
        Completing 100% with 702 violations.

Every via stack that the trunks needed at a crowded pin pushed other nets out, and those could not route around the
held trunks. The run was stopped in its second round. The repair stays in ``flow/eco.tcl`` as an option
(``ECO_REPAIRS`` with ``trunks``) and is not part of the default.
