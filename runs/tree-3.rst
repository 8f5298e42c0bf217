Clock tree cut at the macro rows, with a center buffer and a balance step
=========================================================================

Run ``tree-3`` builds ``clk_core`` and ``reg_clk`` with four variants of ``flow/clock_tree.tcl`` in the tree step
(``flow/clock_step.tcl``), each on release 3.0's placed database (the same file as in run ``tree-2``), each a flow
variant of its own at 4 threads. Each variant is then taken through the flow's global routing step with its
incremental repair left out (``SKIP_INCREMENTAL_REPAIR = 1``, so that the tree's nets are what differs), and the
arrivals at every register and macro clock pin of ``clk_core`` are read twice: from the tree step's estimate
(placement parasitics, clock nets as Metal4) and from global-route parasitics, both at the slow corner with the
grade. Variant ``f4`` is the tree that commit ``d4dfacb`` makes the default. Variant ``f5`` repeats ``f4`` with the balance
step's refactor of commit ``82ea2a7`` and gives the same database (sha1 ``72968d39``).

Cause
-----

In run ``route-10`` the tree's trunk nets that joined loads on both sides of a macro row detoured: trunk nets may use
Metal4 and Metal5 only, and the macros block Metal4, the upright layer, so such a net goes round through the gap
between the two macro columns or beside them. A tap net of 819 um half perimeter took 2,556 um of route guides, and
the north-west hub's subtree came 0.1 to 0.4 ns late. The tree step's estimate sees no detour, which is why it read
0.244 ns of spread where global routing read 0.741 ns.

Changes
-------

- ``f1``: the macro rows and columns are read from the placed macros (``FLW-0927``: 4 rows, 2 columns; nets cross the
  rows at x = 253.0, 879.5 and 1506.0 um). A group that has loads of one macro column on both sides of a row is cut
  at that row first (of several such rows, the one that leaves the two sides nearest to equal); only a group that
  fits one driver may still straddle a row, and its driver then stands at the crossing that brings its farthest
  load nearest, halfway up its loads' extent. The leaves are cut the same way. A fifth level above the hubs
  (``spine``) takes the groups that the row cuts add.
- ``f2``: as ``f1``, but the row test counts the driver's own place as one of its loads, since a driver at its
  loads' centroid can stand in a macro column on the other side of a row from them.
- ``f3``: as ``f2``, with a center buffer among the top drivers, placed by the same rule, fed by the root buffer at
  the port. In ``f2`` the port lies on the south edge, and the south half of the block was 0.15 to 0.2 ns earlier
  than the north at the tree step.
- ``f4``: as ``f3``, with the balance step of ``flow/clock_tree_balance.tcl`` in the tree step once the constraints
  are read: going down the levels, a driver whose whole subtree is early by more than 0.03 ns gets the next weaker
  cell (``sg13g2_buf_16`` to ``_8`` to ``_4``, branch buffers down to ``sg13g2_buf_2``, free leaves from
  ``sg13g2_buf_1`` to ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``), the estimate runs again, and a cell
  whose subtree then ends later than the latest leaf before, or whose output slew exceeds the tree's slowest before
  the balance, goes back and is not tried again. Clock gates and inverters keep their cells. The balance of run
  ``tree-2`` (variants ``e`` to ``g``) chose its sizes on nets whose estimate a swap had cleared and overshot; this
  one estimates again after each round and takes back what overshot.

Results
-------

Rising-edge register and macro clock pins of ``clk_core`` (4,920), slow corner; hold buffers of the tree step's
repair.

======= =================== ========= ============================== ====== ============================== ======
Variant Levels above leaves Hold bufs Tree step arrivals (ns)        Spread Global routing arrivals (ns)   Spread
======= =================== ========= ============================== ====== ============================== ======
``f1``  5 and root          237       1.398..1.842                   0.444  1.305..1.636                   0.331
``f2``  5 and root          273       1.423..1.855                   0.432  1.329..1.641                   0.312
``f3``  5, center and root  173       1.601..1.950                   0.349  1.585..1.872                   0.287
``f4``  5, center and root  202       1.761..1.978                   0.216  1.700..1.959                   0.259
======= =================== ========= ============================== ====== ============================== ======

Each ``clk_core`` tree has 1,724 leaves, 239 branch, 64 region, 19 tap, 6 hub and 2 spine buffers; ``f3`` and
``f4`` add the center buffer. The trunk diodes are 270 (``f1``, ``f2``) and 271. The balance of ``f4`` weakened 267
cells of ``clk_core`` and 10 of ``reg_clk``:

.. code-block:: text

   [INFO FLW-0925] clk_core tree: 1724 leaves, 239 branch, 64 region, 19 tap, 6 hub, 2 spine, one center, one root
   [INFO FLW-0933] clk_core tree balanced: 267 cells weakened, leaf outputs from 1.681 to 1.978 ns
   [INFO FLW-0933] reg_clk tree balanced: 10 cells weakened, leaf outputs from 0.862 to 0.955 ns

With the row cuts, the tree step's estimate follows global routing: per pin, the correlation is 0.98 for ``f1``
(mean offset -0.123 ns, deviation 0.025 ns) and 0.88 for ``f4``, whose spread is smaller (offset -0.054 ns,
deviation 0.020 ns); for route-10's tree it was 0.75 against the extraction. Route guides against half perimeters of
the trunk nets at global routing (``f4`` against run ``route-10``'s global routing):

======== =============================== ===============================
Level    ``route-10``: worst excess (um) ``f4``: worst excess (um)
======== =============================== ===============================
tap      1,737 (819 um net)              501 (363 um net)
region   988                             431
branch   927                             462
======== =============================== ===============================

Against release 3.0 and run ``route-10`` (rising-edge registers and macros of ``clk_core``, slow corner):

=============================================== =============== ================ ================
Figure                                          ``release-3``   ``route-10``     ``f4``
=============================================== =============== ================ ================
spread at global routing                        0.583 ns (1)    0.741 ns         0.259 ns
spread on the sign-off extraction               0.604 ns        0.770 ns         0.287 ns (2)
clock trunk nets                                1,186           351              343
hold buffers of the tree step's repair          not recorded    199              202
=============================================== =============== ================ ================

(1) The own check of release 3.0 on the routed database's global-route estimate (record ``release-3.rst``). (2) Run
``release-4``, whose tree is ``f4``'s.

The sum of guide lengths counts a gcell's guides on every layer, so the excess is an upper bound. The root net (822
um from the port to the center buffer) and the center net serve every sink alike, so their length adds insertion
delay and no skew. Variant ``f4`` is the tree of release 4.0 (record ``release-4.rst``), whose tree step gave the
same database as ``f4`` here (sha1 ``72968d39``), and whose rising-edge skew on the extraction is 0.287 ns against
0.259 ns at global routing here.
