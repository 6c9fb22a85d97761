# Hortator-MOE

Hortator-MOE is the mixture-of-experts W4A8 GEMV engine of a phone NPU,
hardened as one flat ASAP7 block (`hortator`) for a 889 ps (1.125 GHz) core
clock at SS, 0.63 V, 100 C. The NPU sequencer issues router, up and
merged-down passes on a 64-bit command port. Weights arrive as signed INT4
groups of 32 with UINT8 group scales on a 512-bit fill stream and are kept in
eight 256x128 banks. Three lanes each reduce one group a cycle against an
INT8 activation vector held in a 64x256 store, gating picks the top two
experts after a router pass, and merge combines two experts' partial sums
with their gates. Configuration and the gate table are reached over APB3 on
a separate 100 MHz clock.

@@VERDICT_PARAGRAPH@@

<img src="runs/r13_layout.png" width="640" alt="Final layout of run r13: the eight weight banks along the north with their hatched channels, the activation and scale stores in the south, standard cells in grey, and the empty notch to the northeast">

The picture shows run r13's final database without wiring: macros in light
green, standard cells in grey, the bank channels and the activation store's
pin channel hatched, and the notch empty to the northeast.

## Targets and results

@@TABLE_INTRO@@

@@TABLE@@

## Building

Required tools, all on the project's machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
jq, patch, the OpenROAD flow's ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off and which the project does not replace or wrap.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`): `signoff` lock, design, bench, mutants and coverage; synthesis, floorplan and global placement, with the early sign-off, the layout target check and the single-cycle path check on the global placement; the single-cycle check's bad-input test; both lane counts, the four-state reset simulation and the reference model tests. About 20 minutes (1,216 s from a clean clone with an empty HOME, beside a running layout) |
| `make synth`, `make floorplan`, `make gpl`, `make place` | One stage each, into `build/hortator/`; a stage reruns when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make final` | The clock tree, routing, the ECO on the routed database, fill and GDS |
| `make views` | The hand-off views from the final database (integration notes, section Hand-off views) |
| `make bench` | `signoff run signoff/hortator.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every stage to GDS, then the views, the whole sign-off run (figures recorded in `runs/signoff.csv`), the project's own checks and the layout picture side by side |
| `make check-final`, `make single-cycle-final`, `make scan-shift` | The layout target check, the single-cycle path check and the scan shift simulation on the final database and netlist |

`THREADS` (default 8) is pinned for repeatable layouts, and routing uses
`ROUTE_THREADS` (default 12). `build/` may be a link to a cache folder. A
whole `make signoff` takes about four and a half hours, most of it in
detailed routing and the sign-off's routing check.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hortator_pkg.sv` sets `LANES` |
| `tb/` | The self-checking top-level bench and the SRAM models |
| `model/` | The reference model and the generator of `tests/cases/` |
| `tests/` | Expected results, the lane-count, reset, scan and single-cycle tests, the kit cell model for own simulations |
| `constraints/` | SDC for the `func` and `shift` modes, as the sign-off reads them |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the own checks and the hand-off views |
| `signoff/` | The locked limits, the sign-off configuration and the pending list |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | The runs table and a record of each run that decided something |

## Status

Closed (each with its run or commit):

- Specification, interface, design review and integration notes.
- Full-size RTL at three lanes, chosen from the first synthesis's cell
  count, with both single-cycle paths in one stage each. RTL freeze is
  declared at commit `3528e8d` (specification, section RTL freeze).
- The reference model, ten bench runs that all pass on the RTL and on the
  final netlist, coverage (lines and branches above the bars, with the
  unreachable merge saturation branches excluded) and mutants at their bars
  (29 of 30 and 20 of 20), all in CI but the netlist runs.
- The synthesis that keeps the RTL's register names (commit `a76eac1`,
  run r12).
- The frozen outline as a locked goal: a die area of at most 62,700 um2,
  the rectangle around the notched die.
- North pins ordered by where their logic sits, which took the response
  output paths off 175 um wires, and global-route repair margins taken from
  measured extraction-to-estimate ratios (run r13a,
  `runs/r13a_pin_order.rst`).
- The layout target check holds the cell count to the specification's
  planned 80,000 (10% either way).
- A single-cycle path check on the global placement (CI) and the final
  database (`make signoff`), with its bad-input test in CI.
- Hand-off SDC for each mode and corner with the budgets' reference
  registers resolved and read back without the sign-off's helper; views
  extracted before their SDC is read; one picture of the final database
  that tells macros, notch, cells and channels apart.
- CI stops its flow at global placement and runs its parts side by side:
  1,271 s from a clean clone of commit `7a5af7b` with an empty HOME, beside
  a running layout.

@@OPEN@@

