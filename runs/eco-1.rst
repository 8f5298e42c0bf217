Timing ECO on the routed database
=================================

Run ``eco-1`` is ``make eco`` on the routed database of ``route-4``, at 4 threads (about 40 minutes, 24 of them in
detailed routing), with the flow of commit ``32850b9`` and ``flow/eco.tcl`` as committed with this record (the
fallback to legalizing with the neighbours free was added for this run). ``flow/eco.tcl`` extracts the input in a session of its own with the
kit's extraction rules and the sign-off command's corner scaling (capacitance times 1.12 at slow and 0.88 at fast),
repairs slew and capacitance with the routing step's margins, sizes up the cells on failing paths in rounds, buffers,
repairs hold, legalizes the changed cells, and routes the block again from its guides. Its own checks then fail on
unrouted nets, router violations, antenna violations, illegal placement, or negative setup or hold slack after a
second extraction. ``make eco-selftest`` breaks one net, overlaps two cells, adds a router violation and tightens the
clock uncertainty, and each check was seen to fail (48 s).

The extraction matched the sign-off command: setup -0.428 ns, 89 slew and one capacitance violation, as in the
sign-off run of ``route-4``.

============================================== ========== ========== ==========
Stage                                          Setup WNS  Setup TNS  Hold WNS
============================================== ========== ========== ==========
input, extracted                               -0.428     -4.95      +0.021
after slew and capacitance repair, extracted   -0.428     -5.14      +0.021
after two sizing rounds, extracted             -0.400     -2.45      +0.021
after buffering and hold repair, estimated     -0.349     -3.78      +0.120
result, routed again and extracted             -0.644     -12.11     +0.080
============================================== ========== ========== ==========

The result routed clean (no router violation, no antenna violation, legal placement), but the new routes put the
write data nets of banks 4 to 6 at -0.64 ns, and 51 slews remained. Sizing had little to work with, because the
failing paths are long chains of small gates. The ECO check therefore failed, and its result is not used: the block
is signed off from the flow's own final database. A first attempt on ``route-3`` ran out of memory while removing
chained repair buffers (removed from the ECO since), and a second stopped when the changed cells did not fit among
locked neighbours (the legalizer now frees the neighbours on that failure).
