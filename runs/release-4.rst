Release 4.0
===========

Release 4.0 is the block of release 3.0 with the designed clock tree of ``flow/clock_tree.tcl`` and its balance step
(``flow/clock_tree_balance.tcl``, variant ``f4`` of run ``tree-3``) in place of the tree builder's tree and its 703
balance buffers. The RTL, synthesis, floorplan and placement are release 3.0's. Two clean builds decided it, each
``make signoff SIGNOFF_RECORD=1`` on a clean clone with an empty build folder and an empty ``HOME`` at 8 threads:

- Run ``route-11``, commit ``d4dfacb``, from 03:17 to 05:44 (144 min 15 s, sharing the machine with the runs of
  ``tree-3`` for its first half hour). The sign-off command failed one item only, the pending row of the port skew,
  under which nothing failed any more (``nothing fails under the pending row seacoast_cfw:clocks:port_skew/*: remove
  the row``), and every own check passed. With that row taken out of the clone's pending list, ``signoff run
  --release -j 4`` on the same build folder, with its own output folder, ended ``SIGNOFF PASS seacoast_cfw: 30
  passed; not applicable: frozen, rebuilt, levels, faults``.
- Run ``release-4``, commit ``355e0cb``, which only empties the pending list (commit ``82ea2a7`` between them changes
  no result: the tree step's database is byte-identical). It ran from 05:44 to 08:08 (144 min 9 s, 576 min of processor
  time, sharing the machine with a sign-off run on ``route-11``'s build and a CI run for its first half hour), and
  the three databases compared, ``4_cts.odb``, ``5_route.odb`` and the ECO's ``6_final.odb``, are byte-identical to
  ``route-11``'s.

The picture is ``runs/release-4.png``, the final report's view of the ECO's result, scaled by ``make picture-routed``.

Tree, routing and ECO
---------------------

.. code-block:: text

   [INFO FLW-0927] 4 macro rows and 2 macro columns; nets cross the rows at x = 253.0, 879.5, 1506.0 um
   [INFO FLW-0925] clk_core tree: 1724 leaves, 239 branch, 64 region, 19 tap, 6 hub, 2 spine, one center, one root
   [INFO FLW-0925] reg_clk tree: 27 leaves, 5 branch, 2 region, one center, one root
   [INFO FLW-0926] 2302 clock tree cells placed, 271 of them trunk diodes
   [INFO FLW-0933] clk_core tree balanced: 267 cells weakened, leaf outputs from 1.681 to 1.978 ns
   [INFO FLW-0960] 343 clock trunk nets carry the double-width rule
   [INFO FLW-0982] 343 clock trunk nets routed ahead of the rest with 0 router violations, 1 of them with Metal2 or Metal3 wires further than a gcell from their pins
   [INFO FLW-0983] 2 clock trunk nets over the antenna ratio, 2 diodes placed; the pass runs again
   [INFO FLW-0982] 343 clock trunk nets routed ahead of the rest with 0 router violations, 1 of them with Metal2 or Metal3 wires further than a gcell from their pins
   [INFO FLW-0984] no clock trunk net over the antenna ratio
   [INFO DRT-0199]   Number of violations = 0.
   ECO input, extracted                                     -0.107     -0.601      0.061      0.000
   ECO result, extracted                                     0.078      0.000      0.061      0.000
   [INFO FLW-0957] 1 clock trunk nets with wires off Metal4 and Metal5 to be routed again
   [INFO FLW-0996] 0 nets that the ECO did not edit have changed wires; 190 edited, 50063 in the input

``4_cts.odb`` has sha1 ``72968d39``, the same as variant ``f4`` of run ``tree-3`` built at 4 threads; ``5_route.odb``
is ``36495e62`` and the ECO's ``6_final.odb`` ``01877fad``. The trunk pass ended in its second session with no trunk
over the antenna ratio. The two trunks that needed a diode there are branch nets of eight leaves under 200 um
(``clock_branch_clk_core_100_net`` and ``_111_net``), which the tree step gives no diodes; with the repair's diode
each drives nine cells, which the sign-off command's fanout count leaves out (``antenna diodes count as
capacitance, and not as fanout``) and the own clock check lists as information. The tree step, global routing and
the ECO inserted 202, 9 and 0 hold buffers. The ECO sized 30 drivers up and put 8 buffers beside drivers for 120
pins over a slew or capacitance limit, and routed the one trunk with a lower wire again alone.

Channel C after the trunk pass (``scripts/channel_usage.tcl``): 4.5 nets a gcell on Metal5 on the mean and 12 at
most of 17 tracks; the clock trunks take 0.50 tracks a gcell on the mean and 6 at most (release 3.0: 4.6, 12, 0.65,
8; run ``tree-2``). The bank-muxed read paths and the bus bits keep at least 5 of 17 tracks in the fullest gcell.

Sign-off
--------

The sign-off command in run ``release-4`` ended::

    SIGNOFF PASS seacoast_cfw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``SIGNOFF_RECORD=1`` writing its figures to ``runs/signoff.csv`` instead of comparing them. The worst setup path
at the slow corner in ``func`` runs from ``u_index/rd_valid`` to ``u_store/g_bank[4].u_sram/addr_fall[4]``; the
sign-off command's port skew of ``clk_core`` is 0.223 ns against 0.5 and its clock slew at the typical corner 121.2
ps. The project's own checks::

    PASS  signoff  1110 s
    PASS  scan-shift  189 s
    PASS  clocks  58 s
    PASS  hold-cells  4 s
    PASS  xcheck  1 s
    5 passed, 0 failed

``signoff run signoff/seacoast_cfw.toml -D variant=eco --release -j 8`` then ran on the same build folder with its own
output folder (``build/signoff-release``), from 08:08 to 08:26, and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS seacoast_cfw: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the figures with the ``runs/signoff.csv`` that ``release-4`` had written. The kit's
extra-rule decks were not run, as at every release of a block of over 10,000 cells.

The project's own checks in the same run passed: scan shift (9 chains, 1,361 cycles), hold cells (211, none at a
macro input), the four-state check, and the clock check:

.. code-block:: text

   clk_core rising-edge registers and macros: 4920 pins, spread 0.287 ns (early 0.242 ns) PASS
     min 1.838 ns at u_hilbert/wr_data[7]$_SDFF_PN1_/CLK
     max 2.125 ns at g_lane[3].u_cordic/valid[1]$_DFF_PN0_/CLK
   clk_core falling-edge registers: 472 pins, spread 0.143 ns (early 0.120 ns) PASS
   reg_clk (information): 82 pins, spread 0.115 ns (early 0.100 ns)
   assignment: 343 of 343 trunk nets carry grade_trunk PASS
   trunk rule: PASS (detailed routes)

Figures against release 3.0
---------------------------

================================================ =============== ================ ================
Figure (slow corner with the grade unless noted) ``release-3``   ``release-4``    Target
================================================ =============== ================ ================
setup ``func``, sign-off                         +0.080 ns       +0.078 ns        at least +0.05
setup ``shift``, sign-off                        +0.855 ns       +0.629 ns        not negative
hold, sign-off (fast)                            +0.064 ns       +0.061 ns        not negative
rising-edge skew, own check on extraction        0.604 ns        0.287 ns         at most 0.45
falling-edge skew, own check on extraction       0.340 ns        0.143 ns         at most 0.6
latest rising-edge arrival, extraction           3.162 ns        2.125 ns         at most 2.862
mean ``clk_core`` arrival, sign-off              2.584 ns        1.836 ns
port skew ``clk_core``, sign-off                 0.250 ns        0.223 ns         at most 0.5
clock skew, sign-off's figure                    0.502 ns        0.351 ns
hold cells                                       988             211              at most 400
clock trunk nets                                 1,186           343
clock slew, typical                              94.5 ps         121.2 ps         at most 150
power                                            68.3 mW         56.7 mW          at most 68.3
clock network power (sign-off's clock group)     25.1 mW         13.8 mW
sequential power                                 28.2 mW         28.2 mW
combinational power                              10.7 mW         10.4 mW
standard-cell area                               871,663 um2     831,841 um2
wire length                                      2,670,839 um    2,690,759 um
IR drop                                          0.18%           0.09% (1.1 mV)
================================================ =============== ================ ================

Release 3.0's skews and latest arrival are those of run ``skew-1``, on the same extraction, and its sign-off figures
those of its rebuild from commit ``9d91bfc`` in the same session as ``skew-1``. The power figures are
the sign-off command's on the workload's activity, from one power analysis of each block; its clock group holds the
tree's buffers, clock gates and inverters with the switching of the nets that they drive, the register clock pins
included, and the registers' own internal power stays in the sequential group. Summed by cell from the power check's
instance table: release 3.0's clock group is 22.0 mW of tree buffers, 0.6 mW of bank inverters and 0.2 mW of clock
gates (2.4 mW of it on cells that the split by name does not find), and release 4.0's 8.4 mW of tree buffers and
delay cells, 5.0 mW of clock gates (1,345 leaves) and 0.5 mW of inverters, which adds up to its clock group. The
mean arrival is later than in run ``route-10`` (1.347 ns), because the center buffer adds a stage and the balance
slows the early subtrees, and earlier than release 3.0's.

Hand-off
--------

``make handoff`` rebuilt the views. Each clock pin now drives one ``sg13g2_buf_16`` (0.021 pF at the slow corner,
against 0.140 pF for ``clk_core`` in release 2.0), and the models' insertion delays are 1.47 to 2.07 ns (slow) and
0.67 to 0.96 ns (fast) for ``clk_core``, 0.66 to 0.91 ns and 0.28 to 0.38 ns for ``reg_clk``. Against the block, the
``func`` models' input arcs agree within 0.003 ns, late clock-to-output times are up to 0.094 ns pessimistic and
early ones up to 0.083 ns late, 0.251 ns at ``smp_ready`` at the slow corner; the ``shift`` models agree within
0.003 ns on inputs and 0.028 ns on clock to output (``compare_MODE_CORNER.txt``).
