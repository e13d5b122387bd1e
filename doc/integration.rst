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

These notes go with release 1.0, commit 36f7cdb. The slice is signed off
(SIGNOFF PASS, with sign-off's release bars). The top is not: its
sign-off is open on ``drc`` alone, over two SRAMs of a slice that the
check draws without layout, where the project's own check finds every
marker inside the SRAMs' supply pins (release 1.0 run, record
``runs/2026-12-23-release-1.0.rst``; the same in the earlier release
run). Sign-off's ``drc`` runs the deck on the windows that it draws, not on the whole die: 45 of the slice's 221 windows
and 245 of the top's 1,221 in that run. A DRC pass of either level is
therefore a check of those windows only.

2 Clocks and resets
===================

The clock and reset inputs are listed below.

=============  ============================================================
Port           Requirement
=============  ============================================================
``clk``        850 MHz (1176 ps), setup uncertainty 35 ps, hold 10 ps. Pin
               on the north edge at the spine's centre line. The block
               balances its own tree and the four slice trees behind it
``hclk``       333 MHz (3000 ps), asynchronous to ``clk``. Any frequency up
               to 333 MHz, and it can stop. Pin on the north edge among
               the AHB-Lite pins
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
the two clocks being declared asynchronous. ``hresetn`` reaches the core
through an ``hclk`` register in front of its synchronizer, so its own paths
end on ``hclk`` registers and are timed with setup and hold.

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

Sign-off's static analysis gives a worst drop of 0.68% (VDD) in the
signed-off slice (fourth pass, the same as the third) and 1.24% in the top of
the fourth pass's second and third ECO rounds, against 1% and 2% (record
``runs/2026-12-22-top-rebuild.rst``).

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
at 1, and ``rst_n`` and ``hresetn`` are held high. With ``test_mode`` at 1
each reset passes around its synchronizer straight to the registers, so a
reset pulse can be applied between shifts under tester control. The block has 22 chains, entering on the north edge and leaving on the
south edge: 16 through the slices (``[15:0]``, four per slice in the order
nw, ne, sw, se), five of the top's ``clk`` flops (``[20:16]``) and one of
its ``hclk`` flops (``[21]``). Each chain holds at most 2,000 flops of one
clock.

7 Hand-off views
================

Each level is delivered as the files below, built by ``make handoff`` from its
final routed database into ``build/handoff/l2p_slice`` and
``build/handoff/l2p_top``. Each folder holds ``manifest.tsv`` with the size and
SHA-256 of every file. The layout, abstract, timing models, netlist and
parasitics are the files that the top is itself built and signed off with.

=======================  ================================  ================================
View                     ``l2p_slice``                     ``l2p_top``
=======================  ================================  ================================
layout (GDS)             ``l2p_slice.gds``                 ``l2p_top.gds``, four slices
                                                           merged
abstract (LEF)           ``l2p_slice.lef``, M1 to M6       ``l2p_top.lef``
                         obstructed over the outline
timing models (Liberty)  ``l2p_slice_SS.lib``, ``_TT``,    ``l2p_top_SS.lib``, ``_TT``,
                         ``_FF``                           ``_FF``
netlist (Verilog)        ``l2p_slice.v``, with scan        ``l2p_top.v``, slices as cells
parasitics (SPEF)        ``l2p_slice.spef``                ``l2p_top.spef``
constraints (SDC)        ``l2p_slice.func.sdc`` (budgets   ``l2p_top.func.sdc``,
                         version 2), ``.func.budgets1``    ``l2p_top.shift.sdc``
                         (version 1), ``.shift.sdc``
=======================  ================================  ================================

7.1 Timing models
-----------------

Each timing model is written in a session that holds its own corner only,
because with several corners loaded the fast model would carry the slow
clock-to-output. The models are written from the functional constraints
without a driving cell, since the model would otherwise count the driver
into every arc. VDD and VSS appear in them as plain input pins. Every input
pin carries the kit's transition limit of 320 ps (``max_transition``), which
the timer does not write itself, so that the level above holds its nets into
the block to it.

7.2 Constraints
---------------

The hand-off SDC files need only the kit's Liberty and the netlist. They are
written by the timer after the project's constraints have been read against
the routed database and its parasitics, with SS, TT and FF loaded. Every port
delay is therefore counted from one register clock pin (``-reference_pin``),
the one nearest the mean clock arrival at all three corners. Drivers
(``BUFx2_ASAP7_75t_R``) and loads are included.

