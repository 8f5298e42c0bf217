Limit repair and margins in the timing ECO
==========================================

Runs ``eco-4`` (commit ``cf1914c``; its later routing sessions read the ECO of commit ``eeb437b``, whose wire
holding is the same code moved to ``flow/held_wires.tcl``) and ``eco-5`` (commit ``343075f``) are ``make eco`` on
the final database of run ``release-1`` (``ECO_INPUT`` its ``6_final.odb``) at 3 threads, as the variants ``eco_e``
and ``eco_f``, each judged by the full sign-off command
under a configuration that names its variant and the release run's netlist (3 jobs). Run ``gap-1`` is the ECO's
extraction step alone on the same database (variant ``gap``, one thread). They test the repairs that ``make signoff``
now runs on the routed block (``ECO_REPAIRS = limits sizing hold``).

Limit repair
------------

The misses of ``release-1`` were 98 pins over the slew limit and 3 macro outputs over their capacitance limit.
Design repair had made setup worse by 0.42 ns (runs ``eco-2b``, ``eco-3b``). The limit repair of ``flow/eco.tcl``
reads the pins over a limit from the extracted block, sizes up each one's driver a step a round (the net keeps its
wire and its extraction), and puts a ``sg13g2_buf_8`` beside a driver with no larger size or a macro output, inside
the driver's fence or its loads' fence. In ``eco-4``::

    [INFO FLW-0964] limit round 1: 101 pins over a slew or capacitance limit
    [INFO FLW-0964] limit round 2: 1 pins over a slew or capacitance limit
    [INFO FLW-0966] limit repair: 32 drivers sized up, 7 buffers beside drivers

The pin left in round 2 was an output port, ``bus_out_data[120]``, which the repair did not yet trace to its
driver. The resizer's own commands refused the extracted parasitics after the first edit (EST-0104), so the repair
edits the database directly and runs after the resizer's repairs.

Sign-off on ``eco-4``::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst bus_out_data[120] 0.6055 ns (at most 0.6), u_store/_1439_/A 0.6009 ns (at most 0.6)
    FAIL  slack        37 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.06785 ns (at least 0), idx_valid to u_store/g_bank[3].u_sram/ren_rise$_DFF_PN0_/D; 5 of 11458 endpoints miss, by 0.1451 ns in all
            fail setup/shift/slow_1p08V_125C: -0.051408 ns (at least 0), scan_in[7] to u_store/g_bank[3].u_sram/din_fall[47]$_DFF_N_/SCD; 1 of 11457 endpoints miss

The capacitance misses and 96 of the 98 slew misses are gone, and the antenna net with them (the ECO's routing
repairs antennas). The ``func`` miss is the same as in ``eco-3a``: hold repair put a ``sg13g2_dlygate4sd3_1``
(0.67 ns) on the net of the ``idx_valid`` port, which delays every path from the port, although it was given a
setup margin of 0.1 ns. The ECO's own timing had that path at +0.01 ns, sign-off at -0.068 ns: in the ECO's session,
which loads both corners, the port budgets count from another reference register than in sign-off's, one corner a
session, and port paths read about 0.08 ns better.

Margins (``eco-5``)
-------------------

``eco-5`` (commit ``343075f``) holds the ports' own nets during hold repair, repairs hold to 0.03 ns (the ECO's
extraction is sign-off's), sizes setup to 0.1 ns over zero for the port paths, traces a port pin to its driver, and
aims the limit repair 5% under the slew limit:

===================================== ======================= ======================= =======================
Stage (ECO's own figures)             Setup WNS               Hold WNS                Slew / cap misses
===================================== ======================= ======================= =======================
input, extracted                      -0.082 ns               -0.009 ns               98 / 3
setup sizing round 1                  +0.114 ns
hold repair                                                   +0.031 ns
limit repair (at 0.57 ns)                                                             153 found, 0 left
result, extracted                     +0.099 ns               +0.033 ns               1 / 0
===================================== ======================= ======================= =======================

It edited 210 nets (198 of them at new or resized cells, 11 held nets let go after router violations, one diode),
and every other wire was held and found unchanged (``FLW-0996``). Sign-off on ``eco-5``::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_store/_1439_/A 0.6009 ns (at most 0.6)
    FAIL  slack        38 of 39 items passed
            fail setup/shift/slow_1p08V_125C: -0.052383 ns (at least 0), scan_in[7] to u_store/g_bank[3].u_sram/din_fall[47]$_DFF_N_/SCD; 1 of 11457 endpoints miss

Setup in ``func`` and hold pass. The shift miss is that of the release floorplan, where the scan input of chain 7
stands 1.5 mm from its first register (mended in the floorplan, run ``rc-2``). The one slew pin is driven by a
``sg13g2_nand2_2`` whose net the ECO did not edit: its slew was under 0.57 ns during the repair and rose to
0.6009 ns once the nets around it were routed again. ``make eco`` therefore runs a second round on its own result
where the first leaves setup, hold or a limit open (``ECO_ROUNDS`` = 2, commit ``580ab3e``).

Hold margin of the flow (``gap-1``)
-----------------------------------

The flow repairs hold after the tree and after global routing to ``HOLD_SLACK_MARGIN`` on its estimates. The
extraction step compares each endpoint's hold slack at the fast corner under the global-route estimate (with the
fitted layer values) and under extraction, on the 2,000 worst endpoints of each (``eco_hold_gap.txt``). On
``release-1``, estimate minus extraction:

============================================ ====== ======= ======= ======= =======
Endpoints                                    Count  Mean    95%     99%     Max
============================================ ====== ======= ======= ======= =======
in both lists (``gap-1``, 2 digits)          2,419  -0.003  0.010   0.020   0.060
in both lists (``eco-5``, 3 digits)          2,419  -0.003  0.010   0.024   0.058
under 0.18 ns estimated (``eco-5``)          1,895  -0.000  0.010   0.021   0.050
============================================ ====== ======= ======= ======= =======

The margin was set to 0.08 ns, the largest gap and 0.02 ns for the step from global to detailed routes (commit
``a7eceed``). With the platform's layer values a margin of 0.05 ns had left 0.128 ns of hold misses. The gap on the
block that the new flow routes is in the record of run ``release-2``.
