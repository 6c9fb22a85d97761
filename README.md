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

The block is **signed off**. Release 1.2 is run r18, a whole
`make signoff THREADS=8 ROUTE_THREADS=12` from a clean clone of commit
`115df3f` (`runs/r18_release.rst`): SIGNOFF PASS with nothing pending and
the `rebuilt` check passing against the views committed in `views/`, every
own check passed, and it meets the block's integration margin (setup
+10.05 ps at SS, hold +6.37 ps at FF). Its layout is the same, byte for
byte, as that of runs r17a and r17b (commit `5a7c464`, the same stage
inputs) and of run r18b, a second clean-clone build of commit `115df3f`.
Release 1.1 (run r16) and Release 1.0 (run r14) are kept below as history.
Release 1.2's RTL has three faults at the ports
that the RTL on main repairs (commits `2f5279b`, `44a9f78` and `b720b69`;
Hortator-MOE design review, section Faults found at the ports): a core
reset pulse between two `clk` edges lets a transfer complete while the
core is in reset, a router pass at four lanes can answer with the next
router pass's experts, and a core reset at a `pclk` edge can hang the APB
bus. No layout of that RTL is signed off yet. Run r22, a clean-clone
build of commit `7ce76c8` and its whole `make signoff`, met every bar of
Release 1.2 (setup +11.19 ps at SS, hold +7.10 ps at FF, 81,771 cells)
but gave SIGNOFF FAIL: the sign-off's crossings check found that the
repairs' core reset synchronisers fed a first stage to more than its own
second stage (`runs/r22_port_repairs.rst`; design review, fault 17).
Commit `b720b69` mends that, and CI now runs the crossings check on the
floorplan's netlist; run r23, a clean-clone build of commit `9bdc1c6`,
lays the mended RTL out (`runs/r23_crossings_repair.rst`): its global-route
repair ended at +10.8 ps setup at SS and -0.9 ps hold at FF on one
endpoint, and its detailed route was stopped in its pass 3 (3,933 markers
after pass 2) when the working time ended. Release 1.3, which recovers power and area, is in progress
(section Release 1.3); its development runs r19 to r21 are not signed
off.

<img src="runs/r18_layout.png" width="640" alt="Final layout of run r18: the eight weight banks along the north with their hatched channels, the activation and scale stores in the south, standard cells in grey, and the empty notch to the northeast">

The picture shows run r18's final database without wiring: macros in light
green, standard cells in grey, the bank channels and the activation store's
pin channel hatched, and the notch empty to the northeast.

## Targets and results