In the shift mode ``scan_en`` holds every clock gate's SE input at 1. The
kit's SEQ Liberty gives each ICG cell a CLK to GCLK fall arc with the
condition ``when : "(ENA) + (!ENA * SE)"``, and with it OpenSTA passes no
clock edge through the gate, so registers behind clock gates are left untimed
when the shift SDC is read with the kit's Liberty as it stands. Sign-off times
them. The hand-off read-back therefore reads the SEQ Liberty through a
run-time copy that drops only that condition (``flow/lib/icg_liberty.sh``,
one condition in each of the ten ICG cells); a chip-level shift analysis in
OpenSTA needs the same copy. With it the slice's shift SDC read within
1.94 ps of sign-off at every corner (fifth pass, ``runs/2026-12-22-fifth-pass.rst``),
where the stock Liberty read 7 to 19 ps more hold slack.

7.3 Read-back
-------------

Every view is read back before hand-off, as listed below.

==============  ================================================================
View            Check
==============  ================================================================
all             each file matches ``manifest.tsv``
LEF             read by OpenROAD; one block, its pins equal to the netlist's
                ports with shapes, VDD and VSS as supplies
GDS             read by KLayout; outline equal to the LEF, every pin labelled,
                no empty cell but the kit's SRAMs; the top's slice cell equal
                to the slice's own layout
Liberty         read by OpenSTA; pins equal to the netlist's ports;
                clock-to-output FF < TT < SS on every output
SDC             no reference to the sign-off library; read by OpenSTA with the
                netlist and SPEF, worst setup and hold within 0.01 ps of the
                session that wrote it and within 3 ps of sign-off at each mode
                and corner
==============  ================================================================

The 3 ps allow for the reference register, which sign-off picks for each
corner separately. ``make handoff-cases`` shows each read-back check failing
on a damaged view.

8 Latency and throughput
========================

The testbench measures the hit latency of every slice with no contention,
from the acceptance edge at the north edge (``req_valid`` and ``req_ready``
high) to the edge that raises ``rsp_valid`` at the south edge, as the
interface specification counts it. The limit is 9 cycles. Each slice gives
the same figures on the RTL and on the synthesized and final netlists of both
levels (the ``HIT_LATENCY`` lines of ``+test=workload``, sign-off's ``bench`` and
``gatesim`` checks).

=======  =====  ======  =====  ====================  =======================
Slice    Hits   Worst   Mean   To the transfer,      Limit
                                worst and mean
=======  =====  ======  =====  ====================  =======================
nw       16     8       8.0    9 and 9.0             9
ne       16     8       8.0    9 and 9.0             9
sw       16     8       8.0    9 and 9.0             9
se       16     8       8.0    9 and 9.0             9
=======  =====  ======  =====  ====================  =======================

A sustained stream of hits is accepted in every cycle (400 of 400 cycles
in the bench's hit window). Over the whole workload run that the power
figure uses (13,140 cycles of mixed lookups, updates, misses and
invalidations), 0.362 requests are accepted per cycle. The power figure
rests on that workload, and its SRAM part on the estimates of section 5,
since the kit's SRAM views carry no power of their own.

9 Flat timing
=============

Flat timing (``scripts/flat_timing``) reads sign-off's netlists and
extracted SPEF of both levels, with each slice copy in its placed context,
and times them one corner and mode a session. The table gives the worst
slack in picoseconds from the release 1.0 run: the slice and the top
built by one ``make signoff`` from a clean checkout of commit 36f7cdb,
the top's ECO rounds with the clock leaf swap (``runs/flat_timing.txt``,
record ``runs/2026-12-23-release-1.0.rst``; the earlier release run gave
the same lines).

=====  ======  ==========  ==========  ==========  ==========  ==========
Mode   Corner  nw          ne          sw          se          top
=====  ======  ==========  ==========  ==========  ==========  ==========
func   SS      +18.2       +19.2       +18.8       +19.0       +6.5
func   FF      hold +6.3   hold +7.1   hold +6.7   hold +6.9   hold 0.0
shift  SS      +6,516      +6,492      +6,383      +6,365      +942
shift  FF      hold +9.0   hold +9.0   hold +9.0   hold +9.0   hold +1.9
=====  ======  ==========  ==========  ==========  ==========  ==========

Against the version-2 budgets every input and output group is met in every
context. Closest inputs at SS: ``dir_fill`` 549.3 ps against 616
(``u_slice_sw/fill_data[74]``), ``ctl_in`` 399.4 against 460
(``u_slice_se/inval_by_ns``), ``req`` 480.0 against 575
(``u_slice_se/req_page[8]``) and ``req_valid`` 276.8 against 351
(``u_slice_sw/req_valid``). Closest outputs, as hold past the slice mean at
FF: ``rsp`` -39.9 ps against -48 (``u_slice_ne/rsp_data[5]``), ``dir_axi``
-29.3 against -40 and ``ctl_out`` -31.0 against -51.
