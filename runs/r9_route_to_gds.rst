Run r9: detailed route, ECO, GDS and the first full sign-off on a layout
========================================================================

Run r9 is run r8's placement and clock tree (commit e793f35, the tree stage
without the repeated hold repair) routed with the layer adjustments of
commit 8338530. Its stages after the tree ran by hand with the committed
stage scripts, from their own build folder, as listed below; none of them
came from a ``make signoff`` of one commit.

.. image:: r9_final.png

The routed block from M4 up (``flow/final.tcl``'s picture, drawn from run
r9's final database): the eight banks along the north edge with their pin
escape on M5 and M7, the crossbar's long M6 wires under them, and the two
stores in the south.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Script
     - What happened
   * - Route
     - ``flow/route.tcl`` of commit 208db98, 12 threads
     - Global route without overflow in 3.4 minutes, detailed route clean
       (0 markers) after six passes in 101 minutes, 39.1 GB at its peak;
       the stage took 111.7 minutes with extraction.
   * - ECO, first try
     - ``flow/eco.tcl`` of commit 2f74406
     - Crashed on the first threshold swap, in the global router's
       ``addDirtyNet``, since nothing had routed in the session.
   * - ECO, second try
     - ``flow/eco.tcl`` of commit 9c94d02
     - 20 threshold swaps took setup at SS from -78.7 to +0.1 ps; 62 hold
       cells took the worst hold slack from -145.6 to +5.2 ps (placement
       estimate). The reroute of 969 nets (117 with new pins and those of
       581 neighbouring cells), with every other wire kept, took 32.5
       minutes for its first pass (3,364 markers) and stopped in its third
       pass after 65 minutes with DRT-1231 on the scan enable pins of two
       flops.
   * - ECO, third try
     - the second try's swaps only, in a session of their own
     - The swaps, made after a global route in the same session, took the
       wires off all 51 nets of the swapped cells, which the sign-off GDS
       trace found open (LVS) and extraction found without parasitics.
   * - ECO, kept
     - ``flow/eco_swaps.tcl`` of commit 695e69a
     - The 19 threshold swaps of the second try made on the routed
       database in a plain session, which keeps every wire. The twentieth
       change, a hold cell from HB4xp67 to BUFx4, changes the cell's
       outline and was left out. No hold cell was added.
   * - Final
     - ``flow/final.tcl`` of commit 9c94d02
     - 872,309 fill cells, DEF, netlist, GDS through the platform's layer
       map with the SRAMs as empty cells, and extraction, in 4.9 minutes.
   * - Views, own checks, sign-off
     - ``flow/views.tcl``, ``flow/check_floorplan.tcl``,
       ``tests/scan/run.sh`` and ``signoff run --record``, commit bf355fa
     - See below.

What the ECO steps changed in the flow: the ECO now global-routes before
any swap, lists its threshold swaps for ``flow/eco_swaps.tcl`` when it does
not route again, repairs slew and capacitance on the extracted parasitics,
and when it adds cells it clears every signal wire and routes from new
guides, as the route stage does. That last path has not run yet.

Detailed route
--------------

The router's count after each pass (the "Completing 100%" line, and the
``Number of violations`` line that follows it):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Violations
     - Minutes
   * - 0
     - 17,534
     - 23,943
     - 30.8
   * - 1
     - 4,104
     - 4,696
     - 39.6
   * - 2
     - 3,253
     - 3,531
     - 19.9
   * - 3
     - 117
     - 120
     - 9.2
   * - 4
     - 3
     - 3
     - 1.0
   * - 5
     - 0
     - 0
     - 0.6

Passes 0 and 1 repeated the previous session's run r9 to the marker. After
pass 2 the 3,531 markers lay in the crossbar band under the banks (x 60 to
240 um, y 80 to 140 um), mostly M2 end-of-line keep-out (1,734) and
end-of-line spacing (343). Passes 3 to 5, which repair only around
markers, cleared them.

Timing
------

Worst slack in ps, func mode, with the route stage's extraction (after
route) and the final stage's (after the swaps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - TNS SS
     - Hold SS
     - Setup FF
     - Hold FF
     - TNS hold FF
   * - Global route
     - -42.7
     - -3,191
     - -28.9
     - +188.8
     - -144.3
     - -1,407
   * - Detailed route
     - -78.7
     - -995
     - -45.5
     - +174.4
     - -152.3
     - -1,573
   * - Final (19 swaps)
     - -2.6
     - -2.6
     - -45.5
     - +174.4
     - -152.3
     - -1,573

Setup at SS lost 36 ps from global to detailed route on the fill crossbar:
``u_prefetch.bank_fill_select[44]`` reaches about 50 select inputs through
an inverter and two BUFx5, and from them bank 3's write data. In that path
bank 3's clock arrives at 439.6 ps and the launching flop's at 579.6 ps
(SS, with the derates); the tree stage had put the bank 92 ps ahead of its
drivers without derates. The worst hold misses are on scan SI pins, most
on the pclk chain with its 250 ps of hold uncertainty.

Sign-off
--------

``signoff run signoff/hortator.toml --record`` on commit bf355fa, with run
r9's final database, GDS and synthesized netlist, ended SIGNOFF OPEN in 65
minutes: 25 checks pass, rtl, slack and electrical are open with their
rows in ``signoff/pending``, and antenna, frozen, rebuilt, levels, faults
and record have nothing to judge. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +0.1 / +122.7 / +174.4
   * - Setup slack, shift, SS / TT / FF (ps)
     - +31.5 / +303.2 / +436.1
   * - Hold slack, both modes, SS / TT / FF (ps)
     - -45.5 / -112.8 / -152.3
   * - clk latency at SS, skew, worst clock slew (ps)
     - 539.6, 80.2, 37.4
   * - Port skew (ps)
     - 59.2
   * - Power at TT with the workload's activity (mW)
     - 108.4 (66.6 in the SRAMs at their fixed figures, 9.4 clock, 1.4 leakage)
   * - Static IR drop, worst rail
     - 1.40% (9.8 mV)
   * - DRC
     - 0 violations in 128 of 638 windows; 53,273 markers in 14 rules that
       stock blocks also break, not judged
   * - LVS (GDS metal traced to the cells' pins)
     - 0 opens, 0 shorts
   * - Router markers, fresh check
     - 0
   * - Wire length, vias
     - 921,425 um, 869,570

The first sign-off run, on the third ECO try's database, was stopped once
LVS and extraction had found the 51 open nets; it also showed that the
structure check needed the unread and constant ports listed, which the
configuration now does with the interface's reasons.

The project's own checks on the same database: ``flow/check_floorplan.tcl``
passes every item but the cell count (79,571, pending as placed_cells), and
``tests/scan/run.sh`` shifts through all 16 chains of the final netlist and
passes. The views (GDS, LEF, netlist, SDC, Liberty and SPEF at SS and FF)
were written, each corner in a session of its own.
