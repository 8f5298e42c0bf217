First synthesis: cell count by unit
===================================

Run ``synth-1`` is ``make synth`` at commit ``5d3b4b9``, with LANES = 4, hierarchical synthesis, ABC's area script
and the kit's slow Liberty. The counts are taken from the synthesized netlist after dead logic is removed, tie
cells are inserted and synthesis buffers are removed, which is the netlist that the floorplan sees
(``reports/.../units.txt``, written by ``flow/plan.tcl``). Scanned area counts every flip-flop as
``sg13g2_sdfrbp_1``.

=================== ========= ======== ======== =========== ===========
Unit                Planned   Cells    Flops    Area (um2)  Scanned
=================== ========= ======== ======== =========== ===========
``cfw_acq``         400       460      112      8,598       10,834
``cfw_hilbert``     6,500     7,396    1,031    109,074     129,652
``cfw_store``       2,500     4,232    994      74,066      93,904
``cfw_index``       500       347      63       5,438       6,695
``cfw_cordic`` x 4  10,400    12,677   932      150,718     169,321
``cfw_reduce``      3,500     5,153    318      62,771      69,118
``cfw_finish``      6,500     14,060   1,165    175,177     198,428
``cfw_regs``        700       380      64       5,636       6,913
``cfw_cfg_port``    (in regs) 358      80       6,314       7,911
``cfw_bus_pipe``    300       516      258      14,512      19,661
top and resets      0         23       4        355         435
total               31,300    45,602   5,021    612,659     712,871
macros                        8                 566,799
=================== ========= ======== ======== =========== ===========

The block is 46% over the planned 31,300 cells and within the ceiling of 62,000. Almost all of the excess is in
``cfw_finish`` (2.2 times its plan) and the store (1.7 times). The finishing unit holds four squarers, two 32-bit
digit-by-digit roots unrolled over eight registered stages each, three 16 x 16 multipliers and the output FIFO, with
1,165 flip-flops. The store's excess is its 472 falling-edge input registers and 384 capture registers at the macro
pins. Each flip-flop also brings a tie cell for its unused reset or set pin
and grows by a third when it becomes a scan flip-flop.

LANES stays at 4, since the pixel rate is LANES/16 pixels a cycle and only 4 meets 33 Mpixel/s. The planned sizes in
the specification (section "Units") are corrected to these counts, and the floorplan is sized from the scanned area
of each unit rather than from the plan.