Figures are from run r18 (`make signoff` of commit `115df3f`, THREADS = 8,
ROUTE_THREADS = 12): its whole sign-off run (`runs/signoff.csv`), its final
report, its own checks and its views, unless a row names another run.
"Estimate" marks figures that rest on the SRAMs' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack, 889 ps | met at SS, FF and TT in both modes; integration margin +10 ps at SS in func | met: func +10.05 ps at SS (`fill_tdata[16]` into the skid buffer), +114.5 ps at TT, +150.6 ps at FF; shift +44.7 ps at SS, +271.9 ps at TT, +401.2 ps at FF (estimate) | r18 sign-off |
| Hold slack | met at every corner; integration margin +5 ps | met: +6.37 ps at FF (a scan shift path inside `clk`), +8.11 ps at SS, +9.87 ps at TT, in both modes | r18 sign-off |
| Single-cycle paths | bank read to lane operand and the INT32 accumulate loop in one cycle | intact: 384 lane operand registers reached from the banks through combinational logic only, worst setup +192.9 ps at SS; 192 INT32 accumulators each on their own loop, worst setup +166.5 ps at SS | r18 `make single-cycle-final` |
| Sustained throughput, fraction of peak | at least 0.875 | 95.57 weights a cycle at 3 lanes, 0.996 (120.01 at 4 lanes outside the release, 0.938) | bench `workload`, r18 sign-off; `tests/lanes` in r18 |
| Lanes | 3 to 4 | 3, from the first synthesis (79,586 cells at 3 lanes, 91,141 at 4) | specification, opening section |
| Placed standard cells | about 80,000 planned (specification, opening section), 10% either way; the requirements estimated about 52,000 at 4 lanes, before the kit's scan flops with only an inverted output and the fixed fill crossbar, gate table and fill buffers | 83,193 in the final database (1.04 times the planned 80,000), 6,286 of them hold cells; 69,007 after synthesis | r18 |
| Utilization over the notched core | 46% at the start | 49.3% final (cells, taps and macros, 25,503 um2 over 51,757 um2) | r18 |
| Outline | 4:3 less the NE corner (35% x 40%); die area at most 62,700 um2 (locked goal) | 289.17 x 216.81 um less 101.20 x 86.67 um; bounding box 62,695 um2, die as drawn 53,924 um2, notched core 51,757 um2 | r18 |
| Clock | slew at most 60 ps at TT, port registers near the mean arrival | clk latency 564.0 ps at SS and 334.2 ps at FF, register spread 95.9 and 64.6 ps; clock slew 36.8 ps at TT; clk port skew 21.7 ps at SS (limit 44.5); pclk 235.6 ps at SS and 144.1 ps at FF | r18 sign-off and views |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 10 of 10 runs pass on RTL and final netlist; 100% of lines and branches (3 of 485 points excluded with their reason); 29 of 30 and 20 of 20 | r18 sign-off |
| SLVT share | at most 28% | 5,026 of 83,193 cells (6.04%) | r18 |
| Routing | no overflow, no marker | 0 overflow; 0 markers after the route stage; the ECO made threshold swaps only and did not route again; 0 opens, shorts or rule violations at sign-off; 1,022,990 um of wire | r18 |
| DRC, LVS | clean | DRC: 0 violations in the 128 of 638 windows that the deck ran on (51,319 markers in 15 rules that stock blocks also break, not judged); LVS: 0 opens or shorts in the GDS trace (no device deck for ASAP7) | r18 sign-off |
| Static IR drop | 3% a rail | 0.71% VDD and 0.96% VSS (4.95 and 6.70 mV), fed from the 27 M7 pin shapes of each rail (estimate) | r18 sign-off |
| Power | reported | 110.8 mW at TT with the workload activity at 1.125 GHz: 66.6 mW in the SRAMs (their Liberty power, 33.6 mW, and the fixed macro powers, 33.0 mW), 44.2 mW in the standard cells, 9.9 mW of it clock, 1.4 mW leakage (estimate) | r18 sign-off |
| Slew, capacitance | within Liberty's limits | met: worst 257.3 ps against 320 ps, 9.29 fF against 23.04 fF | r18 sign-off |
| RTL comparison | every register proved | passes: every register of the RTL proved against the final netlist (compared with scan_en = 0) | r18 sign-off |
| Rebuild | (the release's own aim) two clean-clone builds of one commit give the same bytes | runs r18 and r18b, and runs r17a and r17b before them: equal database hashes after every step and equal final database, netlist, GDS, SPEF and views; `rebuilt` passes against `views/` | r18, r18b |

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
| `make ci` | The test command that CI runs (`.ci/run`): `signoff` lock, design, bench, mutants and coverage; synthesis and floorplan with the sign-off's crossings check on the floorplan's netlist; global placement, with the early sign-off, the layout target check (the frozen outline and pins included) and the single-cycle path check on the global placement; the bad-input tests of the single-cycle check and of the frozen outline; both lane counts with the router stall case at four lanes, the four-state reset simulation, the forced APB split, the reference model tests, and the tests of the view hash check and of the GDS date clearing. It passed with an empty HOME on a clean clone of commit `7aba6d5` (1,042 s, beside run r23's tree stage), of commit `7ce76c8` (1,419 s, beside run r22's tree stage), of commit `44a9f78` (1,404 s, beside run r21's global-route repair and a placement) and of commit `5a3b8fb` (1,336 s), and before that on commits `32aaf83` (943 s) and `44f4910` (616 s); the later commits change records and the specification |
| `make synth`, `make floorplan`, `make gpl`, `make place` | One stage each, into `build/hortator/`; a stage reruns when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | The clock tree, the global route with its repair, the detailed route, the ECO on the routed database, fill and GDS |
| `make crossings` | The sign-off's crossings check on the floorplan's netlist (`signoff run ... --only crossings -D stage=2_floorplan`), in CI |
| `make views` | The hand-off views from the final database (integration notes, section Hand-off views) |
| `make views-record` | After a release run: copies the views that fit the repository into `views/` and writes `views/hortator.sha256`, the SHA-256 of every view, GDS and SPEF included |
| `make view-hashes` | Compares a rebuild's views with `views/hortator.sha256` (an own check of `make signoff`) |
| `make step-hashes` | The SHA-256 of the database after every step of every stage, and of every stage's output, for comparing two builds |
| `make reports` | The worst setup endpoints by path class and the hold cells by path class, on the final database (part of `make signoff`) |
| `make bench` | `signoff run signoff/hortator.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every stage to GDS, then the views, then side by side the whole sign-off run (figures recorded in `runs/signoff.csv`), the project's own checks, the layout picture and the reports |
| `make check-final`, `make single-cycle-final`, `make scan-shift` | The layout target check, the single-cycle path check and the scan shift simulation on the final database and netlist |
| `make lanes`, `make apb-split`, `make reset-x`, `make outline-test` | The bench at both lane counts (with `router_stall` at four lanes), the APB bench that forces a split of the slave's flops at a core reset, the four-state reset simulation, and the layout check's bad-input test of the frozen outline |

`THREADS` (default 8) is pinned, since OpenROAD's results depend on it, and routing uses
`ROUTE_THREADS` (default 12). `build/` may be a link to a cache folder. A
whole `make signoff` took 3 hours 33 minutes in run r18: the global-route
repair (78.2 minutes, at one thread for repeatability), detailed routing
(42.6 minutes, 41.0 GB at its peak, so two builds cannot route side by
side in 48 GB), the tree stage (28.3 minutes) and the sign-off run (30.4
minutes, beside the own checks) took most of it.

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
- The reference model, bench runs that all pass on the RTL and on the
  final netlist (ten in run r18; `reset_pulse` joined them on main, eleven
  runs), coverage (lines and branches above the bars, with the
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
- Sign-off: run r18, a whole `make signoff` from a clean clone of commit
  `115df3f`, gave SIGNOFF PASS with `signoff/pending` empty and `rebuilt`
  passing, and every own check passed in it (Release 1.2). Run r16 did the
  same for Release 1.1.
- Hand-off views from the release run, with the hand-off SDC for each mode
  and corner read back without the sign-off's helper.
- CI: `.ci/run` passed on a clean clone of commit `7aba6d5` (1,042 s, beside run r23's tree stage; the first with `make crossings`), on a clean clone of commit `7ce76c8` (1,419 s, beside run r22), on clean clones of commits `44a9f78` (1,404 s) and `5a3b8fb` (1,336 s), both beside run r21, of commit `32aaf83` (943 s, of which global placement 11.8 minutes), of commit `899170d` (741 s) and of commit `44f4910` (616 s), and on commits `5a7c464` and `d7c04d1` (685 and about 605 s); before that in 601 s on a clean clone of commit `374ad90`
  with an empty HOME (and in 658 s on commit `66424eb`, beside run r16's
  clock tree and global route).

- Repeatable builds (runs r17a, r17b, r18 and r18b, byte for byte), hold
  repair by path class, margins from the measured shifts that meet the
  integration margin, the synthesis without undriven read-multiplexer
  words, and the views in `views/` with their hash check (section
  Release 1.2).

- The three faults at the ports repaired in the RTL, each with a test
  that fails on the RTL before the repair and passes after it:
  `+test=reset_pulse` in the bench, `+test=router_stall` at four lanes
  (`make lanes`) and `tests/apb_split` (`make apb-split`); all in CI
  (design review, section Faults found at the ports). The repairs'
  synchronisers have the structure that the sign-off's crossings check
  asks for (commit `b720b69`, design review, fault 17), judged in CI on the
  floorplan's netlist by `make crossings`.
- The frozen outline held by the flow: `flow/outline.tcl` fixes the die
  and the notch, the floorplan places them whatever the cell area, and the
  layout check compares the die, the notch and all 1,123 signal pins with
  them and with `views/hortator.lef`; `make outline-test` shows it failing
  on a pin moved by one slot and on a die without its notch (CI). The
  locked limits hold the die area between 62,690 and 62,700 um2.
- The interface and the integration notes corrected where they were false
  (APB access at a core reset, the clock ratio that the handshake needs,
  the crossing and reset paths) and complete where outcomes were open
  (resets of any width, edge counts around resets and at the command,
  fill and response ports).

Open, and known weaknesses:

- The layout and sign-off of the repaired RTL. Run r22 (a clean clone of
  commit `7ce76c8`, `runs/r22_port_repairs.rst`) laid out the first form
  of the repairs with no setup miss after placement, a global-route repair
  that reached its margin, no router marker and an ECO of one threshold
  swap, and its whole `make signoff` passed 27 checks with setup +11.19 ps
  at SS, hold +7.10 ps at FF, 81,771 cells (1.02 of the plan), SLVT
  4.89%, IR drop 0.65% and clk latency 429.6 ps at SS, but failed
  `crossings`: the six copies of the core reset synchroniser shared one
  first stage, and the APB side's error flag read the first stage of its
  `reset_sample`. Commit `b720b69` gives each copy a whole synchroniser and
  takes the first stage off the error flag; an acknowledge that the APB
  side takes at the edge at which it samples the core reset now ends the
  access normally (interface, section Resets), and the bench's last
  position of the short-reset sweep accepts either end. The crossings
  check had never run before a layout; `make crossings` (in CI) runs it on
  the floorplan's netlist, where it fails on run r22's and passes on
  commit `b720b69`'s. Run r23 (a clean clone of commit `9bdc1c6`,
  `runs/r23_crossings_repair.rst`) lays out the mended RTL: placement
  +7.4 ps setup at SS, tree stage -11.9 ps, global-route repair +10.8 ps
  setup at SS and -0.9 ps hold at FF on one endpoint that a step after the
  hold passes moved (not yet read), so its ECO will likely need delay
  cells and a second route of every net. Its detailed route, ECO, final
  database, views and whole `make signoff` remain.
  Until a layout of this RTL signs off, Release 1.2 is the signed-off
  layout, with the three faults, and `views/` holds its views.
- A whole build now takes about five and a half hours at run r22's stage
  times (global placement 18.0 minutes, tree stage 53.2, global route and
  repair 106.5, detailed route 134.1), against 3 hours 33 minutes in run
  r18, so a build and its sign-off do not fit in one working stretch. The
  route stage is now split at the repaired global route (`make grt`, then
  `make route`), so a build stopped in the detailed route starts again
  there. The detailed route's threefold time is not explained: its
  script is run r18's, and its markers after the second pass lie in a
  band below the bank row.

- Release 1.3's aims for power, area and clock latency are not met yet
  (section Release 1.3, runs r19 and r20). Run r20 failed the sign-off's
  slew limit on the clock gates' test enables and hold at FF by 3.9 ps on
  one APB input.
- An ECO that adds even one cell routes every signal net again, about an
  hour at this size (run r20 wanted one delay cell and was run with
  `ECO_NEW_CELLS=0` instead).

- The margins are thin: setup +10.05 ps at SS, 0.05 ps over the
  integration margin's +10 ps (the fill port's window, `fill_tdata[16]`
  into the skid buffer; inside the block the fill write path at +11.2 ps),
  and hold +6.37 ps at FF, 1.37 ps over its +5 ps (scan shift paths
  between neighbouring registers). The flow's own view of the port path
  read +11.6 ps, 1.5 ps more than the sign-off's, so the ECO, which swaps
  to 11 ps, stopped just over the aim. The SRAMs' views are typical only,
  so every path through them is an estimate (10% derate).
- The global-route repair ended at +5.4 ps of setup at SS against its
  22 ps margin, so the detailed route's shift (13.3 ps) was left to the
  ECO's threshold swaps.
- Builds are long: every `repair_timing` runs at one thread for
  repeatability, so the tree stage took 28.3 minutes and the global-route
  repair 78.2 in run r18 (12.3 and 16.1 in run r16), and a whole
  `make signoff` 3 hours 33 minutes.
- Two detailed routes at ROUTE_THREADS = 12 do not fit side by side in
  48 GB (41.0 GB at the peak in run r18): run r18b's first detailed route
  was stopped by the kernel for memory and ran again after run r18's
  sign-off (`runs/r18_release.rst`).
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

## Release 1.3 (in progress)

Release 1.3 recovers power and area at their causes, with the ports,
budgets, outline, floorplan and RTL of Release 1.2 (specification, section
Power and area). `make power-classes` (after the sign-off) splits the
standard cells' area and power by class, and `make clock-tree` gives the
tree by level. The development runs, none of them a release:

- Run r19 (`runs/r19_power_area.rst`, commit `899170d`): BUFx24 on the
  clock pins, BUFx4 to BUFx12 leaves of up to 16 pins, no dummy loads, and
  the tree builder's balance chains replaced by measured BUFx2 steps.
- Run r20 (`runs/r20_clock_gates.rst`, commit `ee5e44c`): the clock gates
  placed for the tree before it is built (copies of gates whose registers
  span more than 60 um, gates moved to their registers, SLVT gates, smaller
  clusters of gates, BUFx12 in place of BUFx16f below the gates), and the
  ECO's delay cells below the 6 ps hold margin. It ran its ECO with
  `ECO_NEW_CELLS=0`, since the one delay cell that the ECO wanted would
  have cost an hour's route of every net.
- Run r21 (`runs/r21_port_faults.rst`, commit `a43db49`): run r20's flow
  with the tree stage's enable repair and 30 ps more hold margin inside
  `pclk`, on the repaired RTL and the fixed outline. Its tree stage took
  62.0 minutes (setup -34.0 ps at SS after it, 80,218 cells), and it
  stopped in the global-route repair, so it gives no power, area or
  latency figure of a final database.
- Run r22 (`runs/r22_port_repairs.rst`, commit `7ce76c8`): run r21's flow
  on the repaired RTL with the reset gates at the pins, to a final
  database and a whole `make signoff` (SIGNOFF FAIL on crossings only).

| Aim | Run r18 | Run r19 | Run r20 | Run r22 | Status |
|---|---|---|---|---|---|
| Power outside the SRAMs at most 39.8 mW at TT | 44.21 mW | 40.72 mW (clock tree and gates 6.46 mW) | 41.58 mW (clock tree and gates 7.53 mW) | 41.49 mW (clock tree and gates 7.44 mW) | open |
| Standard-cell area at most 11,238 um2 | 11,829.1 um2 | 11,705.1 um2 | 11,668.2 um2 | 11,700.4 um2 | open |
| clk latency at SS at most 450 ps | 564.0 ps | 517.4 ps | 455.8 ps | 429.6 ps | met in run r22, which is not signed off |

The gate copies took 62 ps off the latency but added 1.07 mW of clock tree
and gate power, so run r20's power outside the SRAMs is 0.86 mW above run
r19's; the latency aim is missed by 5.8 ps.

Run r20 gave SIGNOFF FAIL on three checks: `rebuilt` (its views are not
Release 1.2's), `electrical` (35 test enable pins of the clock gates, up to
490 ps of slew against 320 ps) and `slack` (hold -3.9 ps at FF on one APB
input, `apb_paddr[8]`). The gate copies stretched the test enable nets,
which the SDC holds at 0 so that no repair after placement touched them;
the tree stage now repairs them with the case analysis lifted (commit
`32aaf83`, not yet run). Setup was +13.8 ps at SS. Keeping registers
inverted fails the sign-off's RTL comparison, and synthesis without ABC's
buffering gave a larger placed design, so the mapping of Release 1.2 stays.

## Release 1.2

Release 1.2 is the build of commit `115df3f` by run r18: `make signoff
THREADS=8 ROUTE_THREADS=12` from a clean clone, with the whole sign-off run
recorded (`runs/signoff.csv`), the views written from its final database,
the own checks, the picture and the reports (`runs/r18_release.rst`). The
layout's stage inputs are those of commit `5a7c464`. It replaces Release
1.1.

- Verdict: SIGNOFF PASS (29 checks passed; frozen, antenna, levels and
  faults not applicable, and record not applicable since `--record` wrote
  `runs/signoff.csv`), with `signoff/pending` empty and `rebuilt` passing
  with 8 of 8 items; every own check, the picture and the reports passed
  in the same `make signoff`.
- Rebuild: run r18b, a second clean clone of commit `115df3f` built to its
  views, gave the same SHA-256 after every one of the 34 steps and the
  same bytes of the final database, DEF, netlist, GDS, SPEF and all 11
  views; so did runs r17a and r17b (commit `5a7c464`). Run r18's views
  equal those committed in `views/` (`make view-hashes` passed).
- Margins against the integration margin (aim +10 ps setup at SS in func,
  +5 ps hold at every corner): setup +10.05 ps at SS in func (limited by
  the fill port's window, `fill_tdata[16]` into `u_prefetch.skid_a_data`,
  and inside the block by the fill write path,
  `u_prefetch.bank_fill_select[77]` into bank 6's write data at +11.2 ps),
  +44.7 ps in shift; hold +6.37 ps at FF, +8.11 ps at SS and +9.87 ps at
  TT in both modes (limited by scan shift paths inside `clk`). Both
  single-cycle paths intact (+192.9 and +166.5 ps at SS); 83,193 placed
  cells (1.04 of the plan).
- Hold cells by path class (TT, estimate): fill ports 2,808, APB inputs
  218, other ports 1,040, inside `pclk` 385, inside `clk` 1,835, bank
  inputs 0; 6,286 cells, 528.5 um2 and 801.5 uW in all (Release 1.1:
  5,906 cells, 431.4 um2, 709.5 uW).
- SHA-256: GDS
  `993dcbf11992e339d3e435dde3c426c3358d5f51e6dd2d859da03c37096091b1`, SPEF
  at SS and FF (one extraction)
  `dda5280f6dad49b6e1a05747287087048dcacdf6d56ce752e2aa09d0796f4726`; the
  committed views' hashes are in `views/hortator.sha256`.
- Against Release 1.1 the ports, their budgets and the outline are
  unchanged; the clock latency at SS is 564.0 ps (541.7 ps before), the
  netlist has 1,335 fewer cells, and the wire is 5.4% longer.

What changed since Release 1.1, each in `runs/r17_repeatability.rst`:

- Repeatability at its cause. Every stage writes the SHA-256 of its database
  after each step. Experiments on run r16's tree and the tree stages of two
  clean-clone builds (runs r17x and r17y, commit `8dc9f07`) named two
  commands that part builds: `optimize_mirroring` (at 7 threads and at
  one) and `repair_timing -setup` (one run in six at 7 threads).
  `optimize_mirroring` is replaced by a mirroring pass of the flow's own
  (the same HPWL within 0.01%); every `repair_timing` runs at one thread
  (the same bytes as at 7, twice the time). The GDS and SPEF writers' dates
  are cleared (`flow/gds_dates.py`, tested in CI). Runs r17a and r17b, two
  clean-clone builds of commit `5a7c464` (`make` at THREADS = 8,
  ROUTE_THREADS = 12; the second build's detailed route after the first's),
  gave equal SHA-256 at every one of 34 steps of floorplan to detailed route
  and equal bytes of `5_route.odb`, `5_route.spef`, `5_eco.odb`,
  `6_final.odb`, `6_final.def`, `6_final.v`, `6_final.gds` and
  `6_final.spef` (one extraction serves SS and FF).
- Hold repair by path class (`flow/setup.tcl`): delay cells on paths that
  keep 300 ps of setup, with 15 ps more margin inside `pclk`; buffers where
  setup is tight. Run r17a's final hold cells (`flow/report_hold_cells.tcl`,
  TT, estimate), against run r16's: inside `pclk` and from the APB inputs
  603 cells, 60.6 um2 and 40.5 uW against 1,754, 128.7 um2 and 136.2 uW
  (mostly HB4xp67 in place of BUFx2 chains); fill ports 2,808 BUFx2
  (2,530); other ports 1,040 (853); inside `clk` 1,835 HB4xp67 against 766
  BUFx2, since the global-route repair now mends clk paths with room to
  15 ps rather than 10. In all 6,286 cells, 528.5 um2 and 801.5 uW against
  5,906, 431.4 um2 and 709.5 uW: the delay cells recover on the pclk side
  what the larger hold margin costs on the clk side, and no more.
- Margins from the measured shifts: the global-route repair keeps 22 ps of
  setup and 15 ps of hold margin (runs r14 to r16b, `flow/route.tcl`), and
  the ECO swaps to 1 ps above the integration margin. Repair may size the
  scan flops. In run r17a the global-route
  repair ended at +5.4 ps setup at SS (it did not reach its 22 ps) and
  +10.2 ps hold at FF; the detailed route moved them to -7.9 and -1.1 ps
  (shifts of 13.3 and 11.3 ps), and the ECO's 12 threshold swaps for setup
  and 3 for hold, with no new cell and no second route, to **+11.2 ps setup
  at SS and +6.4 ps hold at FF (+9.6 ps at SS)** in the flow's view of the
  final database: inside the integration margin's +10 and +5 ps. Path
  classes at SS on that database: fill +11.2 ps (limits the clock,
  `bank_fill_select[77]` into bank 6's write data), ports +11.6, lane
  +29.8, other +31.1, crossings +44.7, accumulate +54.1, bank read +78.4.
  Both single-cycle paths intact (+192.9 and +166.5 ps at SS); 83,193
  placed cells (1.04 of the plan), SLVT 6.04%, 49.3% of the notched core.
  No RTL change was needed for the setup aim.
- Synthesis: the 93 read-multiplexer words past seven arrays' depths, which
  the array mapping left undriven, are tied to zero (specification, section
  Synthesis of the register arrays): the check after the mapping finds no
  undriven wire, and synthesis gives 69,007 cells against 70,073.
- Views in the repository: `make views-record` copies the LEF, Liberty,
  SDC and netlist into `views/` with `views/hortator.sha256` (the GDS and
  SPEF by hash), and `make view-hashes` (part of `make signoff`) compares a
  rebuild with them; its test fails on a changed or missing file, an unreadable line and an empty or missing list
  (`tests/view_hashes`, with the case in `tests/cases/view_hashes`).
  The views of run r17a are in `views/`
  (`views/README.rst`), and `signoff/hortator.toml` lists them under
  `[[rebuilt]]`; the rebuilt check passed on run r17b's build folder (8 of 8 items), and all
  11 of run r17b's views, GDS and SPEF included, matched
  `views/hortator.sha256`.
  SHA-256 of the files too large to commit: GDS
  `993dcbf11992e339d3e435dde3c426c3358d5f51e6dd2d859da03c37096091b1`, SPEF
  at SS and FF `dda5280f6dad49b6e1a05747287087048dcacdf6d56ce752e2aa09d0796f4726`.

Still open after Release 1.2: the thin margins over the aim, the long
one-thread repairs, the global-route repair that does not reach its setup
margin, and the rest of the list under Status.

## Release 1.1

Release 1.2 replaces it. Release 1.1 is the build of commit `66424eb` by run r16: `make signoff
THREADS=8 ROUTE_THREADS=12` from a clean clone, with the whole sign-off run
recorded (in `runs/signoff.csv` as of commit `66424eb`) and the views written from its final database
(`make views`: GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC for
`func` and `shift` at SS and FF). The integration notes and this README
gave its figures until Release 1.2. It replaced Release 1.0.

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
- Run r16b, a clean-clone rebuild of these design files at commit
  `3c3bc0f`, gave SIGNOFF PASS with figures of its own (setup +5.0 ps at
  SS, hold +5.9 ps at FF; `runs/r17_repeatability.rst`).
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
