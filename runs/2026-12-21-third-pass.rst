==================================================
Third pass: slice ECO round and the top laid again
==================================================

This pass finishes the slice's routed ECO round, signs the slice off as a
whole, and lays the top out again from synthesis on the final slice views.
The RTL and the slice's layout up to its detailed route are those of the
second pass (commit e19e2da, flow of commit 5d385cc, record
``runs/2026-12-21-closure.rst``). Figures are at SS with 5% OCV and 35 ps
setup uncertainty unless a line says otherwise. Thread counts are given with
each run, since the detailed router repeats exactly only at a fixed count.

1 Slice ECO round, every net routed again
=========================================

The three earlier attempts routed only the changed nets and their
neighbours, and each stopped in a later pass of the detailed router with
DRT-1231 on the SI pin of a scan flop that the round had not touched. In
those passes the router rips up nets around its violations, and the pins
of an untouched net have no access points in an incremental run, so the
error ends the session. The round now destroys the wires of every signal
net after its edits and routes them all again from the kept guides
(commit afecbef). Repair keeps 10 ps of setup and hold margin, since a
whole detailed route moves slack by several picoseconds.

``make eco-slice THREADS=10``, with the top's placement beside it:

==================  ==========================================================
Step                Result
==================  ==========================================================
repair              1 cell swapped to LVT for setup; 566 hold buffers for 560
                    endpoints (+0.4% area)
nets                1,132 changed; 31,056 unrouted
detailed route      12,773, 1,498, 899, 16, 0 violations; 51 min at 10
                    threads, 17.9 GB peak
round, final        3,306 s and 266 s
flow's final        setup +13.01 ps, no hold or slew violation
views               hold at FF +6.10 ps, at TT +11.07 ps, at SS +20.29 ps
==================  ==========================================================

The placed abstract and the views of this database give byte-equal LEFs.

2 Slice sign-off
================

``signoff run signoff/l2p_slice.toml -D variant=eco -j 4 --record`` (commit
afecbef, the slice's hold row taken out of ``signoff/pending`` first; the
verdict lines are in ``runs/l2p_slice_signoff.txt``) passed 27 checks and
failed one:

    FAIL  clocks       7 of 10 items passed, 808 s
            fail port_skew/func/SS/clk: 0.07151 ns (at most 0.0588), u_input.g_place[5].held[34]$_DFF_P_/CLK at 0.3679, mean 0.4394; 246 of 1415 port registers over
            fail slew/func/TT: 65.869 ps (at most 60), u_lookup.wt_push_data[2]$_DFF_P_/CLK; 1 of 7431 pins over
            fail slew/shift/TT: 65.869 ps (at most 60), u_lookup.wt_push_data[2]$_DFF_P_/CLK; 1 of 7431 pins over

Slack passed with setup +13.0 ps and hold +8.0 ps, the IR drop with 0.67%
(VDD) and 0.63% (VSS), and drc, lvs, equivalence, the bench on the netlists
(gatesim 24 of 24) and the mutants passed. The same clocks check on the
route variant, before the ECO round (``--only clocks``), read 71.9 ps and
66.0 ps on the same pins, so both misses come from the tree stage of the
second pass and not from the round.

3 Slice clock faults
====================

The sink arrivals of sign-off's SS timing put all 246 early port registers
in ``u_input.g_place[*].held``: its 574 registers arrive between 367.9 and
403.4 ps, against the port registers' mean of 439.4 ps. The seven input
places each have a clock gate that hangs straight off a leaf of the
register tree, so their registers miss the levels that the other port
registers pass. The first pass met the limit at 44.5 ps only after its
ECO rounds had moved clock leaves; the tree stage of the second pass builds
the branches as the tree builder leaves them.

The clock slew miss is on a leaf that drives the clock pins of the tag
SRAMs of ways 0 and 1 (25 fF each), one register and a load cell: 59 fF in
all, 61.5 ps at the buffer and 65.9 ps at the register at TT. The tree
stage joins each SRAM to the leaf nearest its clock pin, and both tag SRAMs
chose this one.

