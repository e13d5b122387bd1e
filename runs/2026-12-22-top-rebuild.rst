======================================================
Fourth pass: the top on the signed-off slice's views
======================================================

This pass lays the top out on the views of the signed-off slice (ECO variant
with the clock edits, record ``runs/2026-12-21-third-pass.rst``, sections 5
and 7) and finishes it with its routed ECO stage, which now also meets the
slices' port budgets. The RTL is that of commit e19e2da. The slice is not
rebuilt. Figures are at SS with 5% OCV and 35 ps setup uncertainty unless a
line says otherwise. Thread counts are given with each run, since the
detailed router repeats exactly only at a fixed count.

1 Floorplan to detailed route
=============================

Floorplan to global route ran at the end of the third pass (``make grt-top
THREADS=8``, record of that pass, section 9): 4,023 hold buffers at the tree,
global route with no overflow and +39.2 ps. This pass routed it in detail
with ``make final-top THREADS=11`` (flow of commit f4b54ee):

==================  ==========================================================
Step                Result
==================  ==========================================================
detailed route      12,473, 1,466, 745, 12, 1, 1, 0 violations; 72 min 29 s
                    at 11 threads (10 h 48 min of CPU), 21.8 GB peak;
                    420,340 um of wire, 418,807 vias
fill and report     245 s; the flow's final report reads +38.2 ps of setup
==================  ==========================================================

2 The slices' port budgets in the ECO stage
===========================================

Flat timing of the third pass left two budget misses at the top: the
request payload into ``u_slice_se`` arrived 607.5 ps after the slice's mean
clock against 575, and the dir_axi outputs of ``u_slice_ne`` needed 48.5 ps
of hold past the mean against 40. The top is timed by the slice's model,
which holds the slice's own needs, so its own timing passed there. The tree
stage's hold step takes the mean as the middle of the model's clock tree
paths; timing the slice's views shows the FF mean 20.6 ps below that middle
(203.0 against 223.6 ps from the clock pin), which is why it fell short.

The ECO stage now applies every budget that asks more than the model
(commit 8aafb82; design plan, section 7.3). ``flow/l2p_top/slice_mean.tcl``
times the slice's views for its mean insertion at six clock transitions and
the wire inside it behind each input; ``flow/l2p_top/slice_budget.tcl``
turns each input within 15 ps of its budget into a calibrated
``set_max_delay`` to the pin, and each output short of its minimum into extra
hold uncertainty on the capturing registers, for the repair only.

Its figures were checked against flat timing on the third pass's top
(variant ``eco_swap``, sign-off's SPEF, with the first ECO variant's slice
views that it was built on), in a scratch session that stopped before any
edit:

==============  ==============  ==============  ===========
Group           ECO stage       Flat timing     Budget
==============  ==============  ==============  ===========
``req_valid``   345.8 ps        348.3 ps        351
request         635.9 ps        607.5 ps        575
``dir_fill``    589.9 ps        591.7 ps        616
``ctl_in``      377.1 ps        378.8 ps        460
``rsp``         -45.4 ps        -46.2 ps        -48
``dir_axi``     -48.1 ps        -48.5 ps        -40
``ctl_out``     -9.2 ps         -9.8 ps         -51
==============  ==============  ==============  ===========

The request figure is 28 ps on the safe side: the model lumps the slice's
wire at the pin as a load, which slows the top's last buffer (1292.2 ps at
the pin here, 1286.6 ps at the cell inside in flat timing, before the 23.5
ps of inside wire that the figure adds). The first figure without the inside
wire read ``req_valid`` 24 ps optimistic, so the wire stays in.

3 First ECO round
=================

``make eco-top THREADS=11`` (flow of commit 8aafb82) on the routed top of
section 1:

==================  ==========================================================
Step                Result
==================  ==========================================================
routed, extracted   3 slew pins over 320 ps; budgets: request 676.5 ps into
                    ``u_slice_se`` (575), ``rsp`` -66.6 ps and dir_axi -61.3
                    ps at ``u_slice_ne`` (-48, -40), the other four groups
                    within
budgets applied     6 inputs under a path delay, 175 capturing registers
                    with up to 124.0 ps of extra hold uncertainty; with
                    them, setup -106.5 ps and hold -103.2 ps
swap and repair     3 slew drivers to LVT; 26 slew nets repaired; 12 cells
                    resized for setup (10 of them to LVT), +14.9 ps against
                    the budgets; hold repaired to +2.4 ps with the extra
                    uncertainty (the worst endpoints were the SI pins of the
                    capturing port registers, which the uncertainty covers
                    too, so their scan paths took hold buffers as well)
after repair        request 555.1 ps, ``rsp`` -41.9 ps, dir_axi -35.0 ps;
                    every group within its budget
