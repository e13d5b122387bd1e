# Bryony-L2P

Bryony-L2P is the logical-to-physical map walker of a DRAM-less SSD controller. It takes one 96-bit
lookup or update request per cycle on its north edge, caches 64-byte map lines in four hardened
map-cache slices (`l2p_slice`), walks the per-namespace directory and fetches missing lines over a
128-bit AXI4 master, writes updates through to the host copy, and answers with a 48-bit response on
its south edge. Table bases and invalidation commands sit behind a 32-bit AHB-Lite slave on the
fabric clock. The design is built in ASAP7 for 850 MHz (1176 ps) at the SS corner, as four identical
slice instances around a spine (`l2p_top`) with 37 SRAM macros.

![Routed top level of the release 1.1 run (ECO rounds and clock leaf swap): the spine between the four slices, with only the top's M7 grid (purple) over them](runs/img/l2p_top_route.png)

## Status

**Release 1.1 is commit 2043579, with the AHB-Lite slave and fabric reset mends of commit 010f005.
The slice is signed off; the top is not, on one `tool:` row of sign-off's `drc` alone.** Release
1.1 is the run of record `runs/2026-12-24-release-1.1.rst`: a fresh clone and an empty build
folder, in which `make views-slice` ran on commit f0e763c (the same slice inputs) from 16:53 to
18:44 UTC on 2026-12-24, and then `make signoff SIGNOFF_FLAGS=--record` on commit 2043579 from
18:44 to 23:27 UTC, with 17 of 17 steps passed. It is a whole build from a clean checkout,
but as two invocations.

In that run: **SIGNOFF PASS l2p_slice** (signoff 1.6d, setup +13.6 ps, hold +6.2 ps, the figures
of release 1.0, `runs/l2p_slice_signoff.txt`), which also passes sign-off's release bars, and
**SIGNOFF OPEN l2p_top** (28 checks pass, setup +11.8 ps, hold +4.4 ps at FF with `hresetn` timed
as an AHB-Lite input; `drc` open only on its `tool:` row, the same 186 markers where the slice's
SRAMs, which have no layout, would cover them; `runs/l2p_top_signoff.txt`). `make signoff`
therefore ends with "not signed off: l2p_top" and a non-zero exit, as it must while that row is
open. Every own script of `make signoff` passes: the stand-in for that drc row (`make blackbox-drc`) and its bad input, flat timing (58 of 58, `runs/flat_timing.txt`) and its bad inputs, the target checks (17 of 17) and their bad inputs, the scan path check and the routed scan shift simulation of both levels (4 of 4 and 22 of 22), the four-state reset simulation, and `make handoff` (34 of 34 and 31 of 31, `runs/handoff.txt`) with its damaged views.

Release 1.0 (commit 36f7cdb, `runs/2026-12-23-release-1.0.rst`) has the RTL before 010f005 and
was made by one invocation of `make signoff` in 5 h 03 min.

The RTL is the frozen RTL with the changes that the design plan lists in section 10: the
`test_mode` bypass of the reset synchronizers (commit e19e2da), and the AHB-Lite slave's reads
and base compare behind a write, STATUS.BUSY and the registered fabric reset (commit 010f005,
after release 1.0).

## Targets and measured results

The table gives each target of the requirements beside its latest measured figure, with the run
record that holds it. "1.1" is the release 1.1 run, `runs/2026-12-24-release-1.1.rst`: both levels
built from a clean checkout of commit 2043579 (the slice's flow by `make views-slice` on commit
f0e763c, whose slice inputs are the same), with both sign-off runs, flat timing on sign-off's
parasitics and every other step of `make signoff`. Its slice figures equal those of release 1.0
(`runs/2026-12-23-release-1.0.rst`). "fourth" is `runs/2026-12-22-top-rebuild.rst`: the slice's whole sign-off in the first step of `make signoff` (flow of commit 8aafb82), and the top's third ECO round with the clock leaf swap (variant `swap`, flow of commit 1aa6bd9 and the swap stage that follows it) with its whole sign-off run, flat timing on sign-off's parasitics and the other steps of `make signoff`. "third" is `runs/2026-12-21-third-pass.rst`: the slice's whole sign-off run
of its ECO variant (flow of commit 90eb6d2), and the top of variant `eco_swap` (flow of commit
afecbef, three slew drivers swapped to LVT in a scratch session) judged by `signoff run --only`
against the slice views it was built on. "signoff" is the first pass's whole sign-off runs,
`runs/2026-12-21-signoff.rst`. "mutants" is `runs/2026-12-21-mutants.rst`, "trial" is
`runs/2026-12-20-trial.rst`, and "sign-off bench" is sign-off's bench check of either level.
Sign-off figures use extracted parasitics, 5% OCV and 35 ps setup uncertainty. Paths through the
SRAMs rest on their typical-only model, so they are estimates.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 1176 ps at SS | setup +13.6 ps | met, signed off | 1.1 |
| hold, slice | 0 ps at SS, TT and FF, both modes | +6.2 ps | met, signed off | 1.1 |
| core clock, top | 1176 ps at SS | setup +11.8 ps, the worse of both modes | met | 1.1 |
| hold, top | 0 ps, every corner and mode | +4.4 ps at FF, `hresetn` timed as an AHB-Lite input | met | 1.1 |
| port skew | 5% of the period around the mean | slice 40.8 ps at SS (limit 58.8); top 35.6 ps on clk at SS (hclk 12.1 ps, limit 150), clocks 16 of 16 | met | 1.1 |
| clock slew, slice | 60 ps at TT | 44.8 ps (top 45.2 ps) | met | 1.1 |
| data slew, top | 320 ps | no pin over (worst 263.9 ps at SS); the slices' input pins too, by sign-off's `electrical` with the views' input limit | met | 1.1 |
| hit latency, worst slice | at most 9 cycles | 8 cycles (table below) | met | sign-off bench |
| hit throughput | one request per cycle | 100% of cycles accepted | met | sign-off bench |
| walk-queue depth | 8 to 24, nearest 117,000 cells | 8 | set | trial |
| line fetches in flight | 4 x WALK_DEPTH | 32 | met | sign-off bench |
| total cells | about 117,000, an estimate; design plan: 132,358 at first synthesis | 133,231 placed (within 10% of the plan), 173,822 final | met against the plan | 1.1 |
| SRAM macros | 37 | 37 | met | 1.1 |
| slice outline | 1:1.3, tall, at most 21,836 um2, 53% utilization | 129.60 x 168.48 um, 1.300, 54.2% | met | 1.1 |
| top outline | at most 116,450 um2 | 116,443 um2 (321.56 x 362.12 um) | met | 1.1 |
| channels between slices | at most 10 um, plain | 7.97 um, no cells | met | 1.1 |
| SLVT share | at most 25% per level | 0% at both levels | met | 1.1 |
| routing layers | slice M1-M6, top M1-M7, M7 only over slices | slice M2-M6; top up to M7, 0 shapes below M7 inside the slices | met | 1.1 |
| static IR drop | 1% slice, 2% top | slice 0.68% (VDD), top 1.24% (VDD) | met | 1.1 |
| DRC and LVS | no class beyond a stock block's | slice passes both (drc on 45 of its 221 windows, as sign-off draws them); top lvs passes, drc on 245 of 1,221 windows: 186 markers of M4.W.3 over two tag SRAMs of `u_slice_sw`, where the SRAMs have no layout (tool: row); `make blackbox-drc` finds all 186 inside the SRAMs' supply pins | open at the top (tool) | 1.1 |
| scan chains | full scan, at most 2,000 flops | slice 4 x 1,858, top 22 chains (longest 1,716); routed shift simulation 4 of 4 and 22 of 22 | met | 1.1 |
| port budgets | requests 530, AXI 590, responses 640, AHB 1200 ps | top: constrained 19 of 19, sdc 23 of 23 | met | 1.1 |
| coverage | 90% of lines and branches | slice 100% and 99.6%, top 100% and 99.1% | met | 1.1 |
| mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 19 of 20, top 29 of 30 and 18 of 20 | met | 1.1 (sign-off `mutants`) |
| flat timing, four contexts | no negative slack after one rebudget | setup +18.5 ps or more and hold +6.3 ps or more in every slice context, top +11.8 and +4.4 ps; every budget met (58 of 58) | met | 1.1 |

The testbench measures the hit latency of every slice with no contention, from acceptance at the
north edge to the response at the south edge, on the RTL and on the synthesized and final netlists
of both levels (integration notes, section 8).

| slice | hits | worst | mean | limit |
|---|---|---|---|---|
| nw | 16 | 8 | 8.0 | 9 |
| ne | 16 | 8 | 8.0 | 9 |
| sw | 16 | 8 | 8.0 | 9 |
| se | 16 | 8 | 8.0 | 9 |

![Signed-off slice: signal wires on M3 (blue), M4 (red), M5 (green) and M6 (orange)](runs/img/l2p_slice_route.png)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `l2p_top.sv`, `l2p_slice.sv`, units in `top/` and `slice/`, wrappers in `lib/` |
| `tb/` | self-checking top-level testbench, reference model, bound checkers and corner cases |
| `model/` | Murphi models of the walk protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the slice's port budgets |
| `flow/` | Tcl flow library (`lib/`) and per-level setup, floorplan, power grid, clock and ECO files |
| `scripts/` | the project's own checks: targets, scan paths, scan shift, reset X check, flat timing, hand-off read-back, the DRC markers over the slices' SRAMs |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface specification, design review, protocol models, integration notes |
| `runs/` | run table, run records, verdict lines and layout pictures |
| `tests/cases/` | bad inputs that each own check and bench test must reject |

## Tools

The build needs the tools installed on the ASAP7 workstation image: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and `signoff`, the project's sign-off command; only its SIGNOFF PASS signs a level off.
`make model` also needs `rumur` (Debian package), which it installs when missing.

## Build and test

The test command, run by CI:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice flow
through global placement with its constraint and supply checks, the floorplan and scan target
check, the bad-input cases of the own checks and of the bench, and `signoff run --early` on both
levels. `make` builds both levels through placement, and `make model` runs the protocol models.

`make signoff`, with no option, rebuilds both levels from a clean checkout to GDS and hand-off
views (the slice with its routed ECO round, the top with up to two), runs `signoff run` on each
level (`SIGNOFF_FLAGS=--record` writes their figures to `runs/signoff.csv`), sign-off's release
bars on the slice, the project's own scripts (the stand-in for the top's drc over the slices'
SRAMs and its bad input, flat timing and its bad inputs, the target checks, the scan path check,
the scan shift simulation of both routed levels, the four-state reset simulation) and `make
handoff` with its bad inputs. Each stage's thread count is fixed in the Makefile (both levels'
flows at 10, the steps beside them at 4, the top's sign-off at 14), since the detailed router's result
depends on it, so the command repeats the recorded figures. The steps run in lanes as their
inputs allow: the slice's flow beside the reset simulation, the top's flow beside the slice's
sign-off, scan simulation and release bars, the top's sign-off beside the checks of the routed
databases. `build/signoff_steps/` holds each step's result, log and start and end times
(`times.txt`); a step that needs a failed step's result is not run and counts as failed. Its last
lines (`scripts/signoff_summary`) give each level's verdict line and say which levels are signed
off and which are not, with their open checks; it exits non-zero unless every step passed and every
level is signed off, so while the top's drc row is open it ends with "not signed off: l2p_top".
One invocation from a clean checkout took 5 h 03 min on this machine with nothing beside it (release
1.0 run, record `runs/2026-12-23-release-1.0.rst`, section 1). In the release 1.1 run the top's
first ECO round routed every net again (91 min), and its flow took 14,368 s against 9,245 s
(record `runs/2026-12-24-release-1.1.rst`, section 1). The top's ECO rounds need no routing
when only hold misses inside the output budgets' margin are left (earlier release run, record
`runs/2026-12-23-release.rst`, section 3). The ECO rounds take `ECO_KEEP_WIRES=1`
to route only the changed nets (sixth pass, section 3). `make handoff` gathers the hand-off views
and reads each one back (integration notes, section 7).

