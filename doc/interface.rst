Interface
=========

Seacoast-CFW has four data links on ``clk_core``, a pass-through bus, a register port on ``reg_clk`` and the test
controls. Every figure that a testbench needs is stated here once. The arithmetic behind ``pix_data`` is defined in
the specification (:doc:`plan`, sections "Number formats" to "Finishing").

Ports
-----

======================== ===== ===== ========= ==== ======================================================
Port                     Dir   Width Clock     Edge Meaning
======================== ===== ===== ========= ==== ======================================================
``clk_core``             in    1               S    datapath clock, 133 MHz (7.518 ns)
``rst_core_n``           in    1               S    core reset, active low
``reg_clk``              in    1               S    register port clock, 25 MHz (40 ns)
``rst_reg_n``            in    1               S    register port reset, active low
``smp_valid``            in    1     clk_core  W    sample beat valid
``smp_ready``            out   1     clk_core  W    sample beat ready
``smp_data``             in    24    clk_core  W    sample 2j in bits 11:0, sample 2j+1 in bits 23:12
``idx_valid``            in    1     clk_core  N    index beat valid
``idx_ready``            out   1     clk_core  N    index beat ready
``idx_data``             in    32    clk_core  N    index of channel 4b+i in bits 8i+7:8i of beat b
``pix_valid``            out   1     clk_core  E    pixel valid
``pix_ready``            in    1     clk_core  E    pixel ready
``pix_data``             out   32    clk_core  E    weighted amplitude, unsigned, 15 fraction bits
``bus_in_valid``         in    1     clk_core  W    raw-export bus entry, valid
``bus_in_data``          in    128   clk_core  W    raw-export bus entry, data
``bus_out_valid``        out   1     clk_core  E    raw-export bus exit, valid
``bus_out_data``         out   128   clk_core  E    raw-export bus exit, data
``cfg_req``              in    1     reg_clk   S    register request
``cfg_we``               in    1     reg_clk   S    write enable
``cfg_addr``             in    8     reg_clk   S    word address
``cfg_wdata``            in    32    reg_clk   S    write data
``cfg_ack``              out   1     reg_clk   S    acknowledge, high for one cycle
``cfg_rdata``            out   32    reg_clk   S    read data, valid while ``cfg_ack`` is high after a read
``test_mode``            in    1               S    test mode, 0 in functional operation
``scan_en``              in    1               S    scan shift enable, 0 in functional operation
``scan_in``              in    9               S, N scan chain inputs: 0 to 3 and 8 south, 4 to 7 north
``scan_out``             out   9               S    scan chain outputs
======================== ===== ===== ========= ==== ======================================================

Samples are 12-bit two's complement. All other fields are unsigned unless stated. Chains 0 to 7 of ``scan_in`` and
``scan_out`` are clocked by ``clk_core`` and chain 8 by ``reg_clk``. The RTL ties ``scan_out`` low, and the chains are
stitched after placement.

Valid/ready links
-----------------

A beat is transferred at a rising edge of ``clk_core`` at which both valid and ready are high. The sender holds
valid and data stable until the transfer. No ready depends combinationally on the same link's valid, and
``pix_valid`` never depends on ``pix_ready``. Ready may fall without a transfer.

Firing
------

A firing has an acquisition phase and an imaging phase. The values of WINDOW, PIXELS and GAIN that the registers
hold before the edge of the firing's first sample transfer are taken for the whole firing.

Software changes WINDOW and PIXELS only while ENABLE is 0 and STATE reads 0.

1. Idle. ``smp_ready`` equals CTRL.ENABLE and ``idx_ready`` is low. The firing starts with the first sample
   transfer. Clearing ENABLE while a firing runs does not stop it, and no later firing starts.
2. Acquisition. The block accepts exactly 16 x WINDOW/2 sample beats, channel 0 first. ``smp_ready`` stays high
   until the last of them, so a sender that keeps ``smp_valid`` high is never stalled. Beat j of channel c carries
   samples 2j and 2j+1 of that channel.
