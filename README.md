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

The block is **not signed off**. Run r13 is the first `make signoff` from a
clean clone of the current design (`runs/r13_make_signoff.rst`): it routed
with 0 overflow and 0 markers, and a sign-off subset on its final database
(20 checks; routing, clocks, SDC, IR drop and macros were not run, for the
session's time) passed all but setup at SS in func mode, which misses by
7.7 ps on 49 fill input paths into the skid buffer (`signoff/pending`). The
RTL comparison (every register proved) and slew and capacitance, the two
misses of run r11, pass. No whole sign-off run with `--record` has been made
of run r13, so `runs/signoff.csv` still holds run r11's figures.

<img src="runs/r13_layout.png" width="640" alt="Final layout of run r13: the eight weight banks along the north with their hatched channels, the activation and scale stores in the south, standard cells in grey, and the empty notch to the northeast">

The picture shows run r13's final database without wiring: macros in light
green, standard cells in grey, the bank channels and the activation store's
pin channel hatched, and the notch empty to the northeast.

## Targets and results

Figures are from run r13 (stage inputs of commits `efa4677` to `de96770`,
ECO with threshold swaps only): its final report, its own checks, its views
and the sign-off subset on its final database (`signoff run --only`, 20
checks), unless a row names another run. "Estimate" marks figures that rest
on the SRAMs' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack, 889 ps | met at SS, FF and TT in both modes | func: -7.7 ps at SS (fill input ports into the skid buffer, 49 endpoints), +123.5 ps at TT, +193.5 ps at FF; shift: +38.9 ps at SS, +265.8 ps at TT, +389.5 ps at FF (estimate); open | r13 sign-off subset |
| Hold slack | met at every corner | met: +0.3 ps at FF, +17.8 ps at SS, +11.8 ps at TT, in both modes (the final report reads -0.4 ps at FF) | r13 sign-off subset |
| Single-cycle paths | bank read to lane operand and the INT32 accumulate loop in one cycle | intact: 384 lane operand registers reached from the banks through combinational logic only, worst setup +208.4 ps at SS; 192 INT32 accumulators each on their own loop, worst setup +112.4 ps at SS | r13 `make single-cycle-final` |
| Sustained throughput, fraction of peak | at least 0.875 | 95.57 weights a cycle at 3 lanes, 0.996 (120.01 at 4 lanes outside the release, 0.938) | bench `workload`, r13 sign-off subset; `tests/lanes` in CI |
| Lanes | 3 to 4 | 3, from the first synthesis (79,586 cells at 3 lanes, 91,141 at 4) | specification, opening section |
| Placed standard cells | about 80,000 planned (specification, opening section), 10% either way; the requirements estimated about 52,000 at 4 lanes, before the kit's scan flops with only an inverted output and the fixed fill crossbar, gate table and fill buffers | 81,094 in the final database (1.01 times the planned 80,000); 70,073 after synthesis | r13 |
| Utilization over the notched core | 46% at the start | 48.9% final (cells, taps and macros, 25,289 um2 over 51,757 um2) | r13 |
| Outline | 4:3 less the NE corner (35% x 40%); die area at most 62,700 um2 (locked goal) | 289.17 x 216.81 um less 101.20 x 86.67 um; bounding box 62,695 um2, die as drawn 53,924 um2, notched core 51,757 um2 | r13 |
| Clock | slew at most 60 ps at TT, port registers near the mean arrival | clk latency 544.5 ps at SS and 323.6 ps at FF, register spread 88.2 and 56.1 ps; pclk 220.5 and 135.0 ps (r13 views); clock slew and port skew not run on r13 (r11: 29.3 ps, 58.1 ps) | r13 views, r11 sign-off |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 10 of 10 runs pass on RTL and final netlist; 100% of lines and branches (3 of 485 points excluded with their reason); 29 of 30 and 20 of 20 | r13 sign-off subset |
| SLVT share | at most 28% | 3,349 of 81,094 cells (4.13%) | r13 |
| Routing | no overflow, no marker | 0 overflow; 0 markers after six detailed-route passes (111.0 minutes); the sign-off's routing check not run on r13 | r13 |
| DRC, LVS | clean | DRC: 0 violations in the 128 of 638 windows that the deck ran on (52,779 markers in 14 rules that stock blocks also break, not judged); LVS: 0 opens or shorts in the GDS trace (no device deck for ASAP7) | r13 sign-off subset |
| Static IR drop | 3% a rail | 1.12% VDD and 1.29% VSS (7.9 and 9.0 mV), fed from the 27 M7 pin shapes of each rail (estimate); not run on r13 | r11 sign-off |
| Power | reported | 109.3 mW at TT with the workload activity at 1.125 GHz, 66.5 mW of it in the SRAMs at their fixed figures, 9.3 mW clock, 1.4 mW leakage (estimate) | r13 sign-off subset |
| Slew, capacitance | within Liberty's limits | met: no pin over the 320 ps slew limit or a capacitance limit | r13 sign-off subset |
| RTL comparison | every register proved | passes: every register of the RTL proved against the final netlist (compared with scan_en = 0) | r13 sign-off subset |

The locked limits' `cells = 104000` is a ceiling at twice the requirements'
estimate, which the sign-off's size check multiplies by 1.5; it is not the
planned size.

## Building

Required tools, all on the project's machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
jq, patch, the OpenROAD flow's ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off and which the project does not replace or wrap.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`): `signoff` lock, design, bench, mutants and coverage; synthesis, floorplan and global placement, with the early sign-off, the layout target check and the single-cycle path check on the global placement; the single-cycle check's bad-input test; both lane counts, the four-state reset simulation and the reference model tests. About 20 minutes alone; 1,271 s on a clean clone of commit `7a5af7b` with an empty HOME beside a running layout, and 2,138 s on commit `f813e3e` beside a sign-off run, the views and the own checks (both passed) |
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
- The synthesis that keeps the RTL's register names (commit `a76eac1`):
  the RTL comparison passes on run r13's final database.
- Slew and capacitance met on run r13 (run r11's miss on `rsp_data[12]`'s
  175 um wire is gone at its cause).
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
  a running layout; it passed again on commit `f813e3e` (2,138 s, beside a
  sign-off run, the views and the own checks). The commits after it change
  only records, documents and the pending list's text.

Open (each sign-off miss is in `signoff/pending` with its figure):

- Setup at SS in func mode: -7.7 ps on 49 fill input paths
  (`fill_tdata` to `u_prefetch.skid_a_data`, 116.6 ps in all). The ECO's view
  read them at +0.1 ps or better and the final report at -5.4 ps; the cause
  of the difference is not found yet. The same skid registers carry the
  hold miss that the global-route repair could not mend, so these input
  ports have little room between their SS setup budget and FF hold.
- The ECO of run r13 ran with threshold swaps only (`ECO_NEW_CELLS=0`): its
  two delay cells for hold need a second full detailed route of about 110
  minutes, which did not fit the session. Hold passes at sign-off (+0.3 ps
  at FF), with a -0.4 ps reading in the final report.
- No whole sign-off run of run r13: routing, clocks, SDC, constrained,
  exceptions, IR drop and macros were not run on it (run r11 passed them on
  the earlier layout), and `runs/signoff.csv` is run r11's.
- Release 1.0 (a whole `make signoff` of a clean checkout of the release
  commit, the views from it, and the integration notes and this README
  compared against it) has not been made.
- The ECO's incremental route (rerouting only changed nets) is not used: it
  stopped on DRT-1231 at scan pins of untouched flops in run r11, and the
  cause was not looked into again.
- One mutant survives inside the bars: an inverted clock pin on one lane's
  second-accumulator gate, which captures the same value half a cycle early
  and changes no port (`runs/mutants.rst`).
- The RTL's immediate assertions are guarded by the synchronised core reset,
  so a simulation that starts from random flop values before any reset can
  fire one at time 0.

