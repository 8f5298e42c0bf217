Designed clock tree: trunk, region drivers and gates among their registers
==========================================================================

Run ``tree-1`` builds ``clk_core``'s tree to a designed structure and judges it at the tree and at global routing.
Every variant starts from the placed database of ``route-5`` (the ``base`` variant), copied into flow variants of
its own, with the flow of commit ``154703a`` and the files of this record. The tree step ran at 2 threads where two
variants ran side by side and at 4 otherwise, global routing at 2, and detailed routing of ``tree2`` at 4.

Cause
-----

In ``route-5`` the tree is the builder's own, followed by 703 balance and useful-skew buffers. Gated and ungated
branches part at the clock port, so every path between them carries about 2.5 ns of uncommon clock path at the slow
corner, and the late and early derates cost about 0.35 ns on each. The trunk nets were routed with the rest, and
the router put short Metal2 and Metal3 wires on 169 of them. Two ``reg_clk`` pins reached 182.5 ps of clock slew.
The net that drives them is a leaf of the tree builder, ``clknet_4_7_0_reg_clk``, whose buffer stands by the
register port at (782, 193) and also drives the reset synchronizer of ``reg_clk`` at (1476, 461) and (1638, 525),
1.1 mm away.

Structure
---------

``flow/clock_tree.tcl`` runs in the tree step's first hook and finds the macro columns and rows, the channels and
the clock pins by query. Each clock sink is given to a band (west, lane, south, north, or a half of channel A, B or
C), and each band is cut into pieces of at most 360 sinks and 640 um, at a gap of more than 200 um where there is
one. A piece gets a region driver (``sg13g2_buf_16``) at the centre of its sinks. A clock gate stays with the piece
that holds most of its registers and is copied, with the same enable and test enable, into every other piece that
holds four or more, and each gate is placed at the centre of its own registers. The 48 gates of the netlist became
114. The trunk is a root buffer at the pin, Metal4 up the column gap to hubs at channels A and C, a hub at channel B,
spines along channel C into the west and lane bands, and a spine each way along the south band. ``clk_core`` has 28
regions and ``reg_clk`` 3, the third of which holds the two reset synchronizer registers alone. The tree builder is
called with ``-clk_nets`` on the region nets and the gate outputs only, with the fanout limit repeated as flags.
Falling-edge registers keep their bank inverter, which the stock step clones at each register as before.

After the tree, ``flow/clock_balance.tcl`` delays each region whose rising-edge registers arrive early on the mean,
one ``sg13g2_buf_2`` a round at the input of its driver. The estimate of the tree step takes every clock net as
Metal4. Against global routing its latencies correlate at 0.95 with a spread of 0.05 ns, against 0.73 and 0.15 ns
for the platform's clock wire values.

Variants at the tree
--------------------

Figures from the tree step's log (repair after the tree, placement parasitics):

============================================ =========== ========= ========= ============ ============
Variant                                      Buffer dist Balance   Setup WNS Hold buffers Trunk nets
                                                         buffers
============================================ =========== ========= ========= ============ ============
``route-5`` tree, gate, leaf and skew steps  100 um      703       -0.109 ns 1,197        1,155
designed, region step (``tree``)             100 um      101       -0.040 ns 59           844
designed, region, gate, leaf and skew steps  100 um      1,433     -0.008 ns 659
designed, branch and region steps            50 um       523       -0.120 ns 909
designed, region step (``tree2``)            50 um       101       -0.106 ns 8            1,388
designed, free registers behind a buffer     50 um       96        -0.036 ns 780
designed, region and leaf steps (``tree3``)  50 um       1,189     -0.009 ns 703          2,476
============================================ =========== ========= ========= ============ ============

At 100 um the tree builder left three nets below region drivers with 16 to 32 loads, since it places no buffer on
a branch shorter than that distance, so ``tree2`` and ``tree3`` use 50 um. The branch step (each gate, macro and top
buffer of a region brought to the latest branch of its region) and a buffer in front of the free registers both
added hundreds of hold buffers and did not earn their place.

Global routing
--------------

Own checks (``scripts/clock_checks.py``) and the path report on each ``5_1_grt.odb``, global-route parasitics, slow
corner, clock slew at the typical corner:

