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

![Routed layout of run r10, M4 and above](runs/r10_final.png)

The block is **not signed off**. Run r10 is the first `make signoff` from a
clean clone that reached GDS (`runs/r10_make_signoff.rst`). Run r11 ran the
current ECO, the final stage, the views, the whole `signoff` run and the
project's own checks again on run r10's routed database
(`runs/r11_eco_port_reference.rst`). Setup and hold now pass in every mode
and corner. The sign-off ends OPEN on two items (`signoff/pending`): one
pin is 55 ps over the slew limit at SS, and the RTL comparison finds the
register names of the old synthesis. The synthesis that keeps the RTL's
names (commit `a76eac1`) passes the RTL comparison with every register
proved on its clock-tree database (run r12, `runs/r12_synthesis_names.rst`)
and has not been routed. Every other check passes or has nothing to judge,
and the project's own checks pass but for the cell count, which is pending.

## Targets and results

Figures are from run r11: run r10's stages up to the route (commit
`a923ca7`, synthesis of that commit), then the ECO, final stage, views,
full `signoff` run (`runs/signoff.csv`) and own checks on commits `5ba1f4b`
to `fd6d9be`, unless a row names another run. "Estimate" marks figures that
rest on the SRAMs' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack, 889 ps | met at SS, FF and TT in both modes | met in every mode and corner; worst +4.2 ps at SS (func), +50.0 ps at SS (shift), +135.6 ps at TT and +188.8 ps at FF (func) (estimate) | r11 signoff |
| Hold slack | met at every corner | met in every mode and corner; worst +2.6 ps at FF, +4.4 ps at SS and +7.0 ps at TT, in both modes | r11 signoff |
| Sustained throughput, fraction of peak | at least 0.875 | 95.57 weights a cycle at 3 lanes, 0.996 | bench `+test=workload` |
| Lanes | 3 to 4 | 3, from the first synthesis (69,871 cells at 3 lanes in run r10; 91,141 at 4) | specification, r10 |
| Placed standard cells | about 52,000 planned | 79,971 in the final database (1.54 times; listed in `signoff/pending`) | r11 |
| Utilization over the notched core | 46% at the start | 48.6% final (cells, taps and macros, 25,137 um2 over 51,757 um2) | r11 |
| Outline | 4:3 less the NE corner (35% x 40%) | 289.17 x 216.81 um less 101.20 x 86.67 um, die 53,924 um2 (bounding box 62,695 um2), notched core 51,757 um2 | r11 |
| Clock | slew at most 60 ps at TT, port registers near the mean arrival | clk latency 537.8 ps at SS, skew 93.0 ps, worst clock slew 29.3 ps; port skew 58.1 ps; the clock check passes | r11 signoff |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 10 of 10 runs pass on RTL and final netlist; 100% of lines and branches counted (3 of 485 points excluded with their reason); 29 of 30 and 20 of 20 | r11 signoff |
| SLVT share | at most 28% | 2,550 of 79,971 cells (3.19%) | r11 |
| Routing | no overflow, no marker | 0 overflow; 0 markers after six detailed-route passes (105.1 minutes) | r10 |
| DRC, LVS | clean | DRC: 0 violations in the 128 of 638 windows that the deck ran on (54,466 markers in 14 rules that stock blocks also break, not judged); LVS: 0 opens or shorts in the GDS trace (no device deck for ASAP7) | r11 signoff |
| Static IR drop | 3% a rail | 1.29% (9.0 mV) worst rail, fed from the 27 M7 pin shapes of each rail (estimate) | r11 signoff |
| Power | reported | 108.7 mW at TT with the workload activity at 1.125 GHz, 66.5 mW of it in the SRAMs at their fixed figures, 9.4 mW clock, 1.4 mW leakage (estimate) | r11 signoff |
| Slew, capacitance | within Liberty's limits | 1 pin over the 320 ps slew limit at SS (`place12489/A` at 375.1 ps, the far end of a 175 um wire from a BUFx2); capacitance met | r11 signoff |
| RTL comparison | every register proved | 3,260 of 10,984 registers without proof on run r11 (old synthesis); all 11,025 proved on run r12's clock-tree database | r11 signoff, r12 |

## Building

Required tools, all on the project's machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, jq,
the OpenROAD flow's ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff` lock, design, bench, mutants and coverage, synthesis, floorplan and placement, the early sign-off on the placed database, the floorplan and scan target check, both lane counts and the four-state reset simulation |
| `make synth`, `make floorplan`, `make place` | One stage each, into `build/hortator/`; a stage reruns when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make final`, `make views` | The clock tree, routing, the ECO on the routed database, fill and GDS, and the hand-off views |
| `make bench` | `signoff run signoff/hortator.toml --only lock,design,bench,mutants,coverage` |
| `make signoff` | Every stage to GDS, then the views, the whole sign-off run (figures recorded in `runs/signoff.csv`) and the project's own checks side by side |
| `make check-final`, `make scan-shift` | The layout target check and the scan shift simulation on the final database and netlist |

`THREADS` (default 8) is pinned for repeatable layouts, and routing uses
`ROUTE_THREADS` (default 12). `build/` may be a link to a cache folder. A
whole `make signoff` takes several hours, most of it in detailed routing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hortator_pkg.sv` sets `LANES` |
| `tb/` | The self-checking top-level bench and the SRAM models |
| `model/` | The reference model and the generator of `tests/cases/` |
| `tests/` | Expected results, the lane-count and reset simulations, the kit cell model for own simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | The locked limits and the sign-off configuration |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | The runs table and a record of each run that decided something |

