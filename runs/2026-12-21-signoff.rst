=========================================================
Slice port skew, top route and sign-off, flat timing
=========================================================

1 Slice: third ECO round, a threshold swap on one clock branch
==============================================================

The whole sign-off run of the second ECO round (``signoff run signoff/l2p_slice.toml -D
variant=eco2 --record``, commit 2041ab9, 22 min at 6 cores) passed 25 checks and left two open:

    fail port_skew/func/SS/clk: 0.069739 ns (at most 0.0588), u_lookup.rsp_data[2]$_SDFF_PN0_/CLK
         at 0.4859, mean 0.4162; 47 of 1417 port registers over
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

Every miss is a row of ``signoff/pending``.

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
