Designed clock tree through make signoff
========================================

Run ``route-10`` is ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit ``162c3e2`` with an empty build
folder and an empty ``HOME``, at 8 threads, from 23:19 to 01:52 on a machine shared with other runs. The flow is
release 3.0's with the designed clock tree of ``flow/clock_tree.tcl`` as the default (variant ``h`` of run
``tree-2``), the own skew check timed on the slow-corner SPEF of ``make handoff`` (run ``skew-1``), and the shift
models compared with the block. It is not a release: the sign-off command and the own skew check fail on the
tree's skew. The picture is ``runs/route-10.png``.

Tree and routing
----------------

.. code-block:: text

   [INFO FLW-0925] clk_core tree: 1754 leaves, 256 branch, 64 region, 16 tap, 4 hub, one root
   [INFO FLW-0925] reg_clk tree: 27 leaves, 5 branch, 2 region, one root
   [INFO FLW-0926] 2435 clock tree cells placed, 366 of them trunk diodes
   [INFO FLW-0982] 351 clock trunk nets routed ahead of the rest with 0 router violations, 2 of them with Metal2 or Metal3 wires further than a gcell from their pins
   [INFO FLW-0984] no clock trunk net over the antenna ratio
   [INFO FLW-0957] 2 clock trunk nets with wires off Metal4 and Metal5 to be routed again
   ECO input, extracted                                     -0.091     -0.300      0.002      0.000
   ECO result, extracted                                     0.102      0.000      0.031      0.000

The trunk pass needed one session, the tree's diodes leaving no trunk over the antenna ratio, and detailed routing
with the trunks held ended with no violation. The ECO ran two rounds, the second for 9 slew misses of the first. The
tree step, global routing and the ECO inserted 199, 47 and 5 hold buffers.

Sign-off
--------

The sign-off command ended ``SIGNOFF FAIL seacoast_cfw (not signed off): 28 passed; failed: clocks``. The one item
that failed:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_core  0.54313 ns (at most 0.5), u_bus_pipe/first_data[90]$_DFF_P_/CLK at 1.89, mean 1.347; 15 of 435 port registers over

The own checks in the same run passed scan shift (9 chains, 1,361 cycles), hold cells (251, none at a macro input)
and the four-state check, and failed the skew:

.. code-block:: text

   clk_core rising-edge registers and macros: 4920 pins, spread 0.770 ns (early 0.661 ns) FAIL
     min 1.276 ns at u_finish/valid[26]$_DFF_PN0_/CLK
     max 2.046 ns at u_bus_pipe/first_data[90]$_DFF_P_/CLK
   clk_core falling-edge registers: 472 pins, spread 0.707 ns (early 0.610 ns) FAIL
   trunk rule: PASS (detailed routes)

Cause
-----

The trunk nets may use Metal4 and Metal5 only, Metal4 runs vertically and the macros block it, so a trunk net whose
loads lie in different macro rows can cross the array only at the column gap or outside it. The bisection places
each driver at the centre of its loads and cuts groups with no regard to the rows. The north-west hub (at 494, 922
um) and one of its taps drive loads across the rows: the tap's net has a half perimeter of 819 um and took 2,556 um
of route guides, the hub's 1,022 um and 1,980 um. The hub's four taps arrive 0.08 to 0.19 ns after the others, and
the regions under that tap up to 0.41 ns after the earliest region. The tree step estimates clock nets as straight
Metal4 and read a skew of 0.244 ns (correlation 0.75 with the extraction), and global routing read 0.741 ns
(correlation 0.99). Run ``route-9``, whose cuts happened to keep its trunks within rows, had 0.426 ns.

Figures
-------

================================================ =============== ================ ================
Figure (slow corner with the grade unless noted) ``release-3``   ``route-10``     Target
================================================ =============== ================ ================
setup ``func``, sign-off                         +0.080 ns       +0.079 ns        at least +0.05
hold, sign-off                                   +0.064 ns       +0.045 ns        not negative
rising-edge skew, own check on extraction        0.604 ns        0.770 ns         at most 0.45
falling-edge skew, own check on extraction       0.340 ns        0.707 ns         at most 0.6
latest rising-edge arrival, extraction           3.162 ns        2.046 ns         at most 2.862
mean ``clk_core`` arrival, sign-off              2.584 ns        1.347 ns
port skew ``clk_core``, sign-off                 within 0.5      0.543 ns         at most 0.5
hold cells                                       988             251              at most 400
clock slew, typical                              94.5 ps         124.3 ps         at most 150
power                                            68.3 mW         58.4 mW          at most 68.3
clock network power (sign-off's clock group)     25.1 mW         15.4 mW
sequential power                                 28.2 mW         28.2 mW
standard-cell area                               871,663 um2     834,864 um2
wire length                                      2,670,839 um    2,713,802 um
IR drop                                          0.18%           0.11%
================================================ =============== ================ ================

Release 3.0's skews and latest arrival are those of run ``skew-1``, on the same extraction. The power figures are
the sign-off command's on the workload's activity, from one power analysis of each block; its clock group holds the
tree's buffers, clock gates and inverters with the switching of the nets that they drive, the register clock pins
included, and the registers' own internal power stays in the sequential group. Summed by cell from the power check's
instance table, release 3.0's clock group is 22.0 mW of tree buffers, 0.6 mW of bank inverters and 0.2 mW of clock
gates, and that of ``route-10`` 9.9 mW of tree buffers and delay cells, 5.0 mW of clock gates (1,345 leaves) and
0.5 mW of inverters. The split of ``route-10`` adds up to its clock group, and that of release 3.0 leaves 2.4 mW of
its clock group to cells that the split by name does not find.

The hand-off models of this block were compared with the block as release 3.0's were: the input arcs agree within
0.003 ns in both modes and corners, ``func`` clock-to-output times are up to 0.094 ns pessimistic late and 0.204 ns
early at ``smp_ready`` at the slow corner, and ``shift`` clock-to-output times up to 0.028 ns.

Left open
---------

The port skew and the own skew fail (``signoff/pending``). The cure is in the structure: cut the groups of each level
within a macro row or channel, so that only the hubs' nets cross the rows, at the column gap, or judge the cuts on
global routing. Neither was tried in this session.
