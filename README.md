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

The block is **signed off**. Release 1.1 is run r16, a whole
`make signoff` from a clean clone of commit `66424eb`
(`runs/r15_r16_make_signoff.rst`): it routed with 0 overflow and 0 markers,
its ECO needed threshold swaps only, and the whole sign-off run gave
SIGNOFF PASS with nothing pending. Release 1.0 (run r14) missed setup at SS
by 31.1 ps; the flow since then repairs hold with buffers before delay
cells and chooses the ECO's threshold swaps again after any route (commits
`869050c` and `ca557ba`).

<img src="runs/r16_layout.png" width="640" alt="Final layout of run r16: the eight weight banks along the north with their hatched channels, the activation and scale stores in the south, standard cells in grey, and the empty notch to the northeast">

The picture shows run r16's final database without wiring: macros in light
green, standard cells in grey, the bank channels and the activation store's
pin channel hatched, and the notch empty to the northeast.

## Targets and results

Figures are from run r16 (`make signoff` of commit `66424eb`, THREADS = 8,
ROUTE_THREADS = 12): its whole sign-off run (`runs/signoff.csv`), its final
report, its own checks and its views, unless a row names another run.
"Estimate" marks figures that rest on the SRAMs' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack, 889 ps | met at SS, FF and TT in both modes | met: func +7.1 ps at SS (fill write path into the banks), +129.1 ps at TT, +199.1 ps at FF; shift +41.3 ps at SS, +261.7 ps at TT, +388.8 ps at FF (estimate) | r16 sign-off |
| Hold slack | met at every corner | met: +1.9 ps at FF (an APB input port path), +12.2 ps at SS, +10.5 ps at TT, in both modes | r16 sign-off |
| Single-cycle paths | bank read to lane operand and the INT32 accumulate loop in one cycle | intact: 384 lane operand registers reached from the banks through combinational logic only, worst setup +210.9 ps at SS; 192 INT32 accumulators each on their own loop, worst setup +120.8 ps at SS | r16 `make single-cycle-final` |
| Sustained throughput, fraction of peak | at least 0.875 | 95.57 weights a cycle at 3 lanes, 0.996 (120.01 at 4 lanes outside the release, 0.938) | bench `workload`, r16 sign-off; `tests/lanes` in r16 |
| Lanes | 3 to 4 | 3, from the first synthesis (79,586 cells at 3 lanes, 91,141 at 4) | specification, opening section |
| Placed standard cells | about 80,000 planned (specification, opening section), 10% either way; the requirements estimated about 52,000 at 4 lanes, before the kit's scan flops with only an inverted output and the fixed fill crossbar, gate table and fill buffers | 84,528 in the final database (1.06 times the planned 80,000), 5,478 of them hold cells from the tree's repair; 70,073 after synthesis | r16 |
| Utilization over the notched core | 46% at the start | 49.2% final (cells, taps and macros, 25,471 um2 over 51,757 um2) | r16 |
| Outline | 4:3 less the NE corner (35% x 40%); die area at most 62,700 um2 (locked goal) | 289.17 x 216.81 um less 101.20 x 86.67 um; bounding box 62,695 um2, die as drawn 53,924 um2, notched core 51,757 um2 | r16 |
| Clock | slew at most 60 ps at TT, port registers near the mean arrival | clk latency 541.7 ps at SS and 322.8 ps at FF, register spread 89.2 and 56.5 ps; clock slew 38.6 ps at TT; clk port skew 35.1 ps at SS (limit 44.5); pclk 222.4 ps at SS and 136.1 ps at FF | r16 sign-off and views |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 10 of 10 runs pass on RTL and final netlist; 100% of lines and branches (3 of 485 points excluded with their reason); 29 of 30 and 20 of 20 | r16 sign-off |
| SLVT share | at most 28% | 3,381 of 84,528 cells (4.00%) | r16 |
| Routing | no overflow, no marker | 0 overflow; 0 markers after the route stage; the ECO made threshold swaps only and did not route again; 0 opens, shorts or rule violations at sign-off; 970,418 um of wire | r16 |
| DRC, LVS | clean | DRC: 0 violations in the 128 of 638 windows that the deck ran on (52,639 markers in 14 rules that stock blocks also break, not judged); LVS: 0 opens or shorts in the GDS trace (no device deck for ASAP7) | r16 sign-off |
| Static IR drop | 3% a rail | 1.02% VDD and 0.96% VSS (7.16 and 6.72 mV), fed from the 27 M7 pin shapes of each rail (estimate) | r16 sign-off |
| Power | reported | 109.9 mW at TT with the workload activity at 1.125 GHz, 66.5 mW of it in the SRAMs at their fixed figures, 9.4 mW clock, 1.4 mW leakage (estimate) | r16 sign-off |
| Slew, capacitance | within Liberty's limits | met: worst 260.2 ps against 320 ps, 12.35 fF against 23.04 fF | r16 sign-off |
| RTL comparison | every register proved | passes: every register of the RTL proved against the final netlist (compared with scan_en = 0) | r16 sign-off |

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
| `make ci` | The test command that CI runs (`.ci/run`): `signoff` lock, design, bench, mutants and coverage; synthesis, floorplan and global placement, with the early sign-off, the layout target check and the single-cycle path check on the global placement; the single-cycle check's bad-input test; both lane counts, the four-state reset simulation and the reference model tests. 601 s on a clean clone of commit `374ad90` with an empty HOME (passed) |
| `make synth`, `make floorplan`, `make gpl`, `make place` | One stage each, into `build/hortator/`; a stage reruns when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make final` | The clock tree, routing, the ECO on the routed database, fill and GDS |
| `make views` | The hand-off views from the final database (integration notes, section Hand-off views) |
| `make bench` | `signoff run signoff/hortator.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every stage to GDS, then the views, the whole sign-off run (figures recorded in `runs/signoff.csv`), the project's own checks and the layout picture side by side |
| `make check-final`, `make single-cycle-final`, `make scan-shift` | The layout target check, the single-cycle path check and the scan shift simulation on the final database and netlist |

