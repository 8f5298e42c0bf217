Release 3.0
===========

Run ``release-3`` is ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit ``9d91bfc`` with an empty build
folder and an empty ``HOME``, in one run at 8 threads (``NUM_CORES`` 8, hand-off views at 4 jobs, the sign-off
command at 8 jobs). It took 79 min 9 s (348 min of processor time). The flow is release 2.0's with the clock trunks
routed first and held (``TRUNK_PASS = 1``, the trunks' antennas mended in the trunk pass), the ECO's trunk repair, and
the ECO's check of the SRAM outputs' capacitance limit (run ``trunk-5``). The picture is
``runs/release-3.png``, the final report's view of the ECO's result, scaled by ``make picture-routed``.

Steps
-----

Times are the flow's own log lines, or the times of the logs where a step writes none.

=================================== ==========
Step                                Wall
=================================== ==========
synthesis                           1:01
placement, resizing and detailed    9:02
clock tree                          3:20
global routing                      5:30
trunk pass, three sessions          12:09
detailed routing, trunks held       9:05
final report of the routed block    2:33
timing ECO, GDS                     20:26
hand-off views and sign-off         about 17
=================================== ==========

``4_cts.odb`` is byte-identical to ``release-2``'s (sha1 ``459a0738``), so placement, scan and the clock tree are
release 2.0's; ``5_route.odb`` (sha1 ``08f3cd58``) is byte-identical to that of run ``trunk-5``, whose first trunk
session had run at 7 threads. The ECO's ``6_final.odb`` is ``11c1f432``.

The trunk pass took the course of ``trunk-5``::

    [INFO FLW-0982] 1186 clock trunk nets routed ahead of the rest with 0 router violations, 8 of them with Metal2 or Metal3 wires further than a gcell from their pins
    [INFO FLW-0983] 4 clock trunk nets over the antenna ratio, 7 diodes placed; the pass runs again
    [INFO FLW-0983] 1 clock trunk nets over the antenna ratio, 1 diodes placed; the pass runs again
    [INFO FLW-0982] 1186 clock trunk nets routed ahead of the rest with 0 router violations, 9 of them with Metal2 or Metal3 wires further than a gcell from their pins
    [INFO FLW-0984] no clock trunk net over the antenna ratio

and the ECO that of ``eco-9``::

    [INFO FLW-0957] 9 clock trunk nets with wires off Metal4 and Metal5 to be routed again
    [INFO FLW-0996] 0 nets that the ECO did not edit have changed wires; 177 edited, 50811 in the input
    ECO result, extracted                                     0.080      0.000      0.064      0.000

Sign-off
--------

The sign-off command ended ``SIGNOFF PASS seacoast_cfw: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``; with ``SIGNOFF_RECORD=1`` it wrote its figures to ``runs/signoff.csv`` instead of comparing them. Its
figures against those of ``release-2``:

=============================================== =============== ===============
Figure                                          ``release-2``   ``release-3``
=============================================== =============== ===============
setup, slow, ``func``                           +0.074 ns       +0.080 ns
setup, slow, ``shift``                          +0.845 ns       +0.855 ns
hold, fast                                      +0.065 ns       +0.064 ns
clock slew, typical                             84.6 ps         94.5 ps
standard-cell area                              871,549 um2     871,663 um2
utilization                                     57.8%           57.8%
wire length                                     2,669,890 um    2,670,839 um
power                                           68.3 mW         68.3 mW
IR drop                                         0.18%           0.18% (2.1 mV)
router violations, DRC                          0, 0            0, 0
=============================================== =============== ===============

The worst setup path at the slow corner in ``func`` runs from ``u_finish/gain_times[1][5]`` to ``u_finish/pcf[10]``.
Wire length by layer: Metal2 679,258 um, Metal3 1,056,899 um, Metal4 426,901 um, Metal5 507,782 um.

The project's own checks in the same run::

    PASS  signoff  554 s
    PASS  scan-shift  65 s
    PASS  clocks  26 s
    PASS  hold-cells  2 s
    PASS  xcheck  0 s
    5 passed, 0 failed

with ``clk_core`` rising-edge skew 0.583 ns (falling edge 0.289 ns), the trunk rule ``PASS (detailed routes)``,
988 hold cells with none at a macro input, and 9 scan chains shifting in 1,361 cycles. The hand-off views read
without the database give +0.080 ns of setup at the slow corner in ``func`` (``views_func_slow_1p08V_125C.txt``).

Release bars
------------

``signoff run signoff/seacoast_cfw.toml -D variant=eco --release -j 8`` then ran on the same build folder, with its
own output folder, in 9 minutes, and ended::

    SIGNOFF PASS seacoast_cfw: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the figures with the ``runs/signoff.csv`` that ``release-3`` had written (19 of 19). The
kit's extra-rule decks were not run: ``the kit's extra rules were not run: this is a release of over 10,000 cells``.
