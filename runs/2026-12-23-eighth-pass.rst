=====================================================================
Eighth pass: the slices' budgets at every stage, thread counts, lanes
=====================================================================

This pass works on the time that one ``make signoff`` takes from a clean
checkout (design review, section 6, G1). The build folder of the seventh
pass was in place (slice of the sixth pass with its views, top of the
seventh pass). Runs, in order:

1. Trial 1: the top from timing-driven placement to global route with the
   budgets at every stage (a worktree with commit 2b49f05's flow files and
   a build folder of its own, seeded with the seventh pass's top floorplan
   and the sixth pass's slice with F1's views; ``make grt-top``, 11
   threads on the command line, which the flow then still took).
2. A whole ``make signoff SIGNOFF_FLAGS=--record`` of commit 2b49f05 on a
   fresh clone with an empty build folder, started at 07:19:55 UTC and
   stopped at 08:27 in the slice's flow (section 2).
3. Trial 1 carried through detailed routing and the first ECO round's
   analysis at 14 threads (``make eco-top``; sections 3 and 4).
4. Trial 4: the same placement through the tree and global route stages
   with the output budgets as hold requirements on the capturing data pins
   (commit 6d83d04's flow files, a worktree and build folder of its own,
   10 threads; section 5), then through detailed routing and the first
   ECO round's analysis (section 9).
5. Trial 1's first ECO round with the unchanged wires kept
   (``ECO_KEEP_WIRES=1``, 10 threads; section 6).
6. Trial 4's tree stage with 20 ps of hold margin instead of 12 (section
   5), stopped once the tree stage had ended.

1 The budgets at each stage (G1a)
=================================

``flow/l2p_top/slice_budget.tcl`` prints each budget group's worst figure
at each stage (ps, the worst slice pin of the group; inputs against their
``-max``, outputs against their ``-min``). Placement reads them before
global placement with ideal clocks; the other stages before and after
their repair.

==========  ==========  ==========  ==========  ==========  ==========  ==========
Group       Budget      Placement   Tree,       Global      First       Seventh
                                    repaired    route,      routed      pass, first
                                                repaired    read        routed read
==========  ==========  ==========  ==========  ==========  ==========  ==========
req_valid   351         257.5       309.1       300.7       281.6       329.7
req         575         635.3       532.6       534.3       512.2       676.5
dir_fill    616         446.6       539.9       545.8       552.2       583.4
ctl_in      460         220.2       401.6       407.2       401.4       400.6
rsp         -48         -11.0       -38.5       -37.5       -38.2       -66.6
dir_axi     -40         -12.3       -31.2       -30.0       -27.8       -61.3
ctl_out     -51         16.4        -22.4       -34.2       -36.8       -38.8
==========  ==========  ==========  ==========  ==========  ==========  ==========

Every group is within its budget at the first routed read (the seventh
pass read three groups outside). The stage's own timing, after the budgets
are taken off (ps):

===========================  ==========  ==========  ==========
Read                         Setup       Hold        Slew pins
===========================  ==========  ==========  ==========
global route, repaired       +36.4       +11.5       0
first routed read            -33.6       -49.0       0
seventh pass, global route   +38.6       n/a         0 slice pins
seventh pass, first routed   -106.5      -108.2      382
===========================  ==========  ==========  ==========

The first routed read is the ECO round's (extracted parasitics, SS and FF,
budgets applied where within 15 ps; none of the inputs and one capturing
register were). Its repair changed 27 nets, where the seventh pass's first
round changed 2,302. The read still lies 70 ps (setup) and 60 ps (hold)
from the global route's, so the first round still repairs, and with every
net routed again it costs a whole detailed route.

The cost: global route's timing repair with every budget held took
958 s of the stage's 1,938 s and inserted 2,706 hold buffers (989
endpoints), against 212 in the seventh pass; 394 registers took up to
133.2 ps of extra hold uncertainty, which also landed on their scan
inputs. Section 6 moves that requirement onto the data pins alone. The
tree stage took 295 s, placement with the input budgets (1,088 slice
inputs held) about 8 min; its HPWL after detailed placement was 346,562 um
against 341,723 um in the seventh pass.

