==========================================================
Fifth pass: both levels rebuilt from an empty build folder
==========================================================

The build folder was empty at the start of this pass, so every stage of both
levels ran again from the committed files of commit 9713b93 (the top's ECO
stage from commit 0d7192b, which keeps 10 ps below each slice output budget
in place of 5). Commands, in this order, each in the background:

- ``make -j2 views-slice synth-top THREADS=10`` (09:48 to 11:25),
- ``make eco-top THREADS=10`` and ``make signoff-slice THREADS=4`` side by side
  (from 11:35),
- ``make signoff-step-reset-xcheck THREADS=2``,
- the slice's half of ``make handoff`` (``HANDOFF_THREADS=4``), with the
  Liberty copy of commit f239b67.

1 Stage times
=============

From ``build/flow/timings.txt``, ``build/backend/timings.txt`` and
``build/backend_top/timings.txt`` (seconds, finish time UTC):

===============================  =========  ======
Stage                            Time       Ends
===============================  =========  ======
slice synthesis                  40 s       09:49
slice floorplan, placement       163 s      09:52
slice clock tree                 107 s      09:54
slice route (detailed 30.6 min)  2,297 s    10:32
slice finish                     127 s      10:34
slice ECO round (route 31.9 min) 2,050 s    11:09
slice ECO finish                 129 s      11:11
top synthesis                    29 s       09:53
top floorplan, placement         386 s      11:43
top clock tree                   155 s      11:45
top global route                 627 s      11:56
top detailed route               4,590 s    13:12
top finish                       208 s      13:16
top first ECO round, analysis    110 s      13:19
top first ECO round, route       4,425 s    14:33
top first ECO round, finish      246 s      14:37
top second ECO round, analysis   109 s      14:40
===============================  =========  ======

The slice's detailed route converged in 5 passes (12,608, 1,437, 958, 17,
0 violations), 16.5 GB peak at 10 threads; its ECO round's whole detailed
route (31,622 nets) ended with 0 violations, 18.2 GB peak. The top's detailed
route took 74 min at 10 threads, 21.6 GB peak, 0 violations.

2 Slice sign-off
================

``make signoff-slice THREADS=4`` (signoff 1.6d), 21.5 min:
**SIGNOFF PASS l2p_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults.** Figures: setup +13.6 ps, hold +6.2 ps (the same
as the fourth pass to 0.1 ps), 24,064 synthesized cells, cell area
5,424.6 um2, power 38.9 mW. The slice's views for the top were written from
this database, one corner a session, from the SDC without a driving cell.

3 Top, first ECO round
======================

The routed top read (extracted, with the slices' budgets applied) setup
-106.5 ps, hold -108.2 ps and 382 slew violations; the budgets of the
``req``, ``rsp`` and ``dir_axi`` groups were outside. After repair, on
global-route parasitics, setup +98.6 ps, hold -18.3 ps and 2 slew
violations, every budget within (``dir_axi`` -8.1 ps against -40 at
``u_slice_nw/wt_addr[3]``); 2,302 nets changed and all 43,953 signal nets
were routed again. The second round (179 nets changed, every signal net routed again, 94 min)
ended at 16:14, the clock leaf swap at 16:23 (its listed register was found).

``make signoff-top THREADS=14`` (signoff 1.6d, views first), 28 min for the
run: **SIGNOFF OPEN l2p_top (not signed off): 29 passed; open: drc.** Figures:
setup +34.6 ps, hold +4.1 ps, power 185.71 mW, 43,406 timed endpoints. drc
is open on its ``tool:`` row only: the same 186 M4.W.3 markers over the
slice's tag SRAMs, with the note "black boxes with no layout, taken as their
LEF pins: fakeram_256x64", so signoff 1.6d still does not draw the SRAMs
nested in the slice's GDS; the row stays.

``make flat-timing THREADS=14`` on sign-off's netlists and SPEF: 58 passed,
0 failed (``runs/flat_timing.txt``). Setup +18.3 ps or more and hold +6.3 ps
or more in every slice context, the top +34.6 and +4.1 ps; the dir_axi
outputs, 0.2 ps short in the fourth pass, are now at -25.9 ps against -40 at
FF (``u_slice_sw/wt_data[12]``).

4 Own checks
============

- ``make signoff-step-reset-xcheck``: 36 passed, 0 failed.
- Hand-off read-back of the slice (``scripts/handoff_check`` on
  ``build/handoff/l2p_slice`` against the sign-off run of section 2): 34 of 34
  items pass. With the kit's SEQ Liberty read through
  ``flow/lib/icg_liberty.sh``, the shift SDC reads setup 6,277.03, 6,503.54
  and 6,591.84 ps and hold 12.38, 11.46 and 6.23 ps at SS, TT and FF,
  against sign-off's 6,277.98, 6,501.60, 6,590.56 and 12.23, 10.15, 6.23 ps
  (largest gap 1.94 ps, tolerance 3 ps). The fourth pass's read-back with the
  stock Liberty failed these three items by 11.8 to 18.8 ps.
- ``flow/lib/icg_liberty.sh`` refuses a Liberty whose ICG cells lack the
  condition (given its own output: "10 ICG cells, 0 conditions dropped",
  exit 1).

- ``make check-targets``: 17 passed, 0 failed; ``make check-scan-paths``: the
  slice 4 passed and top 22 passed, 0 failed in each.

Not run in this pass: the routed scan shift simulation, the top's hand-off
read-back, ``flat-cases``, ``targets-cases`` and ``blackbox-drc``.