## Releases

| release | commit | run | result |
|---|---|---|---|
| 1.0 | 36f7cdb | `make signoff SIGNOFF_FLAGS=--record`, one invocation from a clean checkout, 2026-12-23 22:00 to 2026-12-24 03:04 UTC (record `runs/2026-12-23-release-1.0.rst`) | slice SIGNOFF PASS with its release bars; top SIGNOFF OPEN on the drc `tool:` row alone, `make blackbox-drc` standing in and passing; 17 of 17 steps |
| 1.1 | 2043579 | `make views-slice` on f0e763c (the same slice inputs), then `make signoff SIGNOFF_FLAGS=--record` on 2043579 in the same build folder, from a clean checkout, 2026-12-24 16:53 to 23:27 UTC (record `runs/2026-12-24-release-1.1.rst`) | slice SIGNOFF PASS with its release bars; top SIGNOFF OPEN on the drc `tool:` row alone, `make blackbox-drc` standing in and passing; 17 of 17 steps |

Each release hands over both levels as `make handoff` gathers them (integration notes, section 7).
Release 1.1 replaces 1.0, whose AHB-Lite slave returns a register's old value to a read behind a
write and whose `hresetn` paths have no hold check. The top is not signed off: its sign-off is open
on the drc `tool:` row (Open items), and `signoff run --release` of the top was not run while that
row is open. Commits after 2043579 change records and documents only, up to the next release.

