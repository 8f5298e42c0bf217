Integration
===========

Seacoast-CFW is delivered as one hard block, ``seacoast_cfw``, with its signals routed on Metal1 to Metal5 and its
supply pins on TopMetal1. TopMetal2 is left to the chip. The ports and their behaviour are specified in
:doc:`interface`, and the clocking and floorplan in :doc:`plan`. The block delivered is release 4.1 (run
``release-4-1``), built by ``make signoff`` on a clean checkout of commit ``61bf8eb``; its views are written by ``make
handoff`` on its database, which is the timing ECO's result. The sign-off command and every one of the project's own
checks pass (see "What is not signed off"). In release 4.1 the register port's read data and held request load only
from a single flop that their own reset clears, which adds one ``clk_core`` cycle to each access. The outline, power
grid and flow are release 4.0's, with the designed clock tree (see :doc:`plan`, section "Clock tree and routing"),
except that the tree step places diodes beside the delay-cell leaves of some trunk nets and fenced cells are moved
wholly inside their fences before legalization. Synthesis, floorplan sizing, placement, clock tree and ECO are
rebuilt, so the pin positions and every figure taken from the netlist, placement, tree or views are new. Figures on
this page that name run ``release-2`` come from release 2.0 (design and flow of commit ``99cc0d3``).

Outline
-------

The die is 2036.16 x 1292.76 um (2.632 mm2) with its origin at the lower left corner. The core of 1995.84 x 1247.40 um
starts at (20.16, 22.68) um, so a margin of 20.16 um remains on the west and east edges and 22.68 um on the south and
north edges. The block routes through this margin to its pins, and the abstract obstructs Metal1 to Metal5 over the
whole outline. The abstract gives no symmetry, and the block was built and checked in R0 only.

Pins
----

Every signal pin is a 0.30 x 0.60 um rectangle at the die edge. Pins in a group stand two tracks apart, 0.84 um on
Metal3 and 0.96 um on Metal2, centred where their logic sits. The spans below are the pin centres along the edge in
``release-4-1``. The abstract gives the exact shapes of the final run.

===== ================================================================= ======= ======================
Side  Ports                                                             Layer   Span (um)
===== ================================================================= ======= ======================
West  ``smp_data``, ``smp_ready``, ``smp_valid``                        Metal3  y 455.28 to 476.28
West  ``bus_in_data``, ``bus_in_valid``                                 Metal3  y 668.64 to 776.16
East  ``pix_data``, ``pix_ready``, ``pix_valid``                        Metal3  y 133.56 to 161.28
East  ``bus_out_data``, ``bus_out_valid``                               Metal3  y 668.64 to 776.16
North ``scan_in[7:4]``                                                  Metal2  x 839.04 to 841.92
North ``idx_data``, ``idx_ready``, ``idx_valid``                        Metal2  x 864.00 to 895.68
South ``scan_in[3:0]``                                                  Metal2  x 878.40 to 881.28
South ``cfg_ack``, ``cfg_addr``, ``cfg_rdata``, ``cfg_req``,            Metal2  x 472.32 to 545.28
      ``cfg_wdata``, ``cfg_we``, ``reg_clk``, ``rst_reg_n``
South ``clk_core``                                                      Metal2  x 1018.56
South ``rst_core_n``, ``scan_en``, ``scan_in[8]``, ``scan_out``,        Metal2  x 1267.20 to 1278.72
      ``test_mode``
===== ================================================================= ======= ======================

Bit k of ``bus_in_data`` and bit k of ``bus_out_data`` stand at the same height on opposite edges, so the bus can run
straight through the block in a row of the chip.

Supplies and power grid
-----------------------

``VDD`` and ``VSS`` are pins on TopMetal1: vertical straps 2.2 um wide in VDD and VSS pairs every 75.6 um, from
y = 6.18 to 1286.58 um, and the 5 um wide sides of the core ring, 28 shapes for ``VDD`` and 29 for ``VSS``. Below
them the block has its own horizontal Metal5 straps (a 2 um pair every 30.24 um, which also crosses the macros'
Metal4 supply pins), Metal1 followpins and a ring on Metal5 and TopMetal1. The chip's TopMetal2 grid must cross every
TopMetal1 pin shape and connect to it with TopVia2 along its length, since the block was analysed with every shape
fed.

