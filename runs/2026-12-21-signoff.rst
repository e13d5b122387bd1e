=========================================================
Slice port skew, top route and sign-off, flat timing
=========================================================

1 Slice: third ECO round, a threshold swap on one clock branch
==============================================================

The whole sign-off run of the second ECO round (``signoff run signoff/l2p_slice.toml -D
variant=eco2 --record``, commit 2041ab9, 22 min at 6 cores) passed 25 checks and left two open::

    fail port_skew/func/SS/clk: 0.069739 ns (at most 0.0588), u_lookup.rsp_data[2]$_SDFF_PN0_/CLK at 0.4859, mean 0.4162; 47 of 1417 port registers over
    fail drop/VSS: 1.3697 % (at most 1), 8.63 mV at u_lookup.g_way[0].u_tag.u_ram (40.525, 86.208)

Diagnosis. The 47 late registers are the response registers ``u_lookup.rsp_data`` and
``rsp_valid``. Their clock runs from the root through three balancing buffers
(``delaybuf_3..5_clk``) and a leaf buffer to the response clock gate
``u_lookup.u_response_gate.u_icg``, and then through two levels of its own branch
(``clkbuf_0_u_lookup.response_clk``, four ``clkbuf_2_*__f_u_lookup.response_clk`` and the split
leaf ``clkleaf_split_61`` of the first ECO round). The gate and its branch add about 70 ps at SS
that the free registers do not have.

Fix. ``flow/l2p_slice/vt_swap.tcl`` (make stage ``eco3``) gives the gate and every buffer of its
branch the same cell in LVT. The two flavours share one layout apart from the threshold implant, so
no wire moves and nothing is routed again; the stage takes 4 min with the final report and GDS.
Seven cells were swapped. A probe on the second round's database with sign-off's SS parasitics
(one session, not a sign-off figure) gave the latest port register 27 ps earlier, setup into
``rsp_data`` +26.3 ps, and the shift-mode hold at FF from ``rsp_data`` into the next scan flop
+5.9 ps. Hold at the top through the slices' ``rsp_*`` outputs read at least +57.9 ps at FF on the
top's global route, so the earlier outputs need no top repair.

Whole sign-off run of the third round, ``signoff run signoff/l2p_slice.toml -D variant=eco3
--record`` (flow of this record, 26 min at 5 cores):

==========================  ==========================  ==========================
Figure                      second round (eco2)         third round (eco3)
==========================  ==========================  ==========================
port skew, SS               69.7 ps (limit 58.8)        44.5 ps
port skew, TT / FF          \-                          38.0 / 34.2 ps
setup WNS, SS               +31.0 ps                    +26.4 ps
hold WNS                    +1.6 ps                     +1.5 ps
power                       38.82 mW                    38.82 mW
mutants                     27 of 30, 18 of 20          27 of 30, 18 of 20
static IR drop              1.37% VSS, 1.33% VDD        1.37% VSS, 1.33% VDD
==========================  ==========================  ==========================

Verdict lines of the third round are in ``l2p_slice_signoff.txt``. The run passed 25 checks; the
check ``clocks`` failed only on the pending row of the port skew, which nothing failed any more
(the row is gone), and ``ir`` stays open. The figures went to ``runs/signoff.csv``.

2 Top: detailed route on the 60.2 um spine
==========================================

``make route-top THREADS=8`` (flow of commit 2041ab9, slice views of the second ECO round). The tree
step ran again because the slice's views had been renewed; it took 5 min 29 s and gave the same
database size as before. Global routing took 24 min:

    [INFO GRT-0096] Final congestion report: M2 20.34%, M3 31.81%, M4 13.19%, M5 25.03%,
    M6 11.07%, M7 13.33%; Total overflow 0 / 0 / 0
    repair_timing after global route: WNS -1.845 ps at u_slice_se/scan_in[1], 1 endpoint

The detailed router converged where the first top route, on the 44 um spine, had stalled at 1,525
violations after three passes (``2026-12-20-top-route.rst``):

==========  ===========  ============
Iteration   Violations   Elapsed
==========  ===========  ============
0           12,622       24 min 33 s
1           1,364        about 32 min
2           776          about 22 min
3 to 6      24, 1, 1, 0  about 35 min
==========  ===========  ============

The route took 1 h 53 min at 8 threads (13 h 29 min of CPU) with a peak of 20.5 GB; the stage,
fill included, 1 h 58 min. The wider spine and the global-route adjustments of M2 (0.45) and M3
(0.35) were the fix; nothing else changed between the two routes.

3 Top: final report, GDS and views
==================================

``make final-top`` (8 threads) wrote the fill database, the final report and the GDS with the four
slices of the third ECO round merged (157 MB), 12 min in all; ``make views-top`` wrote the top's
hand-off views, one session a corner. The flow's final report, with its own extraction, read:

    finish report_wns: wns max -20.82
    finish report_tns: tns max -57.54
    worst hold path: -0.83 ps at an input of u_dir_cache.g_way[0].u_way.u_ram (both corners loaded)

4 Top: whole sign-off run
=========================