A trial on the ECO database with its extracted SS parasitics put one BUFx2
ahead of each input place's gate: the 574 registers moved from 417.4 to
442.5 ps mean (no OCV), setup stayed at +13.0 ps, and the paths out of these
registers keep over 500 ps of setup slack. One buffer would leave about
2 ps to the skew limit, so the ECO round now puts two in series ahead of
each gate, and gives every SRAM after the first on a leaf a BUFx12 of its
own, fed from the leaf buffer's input. The round was run again from the
routed database with both edits (variant ``eco_next``, 4 threads, beside
the top's detailed route): 1 SRAM clock pin moved, 7 gates delayed, 818 hold
buffers for 834 endpoints, 1,589 nets changed and 31,622 unrouted.

4 Top laid out again
====================

The top was built again from synthesis (``make synth-top``, then ``make
final-top THREADS=11``), so that its synthesis read the placed abstract
whose LEF equals the views, and its floorplan, placement, tree and routes
read the views of the slice's ECO variant of section 1. Two settings changed
with it (commit afecbef). The second pass ended with ten slew misses of up
to 52 ps on the ``fill_data`` nets that feed three slices (65 fF of wire
behind a BUFx3), so repair at the tree and at global route keeps 30% off the
slew limit instead of 15%. Hold keeps 12 ps instead of 8, since the second
pass left +0.4 ps at sign-off.

==============  ========  ===================================================
Stage           Time      Result
==============  ========  ===================================================
synthesis       48 s      slice master from the abstract, equal to the views
floorplan       59 s
placement       635 s     timing-driven
clock tree      278 s     2,430 hold buffers
global route    1,041 s   0 overflow; setup +36.7 ps; 227 slew misses at the
                          30% margin repaired (141 cells resized, 17
                          buffers); 124 hold buffers
detailed route  4,898 s   12,437, 1,307, 617, 14, 0 violations (11 threads)
final           304 s     setup +23.2 ps, no hold violation, 3 slew misses
                          (``place6424/Y`` 338.6 ps)
==============  ========  ===================================================

A trial of the same settings on the slice views of the second pass, at 4
threads and stopped at global route, gave setup +35.3 ps and 0 overflow, with
5,218 hold buffers at the tree: the views of the ECO variant carry other
hold arcs than those of the route variant.

The margin took the slew misses from ten to three, and the worst from 372 to
339 ps. Detailed routing still adds about 50% to the slew that global route
estimates on these nets, more than any margin that repair can keep without
upsizing every net. The top's routed ECO stage now swaps a slew driver to
its LVT flavour first, which changes no pin and needs no routing. On this
database the three swaps removed every slew miss, with setup unchanged
at +23.2 ps. The ECO's timer also read hold -0.7 ps at one register of the
write-through queues of ``u_axi_master``, which capture the slices' ``wt_*``
outputs, so the round added 5 hold buffers and routed 27 nets in detail
(``eco_route.tcl``, 8 threads).

5 Slice ECO round with the clock edits
======================================

The round with both clock edits (commit 90eb6d2) was run by hand with the
make rule's commands into its own variant while the first ECO variant stayed
in use by the top, at 4 threads:

==================  ==========================================================
Step                Result
==================  ==========================================================
edits               1 SRAM clock pin on a buffer of its own, 7 input place
                    gates behind two BUFx2 each
repair              1 cell swapped to LVT for setup; 818 hold buffers for 834
                    endpoints
nets                1,589 changed; 31,622 unrouted
detailed route      12,850, 1,471, 882, 9, 1, 1, 0 violations; 1 h 23 min at
                    4 threads, 15.7 GB peak
flow's final        setup +13.60 ps, no slew violation
==================  ==========================================================

``signoff run ... -D variant=eco_next --only clocks,slack,electrical``
passed all three; clocks failed only on the three pending rows of the two
faults, which were then removed. The variant then replaced the first one as
the slice's ECO variant, whose products are newer than the script that made
them, and the first variant was kept as ``eco_first``. The views of the new
variant were written with ``make views-slice``. The whole sign-off run of
this database is in section 8.

6 Top sign-off
==============

The top's ECO stage was run by hand (the make rule would have rebuilt the
slice's ECO round, whose script had changed). Its three threshold swaps
removed the slew misses; its timer then read hold -0.7 ps at one register of
``u_axi_master``'s write-through queues, and it added 5 hold buffers. Its
detailed route of the 27 changed nets stopped after the first pass with

    [ERROR DRT-1231] Pin u_dir_cache.g_lru\[112\].value\[1\]$_DFF_P_/D does not have access point

on a net that the round had not touched, as in the slice's first three
rounds. The stage now routes every signal net again, as the slice's round
does; that has not been run. A scratch session applied the stage's swap
step alone to the routed top (variant ``eco_swap``, no rule in the
Makefile), and the flow's final report of that variant read setup +23.2 ps
with no slew or hold violation.

``signoff run signoff/l2p_top.toml -D variant=eco_swap -D
views=build/l2p_slice/views_eco1 --only ...`` (every check but drc, power
and the function checks; verdict lines in ``runs/l2p_top_signoff.txt``)
passed 15 checks. Macros, electrical and slack failed. The first two failed
only on pending rows under which nothing failed any more: the slice LEF in
the top's database equals the views, and no pin misses the slew limit. Slack
failed on hold:

    fail hold/func/FF: -0.000673 ns (at least 0), g_port[2].u_port.wt_data[6]$_DFF_P_/QN to u_axi_master.g_queue[2].u_wt_queue.g_entry[1].value[6]$_DFF_P_/D; 2 of 20819 endpoints miss, by 0.001314 ns in all

Setup is +23.2 ps in both modes. The IR drop is 0.74% (VDD) and 1.03% (VSS,
at ``u_ingress.slice_ppa[18]`` near the north edge) against 2%.

==========================  ==========================  ==========================
Check                       Second pass                 Third pass (eco_swap)
==========================  ==========================  ==========================
setup, SS                   +32.9 ps                    +23.2 ps
hold, FF                    +0.4 ps                     -0.7 ps (2 endpoints)
slew, SS                    10 pins, worst 372.0 ps     none
slice LEF                   10 differences              equal
top shapes inside slices    206                         0
static IR drop              0.74% VDD, 0.69% VSS        0.74% VDD, 1.03% VSS
==========================  ==========================  ==========================

7 Own checks
============

``scripts/check_targets`` on the slice's ECO variant and the top of variant
``eco_swap`` passed 17 of 17 items, among them 0 top shapes below M7 inside
the slices. ``scripts/reset_xcheck`` passed 36 of 36 on the RTL, with
``test_mode`` low and high. The scan shift simulation of the routed slice
(first ECO variant) passed 4 of 4 chains, and that of the top of variant
``eco_swap`` with the four copies of that slice passed 22 of 22 chains.

``scripts/flat_timing`` read sign-off's netlists and SPEF of the first ECO
variant of the slice and of the top of variant ``eco_swap``, the pair that
the top was built from (``runs/flat_timing.txt``). It passed 55 of 58
items:

=====  ======  ==========  ==========  ==========  ==========  ==========
Mode   Corner  nw          ne          sw          se          top
=====  ======  ==========  ==========  ==========  ==========  ==========
func   SS      +17.8       +18.6       +18.3       +18.5       +23.2
func   FF      hold +8.0   hold +8.6   hold +8.5   hold +8.6   hold -0.7
shift  SS      +6,524      +6,463      +6,286      +6,009      +938
shift  FF      hold +10.1  hold +10.1  hold +10.1  hold +10.1  hold +5.7
=====  ======  ==========  ==========  ==========  ==========  ==========

The scan-data paths from the top's ``scan_in`` ports no longer appear in
func mode. The three failures are the top's hold at FF, the req group that
the top delivers to ``u_slice_se`` at 607.5 ps against its budget of 575 ps
(the slice still meets setup there), and the dir_axi outputs of
``u_slice_ne``, which need 48.5 ps of hold past the slice mean against a
budget of 40 ps.

8 Slice signed off
==================

``signoff run signoff/l2p_slice.toml -D variant=eco -j 4 --record`` on the
ECO variant with the clock edits (commit 90eb6d2, the slice's rows taken out
of ``signoff/pending``) gave

    SIGNOFF PASS l2p_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ====================  ====================
Item                        First ECO variant     With the clock edits
==========================  ====================  ====================
setup, SS                   +13.0 ps              +13.6 ps
hold, FF                    +8.0 ps               +6.2 ps
port skew, SS               71.5 ps (limit 58.8)  40.8 ps
clock slew, TT              65.9 ps (limit 60)    44.8 ps
static IR drop              0.67% VDD             0.68% VDD
cell area                   5,405 um2             5,425 um2
==========================  ====================  ====================

The drc check ran the deck on 45 of the die's 221 windows, as sign-off
draws them. The scan shift simulation of this database passed 4 of 4
chains.

9 Top on the signed-off slice's views, to global route
======================================================

``make grt-top THREADS=8`` after the runs above (commit 1014e78) laid
the top out again from floorplan on the views of the signed-off slice,
beside a CI trial:

==============  ========  ===================================================
Stage           Time      Result
==============  ========  ===================================================
floorplan       45 s
placement       488 s     timing-driven
clock tree      178 s     4,023 hold buffers; dir_axi outputs need 27.9 ps
                          past the slice mean after repair (budget 40)
global route    684 s     0 overflow; setup +39.2 ps; 203 slew misses at the
                          30% margin repaired; 212 hold buffers
==============  ========  ===================================================

The later input capture of the slice's input places raises the hold that
the slices ask at their request pins, which shows as 4,023 hold buffers at
the tree against 2,430 on the first ECO variant's views. Detailed routing
of this database was not started.

10 Not run, and open
====================

The top has not been built on the views of the signed-off slice, so the
top's sign-off above judged it with the views that it was built from, and
its level check, drc, power and function checks were not run. Its ECO stage
with every net routed again has not run. The hand-off views (``make
handoff``) of this pass and a whole ``make signoff`` were not run. Open for
the top's next build: hold at FF (-0.7 ps), the req budget into
``u_slice_se`` (607.5 ps against 575) and the dir_axi hold of
``u_slice_ne`` (48.5 ps against 40) in flat timing, on the views of the
signed-off slice.
