=====================================
First whole sign-off run of the slice
=====================================

1 What was run
==============

``signoff run`` with every check ran on the routed slice of ``2026-12-20-slice-route.rst`` (RTL of
15:50, route variant), through a copy of ``signoff/l2p_slice.toml`` whose files point at that variant.
It took about 25 minutes at 4 threads. The verdict was::

    SIGNOFF FAIL l2p_slice (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim,
    structure, power, ir, slack, clocks, electrical, record

The ``rtl`` check proved the routed netlist equal to the RTL of commit bc5d80e, so the slice RTL
changes after 15:50 moved no function.

2 Passed
========

drc (the flow's KLayout deck on 45 of 221 windows, nothing beyond the stock blocks' markers), lvs,
routing, placement, grid, macros, equiv, rtl, crossings, design, corners, parasitics, sdc,
constrained, exceptions, size (22,652 cells at synthesis against 50,000) and lock.

3 Failed, with cause and fix
============================

The table lists each failing check with the figure from the run and what follows.

==================  ===================================================  =====================================
Check               Seen                                                 Cause and fix
==================  ===================================================  =====================================
bench, coverage,    the bench did not build: no module                   the slice's configuration lacked the
mutants, gatesim,   ``fakeram_256x64``                                   spine's directory SRAM model, which
power, ir                                                                the bench needs; added in bc5d80e
structure           5 constant outputs, 4 unread inputs                  entry-index bits above WALK_DEPTH 8;
                                                                         listed with their reason in bc5d80e
slack               hold -1.0 ps in func at SS, -21.0 ps in shift at     ``req_ppa[31]`` to the input queue
                    SS (34 endpoints), -18.8 ps at FF (98 endpoints)     and scan links: hold repair of the
                                                                         shift mode and the input budget
clocks              port skew 61.9 ps (limit 58.8), clock slew 61.0 ps   the gated and free branches of the
                    at TT (limit 60)                                     tree, see the route record
electrical          3 pins over the 320 ps slew limit (worst 330.9 ps)   the same 3 pins the flow reported
record              ``runs/signoff.csv`` has no row                      first recorded run still to come
==================  ===================================================  =====================================

Setup slack was +16.5 ps at SS. The power and IR-drop figures were not produced, since both need
the bench.
