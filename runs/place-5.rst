Legalization of a fence with a member across its edge
=====================================================

Run ``place-5`` is ``make signoff`` at 8 threads on a clean clone of commit ``1f1637b``. It stopped in detailed
placement::

    [INFO RSZ-0038] Inserted 3325 buffers in 1175 nets.
    [INFO FLW-0945] 2303 added cells joined the band they stand in
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR DPL-0017] cannot place instance u_finish/_14685_.

Diagnosis
---------

The south band held 56.5% after design repair, and no 40 um bin of it more than 77%. Legalizing the resized database
again with a displacement limit of 3,000 sites and 300 rows passed, but it moved the south band's cells 145.9 um on
average (11,364 of 15,860 over 50 um) and left the middle of the band, 790 to 1,420 um, at 7 to 35% density, while
every other band moved under 9 um. With the regions made inclusive the result was the same. The same make target on
commit ``355e0cb`` (release 4.0's flow and RTL) legalized on this machine with 3.0 um average displacement.

The legalizer's debug output (``set_debug_level DPL place 1``) shows the first failure of the group pass::

    diamond move u_index/load_slew9082 (235826, 155427) to (491, 41)
    Diamond search u_index/load_slew9082 (491, 41) bounds (497-990, 0-63)
    Diamond search u_index/load_slew9082 (235826, 155427) to (0, 0)

The search for a group's member is clipped to the fence's sites and rows, and it grows only from its start point,
so a start more than one site or row outside the fence finds nothing. This buffer_8, which design repair put six
sites over the south band's west edge and which joined the band by its centre, made the group pass fail. The
legalizer then unplaces the whole group and puts each cell at the fence corner nearest to it (brick placement),
which gave the displacement above and, within the default limit, DPL-0017 on the first cell it could not place. The
fence's top edge (267.16 um) lies inside a row, so the brick placement's corner points of the upper half lie a row
outside as well.

Fix
---

``adopt_fenced_cells`` (``flow/bands.tcl``) now ends with ``pull_into_fences``, which moves each member that reaches
outside its fence's whole sites and rows just inside them, after global placement, after design repair and after
every later repair that adds cells.

================================== ============== ==============
Legalization of the resized DB     before         after the fix
================================== ============== ==============
failures                           1 (DPL-0017)   0
average displacement               145.9 um       2.9 um
                                   (south band,
                                   wider limit)
max displacement                   704.4 um       151.2 um
HPWL change                        +117%          +4%
================================== ============== ==============

The lane band's displacement in run ``spares-1`` has the same form, but that database was not kept, so the cause
there was not confirmed.
