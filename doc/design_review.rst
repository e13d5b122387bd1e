=========================
Bryony-L2P design review
=========================

1 Findings on the plan
======================

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries, the clock and power plans, and the design's own hazards. The
findings and their fixes are below. Every fix is part of the plan and the
interface specification. A cover names the testbench run by its plusargs and
the case by the name that the testbench prints, and a flow figure names its
run record. A cover marked planned has not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A line of a flash-resident segment is cached and its walk entry freed.
       An update then hits it, but neither the tag nor the data word records
       the flash bit, and the slice has no segment base for the
       write-through address. Asking the directory on the hit path would
       take six edges more than the nine allowed.
     - high
     - A flash-resident bit per set and way in slice flops, written at
       install, cleared by invalidation and read at edge 4. An update that
       hits a flagged line is answered REFUSED with no write. The
       write-through unit looks up the base in the directory cache itself,
       off the hit path.
     - ``+test=updates``: "refused update" (REFUSED within 9 cycles, no
       AW) and "evicted pointer" (AWADDR, WSTRB and WDATA)
   * - R2
     - An update hits way 2 of a set in the cycle in which the first beat of
       another line takes way 2 as its victim. The update's write-back lands
       after the fill and overwrites a word of the new line, and forwarding
       on set, way and word can hand the old word to the new line's
       requests.
     - high
     - The first beat cancels the SRAM writes of pending write-backs to that
       set and way, whose write-throughs still go out. A walk entry is freed
       only after its last replayed write-back. Amended by case 1 of
       section 2.
     - ``+test=victim``: "victim sweep", every entry checked against the
       reference model. Slice pipeline model, assertion "merged word for a
       way that holds another line". In every run of the extra bench (RTL,
       both levels), a checker bound into each slice's lookup pipeline
       rejects a data-way write between a fill's tag clear and its install
       other than a fill beat, and a write-back pushed before the install
       that lands after it. It fails on
       ``tests/cases/bench_fill_cancel.patch``
   * - R3
     - Five misses in one set issue five ARs. The slave interleaves the first
       beats of four of them, which take all four ways, then offers the
       fifth first beat. No way is free, RREADY falls, and the other beats
       wait behind it, so the shared R channel deadlocks.
     - high
     - A walk claims its victim way when it issues its AR, and issues only
       when its set has a way neither claimed nor pinned. Fill beats take
       the first SRAM slot, and RREADY falls only in reset.
     - ``+test=walks``: "fifth miss into a set" and "set thrashing", a
       bound on every response. Walk protocol model, three lines in a
       two-way set
   * - R4
     - A cold sequential stream parks 15 requests per line. With few parked
       slots, a request finds none after two lines per slice. Held at edge
       4, it blocks the replays that would free slots, and the slice
       deadlocks. The same happens when every walk entry is in use.
     - high
     - Admission to edge 3 reserves the walk entry, parked record and update
       word, counting the requests at edges 3 and 4. Otherwise the request
       waits in the input queue behind the credits. 16 records per entry and
       ``2*WALK_DEPTH`` update words. Extended by case 3 of section 2.
     - ``+test=cold``: 1,040 cold pages against 830 to 870 cycles of read
       latency, 32 line fetches in flight. ``+test=walks``: "parking".
       Slice pipeline model with two walk entries, deadlock check
   * - R5
     - ``hresetn`` pulses while 64 walks are in flight. The register set
       resets, the core takes it as a copy with zero bases, and later walks
       read address 0. A reset one ``hclk`` cycle into a transfer can also
       hand the core a mixed copy with the enable set.
     - high
     - The holding register loads only while the handshake is idle and is
       not cleared by ``hresetn``. The core replaces its bases only from a
       whole copy with the enable set, and a copy with the enable clear
       changes only the enable.
     - ``+test=rst_fabric``: "walks across a fabric reset" and "fabric reset
       across a transfer" (``hresetn`` 0 to 7 ``hclk`` cycles into it). In
       every run of the extra bench, a checker bound into the core
       sequencer requires that the core's bases change only to a register
       set that the fabric side held with ENABLE set. It fails on
       ``tests/cases/bench_copy_enable_clear.patch``
   * - R6
     - ``hresetn`` rises and the master writes ENABLE in the next ``hclk``
       cycle. A slave reset through a two-flop synchronizer still loads
       reset values at that edge, so the write is lost with an OKAY.
     - high
     - The AHB-Lite slave takes ``hresetn`` directly as a synchronous reset,
       timed as an ``hclk`` input. Only the core's view passes a
       synchronizer.
     - ``+test=rst_fabric``: "first-cycle register writes" and "fabric
       reset in mid-traffic" (``hresetn`` alone with walks in flight, a
       register written in its first ``hclk`` cycle after it).
       ``+test=rst_core``: "core reset 0" to "core reset 2" (``rst_n`` alone
       in mid-traffic, a request held while it rises, RREADY and BREADY low
       for three edges after it). Both pass on RTL and on the synthesized
       and final netlists of both levels
   * - R7
     - With ARREADY registered at the north edge, the master sees a
       handshake one cycle late and holds ARVALID a second cycle, so the
       slave takes the AR twice and returns beats for an ID in use.
     - medium
     - R and B are registered at the north edge. AR, AW and W leave from
       output registers that use their ready input in the same cycle, with
       about 550 ps left after the 590 ps budget.
     - every run, with the AXI slave's checks of unique IDs and held
       payloads under random AR, AW and W ready, most of all
       ``+test=random +seed=2``
   * - R8
     - An update is answered and its write-through then gets SLVERR. The
       cache holds the new entry and the host the old one, so after an
       eviction a lookup returns the old page without any sign.
     - medium
     - A B error invalidates the line through the outstanding-write table
       and is counted in ERR_B. Extended by case 4 of section 2.
     - ``+test=errors``: "B error"; ``+test=limits``: "B error in every table place", "refill after a B error"
   * - R9
     - With edge 1 in the north header, the hop from edge 1 to a south
       slice's input register runs up to about 275 um of spine into the
       slice, so the slice's input budget depends on its context.
     - low
     - Edge 1 stands at the die centre, so every hop is at most about
       165 um and no path both crosses the boundary and runs the spine.
     - flat timing from the edge-1 registers to all four slice instances,
       planned
   * - R10
     - Five 42 um directory SRAMs make a 210 um column, two thirds of the
       spine, and the clock branch point at the die centre falls on an SRAM.
     - low
     - A 210 um column centred on the die with pins facing one logic strip,
       and the branch buffers beside it.
     - placed top, trial global route with no overflow
       (``runs/2026-12-20-trial.rst``)
   * - R11
     - Counted from the formats, the north edge has about 650 pins, not 530,
       and pins over a slice column reach the spine only through a header
       that was sized on the smaller count.
     - low
     - The header height is set from its east-west track count (654 north
       pins, about 224 tracks over each slice column, 546 available in
       15 um).
     - placed top with all pins, trial global route with no overflow
       (``runs/2026-12-20-trial.rst``)
   * - R12
     - Sized from synthesized area, the slice reads 53% at synthesis but 57
       to 61% routed after scan, tree and hold buffers, and synthesis counts
       SRAMs 164 um2 smaller than their LEF. At the top, counting slices as
       macros gives about 85%, so the rule cannot size the top.
     - low
     - The slice is sized from the scan netlist plus expected buffers with
       macros at LEF size, and its 53% is judged on the routed slice. The
       top is sized from slices, spine and header, with no utilization
       target.
     - utilization script on the placed slice, 50.3%
       (``runs/2026-12-20-trial.rst``). On the routed slice, planned

