Verification
============

The block is verified against the specification (:doc:`plan`) and the interface (:doc:`interface`) by a bit-exact
reference model, a self-checking top-level testbench, the sign-off command's coverage and mutation checks, and
short directed simulations. Figures below name the run in ``runs/`` that gave them.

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
``core_reset``    core reset at every phase of a read and a write handshake, in mid-traffic, then a mode change
``reg_reset``     register port reset at every phase of a handshake, in mid-traffic
``reconfig``      GAIN and WINDOW written during a firing at PIXELS 1 and 8, and between firings
``out_of_window`` indices at and beyond WINDOW
``registers``     every register and the handshake rules, an access in the first cycle after each reset
``random``        two random cases back to back with random traffic (seed 2)
``coherent``      one tone delayed per channel, so the delayed indices read equal samples (coherent pixels)
================= ==================================================================================================

The bench expects a latency of exactly 29 cycles, as the specification gives it with the two product stages at the
end of the finishing unit (:doc:`plan`, section "Pipeline and latency"), and fails on any pixel that met no
back-pressure and arrives at another cycle. Every run that emits pixels prints ``FIGURE latency_cycles``, the largest
latency of such a pixel. On RTL without the product stages every run that emits pixels therefore fails at its first
pixel. In run ``fn-2``, before the product stages, the workload gave 250 pixels per 1,000 cycles
(33.25 Mpixel/s at 7.518 ns) and the latency was exactly 27 cycles in every run. In run ``tb-1`` the bench of this
page, with its latency set to 27 in a copy of the project, passed all twelve runs on that RTL.

The latency sets how long a pixel holds its place in the output FIFO. The place is taken with beat 0, three cycles
before the last beat, and given up when the pixel is transferred 29 cycles after the last beat, so each place
serves one pixel every 33 cycles. Eight places would carry at most 242 pixels per 1,000 cycles against the 250 that
the workload run requires, so the interface gives the FIFO a ninth place and the bench allows at most 9 places held.
A copy of the RTL with 8 places at 29 cycles gave 242.63 pixels per 1,000 cycles and failed the workload run.

Mode change
-----------

Run ``core_reset`` ends with a change to ``shift`` and back in the middle of traffic. A firing of case ``oow`` first
leaves STATUS.OOW set. A firing of case ``w32`` then starts with ``pix_ready`` high in 30% of cycles, GAIN and PIXELS
are written during its acquisition, and once all 8 places of the output FIFO are held the block is taken through
these steps:

1. ``test_mode`` rises. Two cycles later ``scan_en`` rises, and ``clk_core`` changes to the 40 ns period of ``shift``
   at its next rising edge.
2. For 64 ``clk_core`` cycles ``scan_in`` carries a random pattern, changed after each rising edge of the chain's
   clock.
3. ``scan_en`` falls and ``clk_core`` returns to its period. Two cycles later ``test_mode`` falls.
4. Four cycles later, just after the next ``reg_clk`` edge, both resets are asserted together. ``rst_reg_n`` is
   released after 180 ns (4.5 ``reg_clk`` cycles) and ``rst_core_n`` one ``reg_clk`` period later, as at power-up.
5. CTRL, WINDOW, PIXELS and GAIN must read their reset values and STATUS must read 0. Case ``w32`` then runs in full
   with gaps on both links and random ``pix_ready``, each pixel is compared with the model's, and STATUS and the
   registers are read again.

The interface defines no port behaviour in test mode and asks for no reset when test mode ends. The bench asserts
both resets because shift loads every flip-flop of the netlist from the chains. From the rise of ``test_mode`` until
the core reset is asserted it ignores ``smp_ready``, ``idx_ready``, ``pix_valid``, ``pix_data`` and ``cfg_ack``, and
it does not compare the pass-through bus for beats that passed its stages while ``scan_en`` was high, since those
registers are in the chains.