The static IR drop inside the block is 0.10% (1.24 mV) at 57.1 mW, at the typical corner with the workload's
activity and ideal supplies at every TopMetal1 pin shape (run ``release-4-1``). This is about 48 mA on each rail at
1.20 V. The specification's limit of 3% per rail covers the whole path, and the drops of the two levels add, so the
chip's grid may drop at most 2.90% (34.8 mV) up to the block's pins.

Clocks
------

============ ========= ================ ================= ================================================
Clock        Period    High time        Clock pin cap     Insertion delay, early to late, with the grade
============ ========= ================ ================= ================================================
``clk_core`` 7.518 ns  45% to 55%       0.020 pF (slow)   1.49 to 2.17 ns (slow), 0.70 to 1.06 ns (fast)
``reg_clk``  40.0 ns   not constrained  0.021 pF (slow)   0.63 to 0.88 ns (slow), 0.27 to 0.37 ns (fast)
============ ========= ================ ================= ================================================

The two clocks are asynchronous to each other. In ``shift`` both run at 40 ns. The insertion delays are the
clock-tree-path arcs of the timing models, from the block's clock pin to its registers and macros, in ``release-4-1``.
Each clock pin drives one ``sg13g2_buf_16``, the root buffer of the block's tree.
The chip's tree should deliver its own clocks to the registers that talk to the block at about the mean arrival
inside the block, which the sign-off run of ``release-4-1`` measured as follows (from a ``sg13g2_buf_2`` at the pin, so
the driver's delay is included):

============ ========== ========== ==========
Clock        Slow       Typical    Fast
============ ========== ========== ==========
``clk_core`` 1.835 ns   1.227 ns   0.865 ns
``reg_clk``  0.798 ns   0.499 ns   0.333 ns
============ ========== ========== ==========

A chip register clocked at the edge at the block's clock pin instead meets hold requirements of up to 1.0 ns at the
block's inputs and clock-to-output times of up to 4.6 ns at the slow corner (see the arcs under "Timing models").

The high time of ``clk_core`` moves its falling edge by up to 0.376 ns. The block's constraints carry this as extra
clock uncertainty on the rise-to-fall and fall-to-rise paths of ``clk_core``: 0.601 ns for setup and 0.426 ns for hold
in ``func``, 2.225 ns and 2.05 ns in ``shift``. The timing models hold no clock uncertainty, so the chip must apply the
same to the half-cycle arcs of the models, which are the setup and hold arcs of ``scan_in[7:0]`` against the falling
edge of ``clk_core``.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and must be held low for at least 4 ``reg_clk`` cycles with both clocks running. In
``test_mode`` the synchronizers are bypassed.

======================== ===================================================================================
Reset alone              Effect (:doc:`interface`, section "Resets")
======================== ===================================================================================
``rst_core_n``           ``smp_ready``, ``idx_ready`` and ``pix_valid`` are low through the second ``clk_core``
                         edge after the release. The firing and every pixel in flight are lost, ENABLE returns to
                         0, and a pending register request is carried out once and acknowledged within 8
                         ``reg_clk`` cycles of the release.
``rst_reg_n``            ``cfg_ack`` is low and ``cfg_req`` is ignored through the third ``reg_clk`` edge after
                         the release, so a request can be taken from the fourth. The core keeps running, and an
                         access that it had taken completes without an acknowledge.
======================== ===================================================================================

The pass-through bus has no reset and is not stopped by either reset. The reset inputs are timed from their own
clock with no external delay and a bound of 7.5 ns to every register that they reach, and hold does not apply.

Pass-through bus
----------------

``bus_out_valid`` and ``bus_out_data`` repeat ``bus_in_valid`` and ``bus_in_data`` exactly two ``clk_core`` cycles
later, in every cycle. The bus has no ready and no reset, so the outputs are unknown for the first two cycles after
power-up. It crosses the block in three segments: half a period from the west pins to the first stage, a full period
between the stages, and half a period from the second stage to the east pins. Each edge therefore has a budget of 50%
of the period (3.759 ns) outside the block.

Port budgets
------------

External delays count from the mean clock arrival at the block's registers. The block's constraints take them against
the register clock pin nearest that mean, which the integration constraints name (in ``release-4-1``,
``g_lane[3].u_cordic/x[2][1]$_DFF_P_/CLK`` for ``clk_core`` and ``u_cfg_port/held_wdata[4]$_DFFE_PP_/CLK`` for
``reg_clk``). Every input is driven by a ``sg13g2_buf_2`` and every output drives 20 fF.

================================= ======== ============== ============== ==========================================
Ports                             Clock    ``func``       ``shift``      Note
================================= ======== ============== ============== ==========================================
``smp_`` in and out               clk_core 45% (3.383 ns) 50% (20.0 ns)  west band
``idx_`` in and out               clk_core 40% (3.007 ns) 50% (20.0 ns)  north band
``pix_`` in and out               clk_core 50% (3.759 ns) 50% (20.0 ns)  FIFO output register in the east band
``bus_`` in and out               clk_core 50% (3.759 ns) 50% (20.0 ns)  each end of the bus
``cfg_`` in and out               reg_clk  40% (16.0 ns)  40% (16.0 ns)
``scan_in[7:0]``                  clk_core 5% (0.376 ns)  40% (16.0 ns)  first register of each chain takes the
                                                                         falling edge
``scan_out[7:0]``                 clk_core 40% (3.007 ns) 40% (16.0 ns)
``scan_in[8]``, ``scan_out[8]``   reg_clk  5% and 40%     40% (16.0 ns)
================================= ======== ============== ============== ==========================================

``test_mode`` and ``scan_en`` are static in each mode and are not budgeted.

``pix_valid`` rises for a pixel 29 ``clk_core`` cycles after its last index transfer when nothing stalls, and the
output FIFO behind ``pix_data`` has 9 places, the output register and 8 entries (:doc:`interface`, section
"Pixels").

Scan and test controls
----------------------

================ =============================================================================================
Mode             Controls
================ =============================================================================================
``func``         ``test_mode`` = 0, ``scan_en`` = 0. The clock gates follow the logic, the reset synchronizers
                 are in use.
``shift``        ``test_mode`` = 1, ``scan_en`` = 1, both clocks at 40 ns. Every register takes its scan input,
                 the clock gates are open and the reset synchronizers are bypassed.
================ =============================================================================================

The block has nine chains, stitched by location after placement. In ``release-4-1`` chains 0 to 7 run on ``clk_core``
with 673 registers each (674 in chains 3 and 7), of which the first 59 take the falling edge, and chain 8 runs on
``reg_clk`` with 83 registers. The first register of each ``clk_core`` chain is a write register of one bank, 251 to
565 um from the chain's ``scan_in`` pin. Each chain starts at its ``scan_in`` bit and ends at its ``scan_out`` bit,
which carries the chain's last register in every mode.

Register port and crossings
---------------------------

The register port samples on rising edges of ``reg_clk`` and follows the four-phase handshake of :doc:`interface`,
section "Register port". With both clocks at their rates and neither reset asserted, ``cfg_ack`` is high within
8 ``reg_clk`` cycles of the request being taken. The request level and the acknowledge level each cross through a
two-flop synchronizer, and the held address, write data and read data are qualified by them. Every path between the
clocks is bounded by 7.5 ns without clock latency, and hold does not apply. Apart from the resets, which reach both
domains through synchronizers, every port belongs to one clock, so the chip sees none of these paths.

Hand-off views
--------------

``make handoff`` builds every view from the final database of the flow variant ``FLOW_VARIANT`` (``base`` by default;
``make signoff`` builds them from ``eco``, the timing ECO's result)
into ``build/handoff/<variant>/``, in about 2 minutes at 4 jobs (run ``release-2``). ``make signoff`` builds it as
well. No view is committed.

=============================== ============================================ =========================================
View                            File                                         Made by
=============================== ============================================ =========================================
Routed GDS, as signed off       ``seacoast_cfw.gds``                         copy of the flow's merged GDS
Abstract                        ``seacoast_cfw.lef``                         ``write_abstract_lef``, held to the
                                                                             database by ``scripts/check_lef.py``
Netlist                         ``seacoast_cfw.v``                           ``write_verilog``, without fill cells
Netlist with supplies           ``seacoast_cfw_pg.v``                        ``write_verilog -include_pwr_gnd``
Parasitics, max RC              ``seacoast_cfw_slow_1p08V_125C.spef``        ``extract_parasitics``, capacitance
                                                                             x 1.12
Parasitics, typical             ``seacoast_cfw_typ_1p20V_25C.spef``          ``extract_parasitics``
Parasitics, min RC              ``seacoast_cfw_fast_1p32V_m40C.spef``        ``extract_parasitics``, capacitance
                                                                             x 0.88
Constraints                     ``seacoast_cfw_func.sdc``,                   the mode's committed constraints, read
                                ``seacoast_cfw_shift.sdc``                   on the routed block and written out
Timing models, late             ``seacoast_cfw_MODE_CORNER.lib``             ``write_timing_model``
Timing models, early            ``seacoast_cfw_MODE_CORNER_early.lib``       ``write_timing_model``
Grade                           ``grade.tcl``                                copy of the committed grade
=============================== ============================================ =========================================

MODE is ``func`` or ``shift`` and CORNER is ``slow_1p08V_125C`` or ``fast_1p32V_m40C``. The extraction uses the
flow's OpenRCX rules with the kit's cut resistances, one corner a session, and scales the capacitance as sign-off does.
The antenna diodes stay in both netlists, because the parasitics and LVS see them. The constraints are generated at
build time from the committed ones, at the slow corner, and carry the clocks, the duty-cycle uncertainty, the port
budgets, the exceptions and the grade's derates and transition limit. Their port budgets name internal register pins,
so they serve a flat analysis with the netlist and parasitics. With the timing models, the budgets are carried to the
pins by the mean arrival above.

``make check-lef`` runs the abstract's check alone and ``make check-lef-selftest`` shows it failing on a copy with one
pin moved to the other side, one moved to another layer, one left out, and one with TopMetal2 obstructed. The build
also writes two kinds of report next to the views. ``views_MODE_CORNER.txt`` is the timing of the netlist, parasitics
and constraints read without the database, and ``compare_MODE_CORNER.txt`` holds a few arcs of each model against the
routed block in the same mode.

Timing models
-------------

Each model is written at one corner in a session of its own, from the corner's parasitics and the mode's constraints.
``write_timing_model`` sets every derate aside, so the grade reaches the model through the delays themselves: the
session writes its delays as SDF, ``scripts/handoff/derate_sdf.py`` multiplies cell delays by 1.092 late and 0.95
early and net delays by 1.05 and 0.95, taking the factors from the mode's constraints, and the model is written with
those delays annotated. Setup and hold times of the registers carry no derate, as in sign-off.

A delay arc of a Liberty model holds one value. The late library holds the late delays, and its setup and hold arcs
combine late data with an early clock and early data with a late clock. The early library has the same checks and
clock tree, with delay arcs from a model written with early delays throughout. A chip analysis reads the late library
for max paths and the early one for min paths (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``).

The models contain no driver. The budget's ``sg13g2_buf_2`` would otherwise enter every arc, where the chip times its
own driver again, so each input, the clocks included, is given the slew that this driver produces there and no delay.
Every pin carries the maximum transition of 0.6 ns. Because the models already carry the grade, a chip flow that
applies the grade over the whole chip must set the block's instance (here ``u_seacoast_cfw``) back to no cell
derate:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_cells u_seacoast_cfw]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_seacoast_cfw]