``signoff run signoff/l2p_top.toml -j 8`` on the route variant, with the slice's views of the third
ECO round. The checks that failed or stayed open, with the tool's lines:

    FAIL  structure    4 of 6 items passed
          fail constant_output: 37 constant outputs not listed under [[allow]] ...
          fail unread_input: 13 unread inputs not listed under [[allow]] ...
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 41 pins over; worst _52427_/Y 0.3957 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.020823 ns (at least 0), u_axi_master.u_wt_arbiter.priority_mask[1]
               $_SDFFE_PN1P_/QN to u_axi_master.u_wt_stage.g_entry[1].value[29]$_DFF_P_/D;
               3 of 21367 endpoints miss, by 0.05112 ns in all
    FAIL  macros       10 of 11 items passed
          fail lef/l2p_slice: 10 differences from the LEF that the layout was made with: the
               obstructions on LVTN, LVTP, RVTN, RVTP, M1 and 5 more
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.167 % (at most 2), 26.3 mV at u_slice_se (255.636, 84.129)
          fail drop/VSS: 3.8708 % (at most 2), 24.4 mV at u_slice_se (255.636, 83.745)

Diagnosis and what was done:

- structure: the 37 constant outputs and 13 unread inputs are the AXI fields and AHB-Lite inputs
  that the interface specification holds constant or ignores (sections 2.3, 2.4, 5.1, 5.2 and
  6.1). They are now listed under ``[[allow]]`` with those reasons; ``signoff run --only
  structure`` then passed 7 of 7.
- slack: the failing path is inside the AXI master. The flow's last repair ran at global route
  (-1.8 ps); detailed routing lost 19 ps. A probe that swaps the data cells of the failing paths
  to LVT (``flow/lib/vt_setup.tcl``, no wire moved) reached -7.0 ps; it was not applied, since
  the slew misses need a routed ECO round anyway.
- electrical: 41 data pins at SS over 320 ps, on nets of ``u_axi_master`` and ``u_egress``; the
  flow kept a 15% slew margin on global-route parasitics, which was not enough once extracted.
- macros: the top's database carries the slice LEF of its floorplan. Its pins equal the final
  views', its obstructions do not (the hold buffers of the ECO rounds and the threshold swap of
  the third). The top must read the final views' LEF before its detailed route.
- ir: the worst point lies inside the south-east slice's outline. The top joins each slice's M6
  straps only through its M7 straps at a 10.8 um pitch.

Every miss is a row of ``signoff/pending``, including the level check, which fails while the
slice's own run fails on its IR drop.

The run was repeated with ``--record`` once the allowances were in (53 min at 8 cores), which gave
``runs/signoff.csv`` the top's rows: 24 checks pass (drc, lvs, equiv, structure, crossings, bench,
gatesim, coverage with 100% of lines and 99.5% of branches, mutants 26 of 30 and 18 of 20, clocks
with a port skew of 32.0 ps on clk and 11.2 ps on hclk at SS, hold +2.7 ps, power 185.3 mW at SS
on the workload), and macros, ir, slack, electrical and levels stay open on their pending rows:

    SIGNOFF OPEN l2p_top (not signed off): 24 passed; open: macros, ir, slack, electrical, levels

The drc check ran the deck on 245 of the die's 1,221 windows, as sign-off draws them, and judged
no marker outside the rules that stock blocks break too. Verdict lines: ``l2p_top_signoff.txt``.

5 Own checks on the routed levels
=================================

``scripts/check_targets`` on the slice of the third ECO round and the routed top: 15 passed,
2 failed. Slice utilization 53.7% (11,372 of 21,196 um2), aspect 1.300, both channels 7.97 um
with no cells, SLVT 0% at both levels, 37 SRAMs, pins on their edges, slice signals up to M6 and
top signals up to M7. It failed the cell count (164,087 = 4 x 30,472 + 42,199, against about
117,000) and the rule of M7 only over slices:

    FAIL  routing over slices, top           198 shapes below M7            M7 only over slices
      first: net _00778_ on M3 over u_slice_ne

A probe of the shapes showed wires on M2 to M4 running along the slices' edges up to 0.62 um
inside their outlines (net _20695_ on M4 at y = 345.50 um, inside u_slice_ne, whose top edge is at
346.08 um). The slice abstract leaves that edge band without obstructions.

``scripts/scan_shift_sim`` on the routed slice of the third ECO round: 4 chains passed
(1,858, 1,858, 1,858 and 1,857 flops), 0 failed. On the routed top it first stopped with
``chain 4 is outside scan_in[3:0]``: both databases are named 6_final.odb, and the netlist that the
script wrote for the slice took the top's file name. The script now numbers the netlists it
writes; run again, all 22 top chains passed with the routed slice inside (0 failed), the longest
of 1,716 flops.

6 Flat timing and the rebudget
==============================

``scripts/flat_timing`` reads sign-off's routed netlists and extracted parasitics of both levels
(``build/signoff/l2p_slice``, third ECO round; ``build/signoff/l2p_top``), one SPEF for the top and
the slice's SPEF once for each of the four instances, with clocks propagated through both trees,
one session a corner and mode (about 4 min each).

