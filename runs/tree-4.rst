Diodes from the tree step on channel-crossing nets
==================================================

Run ``tree-4`` builds the designed tree with the change of this record on release 4.0's placed database (sha1
``47e55b9c``, the same file as in run ``release-4``), as a flow variant of its own at 4 threads, and takes it through
the flow's global routing and trunk pass. Nothing after the trunk pass was run.

Cause
-----

In run ``release-4`` two branch nets (``clock_branch_clk_core_100_net`` and ``_111_net``) went over the antenna
ratio in the trunk pass, which gave each a diode and ran again in a second session, so each drove nine cells against
Liberty's fanout limit of eight. Both nets have eight loads under 200 um of span, so the tree step had given them no
diode, and both join leaves in the bank fences on the two sides of the channel between macro rows 0 and 1 (upright
extents 110 and 121 um) on one Metal4 trunk. Each diode went to a ``sg13g2_dlygate4sd1_1`` leaf, the load with the
smallest gate. Of the 27 trunk nets of release 4.0 whose loads lie more than 60 um apart upright and that drive such a
delay cell, these two were among the eight that exceed 100 um.

Change
------

A trunk net of 200 um span or less whose loads lie more than 100 um apart upright gets a diode from the tree step
beside each of its delay-cell leaves, and a group whose loads and diodes would exceed eight is cut in two first
(``flow/clock_tree.tcl``, ``light_loads`` and ``diode_beside``).

Result
------

::

    [INFO FLW-0925] clk_core tree: 1724 leaves, 243 branch, 64 region, 19 tap, 6 hub, 2 spine, one center, one root
    [INFO FLW-0926] 2315 clock tree cells placed, 280 of them trunk diodes
    [INFO FLW-0933] clk_core tree balanced: 237 cells weakened, leaf outputs from 1.681 to 1.974 ns
    [INFO FLW-0982] 347 clock trunk nets routed ahead of the rest with 0 router violations, 1 of them with Metal2 or Metal3 wires further than a gcell from their pins
    [INFO FLW-0984] no clock trunk net over the antenna ratio

================================================ ============== ==============
Figure                                           ``release-4``  ``tree-4``
================================================ ============== ==============
``clk_core`` branch buffers                      239            243
Clock tree cells (of them diodes)                2,302 (271)    2,315 (280)
Trunk nets                                       343            347
Trunk pass sessions                              2              1
Clock nets driving more than eight cells         2 (nine each)  none (eight at most)
Leaf outputs after the balance step (ns)         1.681 to 1.978 1.681 to 1.974
================================================ ============== ==============

Not run: detailed routing, the timing ECO and sign-off on this tree, so its skew, hold cells and power are not
measured.
