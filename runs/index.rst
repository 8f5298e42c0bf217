Runs
====

Each run that decided something is listed here, with its record. Timing is setup at the slow corner in ``func`` with
the grade's derates and the clock uncertainties in force, and hold at the fast corner. Placed figures use placement
parasitics and ideal clocks. Area is standard-cell area including scan flip-flops, taps and buffers, without the
macros (566,799 um2). A figure left out was not measured in that run.

========== ========== =================== ========= ========= ========= ======== ===== =========== ===================
Run        Commit     Stage reached       WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)  Record
========== ========== =================== ========= ========= ========= ======== ===== =========== ===================
synth-1    5d3b4b9    synthesis                                                        612,659     `synth-1.rst`_
place-1    f3eafcb    detailed placement  -0.934    -67.1     +0.092                               `place-1.rst`_
place-2    see record detailed placement  -0.014    -0.03     +0.094                               `place-2.rst`_
place-3    e376d4e    detailed placement  -0.133    -0.14     +0.093                     736,137     `place-3.rst`_
========== ========== =================== ========= ========= ========= ======== ===== =========== ===================

The sign-off command's runs of the testbench, coverage and mutants are named ``fn-N``:

===== ========== =========================================================================================
Run   Commit     Result
===== ========== =========================================================================================
fn-1  f3eafcb    bench 16 of 16 items, 27-cycle latency, 250 pixels per 1,000 cycles; lines 553 of 553,
                 branches 148 of 148; mutants 28 of 30 and 18 of 20
fn-2  14d970c    bench 16 of 16 items, 27-cycle latency, 250 pixels per 1,000 cycles; lines 568 of 568,
                 branches 152 of 152; mutants 28 of 30 and 18 of 20, survivors 3, 6, 100 and 104
===== ========== =========================================================================================

The layout pictures are written by ``flow/picture.tcl`` (``make picture``) from the placed database of the run that
names them.

.. _synth-1.rst: synth-1.rst
.. _place-1.rst: place-1.rst
.. _place-2.rst: place-2.rst
.. _place-3.rst: place-3.rst
