Runs
====

Each run that decided something is listed here, with its record. Timing is setup at the slow corner in ``func`` with
the grade's derates and the clock uncertainties in force, and hold at the fast corner. Placed figures use placement
parasitics and ideal clocks, ``route-1`` global-route parasitics and propagated clocks, and ``route-2`` and later the sign-off
command's extraction. DRC is the router's count, except for ``route-2``, where it is the sign-off command's verdict;
from ``route-3`` on the sign-off command's main decks found nothing, and its extra-rule decks were left out.
``runs/signoff.csv`` holds the figures that the sign-off command recorded in run ``release-4-1``; release 4.0's are
in that file at commit ``fffb9b4`` and release 3.0's at commit ``9d91bfc``. Area is standard-cell area including scan
flip-flops, taps and buffers (and, after routing, fill cells), without the macros (566,799 um2). A figure left out was not measured in that run.

=========== ========== =================== ========= ========= ========= ======== ===== =========== ===================
Run         Commit     Stage reached       WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)  Record
=========== ========== =================== ========= ========= ========= ======== ===== =========== ===================
synth-1     5d3b4b9    synthesis                                                        612,659     `synth-1.rst`_
place-1     f3eafcb    detailed placement  -0.934    -67.1     +0.092                               `place-1.rst`_
place-2     see record detailed placement  -0.014    -0.03     +0.094                               `place-2.rst`_
place-3     e376d4e    detailed placement  -0.133    -0.14     +0.093                     736,137     `place-3.rst`_
route-1     12b4c9f    detailed routing    -0.642    -36.2     -0.016    0        0                 `route-1.rst`_
route-2     0ccf676    GDS, full sign-off  -0.385    -3.05     -0.128    0        error 834,639     `route-2.rst`_
route-3     df22e5a    GDS, full sign-off  -0.311    -3.73     +0.005    0        0     855,080     `route-3.rst`_
route-4     32850b9    GDS, full sign-off  -0.428    -4.85     +0.021    0        0     855,161     `route-4.rst`_
eco-1       32850b9    ECO, routed again   -0.644    -12.11    +0.080             0                 `eco-1.rst`_
route-5     3652bab    GDS, full sign-off  -0.252    -1.27     +0.025    0        0     857,997     `route-5.rst`_
route-6     0c39052    GDS, full sign-off  -0.245    -1.58     +0.030    0        0     875,234     `route-6.rst`_
fp          see record detailed placement  -1.572    -22.18    +0.089                               `place-4.rst`_
fp-td       see record global placement                                                             `place-4.rst`_
r1          e053fc5    detailed placement  -0.012    -0.01     +0.090                     760,341     `place-4.rst`_
handoff-1   3652bab    hand-off views                                                               `handoff-1.rst`_
tree-1      4acc2f7    global routing      -0.703                        0                              `tree-1.rst`_
eco-2a      6d7fe55    ECO on route-5      -0.227              +0.053             0                 `eco-2.rst`_
eco-2b      6d7fe55    ECO on route-5      -0.548              +0.086             0                 `eco-2.rst`_
eco-2c      6d7fe55    ECO on route-5      -0.714              +0.092             0                 `eco-2.rst`_
rc-1        6d7fe55    extraction compare                                                           `rc-1.rst`_
route-7     e053fc5    GDS, full sign-off  -0.082    -0.11     +0.021    0        0     881,524     `route-7.rst`_
release-1   4acc2f7    make signoff, clean -0.082    -0.11     +0.021    0        0     881,524     `release-1.rst`_
eco-3a      6d7fe55    ECO, full sign-off  -0.061    -0.07     +0.081             0     884,820     `eco-3.rst`_
eco-3b      6d7fe55    ECO on release-1    -0.504    -15.03    +0.082             0                 `eco-3.rst`_
rc-2        cf1914c    global routing      +0.001                                                   `rc-2.rst`_
trunk-1     cf1914c    detailed routing                                                             `trunk-1.rst`_
trunk-2     eeb437b    detailed routing                                           175               `trunk-1.rst`_
eco-4       cf1914c    ECO, full sign-off  -0.068    -0.15     +0.114             0                 `eco-4.rst`_
gap-1       a7eceed    extraction compare                                                           `eco-4.rst`_
eco-5       343075f    ECO, full sign-off  +0.099    0.00      +0.033             0                 `eco-4.rst`_
route-8     cdc1393    detailed routing    -0.176    -4.57     -0.049    0        0                 `route-8.rst`_
eco-6       343075f    ECO, full sign-off  +0.108    0.00      +0.032             188   871,776     `route-8.rst`_
trunk-3     dd201d1    ECO on route-8                                                               `route-8.rst`_
release-2   see record make signoff, clean +0.074    0.00      +0.065    0        0     871,549     `release-2.rst`_
release-2c  9e88cf3    make signoff, clean +0.074    0.00      +0.065    0        0     871,549     `release-2.rst`_
trunk-4     5c4bce0    detailed routing                                                 0                 `trunk-4.rst`_
eco-7       a1f3546    ECO on trunk-4      +0.080    0.00      +0.057             0                 `trunk-4.rst`_
release-2d  ba0c7ca    make signoff, clean +0.074    0.00      +0.065    0        0     871,549     `release-2.rst`_
trunk-5     see record detailed routing                                                 0                 `trunk-5.rst`_
eco-8       see record ECO, full sign-off  +0.080    0.00      +0.064             0     871,590     `trunk-5.rst`_
eco-9       9d91bfc    ECO on trunk-5      +0.080    0.00      +0.064                               `trunk-5.rst`_
release-3   9d91bfc    make signoff, clean +0.080    0.00      +0.064    0        0     871,663     `release-3.rst`_
skew-1      2fb0d4a    skew on extraction                                                           `skew-1.rst`_
tree-2      see record clock tree                                                                   `tree-2.rst`_
route-9     see record ECO, full sign-off  +0.050    0.00      +0.046    0        0     824,349     `tree-2.rst`_
route-10    162c3e2    make signoff, clean +0.079    0.00      +0.045    0        0     834,864     `route-10.rst`_
tree-3      see record clock tree                                                                   `tree-3.rst`_
route-11    d4dfacb    make signoff, clean +0.078    0.00      +0.061    0        0     831,841     `release-4.rst`_
release-4   355e0cb    make signoff, clean +0.078    0.00      +0.061    0        0     831,841     `release-4.rst`_
tree-4      see record trunk pass                                                                   `tree-4.rst`_
spares-1    see record detailed placement  -4.149    -2451.0                                        `spares-1.rst`_
access-1    1f1637b    RTL checks                                                                   `access-1.rst`_
place-5     1f1637b    detailed placement                                                           `place-5.rst`_
release-4-1 61bf8eb    make signoff, clean +0.094    0.00      +0.036    0        0     832,777     `release-4-1.rst`_
=========== ========== =================== ========= ========= ========= ======== ===== =========== ===================

