Clock trunks with their antennas mended in the trunk pass
=========================================================

Run ``trunk-5`` takes the trunk pass of run ``trunk-4`` further. There, 1,183 of 1,186 trunk nets stayed on Metal4
and Metal5, but the detailed routing step could not mend antennas with the trunks held, so the ECO did, and the three
trunks that it gave diodes came out open (run ``eco-7``). Here the trunks' antennas are mended in the trunk pass
itself, before any other net has wires. Every part starts from the global route of run ``release-2d`` (its
``5_1_grt.odb``, the same as ``release-2``'s), as the flow variant ``t6``, at the thread counts given. The flow of
commit ``9d91bfc`` is the outcome.

Pin access with the trunks held
-------------------------------

First the detailed routing step was given back its pin access and antenna repair, with the held trunks' instance pins
marked special as well, as a DEF reader marks the connections of a special net, and the cells on the trunks locked.
It routed to 0 violations (15,054, 2,180, 1,847, 32, 1, 0) and then stopped on signal 11 as in ``trunk-4``, 10 min 4 s
in at 8 threads::

    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

That change was taken out again. The routing step keeps the access points that the trunk pass stored and leaves the
other nets' antennas to the ECO, whose routing rounds mend them.

Antennas in the trunk pass
--------------------------

After the trunk pass routes, only the trunks have detailed wires, so the antenna check sees them alone. A trunk over
the ratio gets diodes from the stock repair, and the whole pass runs again in a new session, with every wire taken off
first (``flow/trunk_route.tcl``, ``TRUNK_PASSES`` sessions at most).

The first try of the second session stopped in its first iteration with ``DRT-1231`` on 56 pins of other nets, the
same 56 pins as in part ``e`` of ``trunk-4``, spread over the die and none next to a new diode. The cause was read
from the first session's database: the antenna repair had left wires from its global routes on 44,390 nets that the
pass had not routed, which the router then read as routed. Taking those wires off after the repair, and taking every
wire off before a pass routes again, cured it:

============= ======= ============================== ========== ================ ============== =======
Session       Threads Router violations by iteration Violations Trunk nets with  Trunk nets     Diodes
                                                     at the end lower wires      over the ratio placed
============= ======= ============================== ========== ================ ============== =======
1             7       2,204, 125, 59, 20, 20, 0      0          8                4              7
2             8       2,221, 127, 59, 20, 20, 0      0          9                1              1
3             8       2,215, 127, 59, 20, 20, 0      0          9                0              0
============= ======= ============================== ========== ================ ============== =======

Each session took 3.5 to 4.5 minutes. The net over the ratio in the second session was ``clknet_leaf_4_clk_core``, at
the clock pin of the lane clock gate of lane 2 on Metal4 (cumulative area ratio 256.23 against 200), which had had a
diode at another lane's gate after the first session::

    [INFO FLW-0983] 1 clock trunk nets over the antenna ratio, 1 diodes placed; the pass runs again
    [INFO FLW-0984] no clock trunk net over the antenna ratio

Detailed routing with the trunks held then went 15,177, 2,164, 1,826, 40, 1 and 0 violations in 6 min 56 s at 8
threads. The own trunk check on its ``5_route.odb`` found the 9 trunk nets with lower wires of the last pass, all of
them Metal3 segments by other trunks' pin zones (``clk_core_regs``, ``clknet_5_24_0_clk_core_regs``,
``clknet_6_14_0_clk_core_regs``, ``clknet_6_3_0_clk_core_regs``, ``clknet_leaf_133_clk_core_regs``,
``clknet_leaf_219_clk_core_regs``, ``clknet_leaf_220_clk_core_regs``, ``u_finish/g_magnitude_root[7].stage_clk`` and
``u_finish/g_phase_root[6].stage_clk``).

ECO
---

Run ``eco-8``, the ECO of that commit's parent with the trunk repair in ``ECO_REPAIRS`` (variant ``t6eco``, 8
threads), routed the 9 trunk nets in its trunk pass with no router violation, released 8 held nets in the next
session, and mended 10 nets' antennas, none of them a trunk::

    [INFO FLW-0957] 9 clock trunk nets with wires off Metal4 and Metal5 to be routed again
    [INFO FLW-0989] trunk pass: 0 held nets released, 0 trunk nets unrouted
    [INFO FLW-0992] 171 edited nets (141 cell, 3 wire, 9 trunk, 8 released, 10 antenna)
    [INFO FLW-0996] 0 nets that the ECO did not edit have changed wires; 171 edited, 50811 in the input
    ECO result, extracted                                     0.080      0.000      0.064      0.000

On its result the own checks passed: trunk rule (``PASS (detailed routes)``, every trunk net on Metal4 and Metal5
away from its pins), ``clk_core`` skew 0.583 ns, 988 hold cells with none at a macro input, scan shift and the
four-state check. The sign-off command (hand-off views at 4 jobs, ``scripts/ci.sh signoff`` with the variant) passed
29 checks and failed one, ``electrical``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store/g_bank[5].u_sram/u_macro/A_DOUT[45] 64.7 fF (at most 64)

the same pin as in ``eco-7``. Parasitics, routing and LVS passed: no trunk net is open. The ECO's own extraction reads
the same 64.7 fF on that net (62.1 fF of wire to one load), but the timer flags nothing there: the SRAM's Liberty
gives ``max_capacitance`` on the ``A_DOUT`` bus, which sign-off applies to each bit and the timer to none. A
capacitance limit on the whole design does reach the macro pins in the timer, and one on the pins does not. The ECO
therefore checks each macro output's net capacitance at the slow corner against ``ECO_MACRO_OUTPUT_LIMITS`` itself:
its limit repair works 5% under it, as for slew, and its result check fails on a pin over it. On ``t6eco``'s result
that check fails as it should::

    FAIL 1 macro outputs over their capacitance limit, e.g. u_store/g_bank[5].u_sram/u_macro/A_DOUT[45]

``make eco-selftest`` now also gives the check a limit of 1 fF and expects it to fail; on the routed database of run
``release-3`` (commit ``b2111e0`` and the self-test's change) every one of its expected failures came, the new one
as::

    FAIL 384 macro outputs over their capacitance limit, e.g. u_store/g_bank[0].u_sram/u_macro/A_DOUT[24]

Run ``eco-9`` is the ECO of commit ``9d91bfc`` on the same routed database (variant ``t6eco2``, 6 threads). Its
limit repair found 66 pins against 63 in ``eco-8``, two macro outputs over the limit among them, and put 10 buffers
beside drivers against 7; the rest took the same course::

    input, extracted                                 16 slew, 0 capacitance violations, 2 macro outputs over their limit
    [INFO FLW-0996] 0 nets that the ECO did not edit have changed wires; 177 edited, 50811 in the input
    result, extracted                                0 slew, 0 capacitance violations, 0 macro outputs over their limit
    ECO result, extracted                                     0.080      0.000      0.064      0.000

The sign-off command was not run on ``eco-9``; the release run ``release-3`` builds and signs off the same flow.

Outcome
-------

Commit ``9d91bfc`` turns the trunk pass on by default (``TRUNK_PASS = 1``, with the ECO's trunk repair) and adds the
macro output check to the ECO. The release run on it is ``release-3``.