2 The whole run, stopped
========================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 2b49f05
with an empty build folder (``build/signoff_steps/times.txt`` and the
stages' timing files; seconds, end time UTC). For its first 45 minutes the
machine also ran trial 1 (placement at 11 threads, then the tree and
global route stages on one to three), and from 08:10 to 08:26 a CI trial
at ``nice 19`` (section 8):

=========================  =========  ======  ====================================
Step or stage              Time       Ends    Sixth pass, 10 threads
=========================  =========  ======  ====================================
reset-xcheck (beside)      144 s      07:22   n/a
slice synthesis            74 s       07:21   41 s
slice floorplan            47 s       07:21   27 s
slice global placement     185 s      07:25   100 s
slice placement            96 s       07:26   56 s
slice tree                 177 s      07:29   114 s
slice route                3,403 s    08:26   2,391 s
=========================  =========  ======  ====================================

The slice's detailed route at 14 threads took 13.1, 16.3, 8.1 and 4.0 min
for its first four passes (12,608, 1,437, 958 and 17 markers), against
9.2, 12.0, 7.1 and 3.5 min at 10 threads in the sixth pass, with 2 h 42 min
of processor time for the first pass against 1 h 28 min. Against this pace
the run would have ended far beyond 5.5 h, so it was stopped at 08:27, in
the slice's final stage, and the machine was given to the trials below.

3 Detailed route of the top (G1d, G1e)
======================================

Trial 1's global route, detailed at 14 threads alone on the machine
(``make eco-top``; 4,697 s for the stage, 78.3 min, against 89 min at 10
threads in the seventh pass):

======  ==========  ==========  ==========  ==========
Pass    Markers     Minutes     Seventh     Seventh
                                markers     minutes
======  ==========  ==========  ==========  ==========
0       13,459      14.9        12,473      16.5
1       1,165       24.1        1,466       25.5
2       699         18.2        745         18.1
3       31          9.9         12          11.4
4 to 6  9, 8, 8     about 1.5   1, 1        2.8
7       0           6.3         0           12.3
======  ==========  ==========  ==========  ==========

Four more threads gained 10% on the first pass, 5% on the second and
nothing on the third, so both flows are now pinned at 10 threads and the
other cores go to the steps beside them (commit 6d83d04).

The router now writes its markers after every pass (the first report is
written after pass 1, not pass 0). ``scripts/drc_regions.py`` counts them
by region of the floorplan:

==================================  ==========  ==========  ==========
Region                              Pass 1      Pass 2      Pass 3
==================================  ==========  ==========  ==========
spine, inside                       968         643         31
north header                        115         40          0
spine, 5 um strip at a slice edge   82          16          0
channels and over the slices        0           0           0
==================================  ==========  ==========  ==========

The kinds are the same in every region: M2 end-of-line keep-out (309 of
the first pass's 968 inside the spine), M3 spacing (172) and M2 and M3
rechecks. No tile of 10 um holds more than 33 markers, so there is no hot
spot: the markers follow the cells. The spine holds 41,229 of the top's
cells in its 17,256 um2 free of SRAMs (2.4 cells per um2; 36.5% of that
area is cell area) and has 0.056 markers per um2 after pass 1; the north
header holds 1.2 cells per um2 and 0.024 markers per um2, the strips
along the slices' pin edges 0.024. The slices' pin fronts and the north
band are not the cause; the density of small cells in the spine is. 3,100
more hold buffers than in the seventh pass (8,483 against 5,381 by name
at global route) came with the budgets; section 6 removes 1,500 of them.
A lower placement density in the spine or padding in detailed placement
was not tried.

4 First ECO round (G1a, G1b)
============================

The first ECO round's analysis on trial 1's routed top (``flow/l2p_top/eco.tcl``
of trial 1, extracted parasitics, SS and FF, 14 threads):

- routed read: setup -33.6 ps on two endpoints
  (``u_axi_master.u_wt_stage.g_entry[0].value...`` and ``rsp_valid``), hold
  -49.0 ps on four, the worst ``g_port[1].u_port.rsp_data[20]$_DFF_P_/SI``,
  a scan input of a register that captures a slice output and took the
  output budget's extra hold uncertainty; 0 slew and load violations; every
  budget group within (table of section 1);
- repair: two threshold swaps closed setup (+11.2 ps), five hold buffers
  and four slew buffers (the round repairs slew with a 15% margin), 27
  nets changed;
- the round's estimate of its result on global-route parasitics, with the
  budgets and without (they select nothing by then): setup +136.6 ps, hold
  -35.2 ps.

The same analysis with the flow of commit 6d83d04 (the output budgets as
hold requirements on the data pins) and then of commit 09d8703 (setup
closed by threshold swaps first), on the same database and parasitics, 2
threads, outside the flow (``OUT`` in a scratch folder):

- routed read: setup -33.6 ps, hold -2.1 ps, the worst
  ``u_egress.stage_data[46]$_DFF_P_/SI``, a scan link that repair at global
  route left at +12 ps and routing moved by 14 ps; one data pin takes the
  budget's requirement (62.3 ps);
- eleven RVT cells on the two failing setup paths took their LVT flavour:
  setup +11.2 ps, hold -2.1 ps, so the round went on to its repair, which
  inserted three hold buffers (hold +5.0 ps) and would route again;
- a first version that called the resizer's own threshold swap
  (``repair_timing -sequence vt_swap``) stopped with signal 11 in the global
  router's callback (``grt::GlobalRouter::addDirtyNet`` from
  ``dbInst::swapMaster``), since the incremental global route had not
  started; the swaps are now made directly, as for slew.

The seventh pass's first round, run again outside the flow with the
``eco.tcl`` of commit 2b49f05 on its own database and extraction (3
threads), repeated that pass's figures (routed read -106.5 and -108.2 ps,
382 slew pins) and read its estimate with the budgets as +98.6 and
-18.3 ps, as without them: the gap to the -29.3 ps that its second round
read lies in the estimate.

