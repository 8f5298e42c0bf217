First routed pass
=================

Run ``route-1`` is ``make gds`` at commit ``12b4c9f`` after run ``place-3``, at 7 threads, as far as detailed
routing and filler cells (``5_route.odb``). The make run then went on to rebuild the clock tree, because the grade
script had changed in the meantime, so this pass has no final GDS. Its routed database was kept and judged with the
project's own scripts and with the sign-off command's logic checks.

Clock tree and repair (``4_1_cts.log``)::

    [INFO FLW-0960] 646 clock trunk nets carry the double-width rule
    [INFO RSZ-0094] Found 278 endpoints with setup violations.
    [INFO RSZ-0046] Found 420 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 412 hold buffers.

Setup after the tree went from -0.591 to -0.083 ns with placement parasitics. Global routing had no overflow (Metal2
45.5%, Metal3 46.9%, Metal4 14.4%, Metal5 17.5% of the resources), antenna repair went from 261 violations to none,
and detailed routing ended with no violation.

With global-route parasitics, propagated clocks and ``constraints/func.sdc``, the routed database has setup WNS
-0.642 ns (TNS -36.2 ns) at the slow corner and hold WNS -0.016 ns at the fast corner. Every failing setup path ends in
``u_finish/pix_data`` or an output FIFO entry, after the 16 x 16 product of the magnitude and the weight.

=============================================== ========= =========================================================
Own check                                       Result    Figure
=============================================== ========= =========================================================
``scripts/hold_cells.py`` (after the tree)      pass      412 hold cells, none at a macro input
``scripts/clock_checks.py``, skew               fail      rising-edge registers and macros 0.886 ns, falling-edge
                                                          registers 0.182 ns, against 0.6 ns
``scripts/clock_checks.py``, trunk rule         fail      29 trunk nets without the rule, 91 with wires on Metal2
                                                          or Metal3 away from pins, 28 with narrow segments
=============================================== ========= =========================================================

Two faults of the flow caused the trunk failures. The grade script skipped every net into a clock gate, which the
kit marks as sequential, so those nets got no rule (fixed in ``937e25d``). The tree step's clock layer range lived
only in its own session, so global routing put trunk wires on Metal2 and Metal3 (fixed in ``0ccf676``). The next
pass carries both fixes.

The sign-off command's logic checks on this database (``--only``): ``size`` and ``structure`` passed, ``crossings``
passed 9 of 9 items once the schemes were listed, ``equiv`` passed, and ``gatesim`` passed 24 of 24 items (the bench
on the synthesized and on this routed netlist). ``rtl`` first failed on 346 registers of the filter, whose array
elements synthesis had merged into wide registers named after one element, and then on the CORDIC angle registers,
whose constant bits synthesis had removed. With both listed under ``[[retimed]]`` it passed 7 of 7 items, with 712
of 18,120 compare points resting on 20,000 random cycles.

The skew is not yet addressed: the stock tree builder balances the gated branches only coarsely.
