Run r14: make signoff from a clean clone, with the ECO's full reroute
=====================================================================

Run r14 is ``make signoff THREADS=8 ROUTE_THREADS=12`` in a clean clone of
commit ``f15b51a``, started at the beginning of its session and left
untouched to the end: synthesis, every layout stage, the ECO at its
default (``ECO_NEW_CELLS=1``, so that its delay cells and the second full
detailed route ran), the final stage, the views, the whole sign-off with
``--record`` and the project's own checks. Its stage inputs are those of
run r13, and every stage up to detailed routing repeated run r13's figures
exactly; this machine ran the stages about twice as fast.

It is the Release 1.0 run (README, Release 1.0).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Minutes
     - Result
   * - Synthesis, floorplan
     - about 2
     - 70,073 cells after synthesis; 45.9% of the notched core after the
       floorplan
   * - Global placement
     - 8.3
     - 73,099 cells, 46.8%
   * - Placement
     - 2.7
     - 74,787 cells, 47.3%; setup +6.6 ps at SS
   * - Clock tree
     - 12.1
     - 80,302 cells, 48.7%, 2,178 hold cells; setup -1.2 ps at SS, hold
       +0.5 ps at FF after repair
   * - Global route and repair
     - 1.4 and 19.9
     - 0 overflow; after repair setup -3.0 ps at SS, hold -2.3 ps at FF
       (``u_prefetch.skid_a_data[99]``, RSZ-0064)
   * - Detailed route
     - 48.7
     - 0 markers; setup -37.1 ps at SS (``bank_fill_select`` into bank 4's
       write data), hold -2.9 ps at FF
   * - ECO
     - 52.0
     - 32 threshold swaps took setup to +0.1 ps in the ECO's view; hold
       swaps left -0.4 ps, so two delay cells went in front of the two
       endpoints under the 5 ps hold margin, and every signal net (82,175)
       was routed again: 0 markers after 48.5 minutes; then setup -31.1 ps
       at SS (``bank_fill_select[69]`` into bank 5's write data, 114
       endpoints), hold +1.6 ps at FF
   * - Final
     - 2.1
     - 81,096 standard cells, 48.9% of the notched core, SLVT 4.16%; setup
       -31.1 ps at SS, hold +1.6 ps at FF; no slew or capacitance miss
   * - Views
     - about 13
     - GDS, LEF, netlist, Liberty and SPEF at SS and FF, hand-off SDC per
       mode and corner; each SDC read back without the helper gives the
       block's slacks (``HANDOFF CHECK PASS`` in all four)
   * - Sign-off (``--record``)
     - about 34
     - beside the views and the own checks

The ECO's second route undid the threshold swaps: they had been chosen on
the first route's wires, and the new wires of the bank write-data nets came
out slower again, as they had in the route stage (-37.1 ps). Nothing in the
ECO chose swaps on the new wires.

Sign-off
--------

``signoff run signoff/hortator.toml --record`` (the ``signoff-run`` target of
``make signoff``). The tool's lines:

::

   PASS  mutants      2 of 2 items passed, 142 s
   PASS  rtl          6 of 6 items passed, 207 s
   PASS  gatesim      20 of 20 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  drc          3 of 3 items passed, 682 s
   PASS  electrical   13 of 13 items passed, 798 s
   OPEN  slack        38 of 39 items passed, 800 s
           fail setup/func/SS: -0.031071 ns (at least 0),
           u_prefetch.bank_fill_select[69]$_DFF_P_/QN to
           g_bank[5].u_bank.u_ram/wd_in[37]; 114 of 23612 endpoints miss,
           by 0.6335 ns in all [open: run r13 ...]
   PASS  ir           2 of 2 items passed, 1823 s
   PASS  routing      6 of 6 items passed, 2011 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hortator (not signed off): 26 passed; open: slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check read ``not applicable`` because the folder beside the clone
