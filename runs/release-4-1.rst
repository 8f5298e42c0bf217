Release 4.1
===========

Release 4.1 is release 4.0's flow with the register port's mended load enables (RTL of commit ``1f1637b``, run
``access-1``), the tree step's diodes beside delay-cell leaves (run ``tree-4``), the fence edge step of run
``place-5`` and the ECO's buffer numbering, built from synthesis onwards. ``make signoff`` ran on a clean clone of
commit ``61bf8eb`` with an empty build folder and an empty ``HOME`` at 8 threads, from 00:41 to 01:57 (76 min, 299 min
of processor time, sharing the machine with a second build of the same flow at 6 threads in another folder).

An earlier clean build of commit ``10618ce`` stopped in the ECO's second round::

    [INFO FLW-0964] limit round 1: 3 pins over a slew or capacitance limit
    Error: eco.tcl, 1004 invalid command name "NULL"

The round put a buffer beside ``u_store/g_bank[1].u_sram/u_macro/A_DOUT[1]``, whose routed load was over the macro's
output limit, and named it ``eco_limit_0`` like the first round's buffer, which odb refuses. Commit ``61bf8eb``
numbers the buffers on from the earlier round's.

Tree, routing and ECO
---------------------

.. code-block:: text

   [INFO FLW-0905] 144 fenced cells moved wholly inside their fences
   [INFO FLW-0905] 120 fenced cells moved wholly inside their fences
   [INFO FLW-0925] clk_core tree: 1751 leaves, 241 branch, 66 region, 19 tap, 6 hub, 2 spine, one center, one root
   [INFO FLW-0926] 2334 clock tree cells placed, 271 of them trunk diodes
   [INFO FLW-0933] clk_core tree balanced: 256 cells weakened, leaf outputs from 1.594 to 1.879 ns
   [INFO FLW-0960] 347 clock trunk nets carry the double-width rule
   [INFO FLW-0982] 347 clock trunk nets routed ahead of the rest with 0 router violations, 2 of them with Metal2 or Metal3 wires further than a gcell from their pins
   [INFO FLW-0984] no clock trunk net over the antenna ratio
   ECO input, extracted                                     -0.255     -2.476      0.036      0.000
   ECO result, extracted                                    -0.090     -0.272      0.036      0.000
   ECO input, extracted                                     -0.090     -0.272      0.036      0.000
   ECO result, extracted                                     0.058      0.000      0.036      0.000
   [INFO FLW-0996] 0 nets that the ECO did not edit have changed wires; 12 edited, 49946 in the input

The fence step moved 144 cells after global placement and 120 after design repair, and legalization then moved cells
2.9 um on average. Placed, ``func`` setup was -0.037 ns at the slow corner. The trunk pass ended in its first
session. The tree step and global routing inserted 201 and 37 hold buffers. The ECO's first round sized cells on the
setup paths to +0.020 ns, sized 21 drivers up and put 3 buffers beside drivers for the slew and capacitance limits,
and routed the two trunks with lower wires again; after its routing a recovery path into the falling-edge enables
of bank 3 stood at -0.090 ns and the bank 1 macro output above at 64 fF or more. The second round sized the recovery
paths to +0.050 ns, sized one driver up and put one buffer beside the macro output. ``4_cts.odb`` has sha1
``1f568c46``, ``5_route.odb`` ``8c727874`` and the ECO's ``6_final.odb`` ``09aab497``.

Sign-off
--------

The sign-off command in ``make signoff`` failed one item, which compares a figure with release 4.0's record, and
passed every other check::

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 1158, recorded as 1156 (within 0.02)
    SIGNOFF FAIL seacoast_cfw (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The new RTL adds the flops ``access``, ``loaded`` and ``idle``, so two more endpoints fall under the timing
exceptions. The project's own checks in the same run::

    PASS  scan-shift  64 s
    PASS  clocks  38 s
    PASS  hold-cells  2 s
    PASS  xcheck  1 s
    PASS  reset-access  1 s

``signoff run signoff/seacoast_cfw.toml -D variant=eco --record -j 6`` on the same build folder, with its own output
folder, from 01:46 to 02:00, then wrote ``runs/signoff.csv`` and ended ``SIGNOFF PASS seacoast_cfw: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record``. The lock check was not applicable in both, because the clone stood where
the locked limits are not found. ``signoff run ... --release -j 8`` on the same build folder from a clone that finds
them, at the same commit with the new ``runs/signoff.csv``, from 02:00 to 02:11, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS seacoast_cfw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra-rule decks were not run, as at every release of a block of over 10,000 cells.

The clock check:

.. code-block:: text

   clk_core rising-edge registers and macros: 4922 pins, spread 0.400 ns (early 0.342 ns) PASS
   clk_core falling-edge registers: 472 pins, spread 0.166 ns (early 0.126 ns) PASS
   reg_clk (information): 83 pins, spread 0.109 ns (early 0.095 ns)
   assignment: 347 of 347 trunk nets carry grade_trunk PASS
   trunk rule: PASS (detailed routes)

Figures against release 4.0
---------------------------

================================================ =============== ================ ================
Figure (slow corner with the grade unless noted) ``release-4``   ``release-4-1``  Target
================================================ =============== ================ ================
setup ``func``, sign-off                         +0.078 ns       +0.094 ns        not negative
setup ``shift``, sign-off                        +0.629 ns       +0.704 ns        not negative
hold, sign-off (fast)                            +0.061 ns       +0.036 ns        not negative
rising-edge skew, own check on extraction        0.287 ns        0.400 ns         at most 0.6
falling-edge skew, own check on extraction       0.143 ns        0.166 ns         at most 0.6
latest rising-edge arrival, extraction           2.125 ns        2.243 ns
port skew ``clk_core``, sign-off                 0.223 ns        0.230 ns         at most 0.5
hold cells                                       211             238
clock trunk nets                                 343             347
clock slew, typical                              121.2 ps        131.3 ps         at most 150
power                                            56.7 mW         57.1 mW
clock network power (sign-off's clock group)     13.8 mW         14.0 mW
standard-cell area                               831,841 um2     832,777 um2
IR drop, static                                  0.09%           0.10%            at most 3%
scan shift                                       1,361 cycles    1,363 cycles
================================================ =============== ================ ================

The floorplan's channels follow the new netlist's areas, so four pin groups moved along their edges by up to 4.2 um
(the bus pins by 4.2 um, the sample pins by 3.4 um, the pixel pins by 1.7 um and ``scan_in[7:4]`` by 0.96 um); the
outline and the power grid are release 4.0's.

The worst setup path in ``func`` runs from ``u_reduce/coh_i[7]`` to ``u_finish/square_i[30]``, and the worst hold
path at the fast corner from ``u_reduce/square_phase[30]`` into the scan input of a CORDIC lane's output register.
The rising-edge skew rose from 0.287 to 0.400 ns with the new placement; the latest arrival is at
``u_hilbert/stage2_i_odd[9]`` and the earliest at a root product register of the finishing unit. The skew was not
studied further, since it stays inside the specification's 0.6 ns.
