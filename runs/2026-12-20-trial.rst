==========================================
Trial netlist and placement, both levels
==========================================

1 What was run
==============

Both levels were synthesized with the project flow (ORFS Yosys at the SS corner, RVT first with LVT,
DFFHQx4 excluded so that every flop has a scan twin), floorplanned, scan-swapped and stitched, and
placed (``make place``, 4 threads). The figures below come from the runs of 17:23 to 18:25 UTC, on
the RTL of commit 590e509 (the slice netlist of that commit is identical to the one of 17:23, so the
slice was not placed again). Clock trees, routing and the whole sign-off run were not run on this RTL.

2 Walk-queue depth from the first synthesis
=============================================

The first synthesis of each level gave the counts below. ``WALK_DEPTH`` was then set within its
range of 8 to 24 so that four slices plus the top come nearest the planned 117,000 cells.

==========================  ===========  ========  ========
Netlist                     WALK_DEPTH   Cells     Flops
==========================  ===========  ========  ========
slice, RTL of 15:05         16           35,766    11,409
slice, RTL of 15:26         8            24,462    7,382
top's own cells, 15:44      \-           34,510    9,150
==========================  ===========  ========  ========

Four slices and the top come to 177,574 cells at depth 16 and 132,358 at depth 8, so depth 8 is
nearest. It also keeps the slice to four scan chains of at most 2,000 flops. The count is still 13%
over the plan with the parameter at its floor. The top is twice its estimate of 17,000: its flops
are the four egress queues (4 x 12 x 48 bits), the three copies of the register set (AHB side,
holding register, core copy), the spine registers of every slice channel and the directory's
pseudo-LRU. No function was cut and nothing was added to reach a size.

3 Floorplan
===========

The slice was sized from the scan netlist plus 15% for tree, repair and hold buffers, with the SRAMs
at LEF size, for 53% utilization.

=================================  ===================================
Item                               Value
=================================  ===================================
scan netlist cells                 4,503 um2
expected placed and routed cells   5,179 um2
SRAMs at LEF size (4 + 4)          5,969 um2
slice outline                      129.60 x 168.48 um (1:1.3)
slice core                         127.44 x 166.32 um, 21,196 um2
top die                            305.36 x 362.12 um
channel between slice rows         7.97 um, no cells
north header                       14.9 um
=================================  ===================================

4 Results at placement
======================

The table gives the placed figures of the final pass. ``scripts/check_targets`` measured the
utilization, cell counts and SLVT share.

=========================  ================  ================
Figure                     l2p_slice         l2p_top
=========================  ================  ================
cells at synthesis         24,039            34,206
placed cells               24,359            36,411
flops                      7,469             9,794
utilization                50.2%             no target
SLVT share                 0%                0%
setup WNS                  +71.8 ps          +5.6 ps
setup TNS                  0                 0
trial global route         0 overflow        0 overflow
scan chains                4 x 1,867 flops   22 ports
=========================  ================  ================

The slice's worst path runs inside the input queue (``u_input.head[49]`` to ``u_input.head[81]``,
12 levels). The hit path into ``s4_word`` keeps 160 ps. The top's worst path is the AXI master's AR
arbitration into ``ar_select`` (13 levels, +5.6 ps). Every figure that crosses an SRAM rests on the
typical-only SRAM model and is an estimate.

5 Checks
========

The checks below ran on these databases.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
``make ci-flow`` (slice to global place)   pass, func and shift SDC, supply pins
``check_floorplan`` on both levels         pass
``check_targets``                          13 passed, 4 failed
``signoff run --early``, both levels       PARTIAL, lock, placement, exceptions,
                                           constrained and sdc pass
``signoff --only design,bench``, both      pass, hit latency 8, hit acceptance 100%
``signoff --only mutants``, slice          27 of 30 and 18 of 20 caught, pass
``signoff --only mutants``, top            26 of 30 and 18 of 20 caught, pass
=========================================  ==========================================

Of the four misses of ``check_targets``, three are the routing-layer targets, which cannot be
measured before routing. The fourth is the total cell count, 133,847 placed cells against about
117,000 (section 2).

The slice's mutants were first at 22 of 30 (bar 26). The bench then gained the ``+test=limits``
run: every walk entry of a slice parked to sixteen records with updates in the upper half of the
update store, a fetch with 60 cycles between its beats, a fetch beside eight write-throughs held at
B for 1,500 cycles, and a B error on every write-through. It caught five more (the parked record's
high bit, the full-entry compare of entry 7, the first-beat compare, the write-through line match
and the way held by table entry 3).

6 Not run
=========

Clock tree, timing repair, routing, GDS, the whole sign-off run, flat timing with extracted
parasitics, power and IR drop were not run on this RTL. The placed hold figures use ideal clocks.
