Third routed pass: balanced clock branches, scan port buffers and repair margins
================================================================================

Run ``route-3`` is ``make gds`` at commit ``df22e5a``, at 8 threads, from the floorplan onward (38 minutes), followed
by ``scripts/ci.sh signoff`` (the full sign-off command and the own checks, 9 minutes).

Cause
-----

In run ``route-2`` the worst setup path launched from a register of the ungated tree at 3.05 ns and was captured
behind a clock gate at 2.46 ns, and the hold misses were the same skew seen from the other side. The clock check
measured 0.804 ns of skew. Per branch, the gated registers (CORDIC lanes, filter, bank capture registers) came out
0.2 to 0.4 ns ahead of the ungated ones, because the tree builder balances a gate's branch by its own estimate of the
branch's insertion delay.

The tree builder's options were tried first, each on the placed database of ``route-2``, with the skew at the tree
measured by ``scripts/clock_checks.py`` (placement parasitics):

==================================================== ==============
Tree                                                 Skew at tree
==================================================== ==============
stock (``route-2``)                                  0.569 ns
``-balance_levels``                                  0.569 ns
``-delay_buffer_derate`` 0.5, and 0                  0.569 ns
``-no_insertion_delay``                              1.355 ns
macro clusters of at most 150 um                     0.798 ns
``-distance_between_buffers`` 200, and 300           no lower latency
stock, then gate branches balanced                   0.441 ns
stock, then gate branches and leaves balanced        0.286 ns
==================================================== ==============

Fix
---

``flow/clock_balance.tcl`` runs after the tree is built. It delays each early gate branch at the gate's clock pin
to the ungated registers' mean latency, then each leaf buffer, gate and macro to the latency that the latest quarter
reach, by one buffer a round (397 buffers). Only the register and macro clock pins of a leaf move. The scan ports
get their own buffers when the chains are stitched. The repair after global routing works with margins of 25% on
slew and 15% on capacitance (the same margins at placement added 5% of buffers and broke the fenced bands, so they
apply to routing alone), and hold repair keeps 0.12 ns.

Result
------

=============================== ============================= ============================
Figure                          ``route-2``                   ``route-3``
=============================== ============================= ============================
setup, slow, ``func``           -0.385 ns, 37 endpoints       -0.311 ns, 37 endpoints
hold, fast                      -0.128 ns, 12 endpoints       +0.005 ns
slew over 0.6 ns, slow          234 pins, worst 0.778 ns      93 pins, worst 0.816 ns
capacitance                     1 macro output at 66.8 fF     none
port buffers                    3 scan ports without          pass
clock slew, typical             161.5 ps on 4 pins            377.4 ps on 17 pins
DRC (main decks)                clean, extra decks unfinished clean, extra decks left out
skew (own check)                0.804 ns                      0.581 ns
hold cells, none at macros      595                           1,317
=============================== ============================= ============================

The worst setup path now runs from ``u_finish/weight`` to ``u_finish/pix_data`` (the product of the magnitude and
the weight): 6.3 ns of logic, launched at 2.84 ns on a gated branch and captured at 2.42 ns on the ungated tree with
the early derate. The two branches part at the clock port, so no reconvergence credit applies. A balance buffer
stood at its leaf buffer's place and drove two registers 280 um away, which gave the 377 ps clock slew at the
typical corner and the latest clock pin (3.18 ns). The 93 slew misses are wire-repair buffers driving long nets in
the store (for example 0.36 pF behind an ``sg13g2_buf_4``), which the estimates after global routing placed under
the margin.

Left open: the setup misses and the slews, for the timing ECO and the next pass; the trunk rule, which 137 trunk
nets break with short Metal2 and Metal3 wires from the detailed router. The sign-off ``record`` check failed only
because ``runs/signoff.csv`` still held the figures of ``route-2``.
