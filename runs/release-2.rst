Release 2.0
===========

Run ``release-2`` is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a clean clone with an empty build folder (a link
to a folder of its own under ``/var/cache``), at 8 threads, with ``HOME`` set to an empty folder. The clone was
brought forward while the run went on, each time ahead of the steps that the new commits changed:

============================= ================ ==============================================================
Steps                         Commit           Note
============================= ================ ==============================================================
synthesis                     ``cf1914c``      the RTL and synthesis settings are those of the final commit
floorplan to the clock tree   ``cdc1393``      make ran these again from the floorplan after a pull had
                                               dated ``flow/config.mk`` later; their inputs equal the final
                                               commit's
global routing to the GDS     ``99cc0d3``      after the trunk pass of global routing was taken out (run
                                               ``route-8``), the stage files of the floorplan to the tree were
                                               dated anew, since only the routing hooks in ``flow/config.mk``
                                               had changed, and make ran from global routing
timing ECO                    ``3d934bc``      the ECO's default repairs without the trunk repair
hand-off, sign-off, checks    ``f2d562f``      the pending list with the trunk rule alone
============================= ================ ==============================================================

Between ``99cc0d3`` and the final commit only the ECO's default repairs (``flow/eco.mk``) changed in the flow, and
that change was in before the ECO ran, so the final commit builds the same block.

Reproduction (run ``release-2c``): ``make signoff`` with ``SIGNOFF_RECORD=1`` in a second clean clone, of commit
``9e88cf3``, in one uninterrupted run of 66 min at 8 threads (the clone was brought to ``daf3a80`` during placement,
which changes only documents and folds the ECO's guide handling into two procedures). Its ``4_cts.odb``,
``5_route.odb`` and the ECO's ``6_final.odb`` are byte-identical to those of ``release-2`` (sha1 ``459a0738``,
``d8d414fa`` and ``99718773``); the GDS files differ only in 1,284 bytes, in groups of three at the date fields of the
library and structure headers. Its sign-off run ended ``SIGNOFF PASS seacoast_cfw: 29 passed`` and wrote the same
``runs/signoff.csv``, and its own checks the same result (4 passed, clocks failed on 148 trunk nets). Times: global routing 4 min,
detailed routing 17 min, fill, final report and GDS 3 min, ECO 14.5 min (one round), hand-off views 2 min, sign-off
8.5 min, own checks 1.5 min.

Second reproduction (run ``release-2d``): ``make signoff`` without ``SIGNOFF_RECORD`` in a clean clone of commit
``ba0c7ca``, where the trunk pass of run ``trunk-4`` is an option that is off, in one run of 58 min at 8 threads with
an empty ``HOME``. Its ``4_cts.odb``, ``5_route.odb`` and the ECO's ``6_final.odb`` are again byte-identical to
those of ``release-2`` (sha1 ``459a0738``, ``d8d414fa`` and ``99718773``). The sign-off command ended ``SIGNOFF PASS
seacoast_cfw: 30 passed`` (its record check compared the figures with ``runs/signoff.csv`` and passed), and the own
checks gave the same result (4 passed, clocks failed on the same 148 trunk nets; skew 0.582 ns).

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  crossings    9 of 9 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  placement    3 of 3 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  slack        39 of 39 items passed, 78 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  antenna      1 of 1 items passed, 102 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 162 s
    PASS  constrained  19 of 19 items passed, 162 s
    PASS  exceptions   3 of 3 items passed, 163 s
    PASS  sdc          23 of 23 items passed, 166 s
    PASS  routing      6 of 6 items passed, 230 s
    PASS  macros       7 of 7 items passed, 236 s
    PASS  power        4 of 4 items passed, 239 s
    PASS  gatesim      24 of 24 items passed, 299 s
    PASS  ir           2 of 2 items passed, 319 s
    PASS  lvs          10 of 10 items passed, 441 s
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 458 s
    PASS  drc          3 of 3 items passed, 498 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seacoast_cfw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks of ``make signoff``::

    PASS  signoff  505 s
    PASS  scan-shift  55 s
    FAIL  clocks  25 s  (log in build/signoff-eco/clocks.log)
    PASS  hold-cells  1 s
    PASS  xcheck  1 s
    4 passed, 1 failed (failed: clocks)

