Clock skew on the sign-off extraction
=====================================

Run ``skew-1`` times the clock skew of release 3.0 on the slow-corner SPEF of ``make handoff`` instead of the
global-route estimate that the clock check used until now. The database is the ECO's ``6_final.odb`` from a clean
build of commit ``2fb0d4a``, whose estimated spreads are those of run ``release-3`` (0.583 and 0.289 ns). Both
measurements read the same database, constraints and slow-corner libraries::

    python3 scripts/clock_checks.py --odb build/flow/results/ihp-sg13g2/seacoast_cfw/eco/6_final.odb
    python3 scripts/clock_checks.py --odb build/flow/results/ihp-sg13g2/seacoast_cfw/eco/6_final.odb \
      --spef build/handoff/eco/seacoast_cfw_slow_1p08V_125C.spef

The SPEF annotates every driven net. The annotation report lists 5,945 drivers without parasitics, and none of them
has a net: 5,466 are unused ``Q_N`` outputs of registers and 479 are the outputs of the tree builder's dummy loads
(``clkload*``). Arrivals below are late arrivals from the source edge of ``clk_core``, in ns.

=============================== ===================== =====================
Figure                          Global-route estimate Sign-off extraction
=============================== ===================== =====================
rising edge, pins               4,920                 4,920
rising edge, spread             0.583 (PASS)          0.604 (FAIL)
rising edge, earliest           2.522                 2.558
rising edge, latest             3.105                 3.162
rising edge, mean               2.751                 2.775
falling edge, pins              472                   472
falling edge, spread            0.289 (PASS)          0.340 (PASS)
falling edge, earliest          2.702                 2.750
falling edge, latest            2.991                 3.090
falling edge, mean              2.866                 2.930
=============================== ===================== =====================

The earliest rising-edge pin is ``u_finish/g_magnitude_root[7].state[21]$_DFF_P_/CLK`` on the estimate and its
neighbour ``state[22]`` on the extraction. The latest is the clock pin of SRAM bank 2
(``u_store/g_bank[2].u_sram/u_macro/A_CLK``) on the estimate and that of bank 6 on the extraction. The falling-edge
pins are ``din_fall`` and ``addr_fall`` registers of the SRAM banks on both.

The extraction moves the rising-edge sinks by -0.039 to +0.174 ns (median +0.013 ns). The largest move is at the clock pin
of SRAM bank 6, from 2.988 to 3.162 ns, and that pin alone is more than 0.6 ns after the earliest register. The
next latest are the clock pins of banks 0 and 1 at 3.128 ns, so the spread without bank 6 would be 0.570 ns. On this
basis ``make signoff`` fails its clock step on release 3.0. The tree was not changed in this run.

The self-test passed 17 of 17 with the base variant's ``4_cts.odb`` and ``5_1_grt.odb`` and the ECO's database and
SPEF (``--selftest --spef ... --extracted-odb ...``). The skew check refused a missing SPEF, the SPEF cut to half its
size (syntax error at line 1,099,518), the SPEF with its design renamed, and the SPEF without the net into bank 6's
clock pin (one clock net without parasitics). Setup paths with the extraction (``--check paths``) were not run on
this database.