## Open items

Closed, with the run that shows it (design review, sections 4 and 5): the static IR drop of both
levels (C1), the top's setup and slew after detailed routing (C2; fourth pass +39.3 ps, no pin
over its limit, third round +38.8 ps), the slice LEF in the top's database and the band inside the north slices' edges
(C3, sign-off `macros` of the top and `scripts/check_targets`, third pass), the scan-data paths in
func-mode flat timing (C4), the `test_mode` bypass of the reset synchronizers (C6), the
cell count against the corrected plan (C7), the top's clock script on the timer's own queries
(C8), the bound checkers of review items R2 and R5 (D1), every surviving mutant answered but one
(D2), both resets alone in mid-traffic (D3), the slice's whole sign-off (SIGNOFF PASS, fourth pass),
the top built on the signed-off slice's views (sign-off `levels` passes), the top's hold (+4.3 ps)
and the transition at the slices' inputs (F1, in the ECO rounds).

Also closed in the seventh pass: the top's hand-off read-back with the ICG Liberty copy (31 of
31), the top's routed scan shift simulation and scan path check, `flat-cases`, `targets-cases`,
`blackbox-drc` and `handoff-cases` on a finished top (record, section 4).

Closed in the release run (record `runs/2026-12-23-release.rst`): the first top routed and
run through sign-off with the views' input transition limit and the slices' budgets at every stage (F1,
G1a, G2; every budget group within at the first routed read, no slew pin, SIGNOFF OPEN on the drc
row alone, flat timing 58 of 58), the summary of `make signoff` by level verdict (G3), and the
drc windows that each level's check covered (G4, in the table above and the integration notes).

