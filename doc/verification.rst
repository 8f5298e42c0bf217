Verification
============

The block is verified against the specification (:doc:`plan`) and the interface (:doc:`interface`) by a bit-exact
reference model, a self-checking top-level testbench, the sign-off command's coverage and mutation checks, and a
short four-state simulation. Figures below name the run in ``runs/`` that gave them.

Reference model
---------------

``model/cfw_model.py`` computes every pixel of a firing from the samples, WINDOW, GAIN and the indices, through the
Hilbert filter, the store mapping, the CORDIC, the reduction and the finishing arithmetic, exactly as the
specification defines them. ``model/test_model.py`` checks it against hand-computed values and floating-point
references, and ``model/make_cases.py`` writes the thirteen cases under ``tests/cases/``. CI regenerates the cases and
fails when they differ from the committed ones.

Testbench
---------

``tb/cfw_tb.sv`` drives the ports only and compares every pixel with the model's result, every ``bus_out`` beat with
the ``bus_in`` beat two cycles earlier, and every register read with the value written. A watchdog ends each run.

================= ==================================================================================================
Run               Purpose
================= ==================================================================================================
``workload``      sustained firings at full rate; prints ``FIGURE pixels_per_kcycle`` and gives the activity
``window_edges``  WINDOW 256 and 2, channel 15 at the window's end, an index beat in the first ready cycle
``sample_rate``   16 x WINDOW/2 sample beats with ``smp_ready`` high on each, at WINDOW 256 and 32
``saturation``    full-scale steps and clipped square waves, Q saturation
``backpressure``  random ``pix_ready`` and gaps on both links (seed 1), FIFO full
``core_reset``    core reset at every phase of a read and a write handshake, in mid-traffic
``reg_reset``     register port reset at every phase of a handshake, in mid-traffic
``reconfig``      GAIN and WINDOW written during a firing at PIXELS 1 and 8, and between firings
``out_of_window`` indices at and beyond WINDOW
``registers``     every register and the handshake rules, an access in the first cycle after each reset
``random``        two random cases back to back with random traffic (seed 2)
``coherent``      one tone delayed per channel, so the delayed indices read equal samples (coherent pixels)
================= ==================================================================================================

Every run that emits pixels prints ``FIGURE latency_cycles``, the largest latency of a pixel that met no
back-pressure. In run ``fn-2`` the workload gave 250 pixels per 1,000 cycles (33.25 Mpixel/s at 7.518 ns) and the
latency was exactly 27 cycles in every run.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL under the bench and draws mutants of the RTL. In run
``fn-2`` coverage was 568 of 568 lines and 152 of 152 branches, and the bench caught 28 of 30 mutants of the general
draw and 18 of 20 of the control draw. Mutant 98 (a bit of the acquisition's drain counter stuck at 1) was set aside
by the command's own rule. The four survivors change nothing at the ports:

=== ===================================================== ======================================================
#   Mutant                                                Why no port-level test sees it
=== ===================================================== ======================================================
3   the read enable of one macro ignores ``rd_valid``     Extra reads of a macro whose word the lane select
                                                          discards. Only the macro pins and the power change.
6   one finishing stage's clock gate takes an inverted    The stage loads half a cycle early and then waits
    clock                                                 for its pixel, so every pixel is unchanged. This is
                                                          a timing fault, seen only by timing analysis.
100 the register port's ``releasing`` flag has no reset   Any reset that the interface allows (at least 4
                                                          ``reg_clk`` cycles, clocks running) clears the flag
                                                          through the synchronizer that it holds clear.
104 a CORDIC lane's clock gate is always enabled          The lane registers load idle values that nothing
                                                          reads. Only the power changes.
=== ===================================================== ======================================================

Checks inside the design were tried for 3, 6 and 104 on a copy of the project: a monitor of each macro's A_MEN
against the writes and reads that the specification allows, a monitor of each lane clock against the beats in the
lane, and a bound checker that no gated clock is high while ``clk_core`` is low. Each caught its mutant there, but the
sign-off command's design check forbids a bench that reaches inside the design, and its mutation test runs on a
flattened netlist in which those names do not exist. They are therefore not part of the bench. The clock-gating and
macro-enable rules of the specification ("Clocks, resets and modes") are not checked by any test of this project.

Four-state simulation
---------------------

``scripts/xcheck.sh`` simulates the RTL in Icarus Verilog 13 with the kit's cell and macro models and
``tb/cfw_xcheck.sv``. Every input starts unknown, both resets are held with the valids low and the data inputs
unknown, and after the release no control output (``smp_ready``, ``idx_ready``, ``pix_valid``, ``bus_out_valid``,
``cfg_ack``, ``scan_out``) may be unknown on any edge for 300 ``reg_clk`` cycles. Its self-test removes the reset of
the acquisition sequencer's state in a copy of the RTL and expects the check to fail on ``smp_ready``. The check covers
reset and the idle block only, and it cannot see an unknown reset net, since an RTL process with an unknown reset
takes its functional branch.

Netlists
--------

On the routed block of run ``route-5`` the sign-off command ran the bench on the synthesized and the final netlists
from random and all-ones starts (24 of 24 items), proved the final netlist equal to the synthesized one, and compared
it with the RTL, where 706 of 18,120 compare points rest on 20,000 random cycles because synthesis merged or removed
the registers listed under ``[[retimed]]``. ``scripts/scan_shift.py`` shifted a random pattern through all nine
chains of the final netlist in Icarus, with the kit's cell models and a unit delay on their flip-flops, and its
self-test breaks two chains and mis-wires a third.

Not covered
-----------

- The bench never raises ``scan_en`` or ``test_mode`` beyond the reset phases, so shift mode is simulated only on the
  netlist, by the scan shift script, and capture in test mode is not simulated at all.
- The interface gives no exact time for ``cfg_ack`` after a reset is released. The bench allows 12 ``reg_clk``
  cycles.
