==================================================================
Seventh pass: the top's ECO rounds, sign-off and own checks
==================================================================

The build folder of the sixth pass was still in place at the start of this
pass (slice signed off, top routed, its first ECO round's route stopped by
the end of that pass), and no committed file had changed since, so the pass
went on from there with the flow of commit ad8a768 (the slice's ECO variant
and views as the sixth pass built them from commit cff2890; the later
commits 8bb40ce to ad8a768 moved the ECO rounds' unrouting into
``flow/lib/eco_wires.tcl`` with the same default, whole reroute, and changed
records and docs only). Commands, each in the background:

- ``make eco-top THREADS=10`` (00:36 to 03:49), the slice's ECO result named
  old (``-o``) so that make did not route the slice again for the date of
  its refactored ECO script,
- ``make signoff-slice THREADS=4 SIGNOFF_FLAGS=--record`` beside it,
- ``make reset-xcheck``,
- then, one after the other, ``make signoff-top THREADS=14
  SIGNOFF_FLAGS=--record`` (views first) and the own scripts of ``make
  signoff`` in two streams, ``flat-timing flat-cases`` at 8 threads and
  ``blackbox-drc blackbox-cases check-targets targets-cases
  check-scan-paths scan-shift-routed`` at 4,
- ``make handoff``,
- on the side, at 4 threads in a separate checkout and build folder: the
  transition limit at the slices' inputs in the top's tree and route stages
  (design review F1), section 5.

1 Stage times
=============

From ``build/backend_top/timings.txt`` (seconds, finish time UTC).

=====================================  =========  ======
Stage                                  Time       Ends
=====================================  =========  ======
top first ECO round, analysis          197 s      00:41
top first ECO round, route             5,157 s    02:07
top first ECO round, finish            232 s      02:11
top second ECO round, analysis         116 s      02:14
top second ECO round, route            5,190 s    03:40
top second ECO round, finish           253 s      03:45
clock leaf swap                        2 s        03:45
clock leaf swap, finish                264 s      03:49
=====================================  =========  ======

The first round's whole detailed route (43,953 signal nets): passes of 23.3,
29.5, 18.0, 10.2 and 1.2 min (13,144, 1,342, 749, 25 and 1 violations) and
two short ones to 0; 82.4 min, 11.5 h of processor time, 21.7 GB peak. The
second round's (45,291 nets): 84.2 min, 11.5 h of processor time, 22.4 GB
peak, 0 violations.

2 Top, ECO rounds
=================

The first round repeated the fifth and sixth passes' figures to 0.1 ps:
extracted, setup -106.5 ps, hold -108.2 ps and 382 slew violations; three
slew drivers swapped to LVT; after repair, on global-route parasitics, setup
+98.6 ps, hold -18.3 ps and 2 slew violations; 2,302 nets changed. The
second round read the first's routed result extracted at setup -29.3 ps,
hold -58.7 ps and 4 slew violations; after repair, on global-route
parasitics, setup +98.9 ps, hold -18.3 ps, no slew or load violation; 179
nets changed. The clock leaf swap found its listed register
(``clkbuf_leaf_187_clk_regs``, 15 pins, now ``BUFx12_ASAP7_75t_L``, for
``u_axi_master.r_id_q[6]``).

3 Sign-off
==========

