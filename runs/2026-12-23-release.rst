==============================================================
Release run: ``make signoff`` from a clean checkout, resumed
==============================================================

This run was to be the release run of design review section 6 (G1 to G4):
``make signoff SIGNOFF_FLAGS=--record`` as one invocation on a fresh clone
of commit 5114a49, with an empty build folder under ``/var/cache``, started
at 14:17:48 UTC. It ran for 4 h 47 min, through
the slice's flow, sign-off and release bars and the top's flow to its first
ECO round, and was stopped at 19:04 when that round added five hold buffers
and began to route every signal net again. At this run's pace that route
would have taken about as long as the top's first detailed route (116 min),
and the run would have ended later than the time set aside for it. The cause
was fixed in ``flow/l2p_top/eco.tcl`` (commit 64442ae, section 3), and the
remaining steps were run from 19:10 by the same step rules of ``make
signoff`` in the same build folder (a make of their result files at
``-j4``, as ``make signoff`` itself runs them), so that the top's ECO
rounds ran again from its routed database. The result is a whole build of
both levels from a clean checkout, but not one invocation: release 1.0 is
not made (section 6).

A first start of commit fa3cd5d at 14:16:52 was stopped after one minute,
in the slice's synthesis, to add G3. A CI trial of commit 5114a49 (``.ci/run``
on a clone of its own, empty HOME) ran beside the slice's route stage from
14:42 to 15:27 UTC, at ``nice 5`` and from 14:54 at ``nice 19``; it passed 9
of 9 in 44.6 min. A CI trial of commit 64442ae ran at ``nice 19`` from
19:16 to 20:00, beside the top's second ECO round, views and sign-off,
and passed 9 of 9 (section 6).

1 Stage times
=============

The stage timing files of ``build/flow``, ``build/backend``,
``build/backend_top`` and ``build/signoff_steps/times.txt`` (seconds, end
time UTC). Every flow stage ran at 10 threads, the steps beside them at 4.

=====================================  =========  ======  =============================
Step or stage                          Time       Ends    Earlier pass, 10 threads
=====================================  =========  ======  =============================
reset-xcheck (beside)                  72 s       14:19   87 s (seventh)
slice synthesis to placement           244 s      14:21   224 s (sixth)
slice tree                             124 s      14:23   114 s (sixth)
slice route                            3,768 s    15:26   2,391 s (sixth)
slice final                            250 s      15:30
slice ECO round, whole reroute         2,542 s    16:13   33 to 37 min (sixth)
slice ECO final                        168 s      16:16
views-slice, the step                  7,196 s    16:17
signoff-slice (beside the top)         1,660 s    16:45   30 min (seventh)
scan-shift-routed-slice                39 s       16:46
release-slice                          1,723 s    17:14   35 min (seventh)
top synthesis to placement             468 s      16:26
top tree                               228 s      16:30
top global route                       1,268 s    16:51   about 17 min (eighth, trial)
top route                              6,963 s    18:47   89 min (seventh)
top final                              299 s      18:52
top first ECO round, analysis          101 s      18:55
stopped in the round's route           \-         19:04   resumed at 19:10
top first ECO round, analysis          58 s       19:11
top first ECO round, final             283 s      19:16
top second ECO round, analysis         93 s       19:18
top second ECO round, final            341 s      19:24
clock leaf swap and final              301 s      19:29
views-top, the step (from 19:10)       1,281 s    19:31
checks of the routed databases         407 s      19:38   beside the top's sign-off
signoff-top (14 threads)               1,921 s    20:03   35 min (seventh)
blackbox-drc, blackbox-cases           17 s       20:03
flat-timing                            323 s      20:08   201 s (seventh)
handoff                                537 s      20:12
handoff-cases                          95 s       20:14
flat-cases                             663 s      20:19
=====================================  =========  ======  =============================

The slice's route stage was slowed by the CI trial beside it: its detailed
route's first four passes took 13.3, 20.8, 11.9 and 4.5 min (12,608, 1,437,
958 and 17 markers, the sixth pass's counts exactly), against 9.2, 12.0,
7.1 and 3.5 min in the sixth pass. Its figures repeat the sixth pass's to
the digit (section 4), so the flow at a fixed thread count repeats.

