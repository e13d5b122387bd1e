============================================================
Release 1.0 run: one ``make signoff`` from a clean checkout
============================================================

This is the release run of design review section 6 (G1 to G4): ``make
signoff SIGNOFF_FLAGS=--record`` as one invocation on a fresh clone of
commit 36f7cdb (flow of commit 64442ae, RTL of commit e19e2da), with an
empty build folder under ``/var/cache``, started at 22:00:25 UTC on
2026-12-23 with nothing else running on the machine. It ended at 03:03:59
UTC on 2026-12-24, **5 h 03 min 34 s** after the start, with 17 of 17
steps passed, the slice SIGNOFF PASS with its release bars, and the top
SIGNOFF OPEN on the ``tool:`` row of ``drc`` alone. As it must while that
row is open, the summary said "not signed off: l2p_top" and exited 1, so
make ended with "Error 1" from the ``signoff`` rule. Commit 36f7cdb is
release 1.0 (README, Releases).

1 Stage times
=============

The stage timing files of ``build/flow``, ``build/backend``,
``build/backend_top`` and ``build/signoff_steps/times.txt`` (seconds, end
time UTC). Every flow stage ran at 10 threads, the steps beside them at 4,
the top's sign-off at 14. The last column gives the earlier release run of
commit 5114a49 (``runs/2026-12-23-release.rst``), which had a CI trial
beside the slice's route and was stopped and resumed in the top's first
ECO round.

=====================================  =========  ======  ==================
Step or stage                          Time       Ends    Earlier release
                                                          run