The arcs below are taken against ideal port timing, with a ``sg13g2_buf_2`` driving every input, the clock pins
included, and 20 fF at every output, once through the routed block and once through the models (``release-4-1``, the
reports ``compare_MODE_CORNER.txt`` of its hand-off). Setup and hold are the required times at the driver of the data
pin against the clock edge at the driver of the clock pin, and clock to output counts from that edge.

=================================== ================== ================== ================== ==================
Arc                                 Block, slow (ns)   Model, slow (ns)   Block, fast (ns)   Model, fast (ns)
=================================== ================== ================== ================== ==================
``smp_data[0]`` setup               -0.510             -0.512             -0.325             -0.327
``smp_data[0]`` hold                0.983              0.985              0.521              0.522
``idx_data[0]`` setup               0.811              0.810              0.174              0.173
``idx_data[0]`` hold                0.973              0.975              0.520              0.522
``cfg_wdata[0]`` setup              0.701              0.705              0.217              0.220
``cfg_wdata[0]`` hold               -0.202             -0.207             -0.028             -0.031
``bus_in_data[0]`` setup            -0.380             -0.377             -0.325             -0.323
``bus_in_data[0]`` hold             0.926              0.924              0.552              0.550
``pix_data[0]`` clock to output     2.237 to 2.613     2.319 to 2.706     1.001 to 1.160     1.035 to 1.200
``pix_valid`` clock to output       2.418 to 2.847     2.494 to 2.937     1.069 to 1.250     1.101 to 1.287
``bus_out_data[0]`` clock to output 2.519 to 2.969     2.540 to 2.993     1.149 to 1.342     1.159 to 1.354
``smp_ready`` clock to output       3.512 to 4.487     3.741 to 4.577     1.446 to 1.835     1.541 to 1.873
``cfg_ack`` clock to output         1.290 to 1.541     1.369 to 1.633     0.523 to 0.621     0.556 to 0.660
=================================== ================== ================== ================== ==================

