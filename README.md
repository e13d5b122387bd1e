# Bryony-L2P

Bryony-L2P is the logical-to-physical map walker of a DRAM-less SSD controller. It takes one 96-bit
lookup or update request per cycle on its north edge, caches 64-byte map lines in four hardened
map-cache slices (`l2p_slice`), walks the per-namespace directory and fetches missing lines over a
128-bit AXI4 master, writes updates through to the host copy, and answers with a 48-bit response on
its south edge. Table bases and invalidation commands sit behind a 32-bit AHB-Lite slave on the
fabric clock. The design is built in ASAP7 for 850 MHz (1176 ps) at the SS corner, as four identical
slice instances around a spine (`l2p_top`) with 37 SRAM macros.

![Routed top level: four slices (hatched, with the top's M7 grid over them) around the spine](runs/img/l2p_top_route.png)

**Status: not signed off.** Both levels reach GDS from the RTL frozen at commit a05ab26 (design
plan, section 10), and each has had a whole `signoff run`. The slice, after three scripted ECO
rounds, passes 25 checks, among them drc, lvs, equivalence, timing at every corner and mode, the
bench on the netlist, coverage and mutants; its clock check failed in that run only on the pending
row of the port skew, which it no longer missed (44.5 ps), and passed when run again without the
row. Its static IR drop (1.37% against 1%) is open. The top's first detailed route on the 60.2 um
spine converged to 0 violations; its recorded sign-off run passes 24 checks and misses setup by 20.8 ps on three endpoints, the slew limit on 41 pins, the IR drop (4.17%
against 2%) and the slice LEF check, all listed in `signoff/pending`. Flat timing of the top with
all four routed slices and their extracted parasitics has run in both modes at SS and FF, and the
slice's port budgets were revised once from it (design plan, section 7.2). Figures come from the
runs of `runs/2026-12-21-signoff.rst` unless the table says otherwise.

## Targets and measured results

The table gives each target of the requirements beside the figure measured so far, with the run
record and the commit of the flow it comes from. Slice figures come from the whole sign-off run of
the third ECO round (`signoff run signoff/l2p_slice.toml -D variant=eco3 --record`, flow of commit
173b783), and the slice's timing under the revised budgets from `--only
slack,sdc,constrained,exceptions,clocks,electrical` on the same database. Top figures come from
the whole sign-off run of the routed top (`signoff run signoff/l2p_top.toml`, flow of commit
2041ab9 with the slice views of the third ECO round). All use extracted parasitics, 5% OCV and
35 ps setup uncertainty. Paths through the SRAMs rest on their typical-only model, so they are
estimates.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 1176 ps at SS | setup +26.4 ps, both budget versions | met | 2026-12-21-signoff |
| hold, slice | 0 ps at SS, TT and FF, both modes | +1.5 ps | met | 2026-12-21-signoff |
| core clock, top | 1176 ps at SS | setup -20.8 ps, 3 of 21,367 endpoints | missed (pending) | 2026-12-21-signoff |
| hold, top | 0 ps, every corner and mode | +2.7 ps | met | 2026-12-21-signoff |
| port skew | 5% of the period around the mean | slice 44.5 ps at SS (limit 58.8); top 32.0 ps (clk), 11.2 ps (hclk) | met | 2026-12-21-signoff |
| clock slew, slice | 60 ps at TT | 42.9 ps | met | 2026-12-21-signoff |
| data slew, top | 320 ps | 41 pins over at SS, worst 395.7 ps | missed (pending) | 2026-12-21-signoff |
| hit latency, worst slice | at most 9 cycles | 8 cycles | met | sign-off bench, slice run |
| hit throughput | one request per cycle | 100% of cycles accepted | met | sign-off bench, slice run |
| walk-queue depth | 8 to 24, nearest 117,000 cells | 8 | set | 2026-12-20-trial |
| line fetches in flight | 4 x WALK_DEPTH | 32 | met | sign-off bench, slice run |
| total cells | about 117,000 | 164,087 routed (4 x 30,472 + 42,199) | missed (pending) | 2026-12-21-signoff |
| SRAM macros | 37 | 37 | met | 2026-12-21-signoff |
| slice outline | 1:1.3, tall | 129.60 x 168.48 um, 1.300 | met | 2026-12-21-signoff |
| slice utilization | 53%, on the routed slice | 53.7% (cells and SRAMs at LEF area) | met | 2026-12-21-signoff |
| channels between slices | at most 10 um, plain | 7.97 um, no cells | met | 2026-12-21-signoff |
| SLVT share | at most 25% per level | 0% at both levels | met | 2026-12-21-signoff |
| routing layers | slice M1-M6, top M1-M7, M7 only over slices | slice M2-M6, top up to M7; 198 top shapes on M2-M4 inside the slices' edges | missed (pending) | 2026-12-21-signoff |
| static IR drop | 1% slice, 2% top | slice 1.37% (VSS); top 4.17% (VDD) | missed (pending) | 2026-12-21-signoff |
| DRC and LVS | no class beyond a stock block's | drc and lvs pass at both levels (the top's deck on 245 of its 1,221 windows, as sign-off draws them) | met | 2026-12-21-signoff |
| scan chains | full scan, at most 2,000 flops | slice 4 x 1,858, top 22 chains (longest 1,716); shift simulation of both routed levels passes | met | 2026-12-21-signoff |
| port budgets | requests 530, AXI 590, responses 640, AHB 1200 ps | in the SDC; sign-off's constraint checks pass at both levels | met | 2026-12-21-signoff |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.5% | met | 2026-12-21-signoff |
| mutants | 26 of 30 and 14 of 20 | slice 27 of 30 and 18 of 20, top 26 of 30 and 18 of 20 | met | 2026-12-21-signoff |
| flat timing, four contexts | no negative slack after one rebudget | nw +30.8, ne +31.5 ps; sw -57.8 and se -199.0 ps (scan_in to the first scan flop, func); hold +4.2 ps at FF | missed (pending) | 2026-12-21-signoff |

![Routed slice after the third ECO round: signal wires on M3 (blue), M4 (red), M5 (green) and M6 (orange)](runs/img/l2p_slice_route.png)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `l2p_top.sv`, `l2p_slice.sv`, units in `top/` and `slice/`, wrappers in `lib/` |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the walk protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`lib/`) and per-level setup, floorplan, power grid, clock and ECO files |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset X check, flat timing) |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan, interface specification, design review, protocol models, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that each own check must reject |

## Tools

The build needs the tools installed on the ASAP7 workstation image: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and `signoff`, the project's sign-off command. `make model` also needs `rumur` (Debian package),
which it installs when missing.

## Build and test

The test command, run by CI:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice flow through
global placement with its constraint and supply checks, the floorplan and scan target check,
the bad-input cases of the own checks, and `signoff run --early` on both levels.
`make` builds both levels through placement; `make model` runs the protocol models.
`make signoff` rebuilds both levels from a clean checkout to GDS and hand-off views (the slice with
its three ECO rounds), runs `signoff run` on the slice and then on the top, and the project's own
scripts: flat timing and its bad inputs, the target checks, the scan shift simulation of both
routed levels and the four-state reset simulation. It takes several hours (the top's detailed
route alone took 1 h 53 min at 8 threads).

## Open items

Closed: the specification (`doc/`), the protocol models, the RTL of both levels with the testbench
and reference model, the RTL freeze, coverage in CI, the constraints of both modes, both levels
through GDS and hand-off views, a whole sign-off run of each level, flat timing of the top with all
four routed slices in both modes at SS and FF, and the single rebudget of the slice's port budgets
(design plan, section 7.2).

Open, in the order they will be worked:

- a routed ECO round of the top: setup (-20.8 ps on three endpoints of the AXI master's
  write-through stage), data slew (41 pins at SS), 20 ps of hold delay ahead of the spine
  registers that capture the slices' `wt_*`, `ar_addr` and `dir_req_*` outputs (the one budget
  that flat timing still misses), and the slice LEF of the final views read into the top before
  its route;
- the top's wires along the slices' edges: the slice abstract leaves an edge band without
  obstructions, so 198 top shapes on M2 to M4 lie up to 0.62 um inside the slices' outlines;
- the static IR drop: at the top (4.17%; the slices are fed from M7 straps at a 10.8 um pitch) and
  inside the slice (1.37%, at the tag SRAM of way 0);
- flat timing's func-mode misses from the top's `scan_in` ports to the south slices' first scan
  flops (-57.8 and -199.0 ps at SS): the path is deselected while `scan_en` is low and meets shift
  timing by 6.2 ns, but no exception covers it yet;
- the total cell count, 40% over the plan after routing with WALK_DEPTH at its floor.

`signoff/pending` lists every miss that is known, with its figure.

Known weaknesses, found by reasoning or by runs, and not yet answered:

- The bench checks two review items from the ports only, since it never looks inside the design:
  no data-way write after a fill's tag clear (R2), and a core copy that is always a whole register
  set (R5).
- Slice mutants that no top-level test is known to reach: `idle` rising one cycle early (the spine
  waits 15 idle cycles), the write-through table head stepping early (shows only when a clear is held
  off for a whole lap of the table), and a reset value that the first walk overwrites.
- The forwarding fix of commit a05ab26 relies on no data read overlapping a waiting write-back.
- The protocol models leave out invalidation, resets, other sets and slices; the pipeline model has
  no bus errors (`doc/protocol_models.rst`).
- The kit's fakeram models OR a write into the old word. `signoff` corrects them; the project's own
  scratch tests used corrected copies.
- The top misses the clock at placement by 105.8 ps on the 60.2 um spine (it met it by 9.9 ps
  on the 44 um spine), without timing-driven global placement (the placer's rebuffering stopped
  on a port buffer, RSZ-2008); repair brings it to -1.8 ps at global route and detailed routing
  loses another 19 ps.
- The top's clock script reads the registers' mean arrival with the `::clock_arrival`
  procedures that the sign-off SDC library loads, so the flow depends on that library.
- The top's flow adds `set_false_path -setup` from `scan_en` and `test_mode` after the tree
  (its reason is in `flow/l2p_top/clock.tcl`); sign-off's modes hold both by case analysis.
- The slice's sign-off mutants left four survivors (an empty flag of the lookup, the invalidation
  tag enable, the write-through head step and the walk's directory grant), each named in the run's
  notes; the slice met the bar with 27 of 30 and 18 of 20.
- The first ECO round's clock branches are placed by a fixed rule (sinks over 20 um from their
  leaf buffer); it mended the clock slew but moved the port registers' mean. The third round
  answers the port skew with LVT cells on the response gate's branch, not with a rebuilt tree.
- Each routed ECO round of the slice took about an hour in the detailed router, which ran full
  passes over the die (the 0th found 964 violations in 25 min) for a few hundred changed nets.
- The slice's timing views model `scan_in` with scalar setup and hold values (-142.6 and 190.7 ps
  at SS), so the top's sign-off does not see the slew that the top's long scan wires bring; flat
  timing does (the `scan_in` misses above).
- The top's final report with the flow's own extraction read -20.82 ps, equal to sign-off's; the
  flow's last repair ran on global-route parasitics, where it read -1.8 ps.
- The top's IR-drop analysis assumes flip-chip bumps on a 40 um grid for each rail (integration
  notes, section 5); no chip floorplan confirms it.
- The flow's clock scripts of the two levels share the leaf search and the SRAM clock hook-up as
  two copies.
- `test_mode` drives nothing in the RTL, and the reset synchronizers' flops are off the chains with
  no bypass.
