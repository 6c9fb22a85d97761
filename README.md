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

![Placed layout](runs/r5_place.png)

The block is **not signed off**. The design is placed on its floorplan, and
the clock tree, routing and the full sign-off run are still open.

## Targets and results

Figures are from commit `3528e8d`: run r5 for the layout (see `runs/`) and
the bench and mutant runs of `signoff` on the final commit of the bench. "Estimate" marks
figures that rest on the SRAMs' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack at SS after placement, 889 ps | no worse than -44 ps at placement | +7.3 ps, TNS 0 (-142.4 ps before setup repair), estimate | r5 |
| Sustained throughput, fraction of peak | at least 0.875 | 95.57 weights a cycle at 3 lanes, 0.996 | bench `+test=workload` |
| Lanes | 3 to 4 | 3, from the first synthesis (79,586 cells at 3 lanes, 91,141 at 4) | specification |
| Placed standard cells | about 52,000 planned | 73,212 (69,871 synthesized) | r5 |
| Utilization over the notched core | 46% at the start | 45.8% at floorplan, 47.0% placed | r5 |
| Outline | 4:3 less the NE corner (35% x 40%) | 289.17 x 216.81 um less 101.20 x 86.67 um, core 51,757 um2 | r5 |
| Bench, coverage, mutants | all runs pass; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 10 of 10 runs pass; 99.3% and 99.0% (scratch run before the port registers); 27 of 30 and 20 of 20 | `signoff --only lock,design,bench,mutants` |
| SLVT share | at most 28% | 251 of 73,212 cells (0.3%) after placement | r5 |
| Static IR drop | 3% a rail | not run yet | |
| Hold, clock tree, routing, DRC, LVS | clean | not run yet | |

## Building

Required tools, all on the project's machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, jq,
the OpenROAD flow's ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff` lock, design, bench and mutants, synthesis, floorplan and placement, the early sign-off on the placed database, the floorplan and scan target check, both lane counts and the four-state reset simulation |
| `make synth`, `make floorplan`, `make place` | One stage each, into `build/hortator/`; a stage reruns when the content of its inputs changes |
| `make bench` | `signoff run signoff/hortator.toml --only lock,design,bench,mutants` |
| `make signoff` | Every stage to GDS, the views and the whole sign-off run (the clock tree, routing and final stages are not written yet) |

`THREADS` (default 8) is pinned for repeatable layouts. `build/` may be a link
to a cache folder.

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
  count, with both single-cycle paths in one stage each.
- The reference model, ten bench runs that all pass, coverage (99% of lines
  and branches in a scratch run) and mutants at their bars in CI.
- Floorplan on the notched outline, pins by query on their edges, macros
  placed from the data flow, the power grid up to M7, taps, scan flop swap,
  scan stitching (15 chains on clk and one on pclk), placement with setup
  repair.

Open:

- Timing is met only at placement with ideal clocks and estimated wires.
- The clock tree, routing, GDS, the hand-off views and the whole sign-off
  run are not built yet, so hold, IR drop, the final SLVT share, DRC and LVS
  are not measured. Coverage joins CI at RTL freeze, which has not been
  declared.
- The scan shift simulation through all 16 chains is not written yet.
- The design is about 70,000 cells against the 52,000 of the plan, at the
  smaller of the two accepted lane counts (the specification's opening
  section gives the reasons). The locked limits give 104,000 as the planned
  size, which differs from the requirement's 52,000.
- Three mutants survive inside the bars because they change nothing visible
  at the ports; `runs/mutants.rst` gives the reason for each.
- The RTL's immediate assertions are not guarded by reset, and a Verilator
  build started from random flop values fails one of them at time 0.
- The floorplan check does not yet trace the stitched scan chains.
