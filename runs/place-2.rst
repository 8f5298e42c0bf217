Band fences and setup repair
============================

Run ``place-2`` is a series of placements on the working tree between commits ``f3eafcb`` and ``f0f590d``, each from
the same synthesized netlist unless stated. Each unit group is fenced into its band (``flow/place_setup.tcl``),
cells that later steps add join the band they stand in, and setup is repaired in the placement stage. Timing is read
as in run ``place-1``.

============================================================== ========= ========= ==========
Variant                                                        WNS (ns)  TNS (ns)  Slew viol.
============================================================== ========= ========= ==========
``place-1`` for comparison                                     -0.934    -67.1     29
timing-driven global placement with fences (diverged in        -         -         -
GPL-0307, or crashed in buffering in RSZ-2008)
fences, repair before legalization with buffering              -0.922    -21.8     350
fences, repair after legalization, sizing only                 -1.280    -23.4     359
as above, with the RTL of ``14d970c``                          -0.708    -4.0      333
with buffering, before removing buffer chains                  -1.057    -1.6      324
with buffering, chains removed, design repair before the       -0.014    -0.03     2
final legalization (committed as ``f0f590d``)
============================================================== ========= ========= ==========

Global placement with regions diverged when it was timing-driven, and with a smaller step limit it crashed in its
buffering, so global placement is no longer timing-driven.

With buffering, setup repair strung up to 40 single-load ``rebuffer`` buffers of size 1 in series on side paths,
which then became critical after legalization::

    u_finish/g_phase_root[5].state[17]$_DFF_P_/Q  (sg13g2_sdfrbp_2)   0.490
    u_finish/rebuffer10136/X (sg13g2_buf_1)                           2.918
    ...
    u_finish/rebuffer10098/X (sg13g2_buf_1)                           7.445

The placement repair now removes every such buffer that drives or is driven by another (66 in the last variant) and
repairs what is left by sizing. The same variant had 324 slew violations on the macro write-data nets, each of which
one ``buf_4`` drove to all eight banks (0.45 pF, 1.48 ns). Design repair after the timing repair fixed them.

Without buffering, two causes in the RTL remained. The edge-24 path started at the firing's GAIN register in
``cfw_acq``, in the west band, and crossed the south band to the finishing unit (-1.28 ns). Each phase-root stage
chained two 19-bit subtractions (-0.52 ns). Commit ``14d970c`` keeps GAIN times 0 to 3 in registers beside the roots
and forms both outcomes of each stage's second bit at once, with the pixels bit-exact.

The committed flow was then run from a clean build (run ``place-3``), which showed one more fault.