that holds the locked limits was a broken link during the run. It was run
again on the same clone once the link was mended: ``signoff run
signoff/hortator.toml --only lock --out build/signoff/hortator.lock`` gave
``PASS lock 2 of 2 items passed``. The pending row that the slack line
quotes was run r13's; it is now run r14's (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r13 (sign-off subset)
     - Run r14 (whole sign-off)
   * - Setup, func, SS / TT / FF
     - -7.7 / +123.5 / +193.5 ps
     - -31.1 / +116.8 / +173.1 ps
   * - Setup, shift, SS / TT / FF
     - +38.9 / +265.8 / +389.5 ps
     - +11.7 / +253.4 / +387.1 ps
   * - Hold, both modes, SS / TT / FF
     - +17.8 / +11.8 / +0.3 ps
     - +20.2 / +11.6 / +1.6 ps
   * - Worst slew, capacitance at SS
     - met
     - 261.6 ps at ``place22088/A`` (limit 320), 12.99 fF (limit 23.04)
   * - Static IR drop, VDD / VSS
     - not run
     - 1.03% (7.23 mV) / 0.98% (6.86 mV)
   * - Clock at SS: latency, skew, slew at TT, port skew
     - not run
     - 543.8 ps, 82.5 ps, 42.0 ps, 34.8 ps (limit 44.5)
   * - Power at TT (estimate)
     - 109.3 mW
     - 109.4 mW (66.5 mW SRAMs, 9.4 mW clock, 1.4 mW leakage)
   * - DRC, LVS trace
     - 0 in 128 of 638 windows, 0/0
     - 0 in 128 of 638 windows (52,628 stock markers not judged), 0/0
   * - Routing
     - not run
     - 0 opens, 0 shorts, 0 rule violations; 965,109 um of wire, 897,797
       vias
   * - Die area, cells, SLVT
     - 62,695 um2, 81,094, 4.13%
     - 62,695 um2, 81,096, 4.16%

``runs/signoff.csv`` now holds run r14's 17 recorded figures.

Own checks on the final database
--------------------------------

All ran in the same ``make signoff`` and pass: the layout target check
(81,096 cells at 1.01 times the planned 80,000, 48.9%, SLVT 4.16%, macros,
keep-outs, 1,123 pins on their edges, the 16 scan chains traced against
the chain report, layers); the single-cycle check (384 lane operand
registers reached from the banks through combinational logic only, worst
setup +180.4 ps at SS; 192 INT32 accumulators on their own loops, worst
+109.5 ps at SS); the scan shift through all 16 chains of the final
netlist; the four-state reset simulation; both lane counts; the reference
model tests. The SS SPEF of the views, read with the func SDC, gives the
sign-off's worst slacks at SS (-31.07 ps setup, +20.15 ps hold), so it
carries the RC that the sign-off timed with.

Diagnosis of the setup miss
---------------------------

Two causes, each found on this run's databases:

1. The ECO's second route. The fix is a second ECO pass on the rerouted
   database that chooses the threshold swaps again on its wires (run r14b
   below), now part of the ECO stage.
2. The fill input ports' window between setup at SS and hold at FF. The
   ports' budgets count from the reference register's clock, which takes
   the late latency for setup and the early one for hold with no
   reconvergence credit against the capture clock: on the tree of this run
   the reference register's clock arrived 76 ps after the skid registers'
   at SS for setup, and the skid registers' 48 ps after the reference
   register's at FF for hold. Hold repair had then put HB4xp67 delay cells
   on these paths, about 40 ps each at FF but 100 to 130 ps at SS, two on
   many paths: one at the port, and one at the skid register's D pin behind
   the mux, placed for the internal ``skid_b_data`` to ``skid_a_data`` path
   (whose capture clock arrives 45 ps late at FF), which delays the port
   path too. On run r14b's final database ``fill_tdata[87]`` to
   ``u_prefetch.skid_a_data[87]`` keeps +62.0 ps of hold at FF while its
   setup at SS misses by 12.1 ps. Hold repair now uses buffers first (12 to
   16 ps each at FF) and the delay cells only where buffers leave a miss
   (run r14c below).

Run r14b: a second ECO pass on run r14's rerouted database
-----------------------------------------------------------

A copy of run r14's ECO output (``5_eco.odb`` and its SPEF, as
``5_eco_routed``) went through the ECO's new second pass (commit
``869050c``: ``ECO_INPUT=5_eco_routed``, threshold swaps with a 5 ps setup
margin, no new cells), the swap stage and the final stage, at four threads,
outside ``make``:

