Placement of the committed flow
===============================

Run ``place-3`` is ``make place`` at commit ``e376d4e``, at 8 threads, which rebuilt the design from global placement
on the synthesized netlist and floorplan of commit ``f0f590d`` (their inputs are unchanged). It is the placed trial
netlist: every unit at full size, scan flip-flops and clock gates in, the grade's derates and the clock uncertainties
in force, and the slow corner with placement parasitics and ideal clocks.

The first build of commit ``f0f590d`` showed two faults that the series of run ``place-2`` had not:

- The fence over the whole north band held the index unit at 6% density, and global placement split the unit between
  the two ends of the band, far from the index pins (WNS -6.18 ns on ``u_index/rd_oow``). The fence is now only as
  wide as half density needs, centred over the pins.
- ``remove_buffers`` was handed the list of chained buffers as one argument, matched nothing, and removed 4,000
  buffers (``RSZ-0026``), the scan enable's tree among them (-107 ns). The buffers are now looked up one by one and
  the number removed is checked.

Results (``placed_timing_func.txt``, ``placed_timing_shift.txt``, ``placed_bands.txt``)::

    mode func, slow corner, placement parasitics, ideal clocks
    setup wns -0.133 ns
    setup tns -0.136 ns
    hold worst slack, fast corner 0.093 ns
    max slew violations 1

    u_finish/pix_data[28]$_DFFE_PN0P_/D                       6.90    7.03   -0.13 (VIOLATED)
    u_finish/g_phase_root[6].product_so_far[27]$_DFF_P_/D     6.91    6.91    0.00 (VIOLATED)

    mode shift, slow corner, placement parasitics, ideal clocks
    setup wns 0.452 ns

=================== ============ ============ ========
Band                Area (um2)   Cells (um2)  Density
=================== ============ ============ ========
west                304,515      139,137      0.457
south               368,667      228,400      0.620
lane                527,554      244,964      0.464
index fence         13,390       6,938        0.518
bank fences (each)  15,783       7,824-7,951  0.50
=================== ============ ============ ========

The standard cells take 736,137 um2, for a utilization of 52.33% with the macros, against 51.85% planned from the
synthesized netlist. The placed WNS of -0.133 ns is within the bar of -0.376 ns (5% of the period). The south band
ends at 62.0%, over the 60% that it was sized for, because placement repair added buffers and upsized cells there. No
routing was attempted in this run, so overflow and DRC are not known.

The layout picture ``place-3.png`` shows the placed database.
