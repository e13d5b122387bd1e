=============================================================================
Sixth pass: the slice rebuilt and signed off again, ECO routing of kept wires
=============================================================================

The build folder was empty again at the start of this pass, so both levels
ran from the committed files of commit cff2890. The pass repeated the slice
through its sign-off, took the top through detailed routing and its first ECO
round, and spent its side threads on the ECO routing finding C9 of the design
review: why a route of the changed nets alone stops with DRT-1231, and
whether such a route is cheaper. Commands, each in the background:

- ``make views-slice THREADS=10`` (18:28 to 20:05),
- ``make eco-top THREADS=10`` and ``make signoff-slice THREADS=4`` side by
  side (from 20:05),
- ``make signoff-step-reset-xcheck THREADS=1``,
- the ECO probes of section 3, at 2 to 4 threads, outside make in a scratch folder
  outside the repository, on copies of the slice's routed database and the
  slice round's own inputs.

1 Stage times
=============

From ``build/flow/timings.txt``, ``build/backend/timings.txt`` and
``build/backend_top/timings.txt`` (seconds, finish time UTC). The top's
detailed route shared the machine with the probes of section 3 (14 threads
in all) and took 88.4 min, where the fifth pass's took 76.5.

===============================  =========  ======
Stage                            Time       Ends
===============================  =========  ======
slice synthesis                  41 s       18:34
slice floorplan, placement       183 s      18:37
slice clock tree                 114 s      18:39
slice route (detailed 33.4 min)  2,391 s    19:18
slice finish                     142 s      19:21
slice ECO round                  2,380 s    20:01
slice ECO finish                 158 s      20:03
top synthesis                    36 s       20:06
top floorplan, placement         495 s      20:14
top clock tree                   157 s      20:17
top global route                 669 s      20:28
top detailed route (88.4 min)    5,357 s    21:57
top finish                       336 s      22:03
top first ECO round, analysis    116 s      22:55
===============================  =========  ======

The slice's ECO round routed every signal net again (31,622 nets): five
passes of 9.7, 12.9, 9.1, 4.4 and 0.6 min at 10 threads (12,850, 1,471, 882,
9 and 0 violations), 5.8 h of processor time. The top's detailed route: five
passes of 16.5, 25.5, 18.1, 11.4 and 12.3 min (12,473, 1,466, 745, 12 and 0
violations).

2 Slice sign-off
================

``make signoff-slice THREADS=4`` (signoff 1.6d), 23 min:
**SIGNOFF PASS l2p_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults** (``runs/l2p_slice_signoff.txt``). Figures: setup
+13.6 ps, hold +6.2 ps, 24,064 synthesized cells, cell area 5,424.6 um2,
power 38.947 mW, 31,912 timed endpoints: the fifth pass's figures again, to
the last digit that the report gives.

``make signoff-step-reset-xcheck THREADS=1``: 36 passed, 0 failed. The
slice's half of ``make scan-shift-routed`` (``scripts/scan_shift_sim`` on the
slice's ECO database and its chain list, Verilator): 4 passed, 0 failed
(1,858, 1,858, 1,858 and 1,857 flops). The slice's half of ``make
check-scan-paths`` (``scripts/check_scan_paths`` on the same database): 4
passed, 0 failed.

3 ECO routing of the changed nets (design review, C9)
=====================================================

3.1 The stop reproduced
-----------------------

A copy of the slice's ECO round (``flow/l2p_slice/eco.tcl`` with only the
changed nets unrouted; the same database, parasitics and libraries as the
round of section 1, 4 threads) made the same edits (1,589 nets changed, 756
of them with wires, the rest new) and stopped in its third detailed-route
pass with

    [ERROR DRT-1231] Pin u_park.g_entry\[5\].g_slot\[14\].held\[11\]$_DFF_P_/SI does not have access point

the pin on which the first of the earlier attempts had stopped (closure
record of 2026-12-21, section 6). The detailed router is deterministic here,
so the stop repeats. (A first launch of this copy was stopped after
30 minutes, when its log, which the router writes in blocks, seemed to stand
still; it was started again unchanged.)

3.2 The cause
-------------

In the routed slice this pin's net ``net8232`` runs on M2 from the access
point at x = 9.117 um along the pin's M2 shape, which reaches x = 9.122 um,
and the wire has a point at x = 9.120 um, on a gcell line: the router split
it there at the edge of one of its routing windows. A later route whose
window starts at x = 9.120 um finds a wire end of the net inside the pin,
inside its window, while every access point of the pin (x = 9.027 to
9.117 um) lies outside the window, and stops.