So on this database the round would still route, for three hold buffers.
With every net routed again that costs a whole detailed route. G1b: the
round's estimate is 125 ps (setup) and 40 ps (hold) away from the
extracted figures that it repaired to, so it cannot judge its result. No
next extraction of this round exists: its whole reroute was stopped for
the trial of section 6, and that one was stopped in turn.

5 Output budgets on the data pins
=================================

Trial 4, the same placement through the tree and global route stages with
``flow/l2p_top/slice_budget.tcl`` of commit 6d83d04 (10 threads; the tree
stage 249 s, global route 1,003 s):

==================================  ==============  ==============
Figure                              Clock pin       Data pin
                                    uncertainty     requirement
==================================  ==============  ==============
tree: registers or data pins held   356             356
tree: hold buffers inserted         4,384           4,053
tree: setup after repair, ps        -21.1           -16.8
global route: held                  394             433
global route: hold endpoints        989             642
global route: hold buffers          2,706           1,198
global route: repair time           958 s           227 s
global route: setup, hold, ps       +36.4, +11.5    +35.2, +12.0
==================================  ==============  ==============

Every budget group was within after both stages' repair (global route:
req_valid 306.4, req 524.2, dir_fill 563.7, ctl_in 418.9, rsp -37.9,
dir_axi -29.3, ctl_out -38.2 ps). A session that applied the new
procedure to trial 1's global-route database left the scan input of
``g_port[3].u_port.dir_req_segment[19]$_DFF_P_``, which the old one had
given -97.6 ps, at +150.4 ps with the budgets applied and after their
release, and its calibration check passed.

A copy of trial 4 with the top's hold margin at 20 ps instead of 12
(``HOLD_SLACK_MARGIN``, for the scan link that routing moved by 14 ps,
section 4) inserted 6,277 hold buffers in the tree stage against 4,053,
and was stopped there: 2,200 more cells in the spine, where the detailed
router's markers follow the cells (section 3), cost more than the one
buffer that the ECO round adds. The margin stays at 12 ps.