Closed in the release 1.0 run (record `runs/2026-12-23-release-1.0.rst`): one `make signoff` as one
invocation from a clean checkout, to its end, in 5 h 03 min (G1), with every step passed, the slice
signed off with its release bars and the top open on the drc `tool:` row alone; release 1.0 is
commit 36f7cdb.

Closed in the release 1.1 run (record `runs/2026-12-24-release-1.1.rst`): the AHB-Lite slave's
reads and base compare behind a write and STATUS.BUSY (bench runs `read_behind_write`,
`base_round_trip` and `status_exclusive`, each failing on its bad input in `tests/cases`), and
`hresetn` timed as an AHB-Lite input with its hold check and sign-off budget, through layout and
sign-off of both levels (top hold +4.4 ps at FF, setup +11.8 ps); release 1.1 is commit 2043579.

Open:

- sign-off `drc` of the top: open on a `tool:` row (186 markers over the slice's tag SRAMs, whose
  kit views have no layout); retried with signoff 1.6d in both release runs with the same markers.
  `make blackbox-drc` stands in for it and passes, and it fails on its bad input
  `tests/cases/blackbox_drc_offrail.txt`. While the row stands the top cannot be signed off, and
  `signoff run --release` of the top cannot pass;
- the time of one `make signoff` (design review G1): 5 h 03 min in the release 1.0 run, 27 min
  inside the 5.5 h asked, on this machine with nothing beside it; the same work took about 5.4 h
  by the stage times of the earlier release run, so the margin depends on the machine's pace. The
  release 1.1 run was not one invocation, and its top's flow alone took 4.0 h, since its first ECO
  round routed every net again; the same work as one invocation would have taken about 6.6 h,
  over the 5.5 h asked. The top's detailed route (85 to 116 min, 88% of its first markers inside
  the spine in release 1.0) is the largest stage, and a lower placement density in the spine was
  not tried (G1e);
