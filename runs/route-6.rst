Sixth routed pass: long wires broken after global routing (taken back)
======================================================================

Run ``route-6`` is routing and the final steps at commit ``0c39052``, at 8 threads, on the tree of ``route-5``
(30 minutes), followed by ``scripts/ci.sh signoff``.

Cause: the worst slews of ``route-5`` were write data nets that ran 0.9 mm from one ``sg13g2_buf_8`` to the
falling-edge input registers of three banks, with 0.44 pF of routed wire where the global routes had promised a slew
under the repair margin. Fix tried: the repair after global routing also breaks every wire over 500 um
(``repair_design -max_wire_length 500``), which inserted 1,273 buffers on 983 nets in place of 257 on 234.

=============================== ============================ ============================
Figure                          ``route-5``                  ``route-6``
=============================== ============================ ============================
setup, slow, ``func``           -0.252 ns, 17 endpoints      -0.245 ns, 25 endpoints
setup, slow, ``shift``          +0.182 ns                    -0.407 ns, 2 endpoints
recovery, slow, ``shift``       met                          -0.335 ns, 77 endpoints
slew over 0.6 ns, slow          68 pins, worst 0.796 ns      53 pins, worst 0.796 ns
capacitance                     none                         one macro output at 65.2 fF
clock slew, typical             182.5 ps on 2 pins           pass
skew (own check)                0.467 ns                     0.475 ns
=============================== ============================ ============================

The buffers on long wires slowed the paths from ``rst_core_n`` and the scan inputs, whose shift-mode port budgets
then failed, and they moved the worst slew to other nets rather than removing it. The change was taken back, and
the block is judged on the database of ``route-5``. A repair that breaks long wires only on the nets that fail after
extraction (the timing ECO's design repair, which cut 89 slews to 24 in its estimate in run ``eco-1``) remains the
better route, once the ECO's rerouting keeps the other wires.
