Second routed pass and the first full sign-off run
==================================================

Run ``route-2`` is ``make gds`` at commit ``0ccf676``, at 8 threads, from the synthesized netlist onward (44 minutes),
followed by ``signoff run signoff/seacoast_cfw.toml --record`` on its final database and GDS, and by the project's
own checks on the final database. It is the first pass with the trunk rule through the clock gates and with the clock
trunks held to Metal4 and Metal5 in global routing.

The flow: 595 hold cells (412 of them from the repair after the tree), none at a macro input
(``scripts/hold_cells.py``); global routing without overflow; detailed routing ended with no violation; the final
layout is in ``route-2.png``.

Sign-off command, in full (``build/signoff/...``, figures in ``runs/signoff.csv``):

=========== ============= ==============================================================================================
Check       Result        Figure or cause
=========== ============= ==============================================================================================
slack       fail          setup -0.385 ns at slow in ``func`` (37 endpoints, TNS -3.05 ns), worst from ``u_store/lane_q``
                          to ``u_reduce/coh_q``; hold -0.128 ns at fast (12 endpoints) from the macro capture registers
                          to the lane registers
electrical  fail          234 pins over the 0.6 ns slew, worst 0.778 ns in the store's read path; one macro output at
                          66.8 fF against 64 fF; no buffer on ports ``scan_in[1]``, ``scan_in[3]``, ``scan_out[1]``
clocks      fail          clock slew at the typical corner 161.5 ps on 4 of 5,208 pins, against 150 ps
drc         error         2 of 3 items pass; the kit's extra-rule decks 0 and 4 ran 78 minutes on one core each
                          without a result and were stopped, so the run item ended in an error
all others  pass          lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
                          placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, sdc,
                          constrained, exceptions
=========== ============= ==============================================================================================

The ``rtl`` check rests 713 of 18,120 compare points on 20,000 random cycles, where synthesis merged or dropped
registers (listed under ``[[retimed]]``). LVS treats the macros as black boxes.

Own checks on the final database:

========================== ====== ==========================================================================================
Check                      Result Figure
========================== ====== ==========================================================================================
``scripts/scan_shift.py``  pass   all nine chains shift (eight of 640 or 641 registers on ``clk_core``, one of 82 on
                                  ``reg_clk``), 77 s
``scripts/hold_cells.py``  pass   595 hold cells, none at a macro input
``clock_checks.py`` skew   fail   ``clk_core`` rising-edge registers and macros 0.804 ns against 0.6 ns; falling-edge
                                  registers 0.175 ns
``clock_checks.py`` trunks fail   all 675 trunk nets carry the rule and no segment is narrow, but 97 have short wires on
                                  Metal2 or Metal3 away from pins
========================== ====== ==========================================================================================

The run took 90 minutes, most of it in the two unfinished DRC decks. It records 65.6 mW of power on the bench's
workload at 7.518 ns, a static drop of 0.37% on VDD and 0.13% on VSS fed at every TopMetal1 supply pin, a standard-cell
area of 834,639 um2 and 2.65 m of wire. Every miss stands in ``signoff/pending``. The setup, hold, slew and capacitance misses are the kind that a timing ECO on
the routed database repairs, and none has been run yet. The skew needs a tree built to the plan's structure, since the
stock builder balances the gated branches only coarsely. The short lower-metal wires on trunk nets come from the
detailed router, which the global-routing layer range does not bind.