`THREADS` (default 8) is pinned, since OpenROAD's results depend on it (layouts repeat up to the clock tree stage; see Status), and routing uses
`ROUTE_THREADS` (default 12). `build/` may be a link to a cache folder. A
whole `make signoff` took 2 hours 6 minutes in run r16, most of it in
detailed routing (44.0 minutes) and the sign-off run (about 32 minutes,
side by side with the views and the own checks).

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
  the RTL comparison passes on run r16's final database.
- Slew and capacitance met (runs r13 to r16), after the north pin order
  and the global-route repair margins (run r13a, `runs/r13a_pin_order.rst`).
- The frozen outline as a locked goal: a die area of at most 62,700 um2,
  the rectangle around the notched die (goals pass in run r16).
- The layout target check holds the cell count to the specification's
  planned 80,000 (10% either way).
- A single-cycle path check on the global placement (CI) and the final
  database (`make signoff`), with its bad-input test in CI.
- Setup and hold in both modes at SS, TT and FF: hold repair mends with
  buffers before delay cells, and the ECO chooses its threshold swaps again
  on the wires of any route (commits `869050c` and `ca557ba`). Run r15
  (commit `c33bbfe`) met both; its verdict failed only on the pending row
  of Release 1.0's miss, under which nothing failed any more, and commit
  `66424eb` removed that row.
- Sign-off: run r16, a whole `make signoff` from a clean clone of commit
  `66424eb`, gave SIGNOFF PASS with `signoff/pending` empty, and every own
  check passed in it (Release 1.1).
- Hand-off views from the release run, with the hand-off SDC for each mode
  and corner read back without the sign-off's helper.
- CI: `.ci/run` passed in 601 s on a clean clone of commit `374ad90`
  with an empty HOME (and in 658 s on commit `66424eb`, beside run r16's
  clock tree and global route).

Open, and known weaknesses (none is a sign-off miss):

