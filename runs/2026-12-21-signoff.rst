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