6 First ECO round with the unchanged wires kept (C9)
=====================================================

Trial 1's first round again, ``ECO_KEEP_WIRES=1 make eco-top`` (flow of
trial 1, 10 threads): the round changed the same 27 nets, and 60 nets lost
their wires with the nets that ``flow/lib/split_pins.tcl`` lists; every
other wire stayed. The detailed router took 21.7 min for its first pass
(2,394 markers) and 20.6 min for its second (1,930 markers); it was
stopped 44 minutes in, during the third. The whole route of the same
database had taken 14.9 and 24.1 min for its first two passes and stood at
1,165 markers after the second. With 27 changed nets the kept wires make
the round no cheaper, as with 1,589 in the sixth pass: the default stays
the whole route, and a round that needs any routing costs a whole detailed
route. Where the 2,394 markers of the first pass lie was not read (the
router writes no report for pass 0).

7 CI trial
==========

``.ci/run`` on a fresh clone of commit 09d8703 with an empty HOME, at
``nice 5`` beside trial 4's detailed route: 9 of 9 passed, 10:34:46 to
11:04:11 (29.4 min). A first trial of commit 2b49f05 was stopped after 16
minutes, since it slowed the whole run of section 2. The later commits
change documents and records only.

8 What one make signoff takes now
=================================

An estimate from recorded stage times at 10 threads, not a run. The
slice's flow is the sixth pass's (``make views-slice THREADS=10``, 18:28 to
20:05); the top's stages to global route are trial 4's, its detailed route
and finish the seventh pass's, its ECO stages the seventh pass's rounds;
sign-off and the own scripts the seventh pass's. The steps beside the
top's flow (the slice's sign-off, about 25 min, its routed scan simulation
and its release bars, about 25 min) end within the top's flow and add
nothing.

=============================================  ==========
Stage                                          Minutes
=============================================  ==========
slice, synthesis to views                      97
top, synthesis to placement (with budgets)     11
top, slices' mean insertion                    1
top, tree (with budgets)                       4
top, global route (with budgets)               17
top, detailed route                            89
top, finish                                    6
first ECO round: extraction and analysis       5
first ECO round: whole detailed route          86
first ECO round: finish                        4
second ECO round, nothing to route             8
clock leaf swap and its finish                 5
top views and sign-off (14 threads)            35
checks of sign-off's results, hand-off         10
=============================================  ==========

That is 378 min (6.3 h) when the first round routes every net again and
the second finds nothing, and 292 min (4.9 h) when the first round's
threshold swaps leave nothing to route. A second whole reroute adds 86 min
(7.7 h). The 5.5 h target needs a first round without routing, or a
detailed route that is about 45 minutes shorter.

9 Trial 4 routed, stopped
=========================

Trial 4's global route (output budgets on the data pins) was detailed at
10 threads from 10:42, beside the CI trial of section 7 and, until 10:55,
the hold-margin copy of section 5. Its passes took 18.8, 27.0, 18.3 and
13.2 min (13,586, 1,368, 778 and 32 markers), then 3.3, 2.1 and 2.2 min
(12, 4 and 4). The report after pass 1 put 88% of its markers inside the
spine, 7% in the north header and 5% along the slices' pin edges, the same
kinds as trial 1's. The route was stopped at 12:21 with 4 markers left, so
that this pass could land within its session; no routed read of this flow
exists.

10 Not run, and open
====================

- No ``make signoff`` from a clean checkout ran to its end; G1's 5.5 h is
  not shown. The estimate of section 8 is arithmetic on stage times.
- No top of the changed flow was finished, extracted by sign-off or signed
  off; no figure of the README's target table comes from it.
- G1b: no extraction after an ECO round of the changed flow.
- G1e: the cause found (cell density in the spine) was not acted on beyond
  the hold buffers that section 5 removes; lower placement density and
  detailed-placement padding were not tried.
- The lanes of ``make signoff`` ran on stub steps only (a scratch Makefile
  outside the repository) and, on the design, up to the slice's flow.
- Release 1.0 was not made.
