===================================================================
Release 1.1 run: the AHB-Lite slave and fabric reset mends, rebuilt
===================================================================

This run rebuilds both levels after the RTL and constraint change of commit
010f005 (design plan, section 10): a read or base compare taken at the edge
that ends a write's data phase takes that write, STATUS.BUSY leaves out the
cycle in which the core still accepts with a copy held, and ``hresetn`` is
an AHB-Lite input with setup and hold checks, its view in the core starting
at an ``hclk`` register. Only the top's RTL and SDC changed, so the slice's
inputs are those of release 1.0.

The run was made as two invocations in one empty build folder under
``/var/cache``, on a fresh clone. ``make views-slice`` ran on commit f0e763c
from 16:53 to 18:44 UTC on 2026-12-24, while the change was being written.
After ``git pull`` to commit 2043579, whose slice inputs are the same (every
slice stage's fingerprint matched, and none ran again), ``make signoff
SIGNOFF_FLAGS=--record`` ran from 18:44 to 23:27 and passed 17 of 17
steps. The slice is SIGNOFF PASS with its release bars, and the top SIGNOFF
OPEN on the ``tool:`` row of ``drc`` alone, as in release 1.0; commit
2043579 is release 1.1 (README, Releases). The result is a whole
build of both levels from a clean checkout, but not one invocation, so it
does not measure design review G1 again. Beside the slice's flow ran the
checks of the change (the top's synthesis and floorplan at 4 threads in
another build folder, sign-off's crossings and early runs, the reset X
check, and the top's bench, coverage and mutants), the bench work on the
three new runs, and a CI trial of commit d5db512 at ``nice 19`` (section
5). Beside the top's flow and sign-off nothing else ran but a one-minute
timing query of ``hresetn``'s paths next to flat timing, which read ideal
clocks and is not used here.

1 Stage times
=============

The stage timing files of ``build/flow``, ``build/backend``,
``build/backend_top`` and ``build/signoff_steps/times.txt`` (seconds, end
time UTC). Every flow stage ran at 10 threads, the steps beside them at 4,
the top's sign-off at 14. The last column gives the release 1.0 run
(``runs/2026-12-23-release-1.0.rst``).

=====================================  =========  ======  ===========
Step or stage                          Time       Ends    Release 1.0
=====================================  =========  ======  ===========
slice synthesis to placement           272 s      16:57   323 s
slice tree                             155 s      17:00   143 s
slice route                            3,112 s    17:52   3,029 s
slice final                            194 s      17:55   214 s
slice ECO round, whole reroute         2,613 s    18:39   2,603 s
slice ECO final                        185 s      18:42   174 s
``make views-slice``, the invocation   about      18:44   6,596 s
                                       6,660 s
views-slice, the step                  0 s        18:44   \-
reset-xcheck (beside)                  139 s      18:46   116 s
signoff-slice (beside the top)         1,708 s    19:12   1,712 s
scan-shift-routed-slice                37 s       19:13   42 s
release-slice                          1,599 s    19:40   1,548 s
top synthesis to placement             511 s      18:54   540 s
top tree                               231 s      18:58   231 s
top global route                       973 s      19:14   1,002 s
top route                              5,320 s    20:43   5,956 s
top final                              256 s      20:47   292 s
top first ECO round, analysis          90 s       20:49   58 s
top first ECO round, route             5,460 s    22:20   0 s
top first ECO round, final             359 s      22:26   259 s
top second ECO round, analysis         70 s       22:28   63 s
top second ECO round, route            1 s        22:28   0 s
top second ECO round, final            368 s      22:34   279 s
clock leaf swap and final              382 s      22:41   289 s
views-top, the step                    14,368 s   22:43   9,245 s
check-targets, targets-cases,          252 s      22:50   326 s
check-scan-paths, scan-shift-routed-
top (beside the top's sign-off)
signoff-top (14 threads)               1,722 s    23:12   1,408 s
blackbox-drc, blackbox-cases           13 s       23:12   13 s
flat-timing                            305 s      23:17   331 s
handoff (beside flat timing)           473 s      23:20   504 s
handoff-cases                          83 s       23:21   96 s
flat-cases                             545 s      23:26   636 s
=====================================  =========  ======  ===========

The top's detailed route ran its passes in 21.5, 31.7, 21.0, 10.3 and 1.1
min (12,518, 1,405, 700, 27 and 0 markers), 85.6 min in all. The first ECO
round's whole reroute ran in 19.1, 30.4, 21.0, 13.8, 4.1 and 0.1 min
(12,577, 1,317, 766, 19, 3 and 0 markers), 88.4 min. That route is what
made views-top 5,123 s longer than in release 1.0.

2 The top's ECO rounds
======================

At global route every budget group of the slices was within after repair
(req_valid 310.6, req 527.0, dir_fill 562.3, ctl_in 406.7, rsp -37.7,
dir_axi -28.5 and ctl_out -39.5 ps, against 351, 575, 616, 460, -48, -40
and -51), with the flow's setup +35.4 ps. The first routed read found one
hold miss inside the spine, which is no output budget, so the round repaired
it and routed every net again (C9):

::

   eco.tcl: routed: setup 4.5 ps, hold -1.0 ps, 0 slew and 0 load violations
   eco.tcl: output budgets without their margin: setup 4.5 ps, hold -1.0 ps, 0 slew and 0 load violations
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -1.036 |  -1.036 | u_dir_cache.g_way[0].u_way.u_ram/wd_in[22]
   [INFO RSZ-0032] Inserted 38 hold buffers.
   eco_wires: 92 nets changed; every signal net routed again (45968 nets)

The worst of the 27 endpoints that the round's log shows are write-data pins
of the directory-cache SRAM ``u_dir_cache.g_way[0]``; 5 slew buffers were
added beside the 38 hold buffers. The second
round read the rerouted layout and stopped:

::

   eco.tcl: routed: setup 11.8 ps, hold 4.4 ps, 0 slew and 0 load violations
   eco.tcl: nothing left to repair

and the swap stage printed:

::

   clock_swap.tcl: clkbuf_leaf_183_clk_regs (clknet_leaf_183_clk_regs, 13 pins) now BUFx12_ASAP7_75t_L for u_axi_master.r_id_q\[6\]$_DFF_P_

The setup gap between global route (+35.4 ps) and the first routed read
(+4.5 ps) is 30.9 ps, against 28.7 ps in release 1.0 and the 20 ps of
design review G1a.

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
mW, the figures of release 1.0 (``runs/signoff.csv`` was written again with
``--record`` and did not change for the slice); its release bars pass. Its
``drc`` ran the deck on 45 of the die's 221 windows.

The top (``runs/l2p_top_signoff.txt``): SIGNOFF OPEN, setup +11.8 ps, hold
+4.35 ps (release 1.0: +6.5 and +0.03 ps), 34,446 synthesized cells, cell
area 7,046.9 um2, power 185.782 mW, wire length 426,911 um, 43,409 timed
endpoints, static IR drop 1.24%. Every check passes but ``drc``, which gives
the same 186 M4.W.3 markers over two tag SRAMs of ``u_slice_sw`` with the
note "black boxes with no layout, taken as their LEF pins: fakeram_256x64":
signoff 1.6d, tried again in this run, and the ``tool:`` row stays. Its deck
ran on 245 of the die's 1,221 windows. ``signoff run --release`` of the top
was not run, since its ``drc`` row is open.

The project's own steps: reset X check, routed scan shift of the slice 4 of
4 and of the top 22 of 22, target checks 17 of 17 (133,231 cells placed and
173,822 final over all levels), scan path check 22 of 22, ``blackbox-drc``
186 of 186 markers inside a supply pin of ``u_slice_sw``'s tag SRAMs
g_way[3] (127) and g_way[2] (59), flat timing 58 of 58
(``runs/flat_timing.txt``: setup +18.5 ps or more and hold +6.3 ps or more
in every slice context, top +11.8 and +4.4 ps), hand-off read-back 34 of 34 and 31 of 31 (``runs/handoff.txt``), and each case step (``targets-cases``, ``blackbox-cases``, ``flat-cases``, ``handoff-cases``): every bad input fails as it must.

4 The changes and their own checks
==================================

Before the run, on the new RTL and SDC: ``signoff run --only crossings`` on
the synthesized and floorplanned top passed 7 of 7 (no entry names
``hresetn`` now; ``u_ahb_regs.fabric_up`` is a synchroniser source), and
``signoff run --early`` on the synthesized top passed lock, sdc (23 of 23),
constrained (19 of 19) and exceptions (3 of 3), with the longest
``set_max_delay`` 1.176 ns. A first form of the SDC, which kept a bound of
2376 ps (the 1200 ps input budget and one core period) on the branch of
``hresetn`` into the ``clk`` synchronizer, failed that early run ("limits/func:
set_max_delay: 2.376 (at most 1.176)"), since the timer counts the input
delay into a ``set_max_delay`` from the port; the register in front of the
synchronizer replaced it. With the register, ``scripts/reset_xcheck`` passed
36 of 36, and sign-off's bench on the RTL 16 of 16.

The three new bench runs (``read_behind_write``, ``base_round_trip`` and
``status_exclusive``) failed on the RTL before commit 010f005 and pass
after it. Each is held by a bad input in ``tests/cases`` that puts one
defect back on the mended RTL, and ``tests/cases/bench_case.sh`` saw each
fail with its own message (3 of 3). ``signoff run --only
lock,design,bench,coverage,mutants`` of the top passed, with lines 100%,
branches 99.1% and the same survivors as before (20, 93 and 100).

With no exception left on ``hresetn``, sign-off times its paths into the
slave, the base registers' gate enables and their data select with setup and
hold at every corner; the top's hold check passed at +4.35 ps at FF over all
paths, and its port entry now holds the AHB-Lite budget (sdc 23 of 23,
constrained 19 of 19, crossings 7 of 7 of the routed top). The hclk port
registers number 656 in func mode, ``u_ahb_regs.fabric_up`` the latest of
them (port skew 12.1 ps at SS against 150).

5 Not run, and open
===================

- The top is SIGNOFF OPEN on the ``tool:`` row of ``drc`` (186 markers
  where the slice's SRAMs, which have no layout, would cover them);
  ``make blackbox-drc`` stands in and passes. ``signoff run --release``
  of the top was not run.
- The run was two invocations (the slice's flow first, on commit f0e763c),
  so design review G1 was not measured again. As one invocation the same
  work would have taken about 6.6 h by these stage times, over the 5.5 h
  asked, because the top's first ECO round routed every net again (C9).
- The round's estimate of its own repair (G1b) was judged for the first
  time: with the budgets applied it read setup +86.9 ps and hold -14.3 ps,
  and the next round's extracted read gave +11.8 and +4.4 ps.
- The three new bench runs run in sign-off on the RTL only (coverage and
  mutants), not on the netlists, since design.json's bench holds at most 12
  runs. ``status_exclusive`` caught the old STATUS fault on 11 of seeds 1 to
  12; its listed run uses seed 1.
- A CI trial of commit d5db512 (``.ci/run`` on a clean clone, empty HOME,
  ``nice 19``) ran from 17:40 to 18:30 UTC beside the slice's route and ECO
  round and passed 9 of 9; the commits after it up to 2043579 change
  documents only.
- A CI trial of commit 06d51d1 (2043579 with this record and its README
  and excerpts; ``.ci/run`` on a clean clone, empty HOME, nothing beside
  it) ran from 23:48 on 2026-12-24 to 00:26 UTC on 2026-12-25 and passed
  9 of 9.

The critical path of the ``make signoff`` invocation was views-top,
signoff-top, flat-timing and flat-cases: 14,368 + 1,722 + 305 + 545 =
16,940 s, 4 h 42 min; with the slice's invocation before it, 6 h 33 min
from the first start.