=============================================== ================ ================ ================
Figure                                          ``route-5``      ``tree2``        ``tree3``
=============================================== ================ ================ ================
insertion delay, rising-edge sinks              2.587..3.062 ns  1.327..2.727 ns  2.080..2.735 ns
skew, rising edge (limit 0.6 ns)                0.475 ns         1.400 ns FAIL    0.656 ns FAIL
skew, falling edge                              0.164 ns         0.223 ns         0.235 ns
worst setup, own path report                    -0.759 ns        -1.109 ns        -1.107 ns
worst setup at the end of the routing step      -0.286 ns        -0.703 ns        -0.512 ns
uncommon clock path, worst path (launch, capt.) 2.48, 2.17 ns    2.06, 1.20 ns    2.19, 1.72 ns
clock slew ``clk_core``, typical                195 ps           104 ps           522 ps
clock slew ``reg_clk``, typical                 117 ps           38 ps            37 ps
hold buffers, tree and global routing           1,197 + 181      8 + 33           703 + 160
Metal5 overflow                                 0                0                0
=============================================== ================ ================ ================

The ten worst paths of ``tree2`` all run from ``u_finish/weight[1]`` in the south band to ``u_finish/pix_data`` in
the lane band, whose regions part at the root. They launch at 2.315 ns and capture at 1.42 to 1.72 ns, so skew
between regions costs more than the shorter uncommon path saves. Region means agree within 0.5 ns at global routing,
but inside a region the registers spread by up to 0.9 ns, and macros arrive 0.5 to 0.7 ns ahead of their region.
The leaf step of ``tree3`` closes most of that, but puts the uncommon path back near 2 ns, and a leaf buffer at a
macro clock pin gives 522 ps of clock slew there.

``reg_clk`` is fixed at its cause in both: the reset synchronizer registers have a region driver of their own.

Metal5 over channel C, from the route guides of ``tree2`` in 7.2 um gcells between rows 1 and 2: 4.6 nets a gcell on
the mean and 17 at most (``route-5``: 4.0 and 17), of which the trunks take 0.26 tracks on the mean (counting two
for the double width) and 14 at most, at the hub by the column gap. Global routing overflowed nowhere.

Trunk routing
-------------

``flow/trunk_route.tcl`` is a hook before and after detailed routing. Before, it takes the guides off every net but
the trunk nets, routes the trunks alone with only Metal4 and Metal5 for wires, gives the guides back, and holds the
trunks as special nets with a special copy of their wires. After, it removes the copies and makes them regular
again. On the global route of ``tree`` the first pass took 9.5 minutes at 2 threads, most of it pin access, and
ended with no violation. Routed alone on all layers, the router still put Metal2 and Metal3 wires away from pins
on 135 of 846 trunk nets; with Metal4 and Metal5 only, the trunk check passed on the routed trunks:

.. code-block:: text

   wires: 13243 shapes on trunk nets by layer Metal2 3148, Metal3 3150, Metal4 4302, Metal5 2643, 0 narrow segments at pins PASS
   trunk rule: PASS (detailed routes)

The lower shapes are the via stacks and pin access within one gcell (7.2 um) of a pin. In the routing step of
``tree2`` the first pass routed its 1,388 trunk nets in 332 s at 4 threads with no violation. The second pass, which
routes every other net around the held trunks, had not finished its first iteration 20 minutes in (at 20%, with no
violation so far), on a machine shared with other runs, and it never finished (below), so the trunk check was never
seen on a fully routed database. A special net with route guides stopped the router's own check ahead of routing
(signal 11 in ``grt::GlobalRouter::mergeSegments``), so the held trunks give up their guides.

Left open
---------

- The skew check fails in every designed variant, and setup at global routing is 0.2 to 0.4 ns worse than
  ``route-5``. Gated and free registers and macros inside a region, and the regions that carry the finishing unit's
  paths, need to be balanced without long chains. The south-east corner of the south band and the lane band are
  the first candidates for one shared spine.
- Detailed routing of ``tree2`` with both hooks ended before its first iteration was complete, when the session that
  ran it stopped; no routed database of the designed tree exists. The trunk check on detailed routes, the router's
  violation count, extraction and sign-off were never run on the designed tree. Runs ``trunk-1`` and ``trunk-2``
  took the same routing scheme to the default tree.
- The hold margin (``HOLD_SLACK_MARGIN`` 0.12 ns) was not derived again.
- The copied gates are new cells behind the same enables; the equivalence and structure checks have not seen them.
