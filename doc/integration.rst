============================
Bryony-L2P integration notes
============================

1 Block
=======

``l2p_top`` is delivered as one hard block of 321.56 x 362.12 um in ASAP7, holding
four instances of the hardened slice ``l2p_slice``. Its signals route on M1
to M7, and its supply pins are its M9 straps. M8 and M9 above the block
belong to the chip grid. Requests and the AXI4 and AHB-Lite ports sit on the
north edge, next to the host interface, and responses leave on the south
edge, toward the flash back end. The ports and their behaviour are specified
in the interface specification.

The AXI4 slave must accept up to 36 outstanding reads (``4*WALK_DEPTH + 4``
with ``WALK_DEPTH`` 8, the walk entries of four slices and the directory
cache's four miss entries) and 32 outstanding write-throughs (eight per
slice), and can interleave R beats of different IDs. The block presents the
AW and W of a write-through in the same cycle and never stalls R or B outside
reset.

2 Clocks and resets
===================

The clock and reset inputs are listed below.

=============  ============================================================
Port           Requirement
=============  ============================================================
``clk``        850 MHz (1176 ps), setup uncertainty 35 ps, hold 10 ps. Pin
               on the north edge at the spine's centre line. The block
               balances its own tree and the four slice trees behind it
``hclk``       333 MHz (3000 ps), asynchronous to ``clk``. Pin on the north
               edge among the AHB-Lite pins
``rst_n``      active low, can be asserted at any time, asynchronously.
               Released inside through a two-stage synchronizer and one
               reset register per slice and unit, so ``clk`` must run for
               at least 3 cycles after it rises. The AXI4 slave
               that the master connects to must be reset by the same
               ``rst_n``
``hresetn``    active low, synchronous to ``hclk``, timed as an AHB-Lite
               input (1200 ps). It resets the AHB-Lite slave directly
=============  ============================================================

Each reset acts alone. A core reset leaves the AHB-Lite registers as they
are and the block asks for a copy of them afterwards. A fabric reset clears
the registers and stops acceptance of requests, and the walks in flight end
normally. After both resets, ``req_ready`` stays low until software has
written the bases and set CTRL.ENABLE.

The crossings between ``clk`` and ``hclk`` are inside the block. Each is
bounded by ``set_max_delay -ignore_clock_latency`` of 1176 ps with
``set_false_path -hold``, and needs no constraint at the chip level beyond
the two clocks being declared asynchronous.

3 Port timing budgets
=====================

The budgets below are counted from the mean clock arrival at the block's
port registers, at SS, with a ``BUFx2`` driver on every input. The minimum
budget of every port is 0 ps. The last column gives what remains inside the
block after the clock uncertainty.

==========================  ===========  ==========  =============  =======  ===========
Ports                       Direction    Clock       Budget (max)   Load     Inside
==========================  ===========  ==========  =============  =======  ===========
``req_*``                   in and out   clk         530 ps         5 fF     611 ps
``m_axi_*``                 in and out   clk         590 ps         5 fF     551 ps
``rsp_*``                   in and out   clk         640 ps         10 fF    501 ps
``ahb_*``, ``hresetn``      in and out   hclk        1200 ps        5 fF     1765 ps
every port, ``shift``       in and out   10 ns       3000 ps        5 fF     6965 ps
==========================  ===========  ==========  =============  =======  ===========

The request front end abuts the north edge, so requests get the smallest
external budget. AR, AW and W leave from output registers that use their
ready input in the same cycle, so ``m_axi_arready``, ``m_axi_awready`` and
``m_axi_wready`` reach register enables within the 551 ps. R and B are
registered at the north edge. The responses cross the die to the scheduler,
so they get the largest budget. ``req_ready`` and ``rsp_valid`` are driven
from registers, gated only by the synchronized core reset.

4 Pin sides
===========

The pins lie on two edges, as listed below. The north edge groups are ordered
west to east on M5 and M7 over the middle 140 um of the edge, with ``clk`` at
the centre.

======  ===============================================================  ======
Edge    Groups, west to east                                             Pins
======  ===============================================================  ======
north   ``req_*``, AXI write (``m_axi_aw*``, ``m_axi_w*``,               654
        ``m_axi_b*``), ``scan_in``, ``scan_en``, ``test_mode``,
        ``rst_n``, ``clk``, AXI read (``m_axi_ar*``, ``m_axi_r*``),
        ``hclk``, ``hresetn``, ``ahb_*``
south   ``rsp_*``, ``scan_out``, within the middle 60 um                 72
east    none                                                             0
west    none                                                             0
======  ===============================================================  ======

5 Power
=======

The block has one supply pair, VDD and VSS, at 0.63 V for sign-off at SS.
The supply pins are the block's M9 straps, which the chip grid on M8 and M9
joins. The static IR-drop limit of 3% per rail is shared as 1% inside each
slice (6.3 mV) and 2% in the top (12.6 mV), so the chip grid is expected to
hold its own drop at the M9 pins apart from this budget.

The block expects the chip's flip-chip supply bumps over it on a 40 um grid
for each rail, with the VSS grid offset by 20 um in both directions from the
VDD grid. Each bump lands on the M9 strap of its rail below it. The top's
IR-drop analysis feeds each rail at exactly these points (72 for VDD, 64 for
VSS) rather than along the whole length of every strap, because a strap fed
over its length would hide the drop in the straps between bumps. A chip that
places its bumps further apart must analyse the drop again.

The per-macro power estimates below set the first grid. The cells' power
comes from the testbench's sustained workload.

================  ======  =========  ===========
Macro             Count   mW each    mW total
================  ======  =========  ===========
fakeram_256x128   16      3.0        48.0
fakeram7_64x28    16      0.8        12.8
fakeram_256x64    5       2.0        10.0
all macros        37                 70.8
================  ======  =========  ===========

6 Test
======

In functional use ``scan_en`` and ``test_mode`` are tied to 0. In the
``shift`` mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
at 1. The block has 22 chains, entering on the north edge and leaving on the
south edge: 16 through the slices (``[15:0]``, four per slice in the order
nw, ne, sw, se), five of the top's ``clk`` flops (``[20:16]``) and one of
its ``hclk`` flops (``[21]``). Each chain holds at most 2,000 flops of one
clock.

7 Hand-off views
================

``make views-slice`` and ``make views-top`` build the views below from the
final database of each level, into ``build/l2p_slice/views`` and
``build/l2p_top/views``. The timing views are written one corner per session,
so that the fast view carries the fast clock-to-output, and from the
functional SDC without a driving cell.

=================================  ===========================  ===========================
View                               ``l2p_slice``                ``l2p_top``
=================================  ===========================  ===========================
layout (GDS)                       yes                          yes, slices included
abstract (LEF)                     yes                          yes
timing model (Liberty)             SS, TT and FF                SS, TT and FF
netlist (Verilog, with scan)       yes                          yes
parasitics (SPEF)                  one file; the kit has one    one file
                                   set of extraction rules
constraints (SDC)                  ``func`` and ``shift`` in    ``func`` and ``shift`` in
                                   ``constraints/``, budgets    ``constraints/``
                                   versions 1 and 2 in
                                   ``l2p_slice.budgets.tcl``
flat timing summary                n/a                          ``scripts/flat_timing``, one
                                                                row per slice context (nw,
                                                                ne, sw, se) and the top
hit latency from the testbench     n/a                          8 cycles, worst slice
=================================  ===========================  ===========================