From the logs of the own checks::

      clk_core rising-edge registers and macros: 4920 pins, spread 0.582 ns (early 0.519 ns) PASS
      clk_core falling-edge registers: 472 pins, spread 0.289 ns (early 0.249 ns) PASS
    skew: PASS (limit 0.6 ns per clock edge)
      assignment: 1186 of 1186 trunk nets carry grade_trunk PASS
      wires: 14491 shapes on trunk nets by layer Metal2 5288, Metal3 3932, Metal4 3128, Metal5 2143, 0 narrow segments at pins FAIL
    trunk rule: FAIL (detailed routes)
      FAIL 148 trunk nets with routing off Metal4 and Metal5 away from pins: clknet_0_u_finish\/g_magnitude_root\[6\].stage_clk (segment on Metal2 at 1257.12 76.02), ...
    HOLD cells 988
    hold_cells: PASS, 0 at macro inputs
    SCAN PASS: 9 chains shift (1361 cycles, 55 s)

Figures
-------

============================================= ======================= =======================
Figure                                        ``release-1``           ``release-2``
============================================= ======================= =======================
setup, slow, ``func``                         -0.082 ns, 3 endpoints  +0.074 ns
worst setup path, ``func``                    gain product            ``pix_ready`` port
setup, slow, ``shift``                        -0.051 ns               +0.845 ns (``scan_in[4]``)
hold, fast                                    +0.021 ns               +0.065 ns
slew / capacitance misses                     98 / 3                  0 / 0
antenna nets                                  1                       0
clock slew, typical                           114.7 ps                84.6 ps
skew at the registers and macros (own)        0.450 ns                0.582 ns
sign-off clock skew / port skew               not recorded            0.491 ns / 0.262 ns
hold cells                                    1,377                   988
trunk nets with lower wires (own)             255 of 1,272            148 of 1,186
cell area                                     881,524 um2             871,549 um2
utilization                                   58.2%                   57.8%
power (workload)                              69.3 mW                 68.3 mW
IR drop                                       0.16%                   0.18% (2.1 mV)
wire length                                   2.682 m                 2.670 m
============================================= ======================= =======================

Steps
-----

Placement (placement parasitics, ideal clocks): setup +0.005 ns in ``func``, +1.079 ns in ``shift``, hold +0.089 ns,
no slew miss. Band densities: west 46.7%, lane 46.7%, south 55.9%, north 51.9%, banks 44.6 to 45.0%, write stages
48.1% and 48.2% (``placed_bands.txt``). The scan chains start 248 to 570 um from their scan inputs (1,475 um for
chain 7 in ``release-1``).

The tree added 193 hold buffers and global routing 210 (1,221 and 0 in ``release-1``), and the repair after global
routing ended at 0.000 ns of setup on its estimate. Detailed routing: 11,954, 2,242, 1,832, 32, 16, 3 violations in
its first iterations and none at the end, then two antenna rounds.

The ECO (``eco_timing.txt``)::

    input, global-route estimate      -0.125  -4.378   0.053   0.000
    input, extracted                  -0.129  -2.264   0.065   0.000    35 slew, 0 capacitance violations
    setup sizing round 1, extracted    0.046   0.000   0.065   0.000
    setup sizing round 2, extracted    0.102   0.000   0.065   0.000
    limit repair                       0.102   0.000   0.065   0.000    0 slew, 0 capacitance violations
    [INFO FLW-0966] limit repair: 20 drivers sized up, 4 buffers beside drivers
    [INFO FLW-0992] 136 edited nets (128 cell, 8 released)
    [INFO FLW-0996] 0 nets that the ECO did not edit have changed wires; 136 edited, 50811 in the input
    result, extracted                  0.109   0.000   0.065   0.000

Its own extraction left nothing open, so no second round ran. Sign-off's setup in ``func`` is 0.035 ns below the
ECO's, on a port path, whose budget the ECO's two-corner session counts from another reference register.

Hold gap on this block (``eco_hold_gap.txt``), global-route estimate minus extraction: 2,432 endpoints, mean 0.000,
95% 0.019, 99% 0.025, max 0.052 ns; on the 1,910 estimated under 0.18 ns, max 0.050 ns. The margin of 0.08 ns
covers it.

Left open
---------

- The trunk rule: 148 of the 1,186 trunk nets have wires on Metal2 or Metal3 further than a gcell from their pins.
  The attempts are in the records of runs ``trunk-1``, ``trunk-2``, ``route-8`` and ``trunk-3``.
- The own skew is 0.582 ns against 0.6 (0.450 ns in ``release-1``).
- ``signoff run --release`` was not run, since the project's own trunk check fails.