The top's detailed route ran its passes in 24.6, 30.6, 24.8, 14.8, 2.9,
1.6, 1.4 and 11.9 min (13,586, 1,368, 778, 32, 12, 4, 4 and 0 markers),
116 min in all with 15.7 h of processor time and 23.2 GB peak; the first
pass shared the machine with the slice's release bars. The markers after
pass 1 lie as in the eighth pass (``scripts/drc_regions.py``): 88.1% inside
the spine, 7.0% in the north header, 4.9% along the slices' pin edges,
mostly M2 end-of-line keep-out and M3 spacing, no 10 um tile over 42.

2 The top's first routed read (G1a, G1b)
========================================

The slices' budget groups (worst slice pin, ps; inputs against their
``-max``, outputs against their ``-min``), as ``slice_budget.tcl`` printed
them at each stage:

==========  ======  =========  ==========  ===========  ===========
Group       Budget  Placement  Tree,       Global       First
                               repaired    route,       routed
                                           repaired     read
==========  ======  =========  ==========  ===========  ===========
req_valid   351     257.5      309.1       306.4        282.0
req         575     635.3      532.6       524.2        497.2
dir_fill    616     446.6      539.9       563.7        547.7
ctl_in      460     220.2      401.6       418.9        397.8
rsp         -48     -11.0      -38.5       -37.9        -39.9
dir_axi     -40     -12.3      -31.2       -29.3        -29.0
ctl_out     -51     16.4       -22.4       -38.2        -33.7
==========  ======  =========  ==========  ===========  ===========

Every group was within its budget at the first routed read, with no slew
or load violation. Global route (the stock report, estimated parasitics)
read setup +35.2 ps after its repair, which inserted 1,198 hold buffers in
366 s; the first routed read (``eco.tcl`` on the flow's extraction, SS and
FF) was setup +6.5 ps and hold -1.9 ps with the budgets applied, +0.03 ps
without them. Setup thus lay 28.7 ps below the global-route read, against
the 20 ps that G1a asks; hold lay within it. G1b, the round's estimate of
its own result, was not judged, since no round repaired anything.

3 The first ECO round's hold buffers
====================================

The five hold misses (worst -1.86 ps at ``g_port[1].u_port.rsp_data[5]``
D, total -3.4 ps) were all capturing pins of slice outputs, held by the
output budgets' hold requirement, which ``eco.tcl`` applies 10 ps inside
each budget. The worst path runs from ``u_slice_ne/rsp_data[5]`` straight to
the register's D pin, with no cell between them to swap. The round's repair
put five hold buffers on them, and a repair that adds cells routes every
signal net again.

The 10 ps margin was set for the hold buffers that a round adds, which it
times by estimate only (fourth pass). A routed read adds nothing to
estimate. Since commit 64442ae the round, when only hold is left after the
threshold swaps, reads the output budgets again without the margin, and
ends without routing when everything then passes; flat timing judges the
budgets on sign-off's parasitics. On this run both rounds ended there:

::

   eco.tcl: setup threshold swaps: setup 6.5 ps, hold -1.9 ps, 0 slew and 0 load violations
   eco.tcl: output budgets without their margin: setup 6.5 ps, hold 0.0 ps, 0 slew and 0 load violations

The clock leaf swap then found its listed register
(``clkbuf_leaf_188_clk_regs``, 16 pins, now ``BUFx12_ASAP7_75t_L``, for
``u_axi_master.r_id_q[6]``).

4 Verdicts and checks
=====================

The step results in ``build/signoff_steps``, as ``scripts/signoff_summary``
reads them (run on the folder after the last step, since the remaining
steps were not run by ``make signoff`` itself):

::

   signoff-slice            pass, SIGNOFF PASS l2p_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release-slice            pass, SIGNOFF PASS l2p_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-top              pass, SIGNOFF OPEN l2p_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   17 passed, 0 failed
   signed off: l2p_slice (signoff-slice, release-slice)
   not signed off: l2p_top (signoff-top: SIGNOFF OPEN, drc)

The summary exits 1, as it must while the top is open.

The slice (``runs/l2p_slice_signoff.txt``): setup +13.6 ps, hold +6.2 ps,
24,064 synthesized cells, cell area 5,424.6 um2, power 38.947 mW, the
seventh pass's figures to the digit. Its ``drc`` ran the deck on 45 of the
die's 221 windows.

