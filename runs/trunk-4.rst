Clock trunks routed first under a Metal2 and Metal3 keep-out
=============================================================

Run ``trunk-4`` routes the clock trunk nets alone ahead of every other net, as runs ``trunk-1`` and ``trunk-2`` did,
but with Metal2 and Metal3 blocked everywhere except in small zones around the trunks' own pins. The cause is the
trunk rule's miss in run ``release-2``: 148 of 1,186 trunk nets with Metal2 or Metal3 wires further than a gcell
(7.2 um) from their pins. Every part starts from the global route of ``release-2`` (its ``5_1_grt.odb``, or its
``4_cts.odb`` where the flow's global routing step ran again), at the thread counts given.

Cause
-----

The global route was clean: the own check on ``release-2``'s ``5_1_grt.odb`` found the trunks' route guides on Metal4
and Metal5 except at their pins' gcells::

    route guides on trunk nets: Metal1 at pins 3824, Metal2 at pins 3826, Metal3 at pins 3742, Metal4 5572, Metal5 2240 PASS

Of the 148 nets of ``release-2``, 43 were short (pins less than 25 um apart) and the rest 62 um long on the median;
their 206 lower wire segments were Metal3 (180) and Metal2 (26), 3 to 21 um long, most ending a few um beyond the
gcell around a pin. The detailed router reads a layer below its lowest routing layer as one to be used on its tracks
in the preferred direction, not as a bar, so neither the guides nor ``set_routing_layers`` keep it off Metal3 where a
Metal3 track joins two pins more cheaply than a via stack to Metal4 and Metal5. Routing the trunks alone on the
global route of ``release-2`` with nothing else in the way gave the same picture (part ``a`` below).

Keep-out
--------

``flow/trunks.tcl`` blocks Metal2 and Metal3 with obstructions over the whole die except a zone around each pin of
the nets being routed, the pin's box widened by ``TRUNK_PIN_ZONE`` with its edges in y on the Metal3 track pitch
(0.42 um), and with Metal2 kept ``TRUNK_PIN_GUARD`` off every Metal1 pin of another net that lies in such a zone. The
obstructions stand only while the trunk nets route alone, and are removed before any other net routes.

========================================== ======== ======== ========== ================= =====================
Part (threads)                             Zone     Guard    Trunk pass Trunk nets with   Main routing with the
                                                             violations lower wires       trunks held
========================================== ======== ======== ========== ================= =====================
``a``: no keep-out (6)                     none     none     0          151               not run
``b``: keep-out (6)                        2.4 um   none     4          27                not run
``c``: keep-out (8)                        1.2 um   none     0          9                 2 shorts left
``d``: the flow's step (7, then 8)         1.2 um   0.1 um   0          8                 0 violations
========================================== ======== ======== ========== ================= =====================

Parts ``a`` to ``c`` ran from scripts of the session (not kept in the repository) that read ``release-2``'s
``5_1_grt.odb``, took the guides off every other net and routed the trunks alone with 20 iterations at most; their
keep-out was the same construction in Python. In part ``b`` the four violations were at the two clock ports on the
die's edge, where that script dropped the zones that reached below the die; the flow's procedure clips them instead.
The remaining lower wires of ``b`` and ``c`` all lie in the zone of another trunk net's pin, which the keep-out cannot
tell apart.

In part ``c`` the main routing, with the 1,186 trunks held as in run ``trunk-2``, went 15,115, 2,193, 1,854, 39, 6,
5 violations in its first iterations and then stayed at two Metal2 shorts for 15 iterations, each between a held
trunk and the net of the next cell: ``clock_skew_353_net10980`` against ``clock_skew_789_net11416`` at (1790.30,
980.98) and ``clock_skew_434_net11061`` against ``clock_skew_710_net11337`` at (1919.42, 341.80). The trunk's via
stack stood over the neighbour's pin and took its access, as in ``trunk-2``. It was stopped. The pin guard of part
``d`` keeps the trunks' Metal2 off such pins (4,525 pins were guarded).

Part ``d`` is the flow of commit ``5c4bce0``: the trunk pass is a step of the Makefile's own between global and
detailed routing (``flow/trunk_route.tcl``), a session of its own because the router reads the block once a session
and the global routing step reads it for pin access before its repairs change cells. Its trunk pass::

    [INFO FLW-0980] routing 1186 clock trunk nets first, Metal2 and Metal3 within 1.2 um of their pins (24124 keep-out rectangles) and Metal2 off 4525 pins of other nets there, 49623 nets wait
    Number of violations = 2204, 125, 59, 20, 20, 0
    [INFO FLW-0982] 1186 clock trunk nets routed ahead of the rest with 0 router violations, 8 of them with Metal2 or Metal3 wires further than a gcell from their pins

took 3 min 36 s at 7 threads. The detailed routing step with the trunks held (``flow/trunk_hold.tcl``) went 15,054,
2,180, 1,847, 32, 1 and 0 violations in 7 min 37 s, and then stopped on signal 11 in ``dbITerm::setAccessPoint``,
where the router writes its access points back with held nets in the block, the crash that the ECO's routing
sessions already avoid. Run again with ``-no_pin_access``, on the access points that the trunk pass had stored, and
without its antenna repair (which needs pin access for the diodes), the step gave the same counts and 0 violations
in 6 min 50 s at 8 threads, against 16 min 53 s for the stock step of ``release-2``. The own trunk check on its
``5_route.odb`` found the 8 trunk nets of the trunk pass, and 14 nets had antenna violations, four of them trunks.

ECO
---

The ECO repairs the antennas after routing, since the routing step no longer does, and its trunk repair routes the
trunk nets with lower wires again alone, under the keep-out of their own pins and with every other net held.

On part ``d`` (variant ``t4eco``, commit ``5c4bce0`` with the trunk repair in ``ECO_REPAIRS``, 6 threads)::

    ECO input, extracted                -0.156  -1.101   0.065   0.000     64 pins over a slew or capacitance limit
    [INFO FLW-0957] 8 clock trunk nets with wires off Metal4 and Metal5 to be routed again
    [INFO FLW-0989] trunk pass: 0 held nets released, 0 trunk nets unrouted        (31 s)
    [INFO FLW-0994] 10 held nets released after router violations
    170 edited nets (137 cell, 1 wire, 8 trunk, 10 released, 14 antenna)
    [INFO FLW-0994] 1 held nets released after router violations

The three routing sessions of a round were used up there; a fourth, run by hand, ended with no violation and no
unedited net changed, and an extracted result of +0.080 ns setup and +0.057 ns hold. The own trunk check on it found
3 trunk nets with lower wires: trunks that antenna repair had given diodes (``clknet_leaf_1_clk_core``,
``clknet_leaf_4_clk_core`` and one more), which the ECO had routed again with the other edited nets on every layer.

Two changes were then tried on the same input. Handing a trunk net that gets a diode to a trunk pass run in every
later session of a round, the first try (variant ``t4eco2``) left the edited nets routed in an earlier session free
under the keep-out, and that pass stood at 3,000 violations; it was stopped, and the trunk pass now holds every net
with wires but its own (commit ``7c26479``). The second try (variant ``t4eco3``) routed the 12 trunk nets (the 8 and
4 with diodes) in each session, but each session from the third on found one net over the antenna ratio and gave it
one more diode (the trunk ``u_store/delaynet_51_clk_core`` and the signal net ``net9603`` had three each by then), and
in the fifth session the trunk pass stopped on that trunk with a connectivity error (``DRT-0206``), so the ECO
failed. The ECO therefore routes an antenna-mended trunk with the other edited nets again,
with five routing sessions a round (commit ``a1f3546``), as in ``t4eco`` where a fourth session had been enough.

Run ``eco-7`` is that ECO of commit ``a1f3546`` on part ``d`` (variant ``t4eco4``, 6 threads). It took the same
course as ``t4eco``, and its fourth routing session ended the round with no violation and no unedited net changed::

    [INFO FLW-0996] 0 nets that the ECO did not edit have changed wires; 171 edited, 50811 in the input
    ECO result, extracted                                     0.080      0.000      0.057      0.000

The own trunk check on its ``6_final.odb`` found the 8 trunk nets of the trunk pass clean and 3 trunk nets with lower
wires, the same three as in ``t4eco``:

    FAIL 3 trunk nets with routing off Metal4 and Metal5 away from pins: clknet_leaf_1_clk_core (...), clknet_leaf_4_clk_core (...), u_store/delaynet_51_clk_core (...)

The sign-off command then ran on ``eco-7`` (hand-off views at 4 jobs, ``scripts/ci.sh signoff`` with the variant):
the same three nets are open, each in two or three pieces, which its parasitics, routing and LVS checks fail on::

    fail opens: 3 of 50816 signal nets open: u_store/delaynet_51_clk_core (u_store/g_bank[3].u_sram/clock_balance_17410802/A on Metal1 at 257.308 1060.080 um does not reach u_store/g_bank[2].u_sram/clock_balance_16410792/A), clknet_leaf_1_clk_core (...), clknet_leaf_4_clk_core (...)
    fail rules/Min_Area/Metal4: 4 ...: clknet_leaf_1_clk_core at 135.840 685.020 um, clknet_leaf_4_clk_core at 1735.200 744.660 um, ...
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store/g_bank[5].u_sram/u_macro/A_DOUT[45] 64.7 fF (at most 64)

The router had reported no violation in the session that routed them, and their route guides join every pin; why
it left them in pieces was not found. One macro output ended 1% over its capacitance limit, which the ECO's limit
repair had not seen. The equivalence, gate-level simulation and record checks of that run also failed, but they
compared the variant with the synthesized netlist of the development build's ``base`` variant, which came from an
older experiment, so they say nothing of this block; the other checks passed.

Outcome
-------

The trunk pass, the hold through detailed routing and the ECO's trunk repair keep every trunk net that does not get
a diode on Metal4 and Metal5 (1,183 of 1,186), but the ECO's antenna repair, which the routing step had to hand over
to it, leaves the trunks that it mends open, so the block is not routed clean. The trunk pass stays an option of the
flow (``TRUNK_PASS = 1``, commit ``ba0c7ca``), and the default flow is release 2.0's again. What is left is antenna
repair on the trunks before they are held, and neither way tried so far works. Mended in the trunk pass's own
session and routed again there, the router did not converge (27 and then 77 violations after the diodes, in a
variant ``t5`` of the step that was taken out again). Mended in a session of its own on the result of the flow's
trunk pass (``flow/trunk_route.tcl`` of part ``d``, run on the same input at 8 threads: 4 trunk nets over the ratio,
7 diodes; part ``e``, 4 threads) and routed by the trunk pass again in the
next session, the router stopped in its first iteration: the routed trunks stood over the pins of 57 other cells,
which it then found without an access point (``DRT-1231``, e.g. ``Pin u_acq/shift_last$_DFF_PN0_/SCD does not have
access point``). Mending those trunks would need their wires taken off and the other trunks held, as the ECO's trunk
repair does, and there one trunk took a diode in every pass (``t4eco3``).