## Status

Closed:

- Specification, interface, design review (ten plan faults and three cases
  of a second reading) and integration notes.
- Full-size RTL at three lanes, chosen from the first synthesis's cell
  count, with both single-cycle paths in one stage each. RTL freeze is
  declared at commit `3528e8d` (specification, section RTL freeze).
- The reference model, ten bench runs that all pass on the RTL and on the
  final netlist, coverage (lines and branches above the bars, with the
  unreachable merge saturation branches excluded) and mutants at their
  bars (29 of 30 and 20 of 20), all in CI but the netlist runs.
- Floorplan on the notched outline, pins by query on their edges, macros
  placed from the data flow, the power grid up to M7, taps, scan flop swap,
  16 chains stitched by clock net and place, placement with setup repair,
  the clock tree with hand-balanced gated branches and the SRAMs clocked
  ahead of their drivers.
- One `make signoff` from a clean clone to GDS and the full sign-off (run
  r10): global route without overflow, repair on its parasitics, detailed
  route without a marker, the ECO, fill and GDS. The views (GDS, LEF,
  Liberty and SPEF at SS and FF in a session each, netlist, SDC) are
  written from the final database.
- Setup and hold in every mode and corner (run r11). The ECO and the final
  stage read the extracted parasitics before the SDC, so that the port
  budgets stand on the register that the sign-off picks; run r10's ECO had
  read the `fill_tlast` hold path at +0.4 ps where the sign-off read -1.9
  ps, and now reads -1.8 ps there. Threshold swaps on the routed database
  then took it to +2.6 ps at sign-off without a new wire.
- In run r11 the sign-off checks of timing, placement, macros, grid,
  routing, parasitics, corners, clocks, DRC, LVS (metal traced to the
  cells' pins; ASAP7 has no device deck), IR drop, power, equivalence,
  crossings, structure, gate-level simulation, bench, coverage and mutants
  pass, and so do the project's own checks on its final database: the
  layout target check (utilization, pins, macros, keep-outs, layers, SLVT
  share, cell count, the 16 chains traced against the chain report), the
  scan shift simulation through all 16 chains of the final netlist, the
  four-state reset simulation, both lane counts and the reference model
  tests.
- A synthesis that keeps the RTL's register names (commit `a76eac1`): the
  arrays are mapped word by word before synthesis and equal flops are kept
  apart. The RTL comparison passes with all 11,025 registers proved on its
  floorplan and clock-tree databases (run r12).

Open (each sign-off miss is in `signoff/pending` with its figure):

- No `make signoff` has run at the current commit. Its synthesis (commit
  `a76eac1`) and route stage (commit `fd6d9be`) are newer than run r11's
  layout, which comes from commit `a923ca7` up to the route.

- Slew at SS (run r11): one pin, `place12489/A` at 375.1 ps against 320,
  at the far end of a 175 um wire from a BUFx2 on `rsp_data[12]`'s output
  path. A BUFx4 gives 280.8 ps on the same wire, but a larger cell needs
  legalising and new wires. The ECO adds cells and routes again only for a
  hold miss: a reroute of only the changed cells' nets stopped three times
  on DRT-1231 at pins of untouched flops (run r11), and a full reroute
  takes about 110 minutes.
- The RTL comparison on run r11, whose layout comes from the old synthesis:
  215 registers of the RTL and 193 of the netlist have no partner, and
  3,260 registers that read them have no proof. Equivalence between the
  synthesized and final netlists passes. The new synthesis needs a full
  `make signoff` (run r12 stopped before detailed routing).
- Run r12's first repair at global route left 13 pins of one net at 372 ps
  of slew at SS. The route stage now repairs slew a second time after the
  setup and hold repair (commit `fd6d9be`), which left none at global route
  in run r12; detailed routing may still move slew, as it did on run r10's
  `place12489/A`.
- The design is about 80,000 cells against the 52,000 of the plan, at the
  smaller of the two accepted lane counts (the specification's opening
  section gives the reasons). The locked limits give 104,000 as the
  planned size, which differs from the requirement's 52,000.
- The SDC views source a Tcl file of the sign-off tools for the port budgets
  at the mean clock arrival (integration notes, Hand-off views).
- One mutant survives inside the bars: an inverted clock pin on one lane's
  second-accumulator gate, which captures the same value half a cycle early
  and changes no port in a zero-delay simulation (`runs/mutants.rst`).
- The RTL's immediate assertions are guarded by the synchronised core reset,
  so a simulation that starts from random flop values before any reset can
  fire one at time 0.