- setup at SS from -31.1 to -12.7 ps in the flow's timing (49 swaps for
  setup, 4 for hold; 131 other resizes were left out, since a resize would
  need new wires: 130 of them were HB4xp67 hold cells on the fill ports
  that repair wanted as BUFx4, which shows where the margin is lost); hold
  +4.8 ps at FF;
- the worst paths are now the fill input ports into ``skid_a_data`` (the
  bank write path is mended): ``fill_tdata[126]`` -12.7 ps, with two
  HB4xp67 cells giving 216 ps of its 292 ps at SS.

The sign-off was not run on run r14b; its figures are the flow's.

Run r14c: hold repair with buffers first, routed
-------------------------------------------------

From run r14's tree database (``4_1_tree.odb``, before its repair), the tree
stage's repair, the whole route stage, the ECO (with ``ECO_NEW_CELLS=0``),
the swap stage and the final stage ran with the scripts of commits
``869050c`` and ``ca557ba``, outside ``make`` (tree repair at four threads,
route and ECO at twelve, the rest at eight). Commit ``ca557ba`` came from
this run: its first ECO left one resize out (OR5x1 to OR5x2 on a bank
write-data path), which took its final database from +5.2 ps in the ECO's
view to -10.7 ps at SS; the ECO now undoes such a resize, holds the cell
and chooses the swaps again.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run r14
     - Run r14c
   * - Hold cells after the tree's repair
     - 2,178 (HB4xp67 delay cells)
     - 5,727 (buffers; 22 delay cells for what buffers left, on the pclk
       reset synchroniser)
   * - Cells, utilization after the tree
     - 80,302, 48.7%
     - 83,851, 49.1%
   * - After global-route repair, setup SS / hold FF
     - -3.0 / -2.3 ps (RSZ-0064 on ``skid_a_data[99]``)
     - -5.7 / +4.6 ps (263 hold buffers, one round)
   * - After detailed route (0 markers both), setup SS / hold FF
     - -37.1 ps, TNS -768.5 ps / -2.9 ps
     - -24.9 ps, TNS -106.9 ps / -0.4 ps; detailed route 42.1 min
   * - ECO
     - two delay cells and a second full route (52.0 min), setup -31.1 ps
     - 32 threshold swaps, no new cell (0.9 min); setup +5.2 ps, hold
       +5.6 ps in the ECO's view
   * - Final report, setup SS / hold FF
     - -31.1 / +1.6 ps
     - +5.2 / +5.6 ps
   * - Standard cells in the final database
     - 81,096 (1.01 times the planned 80,000)
     - 84,575 (1.06 times)
   * - Sign-off slack and electrical checks
     - slack open (-31.1 ps), electrical pass
     - slack: setup func +5.2 / +129.6 / +185.0 ps and shift +22.9 /
       +246.2 / +375.2 ps at SS / TT / FF, hold +15.9 / +14.0 / +5.6 ps in
       both modes; electrical pass (worst slew 260.8 ps)

After the detailed route the worst setup paths are the bank write-data
paths (``bank_fill_select`` into the banks), as in run r14; the fill input
ports no longer appear among the worst ten. Run r14c is not a
``make signoff`` from a clean checkout, and only the two checks above ran
on it; it decides the flow of the next one.

The sign-off's slack and electrical checks on run r14c's final database
(``signoff run signoff/hortator.toml --only slack,electrical --out
build/signoff/hortator.r14c``): ``PASS electrical 13 of 13``; ``FAIL slack
39 of 40``, whose one failing item is the pending row itself ("nothing fails
under the pending row hortator:slack: remove the row"); every setup and
hold item passes. The row stays, because it describes the release run
(run r14), and is to go with the next ``make signoff``.
