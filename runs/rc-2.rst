Fitted layer values in the flow's estimates
===========================================

Run ``rc-2`` is the flow variant ``p2``: the floorplan of run ``release-1`` (its stage files copied), then global
placement with the scan chains stitched again, placement repair, the tree and global routing at 8 threads, with the
flow files of commit ``cf1914c`` but the scan pins of ``release-1`` (the change to ``flow/pins.tcl`` in that commit
came from this run). That commit loads ``flow/layer_rc.tcl`` (run ``rc-1``) over the platform's layer
values in every estimate (``LAYER_PARASITICS_FILE`` = ``flow/rc.tcl``), and starts each scan chain's falling-edge part
at the end nearer its scan input. The run was stopped in global routing, and its figures are from the step logs.

Repair with the fitted values
-----------------------------

Counts from the repair reports of each step (placement estimate before the tree, global-route estimate after it):

========================================== ======================= =======================
Figure                                     ``release-1``           ``rc-2``
========================================== ======================= =======================
placement repair: slew / cap violations    1,128 / 10              1,153 / 11
placement repair: buffers inserted         3,378                   3,343
hold buffers after the tree                1,221                   169
global-route repair: slew / cap found      519 / 19                432 / 39
global-route repair: buffers inserted      278                     230
setup after global-route repair            -0.157 ns, 10 endpoints +0.001 ns
hold buffers after global routing          0                       158
========================================== ======================= =======================

The fitted values lower the resistance of the estimates (Metal2 and Metal3 by four to seven times), so the tree
step's estimate of the short hold paths is no longer pessimistic, and hold repair after the tree adds a seventh of
the cells that it did. The global-route repair finds twice the capacitance violations, mostly long Metal5 nets, whose
capacitance the platform's values halve.

Stop
----

Antenna repair at the end of global routing stopped the step::

    [INFO GRT-0012] Found 139 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net core_reset_tree_0_26_net

A diode was due on a leaf net of the reset tree, which ``flow/reset_tree.tcl`` holds against repair. With the
platform's values no antenna violation had fallen on those nets. ``flow/antenna_hold.tcl`` (commit ``c809fcb``) lets
go of held nets for the antenna repair alone and holds them again afterwards, in the global and the detailed routing
steps and in the ECO.

The scan chains' starting registers were measured on the stitched placement (``scan_chains.txt``): with the better
end of each falling-edge part first, chains 0 to 3 start 607 to 956 um from the scan inputs on the south edge, but
chains 4 to 7, which start in the upper bank rows, stay 1,118 to 1,475 um away, chain 7 as in ``release-1``. That led
to the scan inputs of chains 4 to 7 on the north edge (``flow/pins.tcl``).
