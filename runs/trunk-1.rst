Clock trunks routed first with the tree builder's tree
======================================================

Runs ``trunk-1`` and ``trunk-2`` route the clock trunk nets of the default tree alone on Metal4 and Metal5 ahead of
every other net, at 4 threads, on the tree of run ``release-1`` (its ``4_cts.odb``, 1,272 trunk nets). The cause is
the trunk rule's miss in ``release-1``: 255 trunk nets with Metal2 or Metal3 wires away from their pins, which the
detailed router adds when it routes the trunks with the rest.

``trunk-1`` (flow variant ``trk``, commit ``cf1914c``)
------------------------------------------------------

The global route of ``release-1``, then ``flow/trunk_route.tcl`` as it stood for the designed tree (run ``tree-1``):
in the detailed routing session, a first pass routes the trunks alone with only Metal4 and Metal5 for wires, they
are held as special wires, and the main pass routes the rest.

The first pass routed the 1,272 trunk nets with no violation after three iterations::

    [INFO FLW-0980] routing 1272 clock trunk nets first, 50011 nets wait
        Completing 100% with 0 violations.
    [INFO FLW-0982] 1272 clock trunk nets routed and held

The main pass then took 13 minutes for the first tenth of its first iteration, where the stock step takes 15 s
(``release-1``: 3 min 51 s for the whole iteration at 8 threads), and the run was stopped. Run ``tree-1`` had shown
the same on the designed tree. In that session the router had read the block for the first pass, and the held
trunks kept their regular wires beside the special copy.

``trunk-2`` (flow variant ``trk2``, commit ``eeb437b``)
-------------------------------------------------------

The global routing step of the present flow on the same tree (fitted layer values), with the trunk pass at its end in
the global routing session (``POST_GLOBAL_ROUTE_TCL``), and in the detailed routing session the trunks held by the
ECO's wire holding (``flow/held_wires.tcl``: wire detached, shapes as special STRIPE wires, guides off). The main
pass now ran at the stock speed (first iteration 4 min 24 s at 4 threads, 9,430 violations), but its violations
stopped falling at about 175::

    Completing 100% with 201 violations.    (5th iteration)
    Completing 100% with 186 violations.    (7th)
    Completing 100% with 177 violations.    (11th)
    Completing 100% with 175 violations.    (12th)

The report after the 10th iteration holds 164 shorts and 13 spacing violations, all on Metal2, and 168 of them name a
clock net. Three were read against the held shapes: each names a net with the trunk rule, such as
``clknet_leaf_9_u_hilbert/line_clk`` against ``u_hilbert/net7126``. The held
trunk's wire there comes down by a via stack beside the clock buffer and runs on Metal2 and Metal3 over the next
cell, a ``sg13g2_nand2_1`` whose pin access it takes. Routed first, the trunks did not see the other cells' pins,
and held, they could not give way. The run was stopped in its 13th iteration.

Outcome
-------

The flow (commit ``cdc1393``) keeps the trunk pass at the end of global routing and lets detailed routing start
from the trunks' wires without holding them. The trunk check on that route is in the record of the run that used
it.