``make signoff-slice THREADS=4 SIGNOFF_FLAGS=--record`` (signoff 1.6d, 00:40
to 01:10, beside the top's first ECO round): **SIGNOFF PASS l2p_slice: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record**
(``runs/l2p_slice_signoff.txt``). With ``--record`` the ``record`` check
writes the figures instead of comparing them; ``runs/signoff.csv`` kept the
slice's figures to the digit: setup +13.6 ps, hold +6.2 ps, 24,064
synthesized cells, cell area 5,424.6 um2, power 38.947 mW.

``make signoff-top THREADS=14 SIGNOFF_FLAGS=--record`` (views first; 03:49 to
04:24, 35 min): **SIGNOFF OPEN l2p_top (not signed off): 28 passed; open:
drc; not applicable: frozen, antenna, rebuilt, faults, record**
(``runs/l2p_top_signoff.txt``). Figures: setup +34.6 ps, hold +4.1 ps, cell
area 7,010.2 um2, power 185.706 mW, 43,406 timed endpoints, wire length
425,614 um: setup and hold equal the fifth pass's to 0.1 ps. The ``drc``
check, retried as the ``tool:`` row asks, gave the same 186 M4.W.3 markers
over two tag SRAMs of ``u_slice_sw``, with the note "black boxes with no
layout, taken as their LEF pins: fakeram_256x64", so signoff 1.6d still does
not draw the SRAMs nested in the slice's layout, and the row stays. Its
notes also say that the deck ran on 245 of the die's 1,221 windows.

4 Own checks of make signoff
============================

Each ran as its own make target with the slice's ECO result named old
(``-o``); result files in ``build/signoff_steps``:

===================  ======  =====  ===============================================
Step                 Result  Time   What it gave
===================  ======  =====  ===============================================
signoff-slice        pass    30 m   SIGNOFF PASS l2p_slice (section 3)
signoff-top          pass    35 m   SIGNOFF OPEN l2p_top, drc on its tool: row
blackbox-drc         pass    14 s   186 of 186 markers inside a supply pin of
                                    ``u_slice_sw``'s tag SRAMs g_way[3] (127) and
                                    g_way[2] (59)
blackbox-cases       pass    5 s    fails on ``tests/cases/blackbox_drc_offrail.txt``
flat-timing          pass    201 s  58 passed, 0 failed; the fifth pass's lines to
                                    the digit (``runs/flat_timing.txt``)
flat-cases           pass    570 s  every bad input fails as it must
check-targets        pass    42 s   17 passed, 0 failed
targets-cases        pass    139 s  4 bad inputs, each fails as it must
check-scan-paths     pass    4 s    slice 4 passed, top 22 passed, 0 failed
scan-shift-routed    pass    189 s  slice 4 passed, top 22 passed, 0 failed
reset-xcheck         pass    87 s   36 passed, 0 failed
===================  ======  =====  ===============================================

``make signoff`` makes a step's result "pass" when its command exits 0, and
``signoff run`` exits 0 on SIGNOFF OPEN, so the top's step passes with the
top not signed off.

``make handoff`` (04:25 to 04:34): the slice's read-back 34 passed, the
top's 31 passed, 0 failed in each (``runs/handoff.txt``). The top's hand-off
SDC read within 0.83 ps of sign-off at every corner and mode (func: setup
34.60, 132.97 and 186.71 ps, hold 29.11, 13.65 and 4.12 ps at SS, TT and
FF), and the top's layout holds the four slices equal to the slice's own
hand-off layout. This is the first read-back of the top with the kit's SEQ
Liberty read through ``flow/lib/icg_liberty.sh``.

5 Transition at the slices' inputs in the tree and route stages (F1)
====================================================================

The timing model that ``write_timing_model`` writes gives the slice's pins no
transition limit, so nothing before the top's ECO rounds holds the long nets
into the south slices to the kit's 320 ps, and sign-off's ``electrical``
check of the top does not judge them either (design review F1). Runs in a
separate checkout and build folder at 4 threads, on the sixth pass's
placement of the top and the slice's ECO database of this pass:

- ``flow/lib/views.tcl`` now gives every input pin of a view the kit's
  ``max_transition`` of 320 ps (the ``default_max_transition`` of each of the
  kit's Liberty files at SS, TT and FF): 293 input pins and buses of the
  slice. The views otherwise equal this pass's to the byte (LEF) and line
  (Liberty).
- Read with these views, the timer finds 379 slice pins over 320 ps on the
  top's routed database before its ECO rounds (``route/6_final.odb`` with its
  SPEF, worst 804 ps), and 328 on its global-route database (estimate, worst
  919 ps).
- Sign-off's ``electrical`` alone with these views (``signoff run
  --only electrical -D views=...``, own ``--out``): on the routed top before
  the ECO rounds (variant ``route``) it fails, 382 pins over at SS, worst
  ``u_slice_sw/fill_data[99]`` at 0.804 ns; on this pass's final top
  (variant ``swap``) it passes 13 of 13. With the views as built, sign-off
  passes ``electrical`` on both, so the limit makes sign-off judge these
  pins.
- First attempt, the top's tree and route stages as they stand: the global
  route stage's ``repair_design`` buffered 54 nets (107 buffers), and the
  incremental global route inside it then stopped with GRT-0232 (congestion
  too high), after 36 min.
- Second attempt, ``flow/l2p_top/clock.tcl`` runs ``repair_design`` in the
  tree stage, ahead of its timing repair, on placement estimates: 679 buffers
  on 287 nets there, then 25 buffers on 17 nets at global route. Global
  route: 0 overflow, 511,274 um of wire (500,926 without the change), setup
  slack +38.6 ps after repair (+40.4 without), 211 hold buffers (212), and 0
  slice pins over 320 ps on the global-route estimate (328 without). Tree
  stage 188 s, global route 781 s at 4 threads.

Both changes are in the flow from commit d8c116e on; they were judged at
global route only. The detailed
route, the ECO rounds and sign-off of a top built with them have not run.
The figures of sections 1 to 4 come from the views without the limit.

6 Release bars of the slice
===========================

``signoff run signoff/l2p_slice.toml --release -j 4 -D variant=eco`` with
its own ``--out`` (05:24 to 05:59 UTC, on the slice of section 3): **SIGNOFF
PASS l2p_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults**, with ``release`` true in its report. This is a run of the release
bars on this pass's slice, not release 1.0, which needs one ``make signoff``
from a fresh clone; the top cannot pass them while its ``drc`` row is open.

7 CI trial
==========

``.ci/run`` on a fresh clone of commit 5dd4b60 with an empty HOME (04:51 to
05:22 UTC, beside the detailed route of section 5's top at 10 threads): 9
passed, 0 failed, 30.5 min.

8 Not run, and open
====================

- One ``make signoff`` from a clean checkout as one invocation: the stage
  times of the sixth and seventh passes add to about 8.5 h at 10 threads
  (slice 1.6 h to its views, top 0.5 h to global route, 1.5 h detailed
  route, 1.5 h for each ECO round's route, sign-off runs and own scripts
  about 1.2 h), longer than a session.
- Release 1.0 and ``signoff run --release`` of the top were not run: the
  top is not signed off (``drc`` on its ``tool:`` row).
- A detailed route of section 5's top (10 threads, from 04:52) was still
  running when this record was written; its result is not part of it.
- The slice's ECO round was not run again for the refactor of commit
  8bb40ce, whose default (every signal net routed again) equals the round
  that the sixth pass ran.