2 Findings on the fixed plan
============================

A second reading of the fixed plan found the five cases below. Each held
for it, and their fixes are now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - An update hits a way and its write-back is pending. A lookup of the
       same word reads the SRAM and needs the merged word by forwarding. The
       first beat of a fill into that set and way arrives before the lookup
       reaches edge 4 and, under the R2 fix, cancels the forwarding source
       too, so the lookup returns the entry as it was before the update.
     - high
     - The first beat cancels only the SRAM writes. The merged words stay
       forwarding sources for requests that read before the tag clear.
     - ``+test=victim``: "victim sweep" with one targeted line
   * - 2
     - Fill beats win the SRAM slot for four or more cycles while updates
       that hit keep arriving. The plan forwards from one write-back
       register and the word written one cycle earlier, so a second
       write-back overwrites the first, which is lost from the SRAM and from
       forwarding.
     - high
     - A write-back queue of three entries, each a forwarding source. No
       new request enters edge 3 while a fill beat holds a data way, so only
       the updates at edges 3, 4 and 5 can add to it.
     - ``+test=victim``: "three updates"
   * - 3
     - Admission reserves walk entries, records and update words but not the
       response place or the write-through place. With ``rsp_ready`` held
       low, or the write-through queue full behind a slow B, a request or a
       replay reaches edge 5 with nowhere to go, and the pipeline must stall
       where nothing may stall.
     - high
     - Admission reserves a response credit, and for an update a
       write-through queue place and table entry, for new requests and
       replays alike.
     - ``+test=updates``: "response stall" (``rsp_ready`` low for 160
       cycles) and "slow B" (B latency 300 cycles)
   * - 4
     - A write-through's base lookup misses the directory cache, and the
       directory fetch gets an R error, or the pointer has become not
       present or flash-resident. The table entry waits for a base that never
       comes, and the line fetch that waits for it, with every request
       parked behind it, hangs.
     - high
     - A failed lookup of a write-through acts as a B error. The line is
       invalidated, the table entry freed, no AW or W is issued, and ERR_B
       counts one.
     - ``+test=errors``: "failed pointer lookup"
   * - 5
     - Software writes new directory bases while lines fetched through the
       old tables are cached. The new bases take effect at once, walks in
       flight mix old and new tables, and cached lines keep answering from
       the old map.
     - high
     - When a copy raises the enable or changes a base, acceptance stops,
       walks and write-throughs drain with the old bases, the new bases
       load, all invalidation passes run, and acceptance resumes.
     - ``+test=rst_fabric``: "new tables after a fabric reset"

