Designed clock tree of equal depth
==================================

Run ``tree-2`` builds ``clk_core`` and ``reg_clk`` with the designed tree of ``flow/clock_tree.tcl`` in a tree step
of its own (``flow/clock_step.tcl``), on the placed database of a clean build of commit ``2fb0d4a``, which is release
3.0's placement byte for byte. Each variant is a flow variant of its own, built at 4 threads. Run ``route-9`` takes
variant ``d`` through routing, the ECO, the hand-off views and the sign-off command, and run ``route-10`` takes
variant ``h`` through ``make signoff``.

Cause
-----

In release 3.0 the tree builder's tree is followed by 703 balance and useful-skew buffers, 988 hold cells, and a
latest ``clk_core`` arrival of 3.162 ns at the slow corner on the ECO's extraction (``u_store/g_bank[6].u_sram/u_macro/A_CLK``),
with 0.604 ns between the earliest and latest rising-edge sinks measured the same way. The designed tree of run
``tree-1`` left 1.40 ns of skew, because its regions, gated branches and macros had different depths, and its
balance steps then added hundreds of buffers.

Structure
---------

Every sink is the same number of stages from its port. The leaves come first: the clock pins behind each head (a
clock gate, a bank's inverter, or none) are cut into groups by bisection, and each group gets its own copy of the
head, placed at the group's centre, with the same enable and test enable. The free registers and the macros get a
``sg13g2_buf_1``, which has the gate's output stage. The leaves are then cut into branches of eight
(``sg13g2_buf_8``), the branches into regions, the regions into taps and the taps into hubs (``sg13g2_buf_16``), each
group at the centre of its members, until four or fewer remain for the root buffer at the port. A trunk net that
spans more than 200 um gets an ``sg13g2_antennanp`` beside each load, placed by the tree step, and since a diode
counts against the fanout limit of eight such a net drives four cells. The tree builder does not run. The falling-edge
registers keep a copy of their bank's inverter (``sg13g2_inv_2``) at each leaf.

A leaf's delay follows its load, from 0.15 ns at one clock pin to 0.34 ns at six with their wire, and the spread of
the leaves is most of the skew. Variants ``a`` to ``d`` cut the leaves by pin count and span, ``e`` to ``g`` then
slowed early branches and free leaves against the latest sink, and ``h`` cuts the leaves by estimated load (3 fF a
pin and 0.16 fF for each micron of the group's half perimeter, at most 24 fF and six pins) and puts the free leaves
under 9 fF on ``sg13g2_dlygate4sd1_1``, which has the output stage of ``sg13g2_buf_1`` and 0.11 ns more delay.

Variants at the tree
--------------------

Latest arrivals at the register and macro clock pins of ``clk_core`` behind the gates and free leaves, slow corner,
placement parasitics with the fitted layer values and the clock nets as Metal4 (the tree step's estimate); hold
buffers of the tree step's repair.

======= ========================================================== ====== ====== ==== ============= ====== =========
Variant Leaves and levels                                          Leaves Diodes Hold Arrivals (ns) Spread Leaf slew
======= ========================================================== ====== ====== ==== ============= ====== =========
``a``   six pins, no span limit, diodes on nets over 200 um        906    639    228  1.285..2.164  0.879  1.047
``b``   six pins within 50 um, diodes over the fanout limit        2,074  541    257  1.189..1.517  0.328  0.205
``c``   six pins within 80 um, no diodes, fanout eight             1,401  0      105  1.158..1.505  0.347  0.251
``d``   six pins within 80 um, diodes, four cells a long net       1,401  330    177  1.229..1.545  0.316  0.251
``e``   ``d``, branches and free leaves slowed one at a time       1,401  330    276  1.341..1.794  0.453  0.252
``f``   ``d``, both slowed at once, light and heavy branches apart 1,401  330    257  1.473..1.846  0.373  0.252
``g``   ``d``, free leaves slowed after the tree step's repair     1,401  330    262  1.267..1.619  0.352  0.251
``h``   leaves cut to 24 fF, light free leaves on a delay cell     1,754  366    199  1.258..1.502  0.244  0.191
======= ========================================================== ====== ====== ==== ============= ====== =========

In ``a`` a few gates' registers lie far apart, and a leaf of six of them reached 0.9 ns of delay and 1 ns of slew.
Variant ``b`` needs 2,074 leaves, many of one register. Diodes on every load of a long net (``b``) break the fanout
limit of eight, so ``d`` halves the fanout of those nets, which adds a level, and ``c`` without diodes had more skew
from its longer nets. Slowing subtrees after the tree was meant to bring the early ones up to the latest, but a
swapped cell's nets lose their estimate until ``estimate_parasitics`` runs again (``e`` chose its sizes on nets without
wire), and in ``f`` and ``g`` the chosen delays overshot by 0.05 to 0.08 ns once estimated again and at global
routing (``g``: 1.366..1.901 ns at global routing against 1.421..1.857 for ``d``). Those steps were dropped. Variant
``h`` narrows the leaves' loads instead and is the default.

Estimates and extraction
------------------------

For variant ``d`` (run ``route-9``) the latest arrival behind each of its 1,327 gate and free leaves was taken from
the tree step's estimate, from global-route parasitics after the trunk pass, and from the extraction of the routed
block by the flow's final report:

============================ ========= ======== ============= ====================== ===============
Parasitics                   Mean (ns) Spread   Correlation   Offset to extraction   Deviation (sd)
============================ ========= ======== ============= ====================== ===============
tree step (placement)        1.402     0.316    0.76          -0.064                 0.044
global routing               1.587     0.436    0.96          +0.121                 0.022
extraction                   1.466     0.403    1             0                      0
============================ ========= ======== ============= ====================== ===============

The tree step reads the spread about a fifth low, since the routed clock nets detour around the macros and the
trunks. Global routing follows the extraction closely but 0.12 ns late. For variant ``h`` in run ``route-10`` (1,626
leaves, the hand-off's slow-corner SPEF as the extraction) the tree step read a spread of 0.244 ns with a
correlation of 0.75 to the extraction, and global routing 0.741 ns with 0.99, against 0.770 ns extracted: there the
detours of a few trunk nets decide the skew, and only global routing sees them.

Metal5 over channel C
---------------------

``scripts/channel_usage.tcl`` counts the Metal5 route guides over channel C (between macro rows 1 and 2, 17 tracks
to a 7.2 um gcell) after the trunk pass:

================== ================= ================ ===================== =====================
Database           Nets a gcell      Nets at most     Trunk tracks (mean)   Trunk tracks at most
================== ================= ================ ===================== =====================
``release-3``      4.6               12               0.65                  8
``route-9``        4.4               14               0.45                  6
``route-10``       4.4               12               0.52                  6
================== ================= ================ ===================== =====================

The designed trunks take less of channel C's Metal5 than the builder's, and the bank-muxed read paths and the bus
bits keep at least 3 of 17 tracks in the fullest gcell. Global routing overflowed nowhere.

Variant ``d`` routed and signed off
-----------------------------------

Run ``route-9`` took variant ``d`` from its tree through global routing, the trunk pass, detailed routing, the ECO
and the hand-off views at 8 threads, and ran the sign-off command and the own checks on the ECO's result (commit
``2fb0d4a`` with the tree files of this run; the tree nets and diodes are those of the table above). The trunk pass
routed its 307 trunk nets in one session with no violation and no trunk over the antenna ratio:

.. code-block:: text

   [INFO FLW-0982] 307 clock trunk nets routed ahead of the rest with 0 router violations, 0 of them with Metal2 or Metal3 wires further than a gcell from their pins
   [INFO FLW-0984] no clock trunk net over the antenna ratio

Detailed routing ended with no violation. The ECO took setup from -0.370 ns to +0.101 ns on its own extraction:

.. code-block:: text

   ECO input, extracted                                     -0.370     -3.565      0.046      0.000
   ECO result, extracted                                     0.101      0.000      0.046      0.000

The sign-off command failed on two items. Clock slew at the typical corner reached 169.95 ps at
``u_hilbert/diff_odd[0][17]$_DFF_P_/CLK`` (30 of 5,466 pins over 150 ps), behind leaves of six registers whose wire
the pin count did not limit, and the record check found the figures changed from release 3.0. Every other check
passed, among them the equivalence and gate-level simulation of the netlist whose 48 clock gates stand in 1,097 leaves, and so did the
scan shift, the trunk rule and the four-state check.

=========================================== ================ ================
Figure                                      ``release-3``    ``route-9``
=========================================== ================ ================
setup ``func``, sign-off (ns)               +0.080           +0.050
hold, sign-off (ns)                         +0.064           +0.046
rising-edge skew, own check on extraction   0.604            0.426
latest rising-edge arrival (ns)             3.162            1.781
falling-edge skew (ns)                      0.340            0.447
hold cells                                  988              269
clock slew at typical (ps)                  94.5             169.95
power (mW)                                  68.3             56.1
clock network power (mW)                    25.1             13.3
cell area (um2)                             871,663          824,349
=========================================== ================ ================

Variant ``h``, which limits each leaf's load, had already been chosen on its spread at the tree step, and its
leaves' slew at the tree step is 0.19 ns at the slow corner against 0.25 ns for ``d``. It is the default tree, and
run ``route-10`` took it through ``make signoff`` on a clean clone. There its clock slew passes, but its skew does
not (record ``route-10.rst``).