3. Drain. ``smp_ready`` and ``idx_ready`` are low while the filter and the store finish the last channel.
   ``idx_ready`` is first high at the 13th rising edge after the edge of the last sample transfer. The last word of
   channel 15 reaches its memory at the edge of the first index transfer, one edge before the first read.
4. Imaging. ``idx_ready`` is high, except where output credit runs out, until 4 x PIXELS index beats have been
   transferred. Four consecutive beats form one pixel, beat 0 first.
5. The firing ends at the 29th rising edge after its last index transfer, one edge after its last pixel has entered
   the output FIFO, and the block returns to idle, so the first sample of the next firing can be transferred from the
   30th edge.

An index beat transferred in the first cycle in which ``idx_ready`` is high reads the samples of the firing that
has just been acquired, channel 15 included.

Pixels
------

Pixels leave in the order of their index beats, one for every four index beats. ``pix_data`` of each pixel is the
value that the reference model gives for the firing's samples, indices, WINDOW and GAIN.

The latency of a pixel is the number of ``clk_core`` cycles from the edge of its last index transfer to the edge at
which ``pix_valid`` is first high for it. It is exactly 29 cycles for a pixel that meets no back-pressure, which
means that the output FIFO is empty when the pixel reaches it and ``pix_ready`` is high.

The output FIFO holds 9 pixels, eight entries and the output register. ``idx_ready`` is low in the cycle before
beat 0 of a pixel would be transferred if the pixel could not find room in the FIFO. A pixel holds its place from the
transfer of its beat 0 until it leaves the FIFO. After a transfer, a pixel waiting in the FIFO is offered in the next
cycle. With ``pix_ready`` always high and ``idx_valid`` always high, a pixel leaves every 4 cycles (33.25 Mpixel/s).

An index of WINDOW or more reads a sample of I = Q = 0 and sets STATUS.OOW at the next ``clk_core`` edge. Indices
in a beat are otherwise independent: any index may repeat.

Pass-through bus
----------------

``bus_out_valid`` and ``bus_out_data`` repeat ``bus_in_valid`` and ``bus_in_data`` exactly two ``clk_core`` cycles
later, in every cycle, whatever either reset or the register port does. The bus has no ready. Its registers have no
reset, so the outputs are unknown for the first two cycles after power-up.

Registers
---------

Registers are addressed by word. Unlisted addresses read as 0 and ignore writes, and every access is acknowledged.

====== ======== ====== ====== ======== ===============================================================
Addr   Name     Bits   Access Reset    Meaning
====== ======== ====== ====== ======== ===============================================================
0x00   CTRL     0      RW     0        ENABLE: firings may start
0x01   WINDOW   8:0    RW     256      samples per channel; a write whose 32-bit word is odd or
                                       outside 2 to 256 is ignored
0x02   PIXELS   15:0   RW     1        pixels per firing; a write whose bits 15:0 are 0 is ignored
0x03   GAIN     15:0   RW     0x1BB6   phase coherence gain, 12 fraction bits
0x04   STATUS   0      W1C    0        OOW: an index of WINDOW or more was read
0x04   STATUS   2:1    RO     0        STATE: 0 idle, 1 acquisition, 2 drain, 3 imaging, until the
                                       firing ends
====== ======== ====== ====== ======== ===============================================================

Unused bits read as 0. Writing 1 to STATUS.OOW clears it. If the same cycle sets and clears OOW, it stays set.

Register port
-------------

Both sides sample on rising edges of ``reg_clk``.

1. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and holds all four until the
   cycle in which ``cfg_ack`` is high.
2. The port takes the request at the first edge at which ``cfg_req`` is high and the port is idle. It holds the
   address and data itself from then on.
3. The access is carried out in ``clk_core`` and ``cfg_ack`` is high for exactly one cycle afterwards, with
   ``cfg_rdata`` valid in that cycle after a read. With both clocks running at their rates and neither reset
   asserted, ``cfg_ack`` is high within 8 ``reg_clk`` cycles of the request being taken.
