Run r10: the first ``make signoff`` from a clean clone to GDS and sign-off
==========================================================================

Run r10 is the committed flow built from a clean clone of the repository
with ``make signoff THREADS=8 ROUTE_THREADS=12``, from synthesis to the GDS,
the views, the whole ``signoff`` run and the project's own checks. An
earlier start of it (commit d5d6943, ``make cts THREADS=3``) had built its
tree and was killed in detailed route; this start rebuilt every stage, and
its tree repeats that one to the figure (setup at SS -1.7 ps, TNS -4.6 ps,
hold +1.9 ps at FF, 2,161 hold cells).

.. image:: r10_final.png

The routed block from M4 up (``flow/final.tcl``'s picture of run r10's
final database).

Commits
-------

The clone started at commit a923ca7. Its first ``make signoff`` built
synthesis to the route stage and stopped in the ECO stage, where
``repair_design`` ended on RSZ-0074 ("Failed to build tree from global
routes") for one slew violation. The clone was then pulled to commit
70004e3, which changes only the ECO's scripts (the hold swaps of
``flow/eco_hold.tcl``, and no second detailed route for slew or
capacitance alone), and ``make signoff`` was started again: the stages up
to the route stage kept their content hashes and were not rerun, and the
ECO, final stage, views, sign-off and own checks ran on 70004e3.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - What happened
   * - Synthesis, floorplan
     - 69,871 standard cells (10,975 flops, 185 clock gates) and 10 macros;
       die 289.170 x 216.810 um less the 101.196 x 86.670 um notch,
       notched core 51,757.1 um2, 45.9% used after the floorplan.
   * - Placement
     - 16 chains (15 on clk of 727 to 728 flops, one on pclk of 54),
       47.1% of the notched core, 16.6 minutes.
   * - Clock tree
     - 798 delay buffers in two balance passes, four hold rounds (-273.3
       to +5.4 ps over SS and FF, 2,161 hold cells), 18.0 minutes. The
       SRAMs are clocked 65.6 to 111.2 ps ahead of their drivers at SS.
   * - Route
     - Global route without overflow in 2.8 minutes. On its parasitics:
       23 slew violations repaired (13 resized, 22 buffers), setup repair
       (240 buffers, 951 resized of which 891 threshold swaps, 7 buffers
       removed), 86 hold buffers; 19.3 minutes, no overflow after it.
       Detailed route: 0 markers after six passes in 105.1 minutes
       (39.4 GB at its peak). The stage took 130.2 minutes.
   * - ECO
     - 3 threshold swaps for setup (-6.3 to +3.3 ps at SS) and 4 for hold
       (-4.3 to +0.4 ps at FF), made on the routed database without new
       wires; 2.1 minutes. One slew miss stays (below).
   * - Final
     - 870,958 fill cells, GDS and extraction in 3.8 minutes.

Detailed route passes (the router's ``Number of violations`` line):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - 0
     - 24,662
     - 32.5
   * - 1
     - 4,913
     - 37.7
   * - 2
     - 3,859
     - 18.9
   * - 3
     - 182
     - 9.5
   * - 4
     - 5
     - 1.7
   * - 5
     - 0
     - 0.3

Timing in the flow
------------------

Worst slack and TNS in ps, func mode, from ``route_timing.rpt`` and
``eco_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - TNS SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Clock tree (placement estimate)
     - -1.7
     - -4.6
     - +23.7
     - +154.2
     - +1.9
   * - Global route
     - -42.3
     - -3,065.3
     - +13.9
     - +188.8
     - -2.5
   * - After the global-route repair
     - -2.8
     - -9.1
     - +13.2
     - +189.6
     - +3.8
   * - Detailed route (extracted)
     - -6.3
     - -9.5
     - +12.9
     - +188.8
     - -4.3
   * - After the ECO
     - +3.3
     - 0
     - +12.9
     - +188.8
     - +0.4

The repair on global-route parasitics, new in this run, took setup at SS
from -42.3 to -2.8 ps before detailed routing; in run r9, without it,
detailed route left -78.7 ps at SS and -152.3 ps of hold at FF.

The slew miss
-------------

One pin is over the 320 ps slew limit at SS on the routed wires:
``place12489/A`` at 375.1 ps, the far end of a 175 um wire driven by
``place20858`` (BUFx2, LVT) on the path from ``rsp_data[12]``'s register
to its port. The SLVT flavour of the driver takes it to 347.3 ps; a larger
buffer has a wider outline, so it needs placement and new wires.

Sign-off
--------

``signoff run signoff/hortator.toml --record`` on run r10's final
database, GDS and synthesized netlist, beside the views and the own checks
(``make -j3``), ended SIGNOFF OPEN in 70 minutes: 25 checks pass, rtl,
slack and electrical are open with their rows in ``signoff/pending``, and
frozen, antenna, rebuilt, levels, faults and record have nothing to judge.
The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +4.2 / +135.6 / +188.8
   * - Setup slack, shift, SS / TT / FF (ps)
     - +50.0 / +315.5 / +439.0
   * - Hold slack, both modes, SS / TT / FF (ps)
     - +4.4 / +7.0 / -1.9 (one endpoint: input ``fill_tlast`` to
       ``u_prefetch.tready``)
   * - clk latency at SS, skew, worst clock slew (ps)
     - 537.8, 93.0, 29.3
   * - Port skew (ps)
     - 58.1
   * - Power at TT with the workload's activity (mW)
     - 108.7 (66.5 in the SRAMs at their fixed figures, 9.4 clock, 1.4
       leakage)
   * - Static IR drop, worst rail
     - 1.29% (9.0 mV)
   * - DRC
     - 0 violations in 128 of 638 windows; 54,466 markers in 14 rules that
       stock blocks also break, not judged
   * - LVS (GDS metal traced to the cells' pins)
     - 0 opens, 0 shorts
   * - Router markers, fresh check
     - 0
   * - Wire length, vias
     - 935,091 um, 889,516
   * - Slew at SS
     - 1 pin over 320 ps (``place12489/A``, 375.1 ps)
   * - RTL comparison
     - 3,260 of 10,984 registers without proof; 215 registers of the RTL
       and 193 of the netlist without a partner

The project's own checks, in the same ``make``: the layout target check
passes but for the cell count (79,971 standard cells, 1.54 times the
planned 52,000, pending as ``placed_cells``; utilization 48.6% of the
notched core, SLVT 3.19%, 1,123 signal pins on their edges, 16 chains
traced against the chain report); the scan shift simulation passes through
all 16 chains (lengths 54 to 728) of the final netlist; the four-state
reset simulation, both lane counts (3 and 4) and the reference model tests
pass.

The hold miss at FF is on a path from an input port, which the sign-off
times with its own port model (``[[timing.port]]``: a BUFx2 driver and a
0 ns minimum input delay); the flow's SDC gave the same path +0.4 ps, so
the ECO's hold swaps, which stopped at 0 ps, left it. The ECO now repairs
hold to a 5 ps margin (commit 04594a1).

A second ECO with that margin and the swap list's name fix (commit
d15e61f), on a copy of run r10's build folder, made 12 threshold swaps (3
for setup, 9 for hold: worst hold over SS and FF -4.3 to +0.8 ps in the
flow). Its sign-off run gave the same -1.9 ps on the same path and the same
slew pin, and was stopped after the slack and electrical checks, so its
figures are not recorded. The path's cells (an input BUFx2 and an AOI21 in
LVT) have less than the 50 ps of setup slack that the swaps keep, because
the port's 480 ps input budget takes most of the cycle; only a hold cell,
with new wires, or a flow SDC that models the port as the sign-off does
will mend it.
