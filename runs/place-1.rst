Placement without bands or timing repair
========================================

Run ``place-1`` is ``make place`` at commit ``f3eafcb``: timing-driven global placement over the whole core with only
the bank fences, design repair, and detailed placement, with no setup repair. Timing is read in ``func`` at the slow
corner with placement parasitics and ideal clocks (``reports/.../placed_timing_func.txt``).

::

    setup wns -0.934 ns
    setup tns -67.118 ns
    hold worst slack, fast corner 0.092 ns
    max slew violations 29

    u_finish/weight[14]$_DFF_P_/D          6.89    7.83   -0.93 (VIOLATED)
    u_finish/pcf[5]$_SDFF_PP0_/D           6.92    7.73   -0.81 (VIOLATED)
    u_finish/g_entry[5].data[31]$_DFF_P_/D 6.96    7.76   -0.80 (VIOLATED)

Every failing endpoint is in ``cfw_finish``. The worst paths are made of minimum-size gates and chains of
``sg13g2_buf_1`` that design repair put on high-fanout nets, since nothing sized the cells for timing. The same
paths had 1.3 to 1.7 ns of slack at synthesis without wires. The layout picture of this run's global placement showed
the placer ignoring the floorplan: the CORDIC lanes spread north of the array and into channels A to C, and the
finishing unit took the lane band east of the array, which puts the band densities of finding 8 out of control.

The fix that followed (run ``place-2``) fences every large unit into its band and repairs setup after placement.
