# Bryony-L2P

Bryony-L2P is the logical-to-physical map walker of a DRAM-less SSD controller. It takes one 96-bit
lookup or update request per cycle on its north edge, caches 64-byte map lines in four hardened
map-cache slices (`l2p_slice`), walks the per-namespace directory and fetches missing lines over a
128-bit AXI4 master, writes updates through to the host copy, and answers with a 48-bit response on
its south edge. Table bases and invalidation commands sit behind a 32-bit AHB-Lite slave on the
fabric clock. The design is built in ASAP7 for 850 MHz (1176 ps) at the SS corner, as four identical
slice instances around a spine (`l2p_top`) with 37 SRAM macros.

![Placed top level: four slices around the spine and its directory SRAM column](runs/img/l2p_top_place.png)

**Status: not signed off.** Both levels are synthesized, scan-stitched and placed on their designed
floorplans, and meet the clock at placement. A first slice, from the RTL of 15:50, has been routed
to GDS and through a whole `signoff run` (17 checks pass, among them drc, lvs, routing, equivalence
and crossings; `runs/2026-12-20-slice-signoff.rst`). The top's clock tree and routing, flat timing
with extracted parasitics and the IR-drop analysis have not run yet (section "Open items").
The placement figures below come from commit 590e509 and `runs/2026-12-20-trial.rst`; the
slice RTL has changed since only by the forwarding fix of commit a05ab26.

## Targets and measured results

The table gives each target of the requirements beside the figure measured so far. Timing figures
are at placement (SS, 5% OCV, 35 ps uncertainty, ideal clocks, parasitics estimated from placement)
and rest on the typical-only SRAM model, so they are estimates.

| target | limit | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 1176 ps at SS | WNS +71.8 ps, TNS 0 | met at placement | 2026-12-20-trial |
| core clock, top | 1176 ps at SS | WNS +5.6 ps, TNS 0 | met at placement | 2026-12-20-trial |
| hold | 10 ps uncertainty, SS and FF | not timed (no clock tree) | open | |
| hit latency, worst slice | at most 9 cycles | 8 cycles | met | bench `+test=workload` |
| hit throughput | one request per cycle | 100% of cycles accepted | met | bench `+test=workload` |
| walk-queue depth | 8 to 24, nearest 117,000 cells | 8 | set | 2026-12-20-trial |
| line fetches in flight | 4 x WALK_DEPTH | 32 | met | bench `+test=cold` |
| total cells | about 117,000 | 133,847 placed | missed (pending) | 2026-12-20-trial |
| SRAM macros | 37 | 37 | met | 2026-12-20-trial |
| slice outline | 1:1.3, tall | 129.60 x 168.48 um, 1.300 | met | 2026-12-20-trial |
| slice utilization | 53%, on the routed slice | 50.2% placed | open (not routed) | 2026-12-20-trial |
| channels between slices | at most 10 um, plain | 7.97 um, no cells | met | 2026-12-20-trial |
| SLVT share | at most 25% per level | 0% at both levels | met | 2026-12-20-trial |
| routing layers | slice M1-M6, top M1-M7 | not routed | open | |
| static IR drop | 1% slice, 2% top | not run | open | |
| scan chains | full scan, at most 2,000 flops | slice 4 x 1,867, top 22 chains | met at placement | 2026-12-20-trial |
| port budgets | requests 530, AXI 590, responses 640, AHB 1200 ps | in the SDC, met at placement | open (not routed) | 2026-12-20-trial |
| mutants | 26 of 30 and 14 of 20 | slice 27 of 30 and 18 of 20, top 26 of 30 and 18 of 20 | met | 2026-12-20-trial |
| flat timing, four contexts | no negative slack after one rebudget | not run with extracted parasitics | open | |
| DRC and LVS | no class beyond a stock block's | not run | open | |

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

It runs `signoff run --only lock,design,bench,mutants` on both levels, the slice flow through
global placement with its constraint and supply checks, the floorplan and scan target check,
the bad-input cases of the own checks, and `signoff run --early` on both levels.
`make` builds both levels through placement; `make model` runs the protocol models.

## Open items

Closed: the specification (`doc/`), the protocol models, the RTL of both levels with the testbench
and reference model (all runs pass), the constraints of both modes, and both levels through
placement with their floorplan, scan and target checks.

Open, in the order they will be worked:

- the slice from the committed RTL through clock tree, routing and sign-off, with the misses of the
  first run mended (hold in shift mode, port skew, clock slew, three slew pins; see
  `runs/2026-12-20-slice-signoff.rst`), then the hand-off views;
- the top's clock tree, routing, GDS and whole `signoff run`, and `make signoff`;
- flat timing with extracted parasitics in all four contexts, and the single rebudget of the slice
  constraints (version 2 of the budgets);
- the total cell count, 13% over the plan with WALK_DEPTH at its floor, listed in `signoff/pending`;
- coverage in CI and the RTL freeze.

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
- The top meets the clock at placement by 5.6 ps, without timing-driven global placement (the
  placer's rebuffering stopped on a port buffer, RSZ-2008).
- `test_mode` drives nothing in the RTL, and the reset synchronizers' flops are off the chains with
  no bypass.