- The margins are thin: setup +7.1 ps at SS (the fill write path into the
  banks; `runs/r15_r16_make_signoff.rst`, section Worst setup paths by
  class) and hold +1.9 ps at FF on an APB input port path. That hold
  margin is thinner than run r11's +2.7 ps and run r15's +5.3 ps: the
  ECO's swaps stopped at +1.3 ps in its own view, and it adds delay cells
  (with a second full route) only for a negative slack. The SRAMs' views
  are typical only, so every path through them is an estimate (10%
  derate).
- Layouts repeat only up to the clock tree stage: from the same inputs,
  `optimize_mirroring` at the end of the tree stage gave a different result
  in runs r15 and r16 (858,744.9 against 858,745.2 um of HPWL), and the
  routed slacks then differed by several picoseconds. Each run's figures
  are its own; a rebuild of the release commit gives a different, not the
  same, final database.
- The ECO's incremental route (rerouting only changed nets) is not used: it
  stopped on DRT-1231 at scan pins of untouched flops in run r11, and the
  cause was not looked into again. Runs r15 and r16 needed no route in the
  ECO; an ECO that adds cells routes every net again (48.5 minutes in run
  r14).
- One mutant survives inside the bars: an inverted clock pin on one lane's
  second-accumulator gate, which captures the same value half a cycle early
  and changes no port (`runs/mutants.rst`).
- The RTL's immediate assertions are guarded by the synchronised core reset,
  so a simulation that starts from random flop values before any reset can
  fire one at time 0.

## Release 1.1

Release 1.1 is the build of commit `66424eb` by run r16: `make signoff
THREADS=8 ROUTE_THREADS=12` from a clean clone, with the whole sign-off run
recorded (`runs/signoff.csv`) and the views written from its final database
(`make views`: GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC for
`func` and `shift` at SS and FF). The integration notes and this README
give its figures. It replaces Release 1.0.

- Verdict: SIGNOFF PASS, with `signoff/pending` empty.
- Setup: func +7.1 / +129.1 / +199.1 ps and shift +41.3 / +261.7 /
  +388.8 ps at SS / TT / FF. Hold +12.2 / +10.5 / +1.9 ps in both modes.
- Single-cycle paths intact: bank read to lane operand +210.9 ps and the
  INT32 accumulate loop +120.8 ps at SS.
- Static IR drop 1.02% VDD and 0.96% VSS, power 109.9 mW at TT (estimates),
  84,528 cells, 49.2% of the notched core, SLVT 4.00%, die bounding box
  62,695 um2, 95.57 weights a cycle (0.996).
- Against Release 1.0 the ports, their budgets and the outline are
  unchanged; the clock latency at SS is 541.7 ps (543.8 ps before), and
  the netlist has 3,432 more cells, mostly hold buffers.
- The views are build outputs and are not committed. Layouts repeat only
  up to the tree stage (see Status), so a rebuild of commit `66424eb` gives
  a final database of its own, whose `make signoff` must pass again before
  its views are handed off.

## Release 1.0

Release 1.1 replaces it. Release 1.0 is the build of commit `f15b51a` by
run r14: `make signoff THREADS=8 ROUTE_THREADS=12` from a clean clone, with
the whole sign-off run recorded and the views written from its final
database. Its figures are in `runs/r14_make_signoff.rst`.

- Verdict: SIGNOFF OPEN, **not signed off**: 26 checks pass, slack is open.
  The lock check read "not applicable" in that run because the folder of
  the locked limits beside the clone was a broken link; run again on the
  same clone it passed.
- Pending then: `hortator:slack`, setup -31.1 ps at SS in func mode
  (`u_prefetch.bank_fill_select[69]` into bank 5's write data, 114 of
  23,612 endpoints, 633.5 ps in all), caused by the ECO's second detailed
  route undoing its threshold swaps. No other item was pending.
- Hold +1.6 ps at FF, IR drop 1.03% VDD and 0.98% VSS, power 109.4 mW at TT
  (estimates), 81,096 cells, die bounding box 62,695 um2.
