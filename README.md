# Bryony-L2P

Bryony-L2P is the logical-to-physical map walker of a DRAM-less SSD controller. It takes one 96-bit
lookup or update request per cycle on its north edge, caches 64-byte map lines in four hardened
map-cache slices (`l2p_slice`), walks the per-namespace directory and fetches missing lines over a
128-bit AXI4 master, writes updates through to the host copy, and answers with a 48-bit response on
its south edge. Table bases and invalidation commands sit behind a 32-bit AHB-Lite slave on the
fabric clock. The design is built in ASAP7 for 850 MHz (1176 ps) at the SS corner, as four identical
slice instances around a spine (`l2p_top`) with 37 SRAM macros.

![Routed top level of the second pass: four slices (hatched, with the top's M7 grid over them) around the spine](runs/img/l2p_top_route.png)

## Status

**Not signed off.** The design is in its third pass through layout (record
`runs/2026-12-21-third-pass.rst`), which answers the findings on the first routed pass (design
review, section 4). The RTL is the frozen RTL with one change, the `test_mode` bypass of the reset
synchronizers (commit e19e2da, design plan, section 10). The slice's routed ECO round now routes
every signal net again and closes hold at FF. The slice's whole sign-off run of this pass passed
27 checks and failed `clocks` alone: the input places' registers are clocked up to 71.5 ps before
the port registers' mean (limit 58.8 ps), and one register on the leaf of two tag SRAMs sees
65.9 ps of clock slew at TT (limit 60). Both come from the tree stage and were already in the
second pass's routed slice. The ECO round now also delays the input places' clock gates and gives
a second SRAM on a leaf its own buffer; that round has routed clean (variant `eco_next`) and is
being judged, and the top has not yet been built on its views. The top was laid out again from
synthesis on the views of the slice's ECO variant, so its slice LEF and the band along the north
slices' edges are now those of the views; its flow ended at +23.2 ps of setup with 3 slew misses,
which its routed ECO stage removes by threshold swaps. Figures name their record in the table;
`signoff/pending` lists every miss.

## Targets and measured results

The table gives each target of the requirements beside its latest measured figure, with the run
record that holds it. "closure" is the second pass, `runs/2026-12-21-closure.rst`: the slice and
top databases of the flow of commit 5d385cc, judged by `signoff run --only` at the commits that
the record names. "signoff" is the first pass's whole sign-off runs, `runs/2026-12-21-signoff.rst`
(slice of commit 173b783, top of commit 2041ab9). "mutants" is `runs/2026-12-21-mutants.rst`,
"trial" is `runs/2026-12-20-trial.rst`, and "sign-off bench" is sign-off's bench check of either
level. Sign-off figures use extracted parasitics, 5% OCV and 35 ps setup uncertainty. Paths
through the SRAMs rest on their typical-only model, so they are estimates.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 1176 ps at SS | setup +9.7 ps (routed, before its ECO round); first pass +26.4 ps | met | closure; signoff |
| hold, slice | 0 ps at SS, TT and FF, both modes | -6.1 ps at FF on 9 scan links before the ECO round (41 hold buffers); first pass +1.5 ps | open until the ECO round's run | closure; signoff |
| core clock, top | 1176 ps at SS | setup +32.9 ps in both modes | met | closure |
| hold, top | 0 ps, every corner and mode | +0.4 ps | met | closure |
| port skew | 5% of the period around the mean | top passes (clocks 16 of 16); slice 44.5 ps at SS (limit 58.8), first pass | met | closure; signoff |
| clock slew, slice | 60 ps at TT | 42.9 ps, first pass | met | signoff |
| data slew, top | 320 ps | 10 pins over at SS, worst 372.0 ps | missed (pending) | closure |
| hit latency, worst slice | at most 9 cycles | 8 cycles (table below) | met | sign-off bench |
| hit throughput | one request per cycle | 100% of cycles accepted | met | sign-off bench |
| walk-queue depth | 8 to 24, nearest 117,000 cells | 8 | set | trial |
| line fetches in flight | 4 x WALK_DEPTH | 32 | met | sign-off bench |
| total cells | about 117,000, an estimate; design plan: 132,358 at first synthesis | 132,693 placed (within 10% of the plan), 167,123 routed | met against the plan | closure |
| SRAM macros | 37 | 37 | met | closure |
| slice outline | 1:1.3, tall, at most 21,836 um2 | 129.60 x 168.48 um, 1.300 | met | closure |
| top outline | at most 116,450 um2 | 116,440 um2 | met | closure |
| channels between slices | at most 10 um, plain | 7.97 um, no cells | met | closure |
| SLVT share | at most 25% per level | 0% at both levels | met | closure |
| routing layers | slice M1-M6, top M1-M7, M7 only over slices | slice M2-M6, top up to M7; 206 top shapes on M2-M6 up to 0.96 um inside the north slices' north edges | missed (pending) | closure |
| static IR drop | 1% slice, 2% top | slice 0.67% (VDD), top 0.74% (VDD) | met | closure |
| DRC and LVS | no class beyond a stock block's | second pass not yet run; first pass passed both at both levels | open | signoff |
| scan chains | full scan, at most 2,000 flops | slice 4 x 1,858, top 22 chains (longest 1,716) | met | signoff |
| port budgets | requests 530, AXI 590, responses 640, AHB 1200 ps | top: constrained 19 of 19, sdc 23 of 23 | met | closure |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.5% | met | signoff |
| mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 19 of 20, top 29 of 30 and 18 of 20 | met | mutants |
| flat timing, four contexts | no negative slack after one rebudget | not run on the second pass; first pass: sw -57.8 and se -199.0 ps (scan_in, since cut by the func SDC) | open (pending) | signoff |

The testbench measures the hit latency of every slice with no contention, from acceptance at the
north edge to the response at the south edge, on the RTL and on the synthesized and final netlists
of both levels (integration notes, section 8).

| slice | hits | worst | mean | limit |
|---|---|---|---|---|
| nw | 16 | 8 | 8.0 | 9 |
| ne | 16 | 8 | 8.0 | 9 |
| sw | 16 | 8 | 8.0 | 9 |
| se | 16 | 8 | 8.0 | 9 |

![Routed slice of the second pass, before its ECO round: signal wires on M3 (blue), M4 (red), M5 (green) and M6 (orange)](runs/img/l2p_slice_route.png)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `l2p_top.sv`, `l2p_slice.sv`, units in `top/` and `slice/`, wrappers in `lib/` |
| `tb/` | self-checking top-level testbench, reference model, bound checkers and corner cases |
| `model/` | Murphi models of the walk protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the slice's port budgets |
| `flow/` | Tcl flow library (`lib/`) and per-level setup, floorplan, power grid, clock and ECO files |
| `scripts/` | the project's own checks: targets, scan paths, scan shift, reset X check, flat timing, hand-off read-back |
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

`make signoff THREADS=8` rebuilds both levels from a clean checkout to GDS and hand-off views (the
slice with its routed ECO round), runs `signoff run` on the slice and then on the top, and then the
project's own scripts: flat timing and its bad inputs, the target checks, the scan path check, the
scan shift simulation of both routed levels and the four-state reset simulation. It takes about
five hours at 8 threads; the slice's detailed route took 1 h 26 min and the top's 2 h 16 min
with other runs beside it. `make handoff` gathers the hand-off views and reads each one back
(integration notes, section 7).

## Open items

Closed in the second pass, with the run that shows it (design review, section 4): the slice's and
the top's static IR drop (C1), the top's setup after detailed routing (C2, +32.9 ps, and the
correlation of the flow's estimates with extraction, `runs/2026-12-21-correlation.rst`), timing-driven
placement at the top (C2), the top's clock script on the timer's own queries (C8), the `test_mode`
bypass of the reset synchronizers with the shift mode's resets held by case analysis (C6, sign-off
crossings and structure of the top and the reset X check; the scan shift simulation of the routed
levels is still to run), the cell count against the corrected plan (C7, its item of
`scripts/check_targets`), the bound
checkers of review items R2 and R5 (D1), every surviving mutant answered but one (D2), and both
resets alone in mid-traffic (D3).

Open, in the order they will be worked:

- the top laid out again from synthesis, now that the placed abstract gives the same LEF as the
  routed views (C3): the slice LEF check and the 206 wire shapes inside the north slices' edges;
- the slice's routed ECO round to its end, its views and its whole sign-off run; each round still
  routes the whole die (C9, about 45 minutes a round here);
- the top's routed ECO stage (`make eco-top`) for the 10 slew misses (C2), whose detailed route
  has not yet run to its end;
- flat timing of the second pass in all four contexts (C4, C5), the scan shift simulation of both
  routed levels, and whole sign-off runs of both levels from one `make signoff`;
- the hand-off views of the second pass (`make handoff`) and release 1.0.

`signoff/pending` lists every miss that is known, with its figure.

## Known weaknesses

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
- The slice's ECO round stopped in detailed routing on scan pins left without access point
  (DRT-1231), which ends the router's session. No ECO cell lay within 1 um of the first such pin.
  The round now runs again with the stuck pins' cells' nets unrouted, and new cells are legalised
  with one site of padding, but each attempt stopped on another scan SI pin of `u_park` or
  `u_writeback` (three so far, about 45 minutes an attempt).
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
- OpenSTA passes no rising edge through a clock gate whose SE input is held at 1, so a shift-mode
  analysis of the hand-off SDC in OpenSTA leaves the gated registers untimed (integration notes,
  section 7); sign-off times them.