=====================================  =========  ======  ==================
reset-xcheck (beside)                  116 s      22:02   72 s
slice synthesis to placement           323 s      22:05   244 s
slice tree                             143 s      22:08   124 s
slice route                            3,029 s    22:58   3,768 s
slice final                            214 s      23:02   250 s
slice ECO round, whole reroute         2,603 s    23:46   2,542 s
slice ECO final                        174 s      23:48   168 s
views-slice, the step                  6,596 s    23:50   7,196 s
signoff-slice (beside the top)         1,712 s    00:18   1,660 s
scan-shift-routed-slice                42 s       00:19   39 s
release-slice                          1,548 s    00:45   1,723 s
top synthesis to placement             540 s      00:01   468 s
top tree                               231 s      00:04   228 s
top global route                       1,002 s    00:21   1,268 s
top route                              5,956 s    02:00   6,963 s
top final                              292 s      02:05   299 s
top first ECO round, analysis          58 s       02:07   101 s, then stopped
top first ECO round, route             0 s        02:07   \-
top first ECO round, final             259 s      02:11   283 s
top second ECO round, analysis         63 s       02:12   93 s
top second ECO round, route            0 s        02:12   \-
top second ECO round, final            279 s      02:17   341 s
clock leaf swap and final              289 s      02:22   301 s
views-top, the step                    9,245 s    02:24   \-
check-targets, targets-cases,          326 s      02:29   407 s
check-scan-paths, scan-shift-routed-
top (beside the top's sign-off)
signoff-top (14 threads)               1,408 s    02:47   1,921 s
blackbox-drc, blackbox-cases           13 s       02:48   17 s
flat-timing                            331 s      02:53   323 s
handoff (beside flat timing)           504 s      02:56   537 s
handoff-cases                          96 s       02:57   95 s
flat-cases                             636 s      03:03   663 s
=====================================  =========  ======  ==================

The critical path is views-slice, views-top, signoff-top, flat-timing and
flat-cases: 6,596 + 9,245 + 1,408 + 331 + 636 = 18,216 s, which is the
whole run. The slice's sign-off and release bars ran beside the top's
flow, and the checks of the routed top and ``make handoff`` beside the
top's sign-off and flat timing, as the lanes of ``make signoff`` put them.

The slice's detailed route ran its passes in 11.7, 15.5, 8.1, 4.7 and 0.3
min (12,608, 1,437, 958, 17 and 0 markers), 40.5 min in all. The top's ran
in 19.2, 29.4, 21.6, 11.1, 2.2, 1.2, 1.3 and 9.8 min (13,586, 1,368, 778,
32, 12, 4, 4 and 0 markers), 95.8 min in all with 13.2 h of processor time
and 21.9 GB peak; its first pass shared the machine with the slice's
release bars.

2 Repetition of the earlier release run
=======================================

Every figure that both runs print is the same, as the fixed thread counts
should give: the routers' marker counts pass by pass (section 1), the
slices' budget groups at global route (req_valid 306.4, req 524.2,
dir_fill 563.7, ctl_in 418.9, rsp -37.9, dir_axi -29.3 and ctl_out -38.2
ps), the ECO rounds' reads, the clock leaf that the swap found, both
sign-off runs' figures (``runs/signoff.csv`` was written again with
``--record`` and did not change), the flat timing lines and the hand-off
read-back lines (``runs/flat_timing.txt`` and ``runs/handoff.txt`` differ
from the earlier run's only in their first line). Only the times differ.

Both of the top's ECO rounds ended without routing, by the rule of commit
64442ae; each printed:

::

   eco.tcl: routed: setup 6.5 ps, hold -1.9 ps, 0 slew and 0 load violations
   eco.tcl: setup threshold swaps: setup 6.5 ps, hold -1.9 ps, 0 slew and 0 load violations
   eco.tcl: output budgets without their margin: setup 6.5 ps, hold 0.0 ps, 0 slew and 0 load violations

and the swap stage printed:

::

   clock_swap.tcl: clkbuf_leaf_188_clk_regs (clknet_leaf_188_clk_regs, 16 pins) now BUFx12_ASAP7_75t_L for u_axi_master.r_id_q\[6\]$_DFF_P_

3 Verdicts and checks
=====================

The last lines of ``make signoff`` (``scripts/signoff_summary``):

::

   views-slice              pass
   reset-xcheck             pass
   signoff-slice            pass, SIGNOFF PASS l2p_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-shift-routed-slice  pass
   release-slice            pass, SIGNOFF PASS l2p_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   views-top                pass
   signoff-top              pass, SIGNOFF OPEN l2p_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   check-targets            pass
   targets-cases            pass
   check-scan-paths         pass
   scan-shift-routed-top    pass
   blackbox-drc             pass
   blackbox-cases           pass
   flat-timing              pass
   flat-cases               pass
   handoff                  pass
   handoff-cases            pass
   17 passed, 0 failed
   signed off: l2p_slice (signoff-slice, release-slice)
   not signed off: l2p_top (signoff-top: SIGNOFF OPEN, drc)

The slice (``runs/l2p_slice_signoff.txt``): SIGNOFF PASS, setup +13.6 ps,
hold +6.2 ps, 24,064 synthesized cells, cell area 5,424.6 um2, power 38.947
mW; its release bars (``--release``) pass. Its ``drc`` ran the deck on 45
of the die's 221 windows.

The top (``runs/l2p_top_signoff.txt``): SIGNOFF OPEN, setup +6.5 ps, hold
+0.03 ps (26 fs), cell area 7,011.3 um2, power 185.803 mW, wire
length 425,485 um, 43,406 timed endpoints. Every check passes but ``drc``, which
gives the same 186 M4.W.3 markers over two tag SRAMs of ``u_slice_sw``
with the note "black boxes with no layout, taken as their LEF pins:
fakeram_256x64": signoff 1.6d, tried again in this run, still does not
draw the SRAMs nested in the slice's layout, and the ``tool:`` row stays.
Its deck ran on 245 of the die's 1,221 windows. ``signoff run --release``
of the top was not run, since its ``drc`` row is open.

The project's own steps, each as in the earlier release run: reset X
check 36 of 36, routed scan shift of the slice 4 of 4 and of the top 22 of
22, target checks 17 of 17, scan path check 22 of 22, ``blackbox-drc``
186 of 186 markers inside a supply pin of ``u_slice_sw``'s tag SRAMs
g_way[3] (127) and g_way[2] (59), flat timing 58 of 58
(``runs/flat_timing.txt``), hand-off read-back 34 of 34 and 31 of 31
(``runs/handoff.txt``), and each case step (``targets-cases``,
``blackbox-cases``, ``flat-cases``, ``handoff-cases``): every bad input
fails as it must.

4 Time of one invocation (G1)
=============================

One invocation from a clean checkout took 5 h 03 min 34 s, within the 5.5
h of design review G1. The estimate from the earlier release run was
about 5.4 h; this run was faster mainly in the top's detailed route (95.8
against 116 min) and global route (16.7 against 21.1 min), and in the
slice's route (50.5 against 62.8 min, where a CI trial ran beside it in
the earlier run), with the same results, so the difference is the
machine's pace, not the work done.

5 Not run, and open
===================

- The top is SIGNOFF OPEN on the ``tool:`` row of ``drc`` (186 markers
  where the slice's SRAMs, which have no layout, would cover them);
  ``make blackbox-drc`` stands in and passes. ``signoff run --release``
  of the top was not run.
- The top's margins stay small: setup +6.5 ps and hold +0.03 ps in
  sign-off, hold 0.0 ps at FF in flat timing.
- A CI trial of commit 9e7b64d (36f7cdb with this record and its
  documents; ``.ci/run`` on a clean clone with an empty HOME) ran after
  the run, not beside it, from 03:05 to 03:33 UTC: 9 of 9 passed in 27
  min. Later commits change records and documents only.
- The layout picture of the routed top (``runs/img/l2p_top_route.png``)
  was drawn from the earlier release run's database, which this run
  repeated (section 2); it was not drawn again.