Two probes on the routed slice (``route/5_route.odb`` and ``6_final.odb``)
showed that this is a property of the routed database, not of the ECO's
edits. Every one of the 115,084 routed pin connections meets the pin at one
of its access points, whether these are the access points that the last
route stored or those that a new ``pin_access`` computes in a new session
(0 differences, so the access points do not change between sessions). But
44 pins on 42 nets also hold a wire point that is no access point, all 44 on
a gcell line. ``flow/lib/split_pins.tcl`` lists such nets; it gave the same
44 pins and 42 nets as the probe, which was written separately in Python, and
on the round's edited database it listed 39 nets, ``net8232`` among them.

3.3 With the split pins' nets unrouted
--------------------------------------

The same copy of the round with those 39 nets unrouted as well passed the
third pass, where the first copy had stopped:

==========  =========================  =========================  ================
Pass        whole route (section 1)    changed nets alone          changed nets and
            10 threads                 4 threads                   split pins,
                                                                   4 threads
==========  =========================  =========================  ================
first       12,850; 1.56 h, 9.7 min    2,189; 1.33 h, 20.2 min     2,409; 2.14 h, 32.6 min
second      1,471; 2.07 h, 12.9 min    1,290; 1.35 h, 20.5 min     1,325; 2.13 h, 32.4 min
third       882; 1.44 h, 9.1 min       stopped, DRT-1231           1,276; 0.85 h, 13.0 min
fourth      9; 0.66 h, 4.4 min                                     9; 0.58 h, 9.0 min
last        0; 0.09 h, 0.6 min                                     0; 0.09 h, 1.4 min
all         5.8 h, 36.7 min                                        5.8 h, 92.7 min
==========  =========================  =========================  ================

Each cell gives the violations after the pass, its processor time and its
elapsed time. The third column's passes shared the machine with the top's
detailed route and first ECO round (14 to 18 threads in all), which lengthens
their processor time.

The second copy ended with 0 violations and no stop. Timed by the same
OpenSTA script on extracted parasitics (SS setup, FF hold, the slice's func
SDC), the round of section 1 reads setup +13.6 ps and hold +6.2 ps, the
figures of sign-off's ``slack``, and the second copy setup +10.1 ps and hold
+7.0 ps, with no slew or load violation in either.

So keeping the unchanged wires did not make the route cheaper: the same
5.8 h of processor time as the whole route. Each pass of
the detailed router visits every routing window of the die, whatever changed,
and in each it marks every kept wire in its cost grid (a stack sample of the
first copy found every worker thread in ``initMazeCost_connFig`` and
``initMazeCost_fixedObj``); the passes took as much processor time as the
whole route's, and their violations fell more slowly.

3.4 The top with kept wires
---------------------------

The top's first ECO round of this pass first ran with only the changed nets
and the split pins' nets unrouted (2,302 nets changed, 964 of them with
wires; 38 nets with a split pin). Its first detailed-route pass had covered
40% of the routing windows after 15.1 min, with 4,598 violations, where the
top's whole route of section 1 took 16.5 min for all of them. It was stopped
there and the round started again with every signal net unrouted (43,953
nets), as the fifth pass's round did.

3.5 What the flow keeps
-----------------------

The ECO rounds of both levels take the wires off in ``flow/lib/eco_wires.tcl``.
By default every signal net is routed again, as before this pass.
``ECO_KEEP_WIRES=1`` unroutes only the changed nets and the split pins'
nets, and the top's route step, should the router stop with DRT-1231 all the
same, routes the round again with every signal net unrouted. C9 stays open:
with this detailed router a route of a few hundred nets is not a matter of
minutes on either level.

4 Top, first ECO round
======================

The round read the routed top at 10 threads as in the fifth pass and gave the
fifth pass's figures to 0.1 ps: setup -106.5 ps, hold -108.2 ps and 378 slew
violations after the threshold swaps (3 drivers); after repair every slice
budget within (``dir_axi`` -30.1 ps against -40 at
``u_slice_se/dir_req_segment[19]``); and on global-route parasitics after the
edits setup +98.6 ps, hold -18.3 ps, 2 slew violations and every budget
within (``dir_axi`` -8.1 ps against -40 at ``u_slice_nw/wt_addr[3]``).

Its detailed route with every signal net unrouted (43,953 nets, from 22:56)
had finished two passes (13,144 and 1,342 violations) by 23:48, and was still
running when the pass ended; the round's result, its second round and its
sign-off are left to the next pass.

5 CI trial
==========

``.ci/run`` on a fresh clone of commit b6f2f91 with an empty HOME (23:10 to
23:34 UTC, beside the top's ECO route): 9 passed, 0 failed, 23.9 min.

6 Not run in this pass
======================

The top's second ECO round, clock leaf swap, sign-off, views and hand-off
read-back, flat timing and its bad inputs, check_targets and its bad inputs,
the top's halves of the scan path check and the routed scan shift
simulation, and ``blackbox-drc`` were not run: the top's layout did not reach them within
the session. No ``make signoff`` ran as one invocation.