The bench cannot check the chains themselves. In the RTL ``scan_in`` is unconnected and ``scan_out`` is tied low,
because the chains are stitched after placement, so neither the shifted pattern nor ``scan_out`` is compared, and
capture (``test_mode`` high with ``scan_en`` low) is only passed through on the way in and out. Shift on the chains is
simulated by ``scripts/scan_shift.py`` on the final netlist (see "Netlists").

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL under the bench and draws mutants of the RTL. In run
``access-1`` (the RTL of commit ``1f1637b`` and the bench of this page) coverage was 603 of 603 lines and 152 of 152
branches, and the bench caught 29 of 30 mutants of the general draw (96.7%) and 20 of 20 of the control draw, where
the command proved mutant 99 (the front end's ``releasing`` flag without reset) equivalent. Mutants 7 (the registered
enable of macro 6 stuck at 1), 92 (the clock gate enable of CORDIC lane 0 stuck at 1) and 100 (bit 3 of the
acquisition's drain counter stuck at 1 at its decrement) were set aside by the command's own rule and redrawn. The
one survivor changes no port:

=== ===================================================== ======================================================
#   Mutant                                                Why no port-level test sees it
=== ===================================================== ======================================================
5   the clock gate of magnitude root stage 5 takes an     The stage loads half a cycle early from a stage that
    inverted clock at the cell's CLK pin                  holds its value for four cycles, so every pixel is
                                                          unchanged. Only the clock rule and the timing change.
=== ===================================================== ======================================================

Stage s of the magnitude root loads at edge 9 + 2s, so stage 5 loads at edge 19 from stage 4, which loaded at edge 17
and loads again at edge 21 at the earliest. With CLK inverted the cell's latch takes the enable while ``clk_core`` is
high and the gated clock is high while ``clk_core`` is low, so the stage loads at the falling edge in the middle of
cycle 18. It takes the same value, and stage 6 reads it only at edge 21. A pixel takes four index beats, so pixels
are at least four cycles apart and stage 4 never changes between the two load times. The fault turns the paths into
and out of the stage into half-cycle paths, which only timing analysis and the assertions below can see. In run
``tb-2`` the fault was written by hand into a copy of the RTL, where the bench passed all twelve runs. Faults of the
kinds of a macro's read enable ignoring the index transfer and a CORDIC lane's clock gate always enabled, survivors of
earlier draws, were written by hand in the same run, and they change no port either (see below).

The mutants check takes the RTL as Yosys reads it, without assertions, so the assertions in the RTL cannot catch a
mutant there. The clock-gating and macro-enable rules of the specification ("Clocks, resets and modes") are checked by
these assertions instead, in every bench run, because the bench is built with them and a failed assertion fails its
run:

========================================== ==================== ==================================================
Assertion                                  Module               Rule
========================================== ==================== ==================================================
``a_enabled_for_beat``                     ``cfw_store``        A_MEN of a macro is high only for the word in the
                                                                write stage or for the read beat in the index
                                                                register
``a_clock_for_beat``                       ``cfw_cordic``       a lane's clock gate is enabled only for a beat that
                                                                enters the lane or is in it
``a_rise_with_clock``,                     ``cfw_clock_gate``   a gated clock rises only while ``clk_core`` is high
``a_fall_with_clock``                                           and falls only while it is low
========================================== ==================== ==================================================

In run ``tb-2`` each of these faults was written by hand into a copy of the RTL and made its assertion fire in run
``workload``. Built without assertions, as in the mutants check, the bench passed all twelve runs on every one of
them, so the assertions are the only test of these rules.

=============================================================== =============================================
Fault                                                           Assertion that fired
=============================================================== =============================================
read enable of macro 0 ignoring the index transfer              ``a_enabled_for_beat`` of macro 0, in idle
enable of macro 6 stuck at 1 (the kind of mutant 7)             ``a_enabled_for_beat`` of macro 6, in idle
lane enable of every CORDIC lane stuck at 1                     ``a_clock_for_beat`` of lane 0
CLK pin of the clock gate of magnitude root stage 5 inverted    ``a_rise_with_clock``, and ``a_fall_with_clock``
(mutant 5)                                                      once the run continued past the first failure
=============================================================== =============================================

Directed simulations
--------------------

``scripts/directed.sh`` simulates the RTL in Icarus Verilog 13 with the kit's cell and macro models and one of two
benches, in CI and in ``make signoff``. Each bench has a self-test that mutates a copy of the RTL and expects the
bench to fail with a given line.

In the four-state check (``tb/cfw_xcheck.sv``) every input starts unknown, both resets are held with the valids low
and the data inputs unknown, and after the release no control output (``smp_ready``, ``idx_ready``, ``pix_valid``,
``bus_out_valid``, ``cfg_ack``, ``scan_out``) may be unknown on any edge for 300 ``reg_clk`` cycles. Its self-test
removes the reset of the acquisition sequencer's state and expects the check to fail on ``smp_ready``. The check covers
reset and the idle block only, and it cannot see an unknown reset net, since an RTL process with an unknown reset
takes its functional branch.

The reset-access bench (``tb/cfw_reset_access.sv``) runs both clocks at their rates and forces one reset arrival
late, which a zero-delay simulation otherwise never shows:

- A read of GAIN is acknowledged across a core reset. While its acknowledge is in the front end's first
  synchronizer stage, ``rst_core_n`` falls 0.1 ns before a ``clk_core`` edge and reaches the request synchronizer's
  second stage 0.3 ns after the other flops. An acknowledge given before the release must carry the value written
  before the read, and one given after it GAIN's reset value.
- A write of GAIN is taken by the core's first synchronizer stage, ``clk_core`` then stops between two edges with
  neither reset low and runs again 2 ns before ``rst_reg_n`` falls, and the requester offers a write of PIXELS during
  the port reset. Afterwards GAIN must read the value taken and PIXELS its old value.

Its self-test puts back, one at a time, the load enables that combine two reset-cleared flops (``req_seen &&
!ack_level`` for the read data, ``!req_level && !releasing`` for the held request). On the RTL of commit ``2a95dba``,
which had both, the bench read 0x1BB6 for 0x1234 and found PIXELS written from the offered request. The bench covers
these two orders of arrival only; reset-domain crossings are not searched otherwise.

Netlists
--------

On the routed block of release 4.1 (run ``release-4-1``), whose netlist holds 1,368 clock-gate cells, most of them
the clock tree's leaf copies, the sign-off command ran the bench on the synthesized and the final netlists from random
and all-ones starts (24 of 24 items), proved the final netlist equal to the synthesized one (197 outputs, the next
states, clocks and resets of 5,469 registers, 1,744 macro inputs), and compared it with the RTL, where 5,467 of 5,939
registers' next states are proved and the others rest on 20,000 random cycles (64 runs, no difference), because
synthesis merged or removed the registers listed under ``[[retimed]]``. In all, 472 of 18,904 compare points rest on
the random cycles.
``scripts/scan_shift.py`` shifted a random pattern through all nine chains of the final netlist in Icarus, with the
kit's cell models and a unit delay on their flip-flops, and its self-test breaks two chains and mis-wires a third.

Not covered
-----------

- The bench raises ``scan_en`` only in the mode change, where the RTL has no chains to shift. Shift on the chains is
  simulated only on the netlist, by the scan shift script, and capture in test mode is not checked at all.
- The interface bounds the ``cfg_ack`` of a request left pending by a core reset at 8 ``reg_clk`` cycles after the
  release, and the bench allows 12, so it does not check that bound.
- The bench cannot tell whether the simulator was built with the assertions of the RTL. Built without them it passes
  on every fault of the clock-gating and macro-enable rules that was tried.