- the round's estimate of its own repair (G1b): in the release 1.1 run the first round's estimate
  with the budgets applied read setup +86.9 ps and hold -14.3 ps, and the next round's extracted
  read +11.8 and +4.4 ps, so the estimate still does not compare like with like;
- the top's margins are small: setup +11.8 ps and hold +4.35 ps in sign-off (release 1.1),
  and hold +4.4 ps in flat timing at FF;
- the ECO rounds are not incremental (C9, not met after four attempts): a round that adds cells
  routes every net again, as the first round of the release 1.1 run did for 38 hold buffers
  (91 min).

`signoff/pending` lists every miss that is known, with its figure.

## Known weaknesses

- The three bench runs of register transfers back to back (`read_behind_write`,
  `base_round_trip`, `status_exclusive`) are in the top's extra bench list alone, since
  design.json's bench holds at most 12 runs, so sign-off runs them on the RTL in coverage and
  mutants, not on the synthesized or final netlists.
- `status_exclusive` caught the one-cycle STATUS fault of the RTL before commit 010f005 on 11 of
  seeds 1 to 12; its listed run and its bad input use seed 1, which catches it. In
  `base_round_trip` the reference model takes a lookup accepted while its namespace's base changes
  as answered from either table; only lookups after both copies are held to one table.

- The top's mutant check simulates one flattened module, so the checkers bound into the slice and
  into `l2p_control` are absent there. Top mutant 93 (the copy guard restarting at 3 cycles after a
  core reset) survives: only a bound checker catches it, and at the ports it changes only timing
  that the specification leaves free (`runs/2026-12-21-mutants.rst`, section 3.3).
- Two bench trials failed on the unchanged RTL; both were traced to the bench and corrected, and
  both stay in as runs of their own (`runs/2026-12-21-bench-trials.rst`). Neither is in sign-off's
  list of bench runs, so mutants and coverage do not count them.
- The forwarding fix of commit a05ab26 relies on no data read overlapping a waiting write-back.
- The protocol models leave out invalidation, resets, other sets and slices; the pipeline model has
  no bus errors (`doc/protocol_models.rst`).
- The kit's fakeram models OR a write into the old word. `signoff` corrects them; the project's own
  scratch tests used corrected copies.