The sign-off command's runs of the testbench, coverage and mutants are named ``fn-N``:

===== ========== =========================================================================================
Run   Commit     Result
===== ========== =========================================================================================
fn-1  f3eafcb    bench 16 of 16 items, 27-cycle latency, 250 pixels per 1,000 cycles; lines 553 of 553,
                 branches 148 of 148; mutants 28 of 30 and 18 of 20
fn-2  14d970c    bench 16 of 16 items, 27-cycle latency, 250 pixels per 1,000 cycles; lines 568 of 568,
                 branches 152 of 152; mutants 28 of 30 and 18 of 20, survivors 3, 6, 100 and 104
tb-1  154703a    the bench with the mode change, its latency set to 27 in a copy, on the frozen RTL: bench 16
                 of 16 items; lines 568 of 568, branches 152 of 152; mutants 28 of 30 and 19 of 20
fn-3  bfa21e3    bench 16 of 16 items, 29-cycle latency, 250 pixels per 1,000 cycles; lines and branches 100%;
                 mutants 29 of 30 and 18 of 20, survivors 5, 99 and 101
tb-2  bfa21e3    the same figures as fn-3 (601 of 601 lines, 156 of 156 branches); survivors explained on the
                 verification page
===== ========== =========================================================================================

The layout pictures are written by ``flow/picture.tcl`` (``make picture``) from the placed database of the run that
names them.

.. _synth-1.rst: synth-1.rst
.. _place-1.rst: place-1.rst
.. _place-2.rst: place-2.rst
.. _place-3.rst: place-3.rst
.. _route-1.rst: route-1.rst
.. _route-2.rst: route-2.rst
.. _route-3.rst: route-3.rst
.. _route-4.rst: route-4.rst
.. _route-5.rst: route-5.rst
.. _eco-1.rst: eco-1.rst
.. _route-6.rst: route-6.rst
.. _place-4.rst: place-4.rst
.. _handoff-1.rst: handoff-1.rst
.. _tree-1.rst: tree-1.rst
.. _eco-2.rst: eco-2.rst
.. _rc-1.rst: rc-1.rst
.. _route-7.rst: route-7.rst
.. _release-1.rst: release-1.rst
.. _eco-3.rst: eco-3.rst
.. _rc-2.rst: rc-2.rst
.. _trunk-1.rst: trunk-1.rst
.. _eco-4.rst: eco-4.rst
.. _route-8.rst: route-8.rst
.. _release-2.rst: release-2.rst
.. _trunk-4.rst: trunk-4.rst
.. _trunk-5.rst: trunk-5.rst
.. _release-3.rst: release-3.rst
.. _skew-1.rst: skew-1.rst
.. _tree-2.rst: tree-2.rst
.. _route-10.rst: route-10.rst
.. _tree-3.rst: tree-3.rst
.. _release-4.rst: release-4.rst
.. _tree-4.rst: tree-4.rst
.. _spares-1.rst: spares-1.rst
.. _access-1.rst: access-1.rst
.. _place-5.rst: place-5.rst
.. _release-4-1.rst: release-4-1.rst
