Spare cells created after global placement
==========================================

Run ``spares-1`` is ``make place`` at 8 threads with ``SPARES = 1`` (``flow/spares.tcl`` sourced at the end of
global placement), from release 4.0's floorplan, on the commit that adds the script. It failed in detailed
placement, twice.

What was built
--------------

::

    [INFO FLW-0904] spare cells in 117 clusters, 29 of them dense (over 119 cells in 60 um): 146 sg13g2_nand2_1,
      146 sg13g2_nor2_1, 117 sg13g2_inv_1, 117 sg13g2_mux2_1, 117 sg13g2_xor2_1, 117 sg13g2_a21oi_1,
      117 sg13g2_o21ai_1, 117 sg13g2_buf_8, 117 sg13g2_sdfrbp_1, 380 sg13g2_tielo, 117 sg13g2_tiehi, 234 sg13g2_antennanp

That is 1,111 spare gates and flip-flops (2.4% of the 46,035 placed standard cells of release 4.0), with 497 tie
cells and 234 diodes, 1,842 cells in all. The flow checks passed on the globally placed database in both modes.

Failures
--------

The first attempt placed the clusters at the core's edges partly outside the core, and 17 spares could not be
legalized (``DPL-0036``). The sites are now kept a cluster's extent inside the core.

In the second, legalization moved the cells 50.5 um on average (386.5 um at most), against 3.0 um (136.6 um) in
run ``release-4``, and doubled the half-perimeter wire length. Setup repair on the legal placement then found 1,436
failing endpoints instead of 595, ended at -4.149 ns after inserting 2,215 buffers, and the final legalization could
not place five repair buffers of the lane band::

    average displacement       50.5 u
    max displacement          386.5 u
    [INFO RSZ-0094] Found 1436 endpoints with setup violations.
        final |      40 |    1806 |     2215 |      0 |  1123 |    +2.6% |   -4.149 |    -2451.0 |    -2539.4 |   1372 | g_lane\[0\].u_cordic/x\[1\]\[14\]$_DFF_P_/D
    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [ERROR DPL-0036] Detailed placement failed.

The step took 24.5 minutes instead of 3.5. Legalizing the resized database again alone, and once more with the
spares' do-not-touch marks cleared, gave the same displacement both times, so the marks are not the cause. Taken by
band, the displacement is the lane band's alone:

============ ======== ============ =================
Band         Cells    Mean (um)    Moved over 50 um
============ ======== ============ =================
lane         17,862   125.9        13,835
lane spares  425      126.9        337
north        363      23.4         30
no band      2,827    8.0          55
south        16,020   3.1          0
west         7,492    2.7          0
bank fences  160-171  2.5 to 2.9   0
============ ======== ============ =================

The cause within the lane band was not found; it is the next thing to look at, with a picture of the legalized
placement.

Unchanged
---------

``SPARES`` is 0 by default, so the flow builds release 4.0's placement. Coverage, ties and the rest of the spares'
targets were not measured on a legal placement.