Two faults of the script were found on the way and mended before the runs below. Its port-group
section searched paths port by port and ran past its 30 min limit at SS on an earlier trial (a top
with parasitics estimated from placement); it now reads pin arrivals and slacks from one timing
update. Its output figures at first read the inside driver's slack, which also holds the driver's
scan and other inside loads; they now read the slacks of the outside loads. The annotation check
looked up only the first 100 of the 3,127 unannotated drivers; it now looks up all, and all 3,127
have no load (the tree's dummy loads among them).

Version 1 run (``L2P_BUDGETS=1``), then version 2 (``make flat-timing``); context slacks are the same
in both, since the budgets do not enter flat timing:

=======  =====  ==========  ==========  ==========  ==========  ==========
Corner   Mode   nw          ne          sw          se          top
=======  =====  ==========  ==========  ==========  ==========  ==========
SS       func   +30.8       +31.5       -57.8       -199.0      -20.8
SS       shift  +6,441.6    +6,445.2    +6,352.6    +6,211.4    +667.6
FF       func   hold +4.2   hold +4.2   hold +4.2   hold +4.2   hold +2.7
FF       shift  hold +4.6   hold +4.6   hold +4.6   hold +4.6   hold +2.7
=======  =====  ==========  ==========  ==========  ==========  ==========

Setup at SS and hold at FF are shown, in ps; hold at SS and setup at FF are positive everywhere
(hold at SS at least +18.7, setup at FF at least +79.5). The two south misses run from the top's
``scan_in[9]`` and ``scan_in[13]`` ports to ``u_slice_sw/fill_data_q[89]/SI`` and
``u_slice_se/fill_data_q[89]/SI``: in func the top's SDC gives the scan ports the AXI budget of
590 ps, the wire runs from the north edge to the south slices, and inside the slice the scan input
passes the hold buffers that shift mode's 0 ps budget needs. The slice's timing view models that
input with scalar values, so the top's sign-off does not see it. The path is deselected while
``scan_en`` is low; no exception covers it yet. The top's own miss is the sign-off path of section 4.

Port groups, worst port of the worst copy (``delay`` = what the outside takes, from the slice's
mean clock arrival):

==========  ====  ==============================  ==========  ======  ==============================  ==========  ======
Group       Dir   SS worst port                   delay ps    v2 max  FF worst port                   delay ps    v2 min
==========  ====  ==============================  ==========  ======  ==============================  ==========  ======
req_valid   in    u_slice_ne/req_valid            291.4       351     u_slice_nw/req_valid            82.3        6
req         in    u_slice_se/req_page[22]         533.3       575     u_slice_nw/req_tag[3]           65.3        17
dir_fill    in    u_slice_se/fill_data[46]        498.1       616     u_slice_nw/dir_rsp_base[0]      48.2        6
ctl_in      in    u_slice_se/wt_done_error        379.6       460     u_slice_nw/rsp_credit           37.5        -4
rsp         out   u_slice_ne/rsp_valid            279.4       576     u_slice_sw/rsp_data[31]         -43.1       -48
dir_axi     out   u_slice_se/dir_req_segment[4]   263.7       554     u_slice_ne/wt_data[2]           -60.2       -40
ctl_out     out   u_slice_se/evt_wt_error         406.8       532     u_slice_nw/evt_wt_error         -45.6       -51
==========  ====  ==============================  ==========  ======  ==============================  ==========  ======

Under version 1 the check failed five groups (request payload, fill data and events over 400 ps;
the three output groups under 0 ps at FF). The slice's own figures under version 1 came from a
probe of each port's slack on the third round's database with sign-off's parasitics; the rule that
turned both sides into version 2 is in the design plan, section 7.2, and at the head of
``constraints/l2p_slice.budgets.tcl``. The slice's sign-off under version 2 (``signoff run
signoff/l2p_slice.toml -D variant=eco3 --only slack,sdc,constrained,exceptions,clocks,electrical``)
passed all six checks with setup +26.4 ps and hold +1.5 ps, as under version 1. Flat timing under
version 2 passed every group but the minimum of ``dir_axi`` (-60.2 ps against -40), which is for
the top to meet: 54 passed, 4 failed (the two ``scan_in`` paths, the top's own setup path and
``dir_axi``). Short excerpt: ``flat_timing.txt``.

Each bad input of the script failed as it must (``make flat-cases``): see section 7.

7 Bad inputs of the flat timing script
======================================

``make flat-cases`` runs the script on each case of ``tests/cases/flat_*.sh``, each at SS in func on
the routed levels of this record. Each failed as it must::

    tests/cases/flat_fast_sw.sh fails as it must: FAIL SS func sw hold            (14 passed, 4 failed)
    tests/cases/flat_wrong_spef.sh fails as it must: loaded nets without full parasitics
                                                                                  (12 passed, 7 failed)
    tests/cases/flat_tight_budgets.sh fails as it must: FAIL SS slice port group req
                                                                                  (8 passed, 10 failed)

``flat_tight_budgets`` is new: it gives every group a budget of 10 ps, which no wire from the spine
meets, and so shows the budget comparison failing.