Input arcs agree within 0.005 ns. Late clock-to-output times are up to 0.093 ns pessimistic. Early clock-to-output
times are up to 0.082 ns late, and at ``smp_ready`` 0.095 ns late at the fast corner and 0.229 ns at the slow corner,
which is optimistic for a hold check in the chip: ``write_timing_model`` keeps the latest path to each output, and where
several paths of different length reach one output the early library gives the early delay of the longest.

In ``shift`` the arcs are those of the scan ports of chains 0 and 4 on ``clk_core`` and of chain 8 on ``reg_clk``,
taken in the same way with ``test_mode`` and ``scan_en`` at 1. The first registers of the ``clk_core`` chains take the
falling edge, so the arcs of ``scan_in[0]`` and ``scan_in[4]`` are taken against the falling edge of ``clk_core``, with
the data launched on that edge too. The largest differences, model minus block, in ``release-4-1``:

==================================== ============================= =============================
Arcs in ``shift``                    Largest difference, slow (ns) Largest difference, fast (ns)
==================================== ============================= =============================
``scan_in`` setup                    -0.003                        -0.002
``scan_in`` hold                     +0.003                        +0.002
``scan_out`` clock to output, late   +0.028                        +0.013
``scan_out`` clock to output, early  +0.025                        +0.012
==================================== ============================= =============================