route               792 nets changed; all 43,580 signal nets routed again:
                    12,466, 1,318, 750, 37, 4, 4, 0 violations; detailed
                    route 74 min 29 s at 11 threads, 21.9 GB peak
finish              227 s; the flow's final report reads +43.0 ps of setup
==================  ==========================================================

The routed round was timed with the flow's extraction (both corners,
sign-off's func constraints): setup +40.0 ps, hold +2.1 ps at FF
(``u_axi_master.g_queue[3].u_wt_queue.g_entry[1].value[75]`` SI), no slew
pin over. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then signed the
slice off again (section 5) and began the top's run, whose slack check
found both hold rows of ``signoff/pending`` with nothing under them; the
run was stopped there for the finding below.

4 Transition at the south slices' inputs
========================================

Flat timing of the first round (the slice's views and the top's netlist of
the round, both with the flow's extraction) met every port budget and hold
in every context, but missed setup in the south slices:

    FAIL SS func sw setup slack -29.3 ps, u_axi_master.fill_data[99]$_DFF_P_/QN to u_slice_sw/fill_data_q[99]$_DFF_P_/D
    FAIL SS func se setup slack -28.3 ps, u_axi_master.fill_data[99]$_DFF_P_/QN to u_slice_se/fill_data_q[99]$_DFF_P_/D

The path's last top buffer (``place6383``, BUFx4, near the north edge)
drives 53.2 fF to both south slices, and the transition at their pins is
786 ps; the slice's input hold buffer behind the pin then takes 340 ps. The
top's own timing shows the same 786 ps at the pin, but the slice's timing
model gives its pins no transition limit, so neither the flow's repair nor
sign-off's ``electrical`` check holds them to one. 380 slice pins were over
320 ps, all but 12 of them at the south slices; the routed top before the
ECO round had the same (688 slice pins over 200 ps, against 684 after it). The second ECO
round holds every pin without a Liberty limit to 320 ps
(``set_max_transition`` on the design, in ``flow/l2p_top/eco.tcl``); the tree
and route stages do not yet, so a clean build leaves this to the round.

5 Slice sign-off in one make signoff
====================================

The first step of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (on this
build folder, not a clean checkout) ran the slice's whole sign-off on its
ECO variant: **SIGNOFF PASS l2p_slice**, 28 checks, 880 s; verdict lines in
``runs/l2p_slice_signoff.txt``. The figures equal the third pass's.

6 Second ECO round
==================

``make eco-top THREADS=11`` again (flow of commit f0cfd95), with the
transition limit, from the same routed top of section 1. The budget figures
before repair equal the first round's:

==================  ==========================================================
Step                Result
==================  ==========================================================
routed, extracted   382 pins over 320 ps (the slices' inputs and 3 cell pins)
swap and repair     3 slew drivers to LVT; 465 buffers in 237 nets for
                    transition; 12 cells resized for setup (10 of them to
                    LVT); 442 hold buffers
after repair        ``req_valid`` 316.7, request 555.1, ``dir_fill`` 597.1,
                    ``ctl_in`` 335.6 ps; ``rsp`` -41.9, dir_axi -35.0,
                    ``ctl_out`` -38.8 ps; every group within its budget
route               1,517 nets changed; all 43,953 signal nets routed again:
                    13,176, 1,334, 759, 14, 1, 1, 0 violations; detailed
                    route 73 min 0 s at 11 threads, 21.8 GB peak; stage 4,502 s
finish              245 s; the flow's final report reads +39.3 ps of setup
==================  ==========================================================

7 Top sign-off of the second round
==================================

``make signoff-top THREADS=12 SIGNOFF_FLAGS=--record`` (views of the second
round, then ``signoff run signoff/l2p_top.toml -j 12 -D variant=eco
--record``), 28 min for the run (drc the longest, 1,661 s):

    SIGNOFF FAIL l2p_top (not signed off): 27 passed; failed: drc, slack

Passed among others: electrical (no pin over its limit), setup +39.3 ps,
clocks 16 of 16 (port skew 57.3 ps), ir 1.24%, macros (the slice LEF equals
the views), levels (the slice's run passes on the same GDS and RTL), lvs,
equiv, bench, gatesim, coverage (100% of lines, 99.1% of branches), mutants
(96.7% and 90.0%), power 185.7 mW. Verdict lines:
``runs/l2p_top_signoff.txt``. The two failures:

- slack: hold -1.01 ps at FF on 3 of 20,819 endpoints, in both modes
  (``g_port[3].u_port.wt_addr[38]`` into ``u_axi_master.g_queue[3]``); the
  round's hold repair had left +2.4 ps on the flow's extraction.
- drc: 186 markers of M4.W.3 in one drawn window (of 245) over two tag
  SRAMs of ``u_slice_sw``. The kit's SRAMs have no layout, so their cells in
  the slice's GDS are empty (read back with KLayout: 0 shapes in
  ``fakeram7_64x28`` and ``fakeram_256x128``). The slice's own run draws
  them as their LEF pins; the top's run does so only for its own black box
  (``fakeram_256x64``). The markers sit on every 0.384 um rail row of the
  SRAMs and at both edges of each M5 strap of the tag grid (0.312 um wide,
  2.16 um pitch), where the strap vias' M4 enclosures would merge into the
  SRAM's own 0.096 um M4 supply rails. The item is a ``tool:`` row of
  ``signoff/pending``. ``make blackbox-drc`` (``scripts/check_blackbox_drc.tcl``)
  stands in for it: it reads the slices' SRAM supply pins from the slice's
  database, places them as the top places the slices, and passed with all
  186 markers strictly inside the M4 pins of ``u_lookup.g_way[3]`` (127) and
  ``g_way[2]`` (59) of ``u_slice_sw``; ``make blackbox-cases`` saw it fail on
  ``tests/cases/blackbox_drc_offrail.txt`` (one marker in open core).

8 Flat timing of the second round
=================================

``scripts/flat_timing`` on the second round's netlist and the slice's views,
both with the flow's extraction (``THREADS=3``, 54 of 58 items):

=======  ============================  ==========================================
Corner   Result                        Misses
=======  ============================  ==========================================
SS func  setup +18.2 ps or more in     budgets of ``u_slice_se``: ``req_valid``
         every slice context, +39.3    377.2 ps (351), request 578.0 ps (575),
         ps in the top                 ``dir_fill`` 646.3 ps (616)
FF func  hold +6.3 ps or more in the   the top's own hold -1.0 ps (as sign-off)
         slices; every output budget
         met
shift    met in every context          none
=======  ============================  ==========================================

The transition limit cured the south slices' setup (-29.3 ps before), but
its 465 buffers on the long nets into them delayed three input groups of
``u_slice_se`` past their budgets. The round's own estimate after repair had
read ``req_valid`` 316.7 ps: the new buffers' wires were estimated, not
extracted. Timed extracted (third round's log), the same figures are 377.3, 594.8 and
644.7 ps: within 2 ps of flat timing for ``req_valid`` and ``dir_fill``,
17 ps on the safe side for the request payload.

9 Third ECO round
=================

A make rule of its own (variant ``eco2``, commit 1aa6bd9) runs the same
round from the second round's routed database and its extraction, with
``make eco-top THREADS=11``:

==================  ==========================================================
Step                Result
==================  ==========================================================
routed, extracted   budgets of ``u_slice_se``: ``req_valid`` 377.3 ps, request
                    594.8 ps, ``dir_fill`` 644.7 ps (351, 575, 616); outputs
                    within; 5 pins over 320 ps
budgets applied     18 inputs under a path delay, 8 capturing registers with
                    up to 90.9 ps of extra hold uncertainty; with them, setup
                    -33.7 ps and hold -68.5 ps
repair              27 buffers in 18 nets for transition; 9 cells resized for
                    setup (7 of them to LVT); 34 hold buffers
after repair        ``req_valid`` 327.8, request 561.4, ``dir_fill`` 604.9,
                    ``ctl_in`` 432.0 ps; ``rsp`` -42.7, dir_axi -35.0,
                    ``ctl_out`` -41.4 ps; every group within its budget
route               133 nets changed; all 44,860 signal nets routed again:
                    12,994, 1,475, 875, 23, 0 violations; detailed route
                    74 min 12 s at 11 threads, 22.4 GB peak; stage 4,624 s
finish              246 s; the flow's final report reads +38.8 ps of setup
==================  ==========================================================

10 Top sign-off and flat timing of the third round
==================================================

``make signoff-top THREADS=10 SIGNOFF_FLAGS=--record`` (views of variant
``eco2``, then ``signoff run signoff/l2p_top.toml -j 10 -D variant=eco2
--record``), 29 min for the run (drc 1,742 s):

    SIGNOFF FAIL l2p_top (not signed off): 26 passed; failed: slack, clocks; open: drc

- slack: setup +38.8 ps, hold +4.3 ps at FF. The check fails only on the
  two hold rows of ``signoff/pending``, which had nothing left under them;
  they are removed.
- clocks: port skew 58.88 ps against 58.8 at SS, at
  ``u_axi_master.r_id_q[6]`` (1 of 526 port registers); the second round
  read 57.3 ps. Its clock leaf ``clkbuf_leaf_187_clk_regs`` (BUFx12, RVT)
  feeds 13 AXI R port registers, all late of the port mean once the round
  had routed the clock nets again. A pending row; its LVT flavour, which
  needs no routing, was not tried.
- drc: OPEN on the ``tool:`` row (the same 186 markers as the second
  round's). ``make signoff-step-blackbox-drc`` passed again (186 of 186
  inside the supply pins of ``u_slice_sw``'s tag SRAMs) and
  ``make signoff-step-blackbox-cases`` saw its bad input fail.

Passed among others: electrical, ir 1.24%, power 185.7 mW, levels, macros,
lvs, equiv, bench (hit latency 8 cycles), gatesim, coverage (100% and 99.1%),
mutants (96.7% and 90.0%). Verdict lines: ``runs/l2p_top_signoff.txt``.

``make signoff-step-flat-timing`` on sign-off's netlists and SPEF of both
levels (``runs/flat_timing.txt``), 57 of 58 items:

=======  ====================================  ==================================
Corner   Result                                Misses
=======  ====================================  ==================================
SS func  setup +18.4 ps or more in every       none; every input budget met
         slice context, +38.8 ps in the top    (``dir_fill`` 615.2 ps against
                                               616, ``ctl_in`` 456.8 against 460)
FF func  hold +6.4 ps or more in the slices,   dir_axi of ``u_slice_nw``: 40.2 ps
         +4.3 ps in the top                    of hold past the mean, budget 40
shift    met in every context                  none
=======  ====================================  ==================================

Other steps of ``make signoff`` on the third round: ``check-targets`` 17 of
17, ``check-scan-paths`` passed, ``scan-shift-routed`` 4 of 4 chains in the
slice and 22 of 22 in the top. ``flat-cases``, ``targets-cases`` and
``reset-xcheck`` were not run in this pass (the reset X check and the scan
bad-input cases passed in the CI trial of commit 53fd590).

11 Hand-off
===========

``make handoff HANDOFF_THREADS=4`` built both levels' views (the slice's
10 files, the top's 9, each with its manifest) and read each one back
(``runs/handoff.txt``): 62 items pass and 5 fail. Manifest, LEF, GDS (the
top's four slice cells equal to the slice's own layout), Liberty at three
corners and both levels' func SDC pass, the func SDC within 2 ps of
sign-off at every corner. The shift SDC of both levels fails against
sign-off at SS and TT (and the slice's at FF as well), by 7.4 to 18.8 ps,
with more slack than sign-off reads: with ``scan_en`` at 1 OpenSTA passes
no rising edge through a clock gate, so the registers behind the gates are
untimed when the written shift SDC is read alone (integration notes,
section 7.2), while sign-off times them. The read-back's 3 ps bound for the
shift mode therefore cannot hold as written; it stays a listed miss.

12 Clock leaf swap
==================

A last scripted stage (``flow/l2p_top/clock_swap.tcl``, variant ``swap``,
``make eco-top THREADS=8``) swaps the buffer that drives the clock pin of
each register listed in ``flow/l2p_top/clock_swaps.txt`` to its LVT flavour,
which shares the RVT cell's layout, so nothing is routed again. The list
holds ``u_axi_master.r_id_q[6]``: its leaf ``clkbuf_leaf_187_clk_regs``
(BUFx12, 13 AXI R port registers and a dummy load) became
``BUFx12_ASAP7_75t_L``. Stage 3 s, finish 236 s.

``make signoff-top THREADS=14 SIGNOFF_FLAGS=--record`` (variant ``swap``):
29 min for the run:

    SIGNOFF FAIL l2p_top (not signed off): 27 passed; failed: clocks; open: drc

``clocks`` failed only because nothing was left under the port-skew row of
``signoff/pending`` (port skew now 55.6 ps against 58.8), and the row is
removed; ``slack`` passed 39 of 39 (setup +38.8 ps, hold +4.3 ps); ``drc``
is open on its ``tool:`` row as before. With that row removed, ``drc`` is
the only item of the top that is not passed, and the top is not signed off
while it is open. Verdict lines: ``runs/l2p_top_signoff.txt``.

Steps of ``make signoff`` on this variant: ``flat-timing`` 57 of 58 items
(``runs/flat_timing.txt``; the same miss as the third round's, dir_axi of
``u_slice_nw`` 40.2 ps against 40; top setup +38.6 ps, hold +4.3 ps),
``check-targets`` 17 of 17, ``check-scan-paths`` passed (slice 4 of 4, top
22 of 22 scan inputs).

13 What is left
===============

- The dir_axi hold of ``u_slice_nw`` in flat timing, 0.2 ps over: hold
  delay ahead of the spine register that captures ``wt_addr[11]``, which
  needs a routed round, then the top's sign-off and flat timing again.
- Sign-off ``drc`` of the top, open on its ``tool:`` row.
- The scan shift simulation and ``make handoff`` were run on the third
  round before the clock leaf swap, not on variant ``swap``.
- The tree and route stages of the top do not hold the slices' input pins
  to 320 ps (F1); the ECO rounds do.
- One ``make signoff`` from a clean checkout.
- The hand-off read-back of the shift SDC against sign-off (section 11).