The top (``runs/l2p_top_signoff.txt``): setup +6.5 ps, hold +0.03 ps (26 fs),
cell area 7,011.3 um2, power 185.803 mW, wire length 425,485 um, 43,406 timed
endpoints. Every check passes but ``drc``, which gives the same 186 M4.W.3
markers over two tag SRAMs of ``u_slice_sw`` as the fourth, fifth and
seventh passes, with the note "black boxes with no layout, taken as their
LEF pins: fakeram_256x64": signoff 1.6d still does not draw the SRAMs
nested in the slice's layout, and the ``tool:`` row stays. Its deck ran on
245 of the die's 1,221 windows. ``electrical`` (13 of 13) judged the
slices' input pins against the views' 320 ps limit (G2).

The project's own steps:

=======================  ======  ================================================
Step                     Result  What it gave
=======================  ======  ================================================
reset-xcheck             pass    36 passed, 0 failed
scan-shift-routed-slice  pass    4 passed, 0 failed
check-targets            pass    17 passed, 0 failed
targets-cases            pass    every bad input fails as it must
check-scan-paths         pass    22 passed, 0 failed
scan-shift-routed-top    pass    22 passed, 0 failed
blackbox-drc             pass    186 of 186 markers inside a supply pin of
                                 ``u_slice_sw``'s tag SRAMs g_way[3] (127) and
                                 g_way[2] (59)
blackbox-cases           pass    fails on its bad input
flat-timing              pass    58 passed, 0 failed (``runs/flat_timing.txt``)
flat-cases               pass    every bad input fails as it must
handoff                  pass    slice 34 passed, top 31 passed
                                 (``runs/handoff.txt``)
handoff-cases            pass    every damaged view fails its read-back
=======================  ======  ================================================

Flat timing (ps) against the seventh pass:

==================================  ============  ============
Figure                              This run      Seventh
==================================  ============  ============
func SS setup, slices               +18.2         +18.3
func SS setup, top                  +6.5          +34.6
func FF hold, slices                +6.3          +6.3
func FF hold, top                   0.0           +4.1
rsp budget at FF (-48)              -39.9         -37.8
dir_axi budget at FF (-40)          -29.3         -25.9
ctl_out budget at FF (-51)          -31.0         -29.6
req_valid budget at SS (351)        276.8         331.3
==================================  ============  ============

The top's setup and hold margins are smaller than the seventh pass's. The
flow's own worst hold endpoint at the first routed read (+0.03 ps at FF)
is a scan link, from ``u_axi_master.g_queue[0].u_ar_queue.g_entry[1].value[43]``
to ``u_egress.stage_data[46]`` SI, with no cell between them; sign-off's
hold endpoint was not read. Setup (+6.5 ps) is the flow's first routed
read, which no round repaired. Both meet their limits.

5 Time of one invocation (G1)
=============================

From the clean checkout to the last step the build took 4 h 47 min to the
stop and 1 h 9 min after the resumption. Laid end to end without the stop,
the critical path is: the top's first ECO round's analysis ended at 18:55,
its rounds, swap and views took 21 min, its sign-off 32 min, and flat
timing and its bad inputs 16 min after it, which ends at 20:04, 5.8 h after
the start. About 23 min of the slice's route were lost to the CI trial
beside it, so one invocation of commit 64442ae alone on this machine would
take about 5.4 h by these stage times. This is an estimate, not a
measurement of one invocation.

The three attempts at the time, each recorded with its stage times: the
sixth and seventh passes' flow (about 8.5 h, seventh pass record, section
8), the eighth pass's budgets at every stage and lanes (estimated 6.3 h,
eighth pass record, section 8), and this run with the round that needs no
routing (about 5.4 h, by the stage times above).

6 Not run, and open
===================

- Release 1.0 is not made: no ``make signoff`` of one commit ran as one
  invocation to its end. The next run of commit 64442ae or later, started
  at the start with nothing beside it, is that run.
- G1 (5.5 h): not shown by a measurement. The estimate from this run is
  about 5.4 h, with the top's detailed route (116 min) the largest stage;
  G1e, the spine's markers, is unchanged and lower placement density in
  the spine was not tried.
- G1b was not judged: no ECO round repaired anything.
- The top's hold margin at FF is +0.03 ps in sign-off and 0.0 in flat
  timing (seventh pass: +4.1 ps), on a scan link; setup is +6.5 ps
  (+34.6 ps).
- ``signoff run --release`` of the top was not run, since its ``drc`` row
  is open.
- The CI trial of commit 64442ae ran at ``nice 19`` beside the top's steps
  from 19:16 to 20:00 and passed 9 of 9; the later commits change
  records and documents only.
