Fifth routed pass: useful skew at the tree
==========================================

Run ``route-5`` is the tree, routing and final steps at commit ``3652bab``, at 8 threads, on the placed database of
``route-3`` (in a flow variant of its own, with the same settings), followed by ``scripts/ci.sh signoff``.

Cause: the setup misses of ``route-4`` are full-cycle paths in ``cfw_finish`` (the weight from PCF and SCF, and the
product of the magnitude and the weight), each about 6.3 ns of logic, launched on a gated branch and captured on
the ungated tree. The two branches part at the clock port, so the late and early derates act on about 2.7 ns of
separate tree and cost about 0.4 ns.

Fix: after the balance, registers whose D input has under 0.25 ns of slack at the tree get their clock later by one
buffer a round, as long as the paths that they launch keep 0.45 ns and their clock pin stays no later than the
latest one that the balance left. Three rounds delayed 228 and then 75 clocks; the skew at the tree rose from
0.301 to 0.328 ns and the repair after the tree ended at -0.109 ns in place of -0.118 ns.

=============================== ============================ ============================
Figure                          ``route-4``                  ``route-5``
=============================== ============================ ============================
setup, slow, ``func``           -0.428 ns, 48 endpoints      -0.252 ns, 17 endpoints
                                (TNS -4.85 ns)               (TNS -1.27 ns)
hold, fast                      +0.021 ns                    +0.025 ns
slew over 0.6 ns, slow          89 pins, worst 0.744 ns      68 pins, worst 0.796 ns
slew over 0.6 ns, typical       none                         2 pins, worst 0.645 ns
capacitance                     one macro output at 67.4 fF  none
clock slew, typical             pass                         182.5 ps on 2 ``reg_clk`` pins
skew (own check)                0.463 ns                     0.467 ns
hold cells, none at macros      1,317                        1,375
=============================== ============================ ============================

The worst path is now ``u_finish/pcf`` to ``u_finish/weight`` (-0.252 ns), followed by half-cycle paths into the
falling-edge enable registers of banks 1 and 4 (-0.21 ns with the duty-cycle uncertainty). The worst slews are write data nets that run 0.9 mm
from one ``sg13g2_buf_8`` to the falling-edge input registers of banks 4, 5 and 6 (0.44 pF of routed wire); the
next pass breaks long wires in the repair after global routing. Two ``reg_clk`` pins, at the register port's reset
synchronizer, exceed the clock slew limit at the typical corner; ``flow/clock_balance.tcl`` does not touch
``reg_clk``, so they come from the tree builder.

The sign-off run on the final database (``scripts/ci.sh signoff`` with ``SIGNOFF_VARIANT=us`` and
``SIGNOFF_RECORD=1``, after ``signoff/pending`` was brought up to date; 8 minutes) ended as follows, lines cut at
200 characters:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        16 of 16 items passed, 19 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  crossings    9 of 9 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 76 s
   OPEN  electrical   15 of 19 items passed, 77 s
           fail slew/func/slow_1p08V_125C: 68 pins over; worst u_store/g_bank[4].u_sram/din_fall[7]$_DFF_N_/D 0.796 ns (at most 0.6), u_store/g_bank[5].u_sram/din_fall[7]$_DFF_N_/D 0.7942 ns (at most 0.6
           fail slew/func/typ_1p20V_25C: 2 pins over; worst u_store/g_bank[4].u_sram/din_fall[7]$_DFF_N_/D 0.6454 ns (at most 0.6), u_store/g_bank[5].u_sram/din_fall[7]$_DFF_N_/D 0.6437 ns (at most 0.6) 
           fail slew/shift/slow_1p08V_125C: 68 pins over; worst u_store/g_bank[4].u_sram/din_fall[7]$_DFF_N_/D 0.796 ns (at most 0.6), u_store/g_bank[5].u_sram/din_fall[7]$_DFF_N_/D 0.7942 ns (at most 0.
           fail slew/shift/typ_1p20V_25C: 2 pins over; worst u_store/g_bank[4].u_sram/din_fall[7]$_DFF_N_/D 0.6454 ns (at most 0.6), u_store/g_bank[5].u_sram/din_fall[7]$_DFF_N_/D 0.6437 ns (at most 0.6)
   OPEN  slack        38 of 39 items passed, 78 s
           fail setup/func/slow_1p08V_125C: -0.25172 ns (at least 0), u_finish/pcf[8]$_SDFF_PP0_/Q to u_finish/weight[13]$_DFF_P_/D; 17 of 10936 endpoints miss, by 1.274 ns in all [open: -0.252 ns, 17 of
   PASS  grid         7 of 7 items passed, 79 s
   PASS  corners      12 of 12 items passed, 79 s
   PASS  macros       7 of 7 items passed, 87 s
   PASS  gatesim      24 of 24 items passed, 121 s
   PASS  constrained  19 of 19 items passed, 152 s
   OPEN  clocks       14 of 16 items passed, 153 s
           fail slew/func/typ_1p20V_25C: 182.51 ps (at most 150), u_reg_reset_sync/stage2$_DFF_PN0_/CLK; 2 of 5208 pins over [open: 182.5 ps at the typical corner on 2 of 5,208 clock pins, limit 150 ps, 
           fail slew/shift/typ_1p20V_25C: 182.51 ps (at most 150), u_reg_reset_sync/stage2$_DFF_PN0_/CLK; 2 of 5208 pins over [open: the same 2 clock pins (run route-5)]
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  sdc          23 of 23 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 195 s
   PASS  power        4 of 4 items passed, 214 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  ir           2 of 2 items passed, 301 s
   PASS  rtl          7 of 7 items passed, 345 s
   PASS  lvs          10 of 10 items passed, 465 s
   PASS  drc          3 of 3 items passed, 497 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN seacoast_cfw (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same database: ``scripts/scan_shift.py`` passed (nine chains, 80 s), ``scripts/hold_cells.py``
passed (1,375 hold cells, none at a macro input), ``scripts/xcheck.sh`` passed, and ``scripts/clock_checks.py``
passed the skew (0.467 ns rising, 0.164 ns falling) and failed the trunk rule (169 nets with short Metal2 or Metal3
wires), which stands in ``signoff/pending`` as ``clock-trunks``.
