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

The block is **signed off**. Release 1.2.1 is run r23, a clean-clone build
of commit `9bdc1c6` with its views recorded at commit `a94eb71`, and the
whole `make signoff THREADS=8 ROUTE_THREADS=12 ECO_NEW_CELLS=0` of that
clone (`runs/r23_crossings_repair.rst`): SIGNOFF PASS with nothing pending,
the locked limits compared and the `rebuilt` check passing against the
views committed in `views/`, every own check passed, and it meets the
block's integration margin (setup +11.25 ps at SS, hold +5.79 ps at FF).
Run r24, a clean clone built to the detailed route at commit `af620b5`
(stage inputs unchanged since) and then `make signoff` at commit `4c77386`
with no setting on its command line, rebuilt it byte for byte, the same
GDS, SPEF and views, with SIGNOFF PASS (`runs/r24_default_rebuild.rst`).
It lays out the RTL that repairs three faults at the ports of Release 1.2
(commits `2f5279b`, `44a9f78` and `b720b69`; Hortator-MOE design review,
section Faults found at the ports): a core reset pulse between two `clk`
edges let a transfer complete while the core was in reset, a router pass
at four lanes could answer with the next router pass's experts, and a core
reset at a `pclk` edge could hang the APB bus. The outline and the pins
are frozen and unchanged. Release 1.2 (run r18), Release 1.1 (run r16) and
Release 1.0 (run r14) are kept below as history. Release 1.3, which
recovers power and area, is in progress (section Release 1.3); its
development runs r19 to r21 are not signed off.

<img src="runs/r23_layout.png" width="640" alt="Final layout of run r23: the eight weight banks along the north with their hatched channels, the activation and scale stores in the south, standard cells in grey, and the empty notch to the northeast">

The picture shows run r23's final database without wiring: macros in light
green, standard cells in grey, the bank channels and the activation store's
pin channel hatched, and the notch empty to the northeast.

## Targets and results

