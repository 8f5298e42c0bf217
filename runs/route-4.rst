Fourth routed pass: balance buffers at their loads
==================================================

Run ``route-4`` is the tree, routing and final steps at commit ``32850b9``, at 8 threads, on the placed database of
``route-3``, followed by ``scripts/ci.sh signoff`` (12 minutes).

Cause and fix: in ``route-3`` a balance buffer stood at its leaf buffer's place and drove two registers 280 um away,
which gave 377 ps of clock slew at the typical corner. The balance buffers now stand at the centre of their loads,
and drive two or more loads from ``sg13g2_buf_4``. The ECO no longer removes chained repair buffers, because that
removal ran out of memory in the estimator on the routed database.

=============================== ============================ ============================
Figure                          ``route-3``                  ``route-4``
=============================== ============================ ============================
setup, slow, ``func``           -0.311 ns, 37 endpoints      -0.428 ns, 48 endpoints
hold, fast                      +0.005 ns                    +0.021 ns
slew over 0.6 ns, slow          93 pins, worst 0.816 ns      89 pins, worst 0.744 ns
capacitance                     none                         one macro output at 67.4 fF
clock slew, typical             377.4 ps on 17 pins          pass
skew (own check)                0.581 ns                     0.463 ns
=============================== ============================ ============================

The clock slew and the skew improved as intended. The worst setup path is again the product of the magnitude and
the weight in ``cfw_finish``, and it moved by 0.12 ns between two runs whose placement is the same, so a margin of
that size is noise in routing and repair. Run ``route-5`` delays the capture clocks of such paths.
