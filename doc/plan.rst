Specification
=============

Seacoast-CFW weights each beamformed pixel of the flaw detector by its phase coherence factor (PCF) and its sign
coherence factor (SCF). It receives 16 channels of 12-bit RF for each firing, turns them into analytic samples with a
Hilbert filter, and keeps them in a trace store of eight SRAM macros. For each pixel it then reads one sample per
channel at the indices that the delay law gives, finds the phase of each sample, and emits the coherent amplitude
weighted by both factors. It is one flat block, ``seacoast_cfw``, on IHP SG13G2 at 133 MHz at the long-life grade.

The ports, registers and handshakes are specified in :doc:`interface`. This page fixes the arithmetic, the
pipeline, the units, the clocking and the floorplan. The reference model (``model/cfw_model.py``) is bit-exact to the
formulas below.

Firing
------

A firing is acquired, then imaged, because the store has one port per macro and holds one firing. In the acquisition
phase 16 channels of WINDOW samples arrive channel by channel, two samples a cycle. In the imaging phase four index
beats make one pixel, with the 16 indices in channel order, and PIXELS pixels end the firing. WINDOW, PIXELS and GAIN
are taken at the first sample transfer of the firing (:doc:`interface`, section "Firing").

Number formats
--------------

============================= ========= =========== ==========================================================
Value                         Bits      Signed      Scale
============================= ========= =========== ==========================================================
RF sample x                   12        yes         input LSB
analytic sample I, Q          12        yes         input LSB
phase p                       12        yes         pi/2048 per LSB, -2048 is -pi
offset phase p'               12        yes         p with bit 11 inverted
S1, S1' (sum of 16 phases)    16        yes         phase LSB
S2, S2' (sum of 16 squares)   27        no          phase LSB squared
variance V, V'                31        no          16 x S2 - S1 x S1
root R                        16        no          floor(sqrt(min(V, V')))
GAIN                          16        no          12 fraction bits
PCF                           16        no          15 fraction bits, 32768 is 1.0
sign count P                  5         no          samples with I >= 0, 0 to 16
SCF                           16        no          15 fraction bits, from the table below
coherent sums SI, SQ          16        yes         input LSB
magnitude M                   16        no          floor(sqrt(SI x SI + SQ x SQ))
weight W                      16        no          floor(PCF x SCF / 32768), 15 fraction bits
``pix_data``                  32        no          M x W, 15 fraction bits
============================= ========= =========== ==========================================================

Every width holds its full range, so no value wraps except the phase angle, which is taken modulo 2 pi.

Hilbert filter
--------------

Each channel is filtered on its own, with x[n] = 0 outside 0 <= n < WINDOW. The filter is a 31-tap antisymmetric
Hilbert transformer. Its coefficients are the ideal response 2/(pi k) for odd k, weighted by
0.54 + 0.46 cos(pi k/16), scaled by 2048 and rounded:

=== ===== === ===== === ===== === =====
k   C(k)  k   C(k)  k   C(k)  k   C(k)
=== ===== === ===== === ===== === =====
1   1292  5   207   9   65    13  16
3   401   7   117   11  34    15  8
=== ===== === ===== === ===== === =====

For each sample n of a channel:

- I[n] = x[n]
- A[n] = sum over k = 1, 3, ..., 15 of C(k) x (x[n-k] - x[n+k])
- Q[n] = clamp((A[n] + 1024) >> 11, -2048, 2047), with an arithmetic shift

Q saturates because a full-scale step gives abs(Q) up to 4279. The two filter lanes share one delay line of 17 beats.
Lane 0 forms even samples and lane 1 odd samples, so one beat in gives one pair of analytic samples out. Each beat
in the delay line carries its channel number, and a tap whose beat belongs to another channel, or to no channel, is
taken as zero. Channels therefore stream back to back, and only the end of the firing drains the line, with eight
empty beats. The last sample beat is registered at edge T, the eight empty beats follow at T+1 to T+8, the last pair
leaves the three filter stages into the write register at T+11, passes the store's write stage at T+12, and the macro
writes it at T+13. ``idx_ready`` is high from edge T+12, so the first index transfer can fall on edge T+13, and its
read reaches the macros at T+14, one edge after the last write.

Trace store
-----------

The store is eight RM_IHPSG13_1P_256x48_c2_bm_bist macros. Samples 2j and 2j+1 of channel c form one word, written to
macro c mod 8 at address {c[3], j[6:0]}:

=========== ===========
Word bits   Contents
=========== ===========
47:36       I[2j+1]
35:24       Q[2j+1]
23:12       I[2j]
11:0        Q[2j]
=========== ===========

Index i of channel c reads macro c mod 8 at address {c[3], i[7:1]}, and i[0] selects the high (1) or low (0) half of
the word. Beat b of a pixel holds channels 4b to 4b+3, so lane l reads macro l for even beats and macro l+4 for odd
beats, and the four reads of a beat go to four different macros. An index of WINDOW or more gives I = Q = 0, and its macro is still read, with the word discarded.

Every macro input is launched from a register on the falling edge of ``clk_core`` beside the macro's pins. The macro
samples it on the next rising edge, so the hold after these registers has half a period, and so has the path into
them. The enables (A_MEN, A_WEN, A_REN) of each macro are decided one cycle earlier, from the valid and channel of the
filter's write register and from the index transfer, and registered on the rising edge beside the macro
(``men_rise``, ``wen_rise``, ``ren_rise`` in ``cfw_sram``). Their half-period path is therefore a short hop from
one register to the next, while the long paths from the filter and the index unit have a full period. The read
address comes from the index register and has half a period. The write word and its address first pass a write
stage with two copies, one for the macros along channel A (0, 1, 4 and 5) and one for those along channel B (2, 3, 6
and 7), each placed at the middle of its channel over the gap between the macro columns, so that no bank's pins lie
more than about 600 um from it. A write therefore reaches its macro two edges after the
filter's write register, and a read one edge after the index register.

The bit mask inputs are tied high, A_DLY is tied high, and the BIST inputs are tied low.

Phase
-----

The phase of (I, Q) is a vectoring CORDIC on 16-bit x, y and z, computed exactly as follows. Shifts are arithmetic,
and z wraps modulo 65536.

1. If I < 0, set x = -4I, y = -4Q and z = -32768. Otherwise set x = 4I, y = 4Q and z = 0.
2. For i = 0 to 11: if y >= 0, set x, y, z to x + (y >> i), y - (x >> i), z + T(i). Otherwise set them to
   x - (y >> i), y + (x >> i), z - T(i). All three use the values from before the step.
3. p = bits 15:4 of (z + 8) modulo 65536. If I = Q = 0, p = 0 instead.

=== ===== === ===== === ===== === =====
i   T(i)  i   T(i)  i   T(i)  i   T(i)
=== ===== === ===== === ===== === =====
0   8192  3   1297  6   163   9   20
1   4836  4   651   7   81    10  10
2   2555  5   326   8   41    11  5
=== ===== === ===== === ===== === =====

T(i) is atan(2^-i) in units of pi/32768, rounded. Over every 12-bit I and Q, against the exact angle, the phase
error is at most 9 LSB for a sample of magnitude 64 or more, 27 LSB from 16 to 64, 53 LSB from 4 to 16 and 112 LSB
below 4. The two guard bits are few for small vectors, but samples of such small magnitude are noise.

Reduction
---------

For the 16 samples of a pixel, with p' = p with bit 11 inverted:

- S1 = sum of p, S2 = sum of p x p, S1' = sum of p', S2' = sum of p' x p'
- P = count of samples with I >= 0
- SI = sum of I, SQ = sum of Q

The phase sums fold the four lane values of one beat into the running sums in one cycle. The sign count and the
coherent sums are formed from the lane inputs, so the magnitude can start while the CORDIC lanes run.

Finishing
---------

- V = 16 x S2 - S1 x S1 and V' = 16 x S2' - S1' x S1'
- R = floor(sqrt(min(V, V')))
- t = (GAIN x R) >> 12, and PCF = 32768 - t if t < 32768, else 0
- SCF = table below, indexed by P
- W = (PCF x SCF) >> 15
- M = floor(sqrt(SI x SI + SQ x SQ))
- ``pix_data`` = M x W

=== ===== === ===== === ===== === ===== === =====
P   SCF   P   SCF   P   SCF   P   SCF   P   SCF
=== ===== === ===== === ===== === ===== === =====
0   32768 4   4390  8   0     12  4390  16  32768
1   16904 5   2391  9   257   13  7188
2   11094 6   1041  10  1041  14  11094
3   7188  7   257   11  2391  15  16904
=== ===== === ===== === ===== === ===== === =====

SCF(P) = 32768 x (1 - sqrt(1 - ((2P - 16)/16)^2)), rounded. The standard deviation of the phase is R/16 phase
LSBs, or R x pi/32768 rad, so PCF = 1 - gamma x sqrt(3) x R/32768 for GAIN = 4096 x sqrt(3) x gamma. The reset value
0x1BB6 gives gamma = 1. The offset phase gives the smaller variance when the phases cluster around pi, where p wraps.

Pipeline and latency
--------------------

Cycles count rising edges of ``clk_core`` from the edge of the pixel's last index transfer (edge 0). No stage ever
stalls: back-pressure is taken up by the output FIFO, and ``idx_ready`` protects the FIFO.

============================================ ========= ==================================================
Stage                                        Edge      Unit
============================================ ========= ==================================================
index register                               0         ``cfw_index``
read enables beside each macro               0         ``cfw_sram``
falling-edge address and enable registers    0.5       ``cfw_sram``
macro samples the address                    1         macro
read data into capture registers             2         ``cfw_sram``
bank and half select into lane registers     3         ``cfw_store``
coherent sums and sign count                 4         ``cfw_reduce``
CORDIC pre-rotation                          4         ``cfw_cordic``
CORDIC iterations, two a cycle               5 to 10   ``cfw_cordic``
squares of p and p'                          11        ``cfw_reduce``
phase sums                                   12        ``cfw_reduce``
variances, minimum, root, PCF and SCF        13 to 24  ``cfw_finish``
partial products of W                        25        ``cfw_finish``
W                                            26        ``cfw_finish``
partial products of M x W                    27        ``cfw_finish``
their sum into the output FIFO               28        ``cfw_finish``
``pix_valid`` high, pixel transferred        29        ``cfw_finish``
============================================ ========= ==================================================

The latency is therefore exactly 29 cycles without back-pressure, against the limit of 30. Within ``cfw_finish`` the
16 cycles go to the variances (13 and 14), their minimum (15), the root at two bits a cycle (16 to 23), t and PCF
(24), W (25 and 26) and the product (27 and 28). Each of the two 16 x 16 products is formed as two 16 x 8 products,
of the low and the high byte of SCF or of W, which are registered and added in the next cycle. A whole product is
about 6.3 ns of logic and did not fit one period at the late derate. The magnitude runs from edge 5 alongside, with
root stage s at edge 9 + 2s, and M waits from edge 23 for the product.

At four beats a pixel, one pixel can start every four cycles, so a pixel leaves every four cycles when nothing
stalls: 133.0 MHz / 4 = 33.25 Mpixel/s against the requirement of 33. A pixel holds its place in the output FIFO from
its first beat at edge -3 until its transfer at edge 29, and ``idx_ready`` can offer the place again for a first beat
at edge 30. At that rate 8 earlier pixels therefore still hold places whenever a first beat is due. The FIFO has 9
places, the output register and 8 entries behind it, so it never stops the index link. With 8 places the first beat
would wait one cycle whenever it met the edge at which the oldest pixel leaves, and the rate would fall below 33
Mpixel/s.

Units
-----

Each unit is a module in a file of its own name under ``rtl/``.

========================== ================================================================== ==============
Unit                       Job                                                                Cells
========================== ================================================================== ==============
``seacoast_cfw``           top: unit instances and port wiring                                9
``cfw_acq``                sample ingress, channel and pair counters, phase sequencer,        460
                           firing parameters
``cfw_hilbert``            shared delay line, two FIR lanes, saturation, write word           7,396
``cfw_store``              write stage, write and read routing, eight ``cfw_sram``, lane      4,490
                           registers
``cfw_sram``               macro, enable registers, falling-edge input registers, capture
                           register
``cfw_index``              index ingress, beat and pixel counters, read addresses,            347
                           out-of-window detection, output credit
``cfw_cordic``             one vectoring lane, four instances                                 3,169 to 3,217
``cfw_reduce``             eight squarers, coherent sums, sign count, phase accumulators      5,152
``cfw_finish``             variances, minimum, roots, PCF, SCF, weighting, output FIFO        15,064
``cfw_regs``               register file and access engine on ``clk_core``                    380
``cfw_cfg_port``           ``reg_clk`` front end and handshake crossing                       358
``cfw_bus_pipe``           two register stages of 129 bits, no reset                          516
``cfw_clock_gate``         sg13g2_slgcp_1, test enable from ``scan_en``
``cfw_sync``               two-flop synchronizer with a synchronous clear
``cfw_reset_sync``         reset synchronizer, bypassed in ``test_mode``
========================== ================================================================== ==============

The cell counts are those of the synthesis after the changes listed under "RTL freeze" (run ``r1``), 46,910 cells in
all with 5,466 flip-flops. The first synthesis (run ``synth-1`` in ``runs/``) gave 45,602 cells
with 5,021 flip-flops against the 31,300 first planned, and the floorplan is sized from it (see "Floorplan"). The reset
synchronizers and ``cfw_sync`` instances add 14 cells. LANES is 4, since throughput is LANES/16 pixels a cycle and
only 4 meets 33 Mpixel/s.

Clocks, resets and modes
------------------------

``clk_core`` drives the datapath, the store, the register file and the bus stages. ``reg_clk`` drives only the
register port's front end. A register request crosses as a four-phase level handshake. The request level passes a
two-flop ``cfw_sync`` into ``clk_core``, while the front end holds address, write data and write enable stable, which
makes them a qualified crossing. The core carries out the access once, one edge after the synchronized request
rises, holds the read data, and raises the acknowledge level one edge after that, which returns through a second
``cfw_sync``. The held address, data and read data registers have no reset, and the other domain reads them, so each
loads only from a single flop that its domain's reset clears (``access`` in the core, ``idle`` in the front end). An
asynchronous reset can then only stop a load, never start one, whatever the order in which it reaches the flops.

Each reset is asserted asynchronously in its own domain and released through ``cfw_reset_sync``. Each is also carried
into the other domain by a ``cfw_sync`` that asserts and releases it synchronously, where it only clears the
handshake synchronizer of that side. A foreign reset therefore never clears a register in the middle of its setup
window, and a register write is carried out completely or not at all.

Clock gates (``cfw_clock_gate``) are instantiated in the RTL for the acquisition and filter registers, each CORDIC
lane, the reduction and finishing registers, and each macro's capture register. A gated clock is high only while
``clk_core`` is high. Outside ``shift`` a CORDIC lane's clock pulses only in cycles in which a beat enters the lane or
is in flight in it, and a macro is enabled (A_MEN) only in a cycle in which it is written by the acquisition or read
for an index beat, so an idle block clocks no lane and enables no macro. Every flip-flop is replaced by a scan
flip-flop. The chains are stitched by location after global placement: eight balanced chains on ``clk_core`` and one
on ``reg_clk``, falling-edge flip-flops first, none ending on a synchronizer's first stage. The falling-edge part of
each ``clk_core`` chain holds the write registers of one bank and starts at its end nearer the chain's ``scan_in``
pin, since that first register has half the shift period from the pin. In ``shift`` the clock gates are open and
``test_mode`` bypasses the reset synchronizers.

The clock gates are copied by the clock tree, one copy for each leaf of at most six registers (see "Clock tree and
routing"), so that gated and free registers of one place share the tree down to their branch buffer. Every copy has
the gate's enable and test enable. The skew limit of 0.6 ns at the rising-edge registers and macros is judged on the
sign-off extraction.

``clk_core`` may have a high time of 45% to 55% of its period, which moves its falling edge by up to 0.376 ns. The
rise-to-fall and fall-to-rise paths of ``clk_core`` carry this as extra uncertainty on top of the 0.225 ns for setup
and 0.05 ns for hold.

The long-life grade
-------------------

``constraints/grade.tcl`` applies the grade over the installed kit, and every mode's SDC and the flow source it:

- a late derate of 1.05 x 1.04 = 1.092 on every cell delay (OCV and aging), and 0.95 early
- 5% early and late on nets
- a maximum transition of 0.6 ns on every core net
- a non-default rule of twice the minimum width (0.40 um) on Metal4 and Metal5 for clock trunk nets, which are the
  clock tree nets that drive a clock buffer or clock gate rather than a register or macro clock pin

Port budgets
------------

External delays count from the mean clock arrival at the registers.

=========================== ============ =============== ===============================================
Ports                       External     Internal        Note
=========================== ============ =============== ===============================================
``smp_`` inputs             45% (3.383)  4.135 - 0.225   into the acquisition registers in the west band
``idx_`` inputs             40% (3.007)  4.511 - 0.225   into the index register in the north band
``pix_`` outputs            50% (3.759)  3.759 - 0.225   from the FIFO output register in the east band
``bus_`` in and out         50% (3.759)  3.759 - 0.225   each end of the 1.9 mm bus
``cfg_`` in and out         40% (16.0)   24.0 - 0.225    ``reg_clk``
=========================== ============ =============== ===============================================

The bus crosses the block in three segments: half a period from the west pins to stage one at a quarter of the
width, a full period between the stages, and half a period from stage two to the east pins.

Floorplan
---------

The outline is a rectangle of width to height 1.6:1 at a starting utilization of 52%, taken as standard-cell area
plus macro area over core area on the scanned netlist before the clock tree. The eight macros (596.48 x 118.78 um)
stand in two columns and four rows, unrotated (R0 or MX), with about 40 um between the columns. Row k holds macro k
(west) and macro k+4 (east), which is lane k's bank. Rows 0 and 1 face each other across channel A, and rows 2 and 3
across channel B. Rows 1 and 2 stand back to back across channel C, which carries no macro pins.

The array is shifted west, so that the acquisition band (``cfw_acq``, ``cfw_hilbert``, sample and bus-entry pins) is
about 200 um wide and the lane band east of the array about 450 um. The lane band holds the four CORDIC lanes in row
order with the reduction unit among them. ``cfw_finish`` fills the south band, because at 60% its cells need 1,620 um
of the band's 1,750 um. Its pipeline runs as a loop along the band, from the squares under the reduction at the east
end, west through the variances and roots, and back east to the products and the output FIFO by the pixel pins low on
the east edge. ``cfw_index`` sits in the north band by the index pins, and ``cfw_cfg_port`` and ``cfw_regs`` at the
west end of the south band by the register pins. Each band is sized from its units' cell area at no more than 60%
density before the clock tree, and the south band at 55%, since repair adds about 2% to its cells. A fence in the
shape of an L at the band's east end and the lane band's south-east corner was tried and cost 1.4 ns of setup at
placement (run ``place-4``). Cells that a repair adds join the fence that their centre stands in, and a member that
reaches outside its fence's whole sites and rows is moved just inside before legalization, because the legalizer's
group pass cannot start its search from there and then places the whole fence toward its ends (run ``place-5``).
The falling-edge input registers and capture registers sit in channels A and B at
the pins of their macros. The bus runs through channel C on Metal3 and Metal5, with stage one at about a quarter of
the width and stage two at about three quarters, but west of the lane band. The two copies of the write stage sit at
the middle of channels A and B over the gap between the macro columns.

``clk_core`` enters at the middle of the south edge, and its root buffer there feeds a center buffer among the
tree's top drivers (see "Clock tree and routing"). The scan inputs of the
``clk_core`` chains stand over the column gap: chains 0 to 3, which start in the banks of rows 0 and 1, on the south
edge, and chains 4 to 7, which start in rows 2 and 3, on the north edge beside the index pins. From the south edge
the top row's chain input was 1.5 mm from its first register and missed its budget in ``shift`` (run
``release-1``). The power grid uses Metal1 followpins, Metal5 horizontal straps that also cross the macros' Metal4
supply pins, and TopMetal1 vertical straps, which are the block's supply pins. Signals route on Metal1 to Metal5, and
TopMetal2 is left to the chip.

Clock tree and routing
----------------------

``flow/clock_tree.tcl`` builds both clock trees in the tree step, with every register and macro clock pin the same
number of stages from its clock port. For ``clk_core`` these are the root buffer at the port, a center buffer, two
spine drivers, six hubs, 19 taps and 66 region drivers (``sg13g2_buf_16`` as built), 241 branch buffers
(``sg13g2_buf_8`` as built) and 1,751 leaves (run ``release-4-1``); the balance step below weakens some. Each level is cut from the placed pins by balanced bisection,
so the structure follows the floorplan and the placement, with one rule from the floorplan: the macros block Metal4,
the trunks' upright layer, so a trunk net can cross a macro row only west of the array, east of it or in the gap
between the macro columns. A group that has loads of one macro column on both sides of a row is therefore cut at that
row first, and only a group that fits one driver may still straddle a row; its driver stands at the crossing that
brings its farthest load nearest, halfway up its loads' extent. The rows, columns and crossings are read from the
placed macros. Every other driver stands at the centre of its loads. The port lies on the south edge, so the root
buffer there drives one center buffer placed among the top drivers by the same rule, and the north and south of the
block are about equally far from it. The tree builder does not run.

================= ================================ ========== ==============================================
Level             Cell                             Fanout     Note
================= ================================ ========== ==============================================
root              ``sg13g2_buf_16``                1          at the clock port, drives the center buffer
center            ``sg13g2_buf_16``                2 to 4     among the top drivers
spine to region   ``sg13g2_buf_16`` or weaker      4 or 8     four where the net spans more than 200 um
branch            ``sg13g2_buf_8`` or weaker       4 or 8     as above
leaf, gated       copy of the clock gate           1 to 6     at most 24 fF estimated
leaf, free        ``sg13g2_buf_1`` or delay cell   1 to 6     ``sg13g2_dlygate4sd1_1`` under 9 fF
leaf, falling     copy of the bank inverter        1 to 8     ``sg13g2_inv_2``
================= ================================ ========== ==============================================

A leaf's delay follows its load, so the pins behind each head (a clock gate, a bank's inverter, or none for free
registers and macros) are cut until a group's estimated load, 3 fF a pin and 0.16 fF for each micron of its half
perimeter, is at most 24 fF. The clock gate has the output stage of ``sg13g2_buf_1``, whose clock slew at the typical
corner reaches 150 ps near 35 fF. A free leaf under 9 fF, mostly a lone register, is a ``sg13g2_dlygate4sd1_1``,
which has the same output stage and brings the leaf to the gates' delay. A trunk net that spans more than 200 um
gets an ``sg13g2_antennanp`` beside each load, because a long Metal4 run to a single small gate exceeds the antenna
ratio. The diodes count against the fanout limit, so such a net drives four cells. A shorter net whose loads lie
more than 100 um apart upright crosses the channel between two macro rows on one Metal4 trunk, and the small gate of
a delay-cell leaf on it can exceed the ratio as well (two branch nets of run ``release-4`` took a diode in a second
trunk pass and drove nine cells). The tree step puts a diode beside each such delay cell, and a group whose loads and
diodes would exceed eight is cut in two first (run ``tree-4``).

Equal stages leave a driver near the center, or with few or near loads, early. Once the constraints are read, the
balance step of ``flow/clock_tree_balance.tcl`` goes down the levels from the spines to the leaves and gives each
driver whose whole subtree is early by more than 0.03 ns the next weaker cell (``sg13g2_buf_16`` down to
``sg13g2_buf_4``, branch buffers down to ``sg13g2_buf_2``, free leaves from ``sg13g2_buf_1`` to the delay cells). After
each round the placement estimate runs again, and a cell whose subtree then ends later than the latest leaf before,
or whose output slew exceeds the tree's slowest before the balance, goes back. No cell is added, so the tree keeps its
stages, and a weaker cell fits in the place of the stronger. On release 3.0's placement the balance weakened 267
cells of ``clk_core`` and took the rising-edge spread at global routing from 0.287 ns to 0.259 ns (run ``tree-3``);
on the sign-off extraction of release 4.1 the rising-edge skew is 0.400 ns and the falling-edge skew 0.166 ns (run
``release-4-1``).
With the rows respected, the tree step's estimate follows global routing closely (correlation 0.98 per pin before the
balance); before, trunk nets that joined loads across a row detoured by up to 1.7 mm and the estimate did not see it
(runs ``route-10``, ``tree-3``). ``CLOCK_TREE = builder`` keeps the tree builder's tree and the balance steps of
``flow/clock_balance.tcl``, as release 3.0 built it.

Clock trunk nets are the clock nets that drive a clock buffer or clock gate. The grade gives them the double-width
rule and Metal4 and Metal5. Routed with every other net, the router leaves short Metal2 and Metal3 wires on about an
eighth of them, further than a gcell from their pins (148 of 1,186 in run ``release-2``): it reads a layer below its
lowest routing layer as one to use on its tracks, not as a bar, so neither their route guides nor the routing layers
keep it off Metal3 where a Metal3 track joins two pins (run ``trunk-4``). The flow therefore draws them in three
steps (``TRUNK_PASS = 1``, the default):

- After global routing, a step of its own (``flow/trunk_route.tcl``) routes the trunk nets alone while Metal2 and
  Metal3 are blocked everywhere but in zones of 1.2 um around the trunks' pins, and Metal2 is kept 0.1 um off every
  other net's pin inside those zones (``flow/trunks.tcl``). The trunks reach Metal4 by via stacks at their pins. A
  trunk over the antenna ratio gets diodes, and the pass runs again in a new session with every wire taken off, until
  no trunk is over the ratio (three sessions in run ``trunk-5``). A few trunks come out with a lower wire where another
  trunk's pin zone lies on their way (9 of 1,186 in run ``trunk-5``).
- Detailed routing holds the trunks as drawn (``flow/trunk_hold.tcl``) and routes every other net around them. It
  uses the access points that the trunk pass stored, since its own pin access crashes with held nets, and so leaves
  the other nets' antennas to the ECO.
- The timing ECO's trunk repair (``ECO_REPAIRS`` with ``trunks``) routes the trunk nets that still have lower wires
  again, alone and under the keep-out of their own pins, with every other net held. The ECO then mends the antennas
  of the other nets.

Three earlier ways were dropped: routed first on every layer and held, the trunks' lower wires took the pin access of
neighbouring cells and left 170 shorts (run ``trunk-2``); routed first and not held, 112 of them came out open (run
``route-8``); routed again by the ECO on Metal4 and Metal5 alone, the nets that their via stacks pushed out could not
route around them (run ``trunk-3``). With the trunks' antennas left to the ECO, the three trunks that got diodes there
came out open (run ``eco-7``). ``TRUNK_PASS = 0`` routes the trunks with the rest, as release 2.0 did.

Estimates, margins and the timing ECO
-------------------------------------

Every estimate of the flow uses the platform's layer values with values fitted to the sign-off extraction over them
(``flow/layer_rc.tcl``, run ``rc-1``), so that repair at placement and after global routing sees the loads that
extraction finds. Hold is repaired to a margin of 0.08 ns on those estimates, the largest amount by which extraction
read an endpoint's hold slack below the global-route estimate (0.06 ns), with 0.02 ns for the step from global to
detailed routes (run ``gap-1``; on the block of run ``release-2`` the largest gap was 0.052 ns). The routed
database then passes the incremental timing ECO of ``flow/eco.tcl``, whose result is the block that is signed off: it
extracts the block as sign-off does, sizes cells on setup paths to 0.1 ns over zero, repairs hold to 0.03 ns while
the ports' own nets are held, sizes up the drivers of nets over a slew or capacitance limit (a buffer beside the
driver where there is no larger size, or for a macro output; the SRAM's output limit, which its Liberty gives on the
bus where the timer does not read it, is checked by the ECO itself, run ``trunk-5``), and routes only the nets that it
edited, with every
other wire held and checked unchanged. Antennas found after its routing are mended, and the nets of the
diodes route in a session of their own. Where its own extraction of the result
still shows a setup, hold or limit miss, a second round runs on its result.

Spare cells
-----------

A block that stays in service as long as this one needs spare cells in its base layers, so that a change of a few
gates can later be made in the metal layers alone. ``flow/spares.tcl`` creates them at the end of global placement,
after the scan chains are stitched, when ``SPARES = 1``. It is off by default, because the placement with spares did
not legalize in run ``spares-1``, which had no fence edge check (run ``place-5``), and has not been run since.

Each cluster holds a two-input NAND and NOR, an inverter, a 2:1 mux, an XOR, an AOI21 and an OAI21 (``_1`` drives),
an ``sg13g2_buf_8`` (the drive that the flow's repairs use most), an ``sg13g2_sdfrbp_1``, a free tie-high cell and
two free antenna diodes, and the quarter of the clusters in the densest logic holds a second NAND and NOR. The
inputs are tied low by tie cells of the cluster, up to eight pins a tie, on nets of their own, and the outputs are
open. The spare flip-flop is held cleared by its tied reset and is a sink of ``clk_core``, so the tree step clocks it
from a nearby leaf. The sites are a greedy cover of the row sites, sampled every second row and every 8 um, at
135 um, so that every row site lies within 150 um (Manhattan) of a cluster that holds every kind, with 15 um left
for sampling, the cluster's extent and legalization. Every spare but the flip-flop, the spares' tie cells and their
nets are marked do-not-touch after global connection (which skips such cells), the tie merge passes them by, and
they are fixed once legalized. They stay off the scan chains, which are stitched before the sites are known.

Size
----

The first synthesis at full size gave 45,602 cells and 712,871 um2 of scanned standard-cell area, with 566,799 um2 of
macros (run ``synth-1``). At 52% and 1.6:1 this gives a core of 1995.84 x 1247.40 um. The bands then come out at
these densities before the clock tree: west 0.45, lane 0.45, south 0.60, north 0.05, and the store's channels 0.27,
so the array stands 250 um from the west edge and 513 um from the east edge. Run ``synth-1`` in ``runs/`` compares
each unit with the first plan.

RTL freeze
----------

The RTL was frozen at commit ``14d970c``. The frozen netlist measures:

=================================================== =====================
Figure                                              Value
=================================================== =====================
synthesized cells (without tie cells)               41,396
standard-cell area after scan replacement           723,958 um2
macro area (eight macros)                           566,799 um2
core at 52% and 1.6:1                               1995.84 x 1247.40 um
utilization of that core                            51.85%
=================================================== =====================

The figures come from the floorplan step's report (``floorplan_plan.txt``) of run ``route-3``, and the runs up to
``route-6`` build the same netlist. A later RTL change needs a reason from a report, a review finding or a failing
test, and goes through the same review as the plan.

These changes were made after the freeze for timing closure, each for a miss of run ``route-5`` (commit ``3652bab``):

- The two 16 x 16 products at the end of ``cfw_finish`` (W from PCF and SCF, and M x W) are each split over two edges.
  Each was about 6.3 ns of logic, and they set the worst setup slack of -0.252 ns (``u_finish/pcf[8]`` to
  ``u_finish/weight[13]``). The latency rises from 27 to 29 cycles, and the output FIFO gains a ninth place so that
  it still never stops the index link (see "Pipeline and latency").
- The macro enables are decided a cycle earlier and registered on the rising edge beside each macro. The half-cycle
  paths into the falling-edge enable registers of banks 1 and 4 missed by up to 0.21 ns with the duty-cycle
  uncertainty.
- The write word and its address pass a write stage with one copy for each of channels A and B. The write data ran up
  to 0.9 mm from the filter's write register to all eight banks, and 68 pins exceeded the maximum transition of 0.6
  ns, the worst at 0.796 ns on ``u_store/g_bank[4].u_sram/din_fall[7]``. A write now reaches its macro one cycle
  later, which still leaves it one edge ahead of the first read of the firing (see "Hilbert filter").

After these changes the floorplan step of run ``r1`` (commit ``bfa21e3``) counts 46,910 cells with tie cells
(45,649 at the freeze), 5,466 flip-flops and 751,505 um2 of standard cells after scan replacement. The outline stays
at the frozen 1995.84 x 1247.40 um, where the utilization is now 52.95%.

Assertions for the rules of "Clocks, resets and modes" were added at the same time: a macro is enabled only for a
write word or a read beat, a lane's clock gate is enabled only while a beat is in the lane, and a gated clock rises
only while ``clk_core`` is high and falls only while it is low. They add no logic: the synthesized netlist before
technology mapping is the same with and without them, apart from generated names.

Known timing hazards
--------------------

- The macro read path, clock to A_DOUT, is 5.26 to 5.55 ns at the slow corner, or 6.06 ns with the late derate,
  against 7.29 ns after uncertainty. The capture register takes A_DOUT directly at the pins.
- The macro input hold of 0.85 to 1.4 ns at the slow corner and 0.3 to 0.64 ns at the fast one is met by the
  falling-edge launch, with no hold buffers.
- The phase accumulator adds four lane values and the running sum in one cycle, with its inputs from four lanes
  stacked up to about 450 um apart.