- Both ECO stages route every signal net again, which costs a whole detailed route (33 to 37 min
  at the slice, 74 to 94 min at the top, at 10 threads). Routing the changed nets alone stopped
  the router with DRT-1231 until the nets with wire points inside pins were unrouted as well
  (`flow/lib/split_pins.tcl`); with them, the slice's route in the sixth pass's probe ran to 0
  violations (setup +10.1 ps, hold +7.0 ps by the flow's timer) but took the same 5.8 h of
  processor time as a whole route, and it has not been carried through to sign-off. On the
  eighth pass's top, with 27 changed nets, the kept-wire route took 21.7 and 20.6 min for its
  first two passes and still stood at 1,930 markers, where the whole route had 1,165 after the
  same time.
- `scripts/drc_regions.py` takes the floorplan's regions as fixed figures from
  `flow/l2p_top/config.mk` and `macros.tcl`, not from the database; it is a report, and its bad
  input (`tests/cases/drc_regions_unread.rpt`) checks only that it refuses a line it cannot read.
- `flow/lib/split_pins.tcl` has no bad-input case in `tests/cases/`, since it needs a routed
  database, which CI does not build; its list was compared with a separately written probe on one
  routed slice (44 pins on 42 nets in both) and held the pin of the reproduced DRT-1231 stop.
- The slice's tree stage still builds the two clock faults that its ECO round corrects (the early
  input places and two tag SRAMs on one leaf); `make signoff` depends on the round for them.
- The slice's signed-off ECO variant was built by `make views-slice THREADS=10` with the flow of
  commit cff2890; the later move of its unrouting into `flow/lib/eco_wires.tcl` keeps the same
  default (every signal net routed again) and was not run on the slice again. The detailed router
  repeats exactly only at a fixed thread count.
- The slice's timing model lumps its input wires as a pin load (its input pins carry the kit's
  transition limit since the seventh pass); the top's ECO stage adds the slices' mean clock and input wires from the
  slice's views (design plan, section 7.3), but its request-payload figure is up to 28 ps
  pessimistic, and the budget path delays are chosen before the transition repair, whose buffers
  the round then times only by estimate.
- The top's clock leaf swap names its register in `flow/l2p_top/clock_swaps.txt` by its name in the
  routed database; a rebuild that routes the tree differently stops that stage (FLW-930) rather
  than skip it, and the list was chosen from sign-off's report of one run.
- Until the eighth pass the top's ECO stage gave the capturing registers of slice outputs extra
  hold uncertainty, which also landed on their scan-in paths, so those took hold buffers that they
  did not need; the signed-off layouts of the seventh pass carry them. The flow now puts the
  requirement on the capturing data pins (eighth pass, section 6), which both release runs' tops have.
- The top's placement with the input budgets sets each slice clock pin's ideal latency from the
  first point of the slice's SS insertion table (no transition), one figure for all four slices.
- The flow's estimates differ from extraction by up to 60 ps at the top's worst endpoints; a layer
  RC fitted from extraction made them worse and was not adopted (`runs/2026-12-21-correlation.rst`).
- The top's flow adds `set_false_path -setup` from `scan_en` and `test_mode` after the tree (its
  reason is in `flow/l2p_top/clock.tcl`); sign-off's modes hold both by case analysis.
- The slice's timing views model `scan_in` with scalar setup and hold values, so the top's sign-off
  does not see the slew that the top's long scan wires bring; flat timing does.
- The top's IR-drop analysis assumes flip-chip bumps on a 40 um grid for each rail (integration
  notes, section 5); no chip floorplan confirms it.
- The flow's clock scripts of the two levels share the leaf search and the SRAM clock hook-up as
  two copies.
- With the kit's SEQ Liberty as it stands, OpenSTA passes no clock edge through a clock gate whose
  SE input is held at 1, so a shift-mode analysis of the hand-off SDC leaves the gated registers
  untimed; the read-back and a chip-level analysis need the Liberty copy of
  `flow/lib/icg_liberty.sh` (integration notes, section 7). The flow's own shift-mode repair
  reads the stock Liberty.
