Design review
=============

The plan of the block was reviewed against the requirements before design work, and a second set of cases was
raised later from the same two documents. Every fault below was shown with a concrete case, and the specification was
fixed before the RTL. Bench runs are the ``+test=`` runs of ``tb/cfw_tb.sv``.

First review
------------

== ================================================ ======== ========================================== ==========================================
#  Failing case                                     Severity Fix                                        Covered by
== ================================================ ======== ========================================== ==========================================
1  Imaging starts right after the last sample       high     Imaging starts only once the last word of  Bench run ``window_edges`` (an index beat
   beat, while channel 15's last words are still             channel 15 is written.                     in the first cycle ``idx_ready`` is high,
   being filtered and written, so the first pixel                                                       WINDOW 256 and 2, channel 15 at the
   reads stale words near the window's end.                                                             window's end); assertion in ``cfw_store``
                                                                                                        that no macro is read and written in one
                                                                                                        cycle.
2  Flushing the delay line at every channel end     medium   Taps outside the current channel are       Bench run ``sample_rate``: 16 x WINDOW/2
   stalls the sample link for 8 cycles a channel.            masked by channel tags; only the firing's  beats with ``smp_ready`` high on each, at
                                                             end drains.                                WINDOW 256 and 32.
3  Q at input scale overflows 12 bits on a          medium   Q saturates to -2048 to 2047 in RTL and    Case ``saturation`` (full-scale steps and
   clipped echo or step, and the phase jumps by pi.          model.                                     clipped square waves), bench run
                                                                                                        ``saturation``, bit-exact to the model.
4  The latency table left out the macro's own       low      Falling-edge read-address register; 27     Every bench run with pixels checks the
   sampling edge.                                            cycles with 3 in reserve, 29 with 1 since  exact latency of 29 and prints
                                                             the product stages.                        ``latency_cycles``.
5  A core reset after a performed write leaves the  high     Each reset clears the other side's         Bench runs ``core_reset`` and
   acknowledge crossing, so ``cfg_ack`` is given             handshake synchronizers; held address,     ``reg_reset``: each reset at every phase
   during the core reset; a register port reset can          data and read data have no reset; the      of a read and a write handshake, in
   leave the core working on cleared address and             outcomes are stated in the interface.      mid-traffic, with an access in the first
   data.                                                                                                cycle after the reset ends.
6  A core reset drops bus beats, though the bus     high     The bus stages have no reset and an        Every bench run compares ``bus_out`` with
   has no ready.                                             ungated clock.                             ``bus_in`` two cycles earlier on every
                                                                                                        cycle, through both resets.
7  GAIN sampled at a firing's start can change      medium   The next acquisition starts only after the Bench run ``reconfig``: GAIN and WINDOW
   while the last pixel of the previous firing is            last pixel is in the output FIFO; ENABLE   written during a firing at PIXELS 1 and
   still being finished; a WINDOW write racing the           resets to 0.                               8, each pixel checked against its own
   first beat after a reset has two outcomes.                                                           firing's values.
8  The east band would hold 65% of the cells, at    high     Array shifted west; bands sized at no      Placement runs ``place-3`` and
   97 to 101% density before the tree.                       more than 60%; finishing unit along the    ``place-4``: density of each band from
                                                             south band, which is sized at 55%.         the placed database.
9  SRAM input hold needs about 920 delay cells      medium   Every macro input is launched from a       Routed timing at slow and fast with no
   for 472 driven pins.                                      falling-edge register at its pins.         hold cell on macro inputs, count of hold
                                                                                                        cells recorded in ``runs/``.
10 Choosing LANES by the nearest cell count picks   high     LANES stays at 4; the count corrects the   First synthesis with per-unit counts in
   2 lanes, which halves the pixel rate.                     planned size.                              ``runs/``; goal ``pixel_rate_mpps`` in
                                                                                                        every sign-off run.
== ================================================ ======== ========================================== ==========================================

Second review
-------------

== ================================================ ======== ========================================== ==========================================
#  Failing case                                     Severity Fix                                        Covered by
== ================================================ ======== ========================================== ==========================================
11 The register port reset, asserted just before    high     The foreign reset is carried into each     Sign-off crossings check (synchronizer
   the core edge that enables a GAIN write, clears           domain by two flops that assert and        structure); bench runs ``reg_reset`` and
   the request synchronizer asynchronously, so the           release it synchronously, and acts only    ``core_reset`` at every handshake phase.
   write enable falls in the setup window and                as a synchronous clear of that side's
   GAIN takes a mix of old and new bits. The core            handshake synchronizer. An acknowledge
   reset can likewise clear the acknowledge                  already crossing at a core reset is
   synchronizer while it is being sampled.                   either given within 3 ``reg_clk`` cycles
                                                             or withheld until the request is served
                                                             again.
12 The start of a firing was not defined: a WINDOW  high     A firing starts at its first sample        Bench run ``reconfig``: a register write
   write between firings could be taken either when          transfer, where WINDOW, PIXELS and GAIN    between firings applies to the next
   the sequencer returns to acquisition or at the            are taken; between firings ``smp_ready``   firing, and clearing ENABLE between
   first beat, and the block could wait for the              equals ENABLE.                             firings stops the next one.
   wrong number of beats.
13 The half-period paths at the memories were       medium   The high time of ``clk_core`` is           Setup and hold at the slow and fast
   timed at a 50% duty cycle only; a 45% or 55%              specified as 45% to 55%; rise-to-fall and  corners in ``func`` with the edge
   high time moves the falling edge by 0.376 ns,             fall-to-rise paths carry 0.376 ns of       uncertainty in force.
   more than the whole setup uncertainty.                    extra uncertainty in ``constraints/``
                                                             ``func.sdc``.
== ================================================ ======== ========================================== ==========================================

The sign-off run of release 4.1 (run ``release-4-1``) gives the checks of findings 9, 11 and 13: no hold cell stands
at a macro input (238 hold cells in all), the crossings check passes, and setup and hold are timed at the slow and
fast corners with the edge uncertainty in force. Every setup and hold check is met, and the half-cycle paths into the
falling-edge enable registers, which missed by up to 0.21 ns in run ``route-5``, start from the rising-edge enable
registers beside each macro. The band densities of finding 8 are those of the same run's placement
(``placed_bands.txt``): west 46.7%, lane 46.6%, south 56.6%.

Later findings
--------------

== ================================================ ======== ========================================== ==========================================
#  Failing case                                     Severity Fix                                        Covered by
== ================================================ ======== ========================================== ==========================================
14 A read acknowledged across a core reset can      high     Every register without reset that the      Bench ``tb/cfw_reset_access.sv`` with
   return a value the register never held. The               other domain reads loads only from one     forced reset arrival, in CI and
   read data loaded on ``req_seen && !ack_level``,           flop that its own domain's reset clears:   ``make signoff``. Its self-test puts the
   and a core reset that reaches ``ack_level``               ``access`` in the core, ``idle`` in the    old enables back and sees it fail.
   first makes that enable pulse while the                   front end. The acknowledge level rises
   registers are cleared. The held request had the           one edge after the read data loads.
   same fault against the port reset.
== ================================================ ======== ========================================== ==========================================