4. The requester lowers ``cfg_req`` in the cycle after ``cfg_ack``, or keeps it high with the next request's
   ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. The port is idle again 3 cycles after ``cfg_ack``, never earlier and,
   with both clocks at their rates and neither reset asserted, never later, so a request that stays high is taken at
   the third rising edge after the one at which ``cfg_ack`` is high.

A write takes effect in ``clk_core`` before its acknowledge. A read returns the register's value in the
``clk_core`` cycle of the access.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. Each reset is
held low for at least 4 ``reg_clk`` cycles, and both clocks keep running while either reset is low. Either clock may
stop between two of its rising edges while neither reset is low, and the block resumes when it runs again. In
``test_mode`` the synchronizers are bypassed, and the edge counts below apply with ``test_mode`` low.

Core reset alone (``rst_core_n`` low, ``rst_reg_n`` high):

- ``smp_ready``, ``idx_ready`` and ``pix_valid`` are low from the assertion through the second ``clk_core`` edge
  after the release. Every register returns to its reset value, the firing is abandoned, and pixels in flight and in
  the FIFO are lost. ENABLE is 0 afterwards, so ``smp_ready`` stays low until CTRL is written.
- The register port holds its request. An acknowledge that was already crossing when the reset was asserted may
  still give ``cfg_ack`` within 3 ``reg_clk`` cycles of the assertion. From then on until the core reset ends, no
  ``cfg_ack`` is given. A request that is pending at the release is carried out once, on the registers' reset values,
  and acknowledged within 8 ``reg_clk`` cycles of the release.
- The register port's own state is kept, and requests are taken as usual.

Register port reset alone (``rst_reg_n`` low, ``rst_core_n`` high):

- ``cfg_ack`` is low and ``cfg_req`` is ignored from the assertion through the third ``reg_clk`` edge after the
  release, so a request can be taken from the fourth.
- The core keeps running. The core takes an access at the first or second ``clk_core`` edge after the port took it,
  or after the second ``clk_core`` edge following a core reset release when that is later. An access that the core
  had already taken completes without an acknowledge, exactly once and in full. An access that it had not taken is
  dropped. A write is never applied in part.
- After the release, a request that is high is taken like any other.

Both resets asserted together, as at power-up, return every register to its reset value and drop a request in
flight. Between the two releases the rules for the reset that is still asserted apply.

The reset of one domain is carried into the other domain through two flops that assert and release it
synchronously, and it acts there only as a synchronous clear of the handshake synchronizers. No register is ever
cleared asynchronously by the other domain's reset.

Requests that meet
------------------

============================================ =====================================================================
Case                                         Outcome
============================================ =====================================================================
register write during a firing               takes effect at the next firing; the running firing keeps its values
register write and first sample beat on the  the firing takes the value held before that edge
same ``clk_core`` edge
CTRL.ENABLE cleared between firings          no firing starts; ``smp_ready`` is low
CTRL.ENABLE cleared during a firing          the firing completes
STATUS.OOW set and cleared in one cycle      stays set
``pix_ready`` low                            ``pix_valid`` and ``pix_data`` hold; the FIFO fills and ``idx_ready``
                                             falls before it would overflow
index of WINDOW or more                      reads I = Q = 0, sets STATUS.OOW
sample or index beat offered in the wrong    not transferred (ready is low)
phase
core reset during a register access          see Resets
register port reset during an access         see Resets
============================================ =====================================================================

Modes
-----

============ ============= =========== ======================================================
Mode         ``test_mode`` ``scan_en`` Clocks
============ ============= =========== ======================================================
``func``     0             0           ``clk_core`` 7.518 ns, ``reg_clk`` 40 ns, asynchronous
``shift``    1             1           both 40 ns
============ ============= =========== ======================================================

In ``shift`` the clock gates are open and the reset synchronizers are bypassed. Each chain starts at its
``scan_in`` bit and ends at its ``scan_out`` bit. Falling-edge flip-flops lead the ``clk_core`` chains.

``clk_core`` has a high time of 45% to 55% of its period. The half-cycle paths at the memories are timed at both
extremes.