3 Findings of the protocol models
=================================

The Murphi models of the walk protocol and the slice pipeline found the two
faults below in the fixed plan. Both fixes are rules of the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - Two updates to one entry of a host line whose pointer pair left the
       directory cache. The base lookup of the second is answered first, so
       its AW leaves first and the first update's AW overwrites it at the
       host. After an eviction a lookup returns the first update's page.
     - high
     - AW and W leave in the order in which the write-throughs entered the
       table at edge 5, whatever the order of the directory answers.
     - ``+test=updates``: "write-through order". Walk protocol model,
       invariant "valid way holds its reference line"
   * - M2
     - A lookup misses, its line is installed and its one replay answered. A
       second lookup of the line reads the tags after the install, hits, and
       reaches edge 4 at the edge at which the entry is freed. It parks
       behind the freed entry and is never answered.
     - high
     - A walk entry is freed only when no request of its line is at edge 3
       or 4.
     - Slice pipeline model, assertion "entry freed with a parked request".
       ``+test=walks``: "parking". A bench sweep of the second lookup from
       0 to 8 cycles after the last beat, planned

4 Findings on the first routed pass
===================================

The first pass through routing and sign-off (both levels at GDS, commit
77513d4) was checked against the targets and the exit criteria. The cases
below are its findings. A cover names the sign-off check or the project's
own script whose run shows the case closed. Until that run has passed on
the rebuilt design, a cover is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - Static IR drop of 4.17% (VDD) and 3.87% (VSS) at the top, at
       ``u_slice_se``, against 2%, and of 1.37% (VSS) and 1.33% (VDD) in the
       slice, at the tag SRAM of way 0, against 1%. A tag SRAM draws 3.2 mW
       through M4 rails of 0.096 um, reached only from M5 straps at 5.4 um.
     - high
     - A grid budget per layer for each level (design plan, section 6.5).
       The slice puts M5 straps at 2.16 um over each tag SRAM, and the top
       grid is rebuilt from its budget.
     - Sign-off ``ir`` of both levels. Closed: slice 0.67% (VDD), top
       0.74% (VDD), second pass
   * - C2
     - The top misses setup by 20.8 ps on three endpoints and the 320 ps
       slew limit on 41 pins, all after detailed routing, because its last
       repair ran on global-route parasitics.
     - high
     - A routed ECO stage of the top with extracted parasitics, the flow's
       layer RC set from the extracted top, and timing-driven placement at
       the top.
     - Sign-off ``slack`` and ``electrical`` of the top. Closed on the
       third pass: setup +23.2 ps, no slew miss after the ECO stage's LVT
       swaps (the top's hold at FF, -0.7 ps, is open)
   * - C3
     - The slice abstract leaves a band along its edges free of
       obstructions, so 198 top wire shapes on M2 to M4 lie inside the
       slices' outlines, and the top's database holds an older slice LEF
       than the final views.
     - high
     - The slice LEF obstructs M1 to M6 over the whole outline. The top reads
       the final views of the routed slice from floorplan on, by a make
       dependency.
     - Sign-off ``macros`` of the top and the routing-over-slices target of
       ``scripts/check_targets``. Closed on the third pass: the slice LEF
       equals the views, 0 top shapes below M7 inside the slices
   * - C4
     - Flat timing in func mode times the scan data paths from the top's
       ``scan_in`` ports to the first scan flop of the south slices (-57.8
       and -199.0 ps), which ``scan_en`` deselects.
     - high
     - A setup exception from ``scan_in`` in the func SDC of both levels,
       with ``scripts/check_scan_paths`` (each ``scan_in`` reaches only SI
       pins) and a bench assertion that ``scan_en`` stays low in functional
       operation. Hold stays timed.
     - ``scripts/flat_timing``, func, all four contexts. Closed on the
       third pass: setup +17.8 ps or more in every context
   * - C5
     - The dir_axi outputs of a slice need 60.2 ps of hold past the slice's
       mean clock at FF, against their version-2 budget of 40 ps.
     - medium
     - The top adds the missing delay ahead of the spine registers that
       capture ``wt_*``, ``ar_addr`` and ``dir_req_*``. The tree stage
       took the slice's mean clock as the middle of its model's clock tree
       paths, 20.6 ps late at FF; the top's ECO stage now times the mean
       from the slice's views and applies every port budget that asks more
       than the slice's model while it repairs (design plan, section 7.3).
     - ``scripts/flat_timing`` at FF, all four contexts. Third pass: hold
       met in every context (+8.0 ps), dir_axi of ``u_slice_ne`` 48.5 ps
       against 40. Fourth pass, third ECO round (sign-off's parasitics):
       every input budget met; dir_axi of ``u_slice_nw`` 40.2 ps against
       40, open
   * - C6
     - ``test_mode`` drives nothing, and the reset synchronizers' flops are
       off the chains, so in scan test every synchronous reset is held by
       flops that the tester cannot control.
     - medium
     - Under ``test_mode`` each reset synchronizer's output takes its input
       directly (RTL change e19e2da, design plan, section 10).
     - Scan shift simulation of both routed levels, the reset X check with
       ``test_mode`` high, sign-off ``crossings`` and ``structure``.
       Closed on the third pass: crossings, structure, the reset X check
       and the scan shift simulation of both routed levels pass
   * - C7
     - The design has 133,847 placed and 164,087 routed cells against the
       requirements' estimate of 117,000, with ``WALK_DEPTH`` at its floor.
     - medium
     - The design plan's cell count is corrected to the first synthesis,
       and cells are counted one way everywhere, with the growth from
       placement to routing given by class.
     - ``scripts/check_targets``. Closed: 132,693 placed cells against
       132,358, second pass
   * - C8
     - The top's clock script calls a procedure of the sign-off SDC library.
     - low
     - The flow queries the timer with its own commands.
     - Top flow run. Closed: the second pass's tree used the flow's
       own arrivals
   * - C9
     - Each routed ECO round of the slice spent about an hour in detailed
       routing over the whole die for a few hundred changed nets.
     - low
     - Clock leaf splitting and the response branch's threshold swap move
       into the tree stage, and an ECO round legalizes only the cells that
       repair added or resized.
     - Slice flow run. Not met after four attempts. The first three
       (changed nets alone, new cells padded, the stuck pins' nets added)
       each stopped on DRT-1231 on a scan pin of an untouched net. The
       fourth found the cause: where a routing window's edge runs through a
       pin, the routed database keeps a wire point inside the pin that is
       no access point of it (44 pins on 42 nets of the routed slice, all
       on gcell lines), and a later route whose window starts at that edge
       stops there. ``flow/lib/split_pins.tcl`` lists those nets, and
       with them unrouted the slice's route of the changed nets ran to 0
       violations with no stop (setup +10.1 ps, hold +7.0 ps by the flow's
       timer). Keeping the other wires did not make a round cheaper: every
       pass visits every routing window and marks the kept wires, so the
       slice's route took the same 5.8 h of processor time as a whole
       route, and the top's first pass had covered 40% of its windows in
       15.1 minutes, where a whole route's first pass took 16.5 for all of
       them. The round
       routes every signal net again by default (``ECO_KEEP_WIRES=1``
       keeps the unchanged wires); sixth pass, run record of that day

5 Findings on the fourth pass
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The slice's timing model gives its pins no transition limit, so
       neither the top's repair nor sign-off's ``electrical`` check holds
       the top's nets into the slices to 320 ps. In the fourth pass 380
       slice input pins, nearly all at the south slices, saw up to 786 ps,
       and flat timing missed setup by 29.3 ps in ``u_slice_sw`` behind the
       slowed input hold buffer of ``fill_data[99]``.
     - high
     - The top's ECO round holds every pin without a Liberty limit to
       320 ps (``set_max_transition`` on the design). Each level's views
       now give every input pin the kit's 320 ps limit
       (``flow/lib/views.tcl``), and the top's tree stage repairs to it
       ahead of global routing (``flow/l2p_top/clock.tcl``); repairing
       only after global routing stopped the incremental global route with
       GRT-0232.
     - ``scripts/flat_timing``, SS func, sw and se. Closed in the ECO
       rounds: setup +18.8 ps (sw) and +19.0 ps (se), fourth pass, third
       round. Tree and route stages: on the sixth pass's placement, global
       route at 4 threads read 0 slice pins over 320 ps (328 without the
       change, up to 919 ps), no overflow, setup +38.6 ps (+40.4 without);
       seventh pass, run record of that day. Not yet carried through
       detailed routing


6 Findings on the seventh pass
==============================

The seventh pass (commit 6f67739) was checked for the time that one
``make signoff`` takes from a clean checkout: about 8.5 h at 10 threads by
the sixth and seventh passes' stage times, more than a session. The target
is 5.5 h on this machine (15 cores, 48 GB).

The release 1.0 run (run record of that name) is one ``make signoff`` of
commit 36f7cdb from a clean checkout, run as one invocation to its end in
5 h 03 min with nothing else on the machine, which meets the target. The
items below are the causes found; their covers name the run that shows
each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1a
     - The top's first routed read is setup -106.5 ps, hold -108.2 ps and
       382 slew pins where its global route read +38.6 ps: the slices'
       port budgets hold only in the ECO rounds, so placement, the tree
       and global route repair against a kinder target, the first round
       changes 2,302 nets and a second round of whole rerouting follows.
     - high
     - The budgets hold at every stage that repairs timing, with the same
       procedures (``flow/l2p_top/slice_budget.tcl``): timing-driven
       placement with the slices' insertion as negative ideal latency on
       their clock pins (``place_budget.tcl``), the tree stage, and global
       route's timing repair (``grt.tcl``). The input transition limit is
       in the views since F1. The output budgets add their excess to the
       hold requirement of the capturing data pins, no longer to the
       registers' clock uncertainty, which also reached their scan inputs.
       The ECO round closes setup misses by threshold swaps on the failing
       paths before any repair that needs routing.
     - Top flow to the first ECO round's analysis, eighth pass, run record
       of that day, sections 1 and 4. Every budget group within its budget
       at the first routed read (three outside in the seventh pass), no
       slew pin, 27 nets changed by the round (2,302). Not met: the read
       lay 70 ps (setup) and 60 ps (hold) from global route's, so the round
       still routes. With the data-pin hold requirement the same database
       reads hold -2.1 ps on one scan link, and eleven swaps bring setup to
       +11.2 ps. Global route with the data-pin requirement: 1,198 hold
       buffers (2,706), 227 s of repair (958 s). Not carried through a
       whole run. Release run (run record of that name, sections
       2 and 3): every group within at the first routed read, no slew
       pin; setup +6.5 ps against global route's +35.2 ps (28.7 ps apart,
       not within 20), hold -1.9 ps with the budgets on five capturing pins
       of slice outputs, met without the round's 10 ps margin, so since
       commit 64442ae the round ends there without routing. Open for the
       setup gap. Release 1.0 run: the same reads, both rounds ended
       without routing
   * - G1b
     - The ECO round judges its repair on global-route estimates (+98.6 ps)
       that its reroute then misses (-29.3 ps at the next read).
     - medium
     - The round's estimate is now also read with the budgets applied, as
       the next round reads its extraction (``eco.tcl``), so that the two
       compare like with like. A layer RC fitted from extraction moves the
       estimates further from it on both levels (correlation record,
       section 5), so none is set.
     - Not met. The seventh pass's first round, run again outside the
       flow with this ``eco.tcl``, reads the same +98.6 ps with the budgets
       applied, so the gap to -29.3 ps lies in the estimate, not in the
       budgets. On the eighth pass's first round, the repaired netlist
       read setup +11.2 ps and hold +5.0 ps on the extracted parasitics
       that it was repaired on, and +136.6 ps and -35.2 ps on the
       global-route estimate with the same budgets: the estimate of a
       routed top misses by 40 to 125 ps, and no per-layer value corrects
       it (correlation record). The round's estimate is therefore no judge
       of its result; the next round's extraction is, and none was made
       in the eighth pass (its reroute was stopped). Open. The release
       run's rounds repaired nothing, so it gives no estimate to judge
   * - G1c
     - The slice's sign-off, its routed scan simulation, the reset X check
       and the own scripts ran one after another, though they wait only on
       the views they read.
     - medium
     - ``make signoff`` runs its steps in lanes: the slice's flow beside
       the reset simulation, the top's flow beside the slice's sign-off,
       scan simulation and release bars, the top's sign-off beside the
       checks of the routed databases, then the checks of sign-off's
       results and the hand-off. Each step's start and end go to
       ``build/signoff_steps/times.txt``.
     - Run on stub steps (each step a sleep, two of them failing): the
       lanes ran in the order above, the steps needing a failed step were
       not run and were counted failed, the others ran. Started once on the
       design (eighth pass, section 2) and stopped in the slice's flow, so
       no whole run has shown the lanes' time. Release run: the lanes
       ran on the design to the top's first ECO round (the slice's
       sign-off, scan simulation and release bars beside the top's flow),
       and the remaining steps by the same rules after the stop. Release
       1.0 run (sections 1 and 3): the lanes ran to the end in one
       invocation; the critical path was the slice's flow, the top's flow,
       the top's sign-off and flat timing with its bad inputs
   * - G1d
     - The thread count was a command-line option with a default of 4,
       while the detailed router's result depends on it.
     - medium
     - The Makefile fixes each stage's count: both levels' flows 10, the
       steps beside them 4, the top's sign-off 14. ``make signoff`` takes
       no option.
     - Top detailed route at 14 threads against 10: 14.9 against 16.5,
       24.1 against 25.5 and 18.2 against 18.1 min for its first three
       passes (eighth pass, section 3); the count is fixed, the figures of
       a whole run at it are not yet recorded. Release run: every
       stage at its fixed count; the slice's figures repeat the sixth
       pass's to the digit. Release 1.0 run: every figure of both levels
       repeats the earlier release run's, the routers' marker counts pass
       by pass too
   * - G1e
     - The top's detailed route needs five passes (12,473 markers after
       the first, on 44,000 nets), 2.5 times the slice's time for 1.4
       times its nets.
     - medium
     - The router now writes its markers after every pass, and
       ``scripts/drc_regions.py`` counts them by floorplan region, kind
       and layer.
     - Read on the eighth pass's top (section 3): 83% of the first
       report's 1,165 markers lie inside the spine, 10% in the north
       header, 7% along the slices' pin edges, none in the channels; M2
       end-of-line keep-out and M3 spacing everywhere, no tile of 10 um
       over 33. The markers follow the density of small cells (2.4 per um2
       in the spine, 1.2 in the header); the data-pin hold requirement
       removes 1,500 of the 3,100 hold buffers that the budgets added. A
       lower placement density or detailed-placement padding in the spine
       was not tried. Open. The release run's first pass: 88.1% inside the
       spine, unchanged
   * - G2
     - No top has been routed and signed off with the views' 320 ps input
       transition limit (F1) and the tree-stage repair to it; every figure
       of the README comes from layouts built before them.
     - high
     - The release run builds both levels with them from a clean checkout,
       and sign-off's ``electrical`` of the top judges the slices' input
       pins against the views' limit.
     - Release run (run record of that name, section 4): SIGNOFF OPEN on
       the drc ``tool:`` row alone, ``electrical`` 13 of 13 with the
       slices' input pins judged, flat timing 58 of 58. Built from a
       clean checkout, resumed after a stop in the top's first ECO round
   * - G3
     - ``make signoff`` marked a step passed when its command exited 0,
       and ``signoff run`` exits 0 on SIGNOFF OPEN, so its summary read
       "pass" for a level that is not signed off.
     - medium
     - ``scripts/signoff_summary`` prints each level step with its verdict
       line, names the levels that are signed off and those that are not
       with their open checks, and fails unless every level is signed off.
       A level step whose log holds no verdict line fails.
     - ``make check-cases``: the summary fails on
       ``tests/cases/signoff_steps_open`` (the top OPEN on ``drc``) and on
       ``tests/cases/signoff_steps_noverdict``; a copy of the script that
       took OPEN for signed off was caught by the first case. Release run:
       the summary read the run's step folder after its last step and
       named l2p_top not signed off (section 4). Release 1.0 run: the
       summary ended ``make signoff`` itself and named l2p_top not signed
       off (section 3)
   * - G4
     - Sign-off's ``drc`` runs the deck on the windows that it draws (245 of
       the top's 1,221), so a pass can be read as a check of the whole die.
     - low
     - The README's DRC row and the integration notes give the windows
       that each level's run covered.
     - Release run's ``drc`` notes: 45 of 221 windows (slice), 245 of
       1,221 (top), now in the README's DRC row and the integration notes,
       section 1