Figures are from run r23 (the clean-clone build of commit `9bdc1c6` and its
`make signoff` at commit `a94eb71`, THREADS = 8, ROUTE_THREADS = 12,
ECO_NEW_CELLS = 0): its whole sign-off run (`runs/signoff.csv`), its final
report, its own checks and its views, unless a row names another run.
"Estimate" marks figures that rest on the SRAMs' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack, 889 ps | met at SS, FF and TT in both modes; integration margin +10 ps at SS in func | met: func +11.25 ps at SS (`u_prefetch.bank_fill_select[27]` into bank 2's write data; from an input +13.3 ps), +135.7 ps at TT, +198.9 ps at FF; shift +84.4 ps at SS, +315.0 ps at TT, +440.5 ps at FF (estimate) | r23 sign-off |
| Hold slack | met at every corner; integration margin +5 ps | met: +5.79 ps at FF (`u_activation.act_write_enable` into the activation store's write enable, estimate), +26.1 ps at SS, +17.2 ps at TT, in both modes | r23 sign-off |
| Single-cycle paths | bank read to lane operand and the INT32 accumulate loop in one cycle | intact: 384 lane operand registers reached from the banks through combinational logic only, worst setup +234.6 ps at SS; 192 INT32 accumulators each on their own loop, worst setup +110.0 ps at SS | r23 `make single-cycle-final` |
| Sustained throughput, fraction of peak | at least 0.875 | 95.57 weights a cycle at 3 lanes, 0.996 (120.01 at 4 lanes outside the release, 0.938) | bench `workload`, r23 sign-off; `tests/lanes` in r23 |
| Lanes | 3 to 4 | 3, from the first synthesis (79,586 cells at 3 lanes, 91,141 at 4) | specification, opening section |
| Placed standard cells | about 80,000 planned (specification, opening section), 10% either way; the requirements estimated about 52,000 at 4 lanes, before the kit's scan flops with only an inverted output and the fixed fill crossbar, gate table and fill buffers | 82,797 in the final database (1.03 times the planned 80,000), 6,532 of them hold cells; 70,238 after synthesis | r23 |
| Utilization over the notched core | 46% at the start | 49.0% final (cells, taps and macros, 25,366 um2 over 51,757 um2) | r23 |
| Outline | 4:3 less the NE corner (35% x 40%); die area between 62,690 and 62,700 um2 (locked limits) | 289.17 x 216.81 um less 101.20 x 86.67 um, from fixed numbers; bounding box 62,694.9 um2, die as drawn 53,924 um2, notched core 51,757 um2 | r23 |
| Clock | slew at most 60 ps at TT, port registers near the mean arrival | clk latency 425.2 ps at SS and 260.4 ps at FF, register spread 55.2 and 37.1 ps; clock slew 35.1 ps at TT; clk port skew 27.3 ps at SS (limit 44.5); pclk 157.2 ps at SS and 99.4 ps at FF | r23 sign-off and views |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs pass on the RTL, and on the synthesised and final netlists from four start states each; 100% of lines and branches (952 and 358; 3 points excluded with their reason); 29 of 30 and 19 of 20 (the control survivor is caught by `make release-edges` since commit `3fa88af`, not in the sign-off's draw; section Status) | r23 sign-off |
| SLVT share | at most 28% | 3,468 of 82,797 cells (4.19%) | r23 |
| Routing | no overflow, no marker | 0 overflow; 0 markers after the route stage; the ECO made six threshold swaps and did not route again; 0 opens, shorts or rule violations at sign-off; 952,779 um of wire | r23 |
| DRC, LVS | clean | DRC: 0 violations in the 128 of 638 windows that the deck ran on (54,745 markers in 15 rules that stock blocks also break, not judged); LVS: 0 opens or shorts in the GDS trace (no device deck for ASAP7) | r23 sign-off |
| Static IR drop | 3% a rail | 0.55% VDD and 0.66% VSS (3.84 and 4.62 mV), fed from the 27 M7 pin shapes of each rail (estimate) | r23 sign-off |
| Power | reported | 107.9 mW at TT with the workload activity at 1.125 GHz: 66.6 mW in the SRAMs (their Liberty power, 33.6 mW, and the fixed macro powers, 33.0 mW), 41.3 mW in the standard cells, 7.3 mW of it clock tree and gates, 1.4 mW leakage (estimate) | r23 sign-off |
| Slew, capacitance | within Liberty's limits | met: worst 271.4 ps against 320 ps, 10.82 fF against 23.04 fF | r23 sign-off |
| RTL comparison | every register proved | passes: every register of the RTL proved against the final netlist (compared with scan_en = 0) | r23 sign-off |
| Rebuild | (the release's own aim) two clean-clone builds of one commit give the same bytes | met: run r24, a clean clone's `make signoff` at the defaults, gave run r23's final GDS, SPEF and views byte for byte, and its stage figures and its netlist after the global route match run r23's (step hashes not compared); runs r18 and r18b, and runs r17a and r17b before them, gave equal database hashes after every step | r24, r18, r18b |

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
| `make ci` | The test command that CI runs (`.ci/run`): `signoff` lock, design, bench, mutants and coverage; synthesis and floorplan with the sign-off's crossings check on the floorplan's netlist; global placement, with the early sign-off, the layout target check (the frozen outline and pins included) and the single-cycle path check on the global placement; the bad-input tests of the single-cycle check and of the frozen outline; both lane counts with the router stall case at four lanes, the four-state reset simulation, the forced APB split, the three-edge release rule with its bad input, the reference model tests, and the tests of the view hash check and of the GDS date clearing. It passed with an empty HOME on a clean clone of commit `5b3d256` (1,280 s), of commit `0658da7` (about 16 minutes, beside run r24's tree stage), of commit `eaa95d4` (1,407 s, with `make release-edges`), of commit `7aba6d5` (1,042 s, beside run r23's tree stage), of commit `7ce76c8` (1,419 s, beside run r22's tree stage), of commit `44a9f78` (1,404 s, beside run r21's global-route repair and a placement) and of commit `5a3b8fb` (1,336 s), and before that on commits `32aaf83` (943 s) and `44f4910` (616 s); the later commits change records and the specification |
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
| `make lanes`, `make apb-split`, `make reset-x`, `make release-edges`, `make outline-test` | The bench at both lane counts (with `router_stall` at four lanes), the APB bench that forces a split of the slave's flops at a core reset, the four-state reset simulation, the bench's rule that the handshake outputs are low at the first three `clk` edges after `rst_n` rises with its bad input, and the layout check's bad-input test of the frozen outline |

`THREADS` (default 8) is pinned, since OpenROAD's results depend on it, and routing uses
`ROUTE_THREADS` (default 12). `ECO_NEW_CELLS` (default 0, as Release
1.2.1 was built) keeps the ECO to threshold swaps; `ECO_NEW_CELLS=1` lets
it add delay cells for hold, which routes every signal net again and gives
another netlist, so the `rebuilt` check then fails against `views/`. The
setting is an input of the ECO stage, and `make signoff` with the defaults
runs Release 1.2.1's settings.
`build/` may be a link to a cache folder. Run r23's stages took: global
placement 13.0 minutes, placement 7.6, tree stage 46.8, global route and
its repair 93.0 (repair at one thread for repeatability), detailed route
163.9 (38.0 GB at its peak, so two builds cannot route side by side in 48
GB), ECO 3, final 4.6, views 20; its whole `make signoff` 72 minutes (the
sign-off run 65, beside the own checks). A build and its sign-off take
about seven hours.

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
  synthesised and final netlists (eleven in run r23), coverage (lines and
  branches above the bars, with the unreachable merge saturation branches
  excluded) and mutants at their bars (29 of 30 and 19 of 20 in run r23),
  all in CI but the netlist runs.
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
- Sign-off: run r23, a clean-clone build of commit `9bdc1c6` and its whole
  `make signoff` at commit `a94eb71`, gave SIGNOFF PASS with
  `signoff/pending` empty, the locked limits compared and `rebuilt`
  passing, and every own check passed in it (Release 1.2.1; section
  Release 1.2.1). Run r18 did the same for Release 1.2 and run r16 for
  Release 1.1.
- Hand-off views from the release run, with the hand-off SDC for each mode
  and corner read back without the sign-off's helper.
- CI: `.ci/run` passed on a clean clone of commit `eaa95d4` (1,407 s, the first with `make release-edges`; later commits change the README and records), of commit `7aba6d5` (1,042 s, beside run r23's tree stage; the first with `make crossings`), on a clean clone of commit `7ce76c8` (1,419 s, beside run r22), on clean clones of commits `44a9f78` (1,404 s) and `5a3b8fb` (1,336 s), both beside run r21, of commit `32aaf83` (943 s, of which global placement 11.8 minutes), of commit `899170d` (741 s) and of commit `44f4910` (616 s), and on commits `5a7c464` and `d7c04d1` (685 and about 605 s); before that in 601 s on a clean clone of commit `374ad90`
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
  floorplan's netlist by `make crossings`. The repaired RTL is laid out on
  the frozen outline and signed off in run r23 (Release 1.2.1), with every
  bar of Release 1.2 held.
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

- The hold margin is thin: +5.79 ps at FF, 0.79 ps over the integration
  margin's +5 ps, on `u_activation.act_write_enable` into the activation
  store's write enable, whose 50 ps hold time comes from the SRAM's
  typical-only view (estimate). The ECO's threshold swaps reached +5.8 ps
  and can slow nothing more on that path; the delay cell that its 6 ps
  margin asks for would route every signal net again, so Release 1.2.1 was
  built with `ECO_NEW_CELLS=0` (`runs/r23_crossings_repair.rst`).
- Setup is +11.25 ps at SS, 1.25 ps over the integration margin, on the
  fill write path into bank 2.
- `ECO_NEW_CELLS=1` is not signed off. Its last build, a clean build of
  commit `af620b5`, failed the sign-off's electrical check: 14 SE pins
  over the 320 ps slew limit at FF (worst `u_activation.beat_data[166]`'s,
  327.6 ps) and the output of the ECO's delay cell at SS (378.8 ps). The
  ECO now places a delay cell on its endpoint's pin and gives a driver
  over the slew limit a faster threshold flavour, both tested on run
  r24's placement only (`runs/r24_default_rebuild.rst`); no run has built
  that layout since.
- The test enable nets (`scan_en` to the flops' SE pins) keep no margin
  for the routed wires: the SDC holds `scan_en` at 0, so the global-route
  repair, which gives every other net a 35% slew margin, leaves them
  alone, and they are sized at placement and at the tree stage on
  placement estimates only. Run r23's route, which run r24 repeated, kept
  them within the limit; a second full route (`ECO_NEW_CELLS=1`) can take
  them over. Repairing them in the global-route repair with the case
  analysis lifted, as the tree stage does, changes the layout and needs a
  release run.
- A build and its sign-off took about seven hours at run r23's stage times
  (section Building) and 4 hours 38 minutes in run r24, on another machine,
  against 3 hours 33 minutes in run r18. The route stage is split at the
  repaired global route (`make grt`, then `make route`), so a build
  stopped in the detailed route starts again there; run r23 did so.
- The detailed route took 162.0 minutes in run r23 and 71.8 in run r24,
  the same route with the same markers after each pass on two machines,
  against 42.6 in run r18; how much of that is the design and how much
  the machine is not known.
- An ECO that adds even one cell routes every signal net again, about as
  long as the detailed route (runs r20 and r23 each wanted one delay cell
  and ran with `ECO_NEW_CELLS=0`). The incremental route of only the
  changed nets stopped on DRT-1231 at scan pins of untouched flops in run
  r11, and its passes each swept the whole die; it is not used.
- A control mutant survived run r23's sign-off (19 of 20, above the bar
  of 14): copy 0 of the core reset synchroniser, the core's own, with its
  first stage never reset, which releases the core one edge early so that
  `cmd_ready` rises at the third `clk` edge after `rst_n` rises. The
  interface now states that the five handshake outputs are low at the
  first three edges (section Resets), and `make release-edges` (in CI and
  the own checks; commit `3fa88af`) runs the bench with that rule
  (`+release_hold=3`) on the RTL, where `core_reset`, `reset_pulse` and
  `apb_core_reset` pass, and on the RTL with that first stage never reset,
  where all three fail, as they must. The bench holds the outputs to two
  edges by default, because with the three-edge rule on, the sign-off's
  mutant harness failed `reset_pulse` with no mutant on: in its Yosys
  model the mutant's select sits on that first stage's reset (`rst_n`
  or the select), and the run went on as if a 120 ps pulse with no edge
  inside had not reset it. The sign-off's gatesim check with the rule on
  (a scratch clone whose bench defaulted to three edges, against run r23's
  build) passed all 22 runs on the synthesised and final netlists, so the
  design meets the rule and the miss lies in the harness's model of the
  RTL; why that model misses the reset (the model or the simulator) is
  not settled. The sign-off's draw therefore still counts the mutant as a
  survivor, `make release-edges` stands in for it, and run r23's own
  checks did not yet include `make release-edges`.
- At a core reset, an APB acknowledge that the APB side takes at the edge
  at which it samples the core reset ends its access normally (interface,
  section Resets; design review, fault 17), so the bench's short-reset
  sweep accepts either end at its last position only; the earlier
  positions still require `apb_pslverr`.
- One mutant survives inside the bars: an inverted clock pin on one lane's
  second-accumulator gate, which captures the same value half a cycle early
  and changes no port (`runs/mutants.rst`).
- Release 1.3's aims for power and area are not met (section Release
  1.3); run r23's clk latency meets its 450 ps aim.
- The SRAMs' views are typical only, so every path through them and their
  power are estimates (10% derate).
- Builds are long: every `repair_timing` runs at one thread for
  repeatability (tree stage 46.8 minutes and global-route repair 90.3 in
  run r23).
- Two detailed routes at ROUTE_THREADS = 12 do not fit side by side in
  48 GB (38.0 GB at the peak in run r23, 41.0 GB in run r18).
- Run r24 repeated run r23's build and compared its stage figures, its
  netlist after the global route and its final GDS, SPEF and views; the
  step hashes were not compared, since run r23's were not kept.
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
- Run r23 (`runs/r23_crossings_repair.rst`, commit `9bdc1c6`): the same
  flow on the mended synchronisers; SIGNOFF PASS, Release 1.2.1, which
  carries Release 1.3's clock trees and gates but none of its aims for
  power and area.

| Aim | Run r18 | Run r19 | Run r20 | Run r22 | Run r23 | Status |
|---|---|---|---|---|---|---|
| Power outside the SRAMs at most 39.8 mW at TT | 44.21 mW | 40.72 mW (clock tree and gates 6.46 mW) | 41.58 mW (clock tree and gates 7.53 mW) | 41.49 mW (clock tree and gates 7.44 mW) | 41.27 mW (clock tree and gates 7.27 mW) | open |
| Standard-cell area at most 11,238 um2 | 11,829.1 um2 | 11,705.1 um2 | 11,668.2 um2 | 11,700.4 um2 | 11,691.5 um2 | open |
| clk latency at SS at most 450 ps | 564.0 ps | 517.4 ps | 455.8 ps | 429.6 ps | 425.2 ps | met in run r23 (Release 1.2.1) |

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

## Release 1.2.1

Release 1.2.1 is the build of commit `9bdc1c6` by run r23, with its views
recorded at commit `a94eb71`: `make final views THREADS=8 ROUTE_THREADS=12`
from a clean clone (the ECO with `ECO_NEW_CELLS=0`), then the whole `make
signoff THREADS=8 ROUTE_THREADS=12 ECO_NEW_CELLS=0` from the same clone
fast-forwarded to `a94eb71`, with the whole sign-off run recorded
(`runs/signoff.csv`), the own checks, the picture and the reports
(`runs/r23_crossings_repair.rst`). It lays out the RTL that repairs the
three faults at the ports, with the synchronisers that the crossings check
asks for, on the frozen outline. It replaces Release 1.2; the ports,
their budgets, the outline and the pins are unchanged (`hortator.lef` is
the same, byte for byte).

- Verdict: SIGNOFF PASS (29 checks passed; frozen, antenna, levels and
  faults not applicable, and record not applicable since `--record` wrote
  `runs/signoff.csv`), with `signoff/pending` empty, the locked limits
  compared (lock 3 of 3, the die area between 62,690 and 62,700 um2 among
  the goals) and `rebuilt` passing with 8 of 8 items; crossings passed
  with 7 of 7. Every own check, the picture and the reports passed in the
  same `make signoff`.
- Margins against the integration margin (+10 ps setup at SS in func, +5
  ps hold at every corner): setup +11.25 ps at SS in func
  (`u_prefetch.bank_fill_select[27]` into bank 2's write data), +84.4 ps
  in shift; hold +5.79 ps at FF (`u_activation.act_write_enable` into the
  activation store's write enable, estimate), +26.1 ps at SS and +17.2 ps
  at TT in both modes. Both single-cycle paths intact (+234.6 and +110.0
  ps at SS); 82,797 placed cells (1.03 of the plan), SLVT 4.19%.
- Hold cells by path class (TT, estimate): bank inputs 231, fill ports
  2,942, APB inputs 241, other ports 894, inside `pclk` 406, inside `clk`
  1,818; 6,532 cells, 553.9 um2 and 834.5 uW in all (Release 1.2: 6,286
  cells, 528.5 um2, 801.5 uW).
- Against Release 1.2: the clk latency at SS is 425.2 ps (564.0 ps
  before), power outside the SRAMs 41.27 mW (44.21), standard-cell area
  11,691.5 um2 (11,829.1), and the wire 6.9% shorter; the flow adds
  Release 1.3's clock trees and gates (runs r19 to r21), the reset gates
  and synchronisers placed at their pins, and the route stage split at the
  repaired global route.
- SHA-256: GDS `d81d469c52fb20352239133754357296b9f51f2d0c0709060f1158dc0f5f6ace`, SPEF at SS and FF (one extraction) `ee282bb1565e96eaf0106484a0781c2b6d09b91f9e9b6c9fc7128f91f1d9c180`; the
  committed views' hashes are in `views/hortator.sha256`.
- The ECO ran with `ECO_NEW_CELLS=0`: its six threshold swaps (five for hold) took hold at
  FF from -3.6 to +5.8 ps in the flow's view, over the +5 ps bar and 0.2 ps
  under the ECO's 6 ps margin for a delay cell, which would have routed
  all 84,893 signal nets again (about 160 minutes). `ECO_NEW_CELLS=0` is
  `make`'s default, and the setting is a stage input of the ECO.

No ECO or metal change outside the flow made this layout or Release 1.2's:
both ECOs are the flow's ECO stage (`flow/eco.tcl` with
`flow/eco_hold.tcl`, `flow/eco_cells.tcl` and `flow/eco_swaps.tcl`), run
by `make`, so no separate ECO script or patch is kept.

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
