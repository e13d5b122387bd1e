# Bryony-L2P

Bryony-L2P is the logical-to-physical map walker of a DRAM-less SSD controller. It takes one 96-bit
lookup or update request per cycle on its north edge, caches 64-byte map lines in four hardened
map-cache slices (`l2p_slice`), walks the per-namespace directory and fetches missing lines over a
128-bit AXI4 master, writes updates through to the host copy, and answers with a 48-bit response on
its south edge. Table bases and invalidation commands sit behind a 32-bit AHB-Lite slave on the
fabric clock. The design is built in ASAP7 for 850 MHz (1176 ps) at the SS corner, as four identical
slice instances around a spine (`l2p_top`) with 37 SRAM macros.

![Placed slice](runs/img/l2p_slice_place.png)

**Status: not signed off.** Both levels are placed. Clock trees, routing, GDS and the whole
sign-off run are open (section "Open items").

## Targets and measured results

The table gives each target of the requirements beside the figure measured so far, and the run
that measured it. Runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1176 ps at SS | see below | |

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