The arcs of ``scan_in[8]`` and ``scan_out[8]`` on ``reg_clk`` are within these. As in ``func``, the early clock-to-output times of the model
are late, which is optimistic for a hold check in the chip.

The grade in a chip flow
------------------------

The grade script is one file with one entry point. Sourcing it in every mode's constraints applies the derates (1.092
late and 0.95 early on cells, 1.05 and 0.95 on nets) and the maximum transition of 0.6 ns, and defines the clock
trunk rule. Once the chip's clock tree exists, the flow calls ``grade_clock_trunks``, which gives every clock net that
drives only clock buffers, inverters or clock gates the non-default rule ``grade_trunk`` (0.40 um wide and 0.42 um
apart on Metal4 and Metal5), keeps clock routing on Metal4 and Metal5, and returns the nets. A chip whose trunk nets
are not all found that way names them to ``grade_trunk_nets``, which applies the same rule to exactly those nets and
fails on a name that matches no net. The net into the block's clock pin is a leaf, as the net into a macro, and is
not a trunk. The block's own trunks are inside the block and already routed.

What is not signed off
----------------------

The sign-off command, run with ``--record`` on the build of ``release-4-1``, ends SIGNOFF PASS: all 28 of its checks
that apply pass, with setup at +0.094 ns and hold at +0.036 ns, and no pin over a slew or capacitance limit. The
project's own checks pass too: the trunk rule (every one of the 347 trunk nets on Metal4 and Metal5 at double width
away from its pins), ``clk_core`` skew on the sign-off extraction at 0.400 ns rising and 0.166 ns falling against
0.6 ns, scan shift, hold cells (238, none at a macro input), the four-state check and the register accesses across
a reset of the other domain.

The views reproduce the sign-off figures: read without the database, the netlist, the slow parasitics and the
``func`` constraints give +0.094 ns of setup, no pin over the transition limit and none over the capacitance limit
(``views_func_slow_1p08V_125C.txt``, ``release-4-1``). That count is the timer's, which does not read the SRAM's
capacitance limit on its output bus; the sign-off command does.

The views themselves are not judged by the sign-off command. The abstract is held to the database only by
``scripts/check_lef.py`` (pin names, directions, shapes, sides and layers, the obstructions, and no uncovered shape on
TopMetal1 or TopMetal2). The models are compared with the block only on the arcs above, and there is no model at the
typical corner. The models' setup and hold arcs are single values that do not follow the slew at the chip's pin. The
netlists written here were not simulated. The sign-off command simulates a netlist that it writes itself from the same
database.
