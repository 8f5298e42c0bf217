Register accesses across a reset of the other domain
====================================================

Run ``access-1`` covers the RTL of commit ``1f1637b``: the directed bench ``tb/cfw_reset_access.sv`` on the RTL before
and after the change, ``signoff run --only lock,design,bench,coverage,mutants`` at 8 jobs, and ``--only crossings`` on
the new RTL's floorplan database, copied into a scratch flow variant as its final database.

Cause
-----

The core loaded ``read_data``, which has no reset and which the front end takes with the acknowledge, whenever
``req_seen && !ack_level`` was high. Both flops are cleared asynchronously by the core reset. While a read's
acknowledge crosses, both are 1 and the enable is 0. When the reset reaches ``ack_level`` before the request
synchronizer's second stage, the enable pulses high, and a ``clk_core`` edge inside the pulse loads the registers'
reset values, which the front end then passes on with a valid ``cfg_ack``. A zero-delay simulation clears every flop
at once and never shows it.

The front end had the same fault against the port reset. Its held address, data and write enable loaded on
``!req_level && !releasing && cfg_req``, which the port reset raises, so a request offered during the reset was loaded
while the core could still be completing an access that it had taken.

Change
------

``access`` is a flop, set one edge after ``req_seen`` rises, and is the only load enable of ``read_data`` and of the
writes. ``ack_level`` rises one edge after the load. In the front end ``idle`` is a flop cleared by the port reset, so
``take = idle && cfg_req``, and after a port reset release a request is taken from the fourth ``reg_clk`` edge.

Result
------

On the RTL of commit ``2a95dba``::

    RESET_ACCESS FAIL read acknowledged in the core reset returns 0x00001bb6, not 0x00001234 1421.000ns
    RESET_ACCESS FAIL GAIN after the write taken before the port reset reads 0x00001234, not 0x00000a5a 4261.000ns
    RESET_ACCESS FAIL PIXELS after the port reset reads 0x00000055, not 0x00000011 4661.000ns

On the RTL of commit ``1f1637b``::

    RESET_ACCESS case read: acknowledged in the core reset
    RESET_ACCESS case write: done
    RESET_ACCESS PASS

The self-test puts each old enable back alone, and each copy fails with its own line. The sign-off command's checks
on the new RTL::

    PASS  bench        16 of 16 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 163 s
    PASS  crossings    9 of 9 items passed, 18 s

========================================= ================== ==================
Figure                                    ``tb-2``           ``access-1``
========================================= ================== ==================
Lines covered                             601 of 601         603 of 603
Branches covered                          156 of 156         152 of 152
Mutants caught, general draw              29 of 30           29 of 30
Mutants caught, control draw              18 of 20           20 of 20
Survivors                                 5, 99, 101         5
========================================= ================== ==================

In the control draw the command proved mutant 99 (``releasing`` without reset) equivalent and set aside mutant 100
(the drain counter bit), which survived in ``tb-2`` under the number 99. The crossings check here ran on the
floorplan database, not on a routed one; the release run judges the final netlist.
