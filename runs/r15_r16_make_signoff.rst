Runs r15 and r16: make signoff from clean clones, signed off
=============================================================

Both runs are ``make signoff THREADS=8 ROUTE_THREADS=12`` in a clean clone
of main, each left untouched to its end: synthesis, every layout stage, the
ECO at its default (``ECO_NEW_CELLS=1``), the final stage, the views, the
whole sign-off with ``--record``, the project's own checks and the layout
picture.

- Run r15 built commit ``c33bbfe``, the first ``make signoff`` with hold
  repair by buffers first and the ECO's repeated threshold swaps (commits
  ``869050c`` and ``ca557ba``). It met setup and hold at every corner in
  both modes. Its verdict was SIGNOFF FAIL, only because the pending row
  for the release run's setup miss still stood while nothing failed under
  it.
- Run r16 built commit ``66424eb``, which differs from ``c33bbfe`` only by
  that row's removal (``signoff/pending`` is now empty). It was started
  from a new clean clone while run r15's sign-off was still running, and
  gave **SIGNOFF PASS**.

Run r16 is the Release 1.1 run (README, Release 1.1).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Stage
     - Run r15 (minutes; result)
     - Run r16 (minutes; result)
   * - Synthesis, floorplan
     - about 2; 70,073 cells, 45.9% of the notched core
     - about 1; the same
   * - Global placement
     - 7.3; 73,099 cells, 46.8%
     - 6.8; the same
   * - Placement
     - 2.7; 74,787 cells, 47.3%, setup +6.6 ps at SS
     - 2.6; the same
   * - Clock tree
     - 11.3; 83,602 cells, 49.0%, 5,478 hold cells (buffers in two rounds,
       then delay cells for the 15 endpoints that buffers left); after
       repair setup -1.2 ps at SS, hold +0.5 ps at FF
     - 12.3; the same figures, but a different database (below)
   * - Global route and repair
     - 1.4 and 17.8; 0 overflow before and after; 429 hold buffers; after
       repair setup -3.5 ps at SS, hold +9.1 ps at FF
     - 0.9 and 16.1; 0 overflow before and after; 428 hold buffers; after
       repair setup -1.0 ps at SS, hold +9.2 ps at FF
   * - Detailed route
     - 47.1; 0 markers; setup -21.7 ps at SS (TNS -137.3 ps, bank 5's write
       data), hold +1.1 ps at FF
     - 44.0; 0 markers; setup -13.0 ps at SS (TNS -57.1 ps), hold -6.7 ps
       at FF
   * - ECO
     - 0.6; 17 threshold swaps for setup (+5.1 ps at SS in the ECO's view),
       6 for hold (+5.3 ps over SS and FF); no new cell, no second route
     - 0.6; 24 threshold swaps for setup (+7.1 ps at SS), 5 for hold (from
       -8.7 to +1.3 ps over SS and FF; a second round found no cell on the
       missing paths that could be slowed); hold was then not negative, so
       no new cell and no second route
   * - Final
     - 2.1; 84,490 standard cells, 49.2%, SLVT 4.00%; no slew or
       capacitance miss
     - 2.1; 84,528 standard cells, 49.2%, SLVT 4.00%; no slew or
       capacitance miss
   * - Views, sign-off, own checks, picture
     - about 33, side by side; sign-off run 1,952 s
     - about 33, side by side; sign-off run 1,943 s
   * - Whole run
     - 2 hours 11 minutes
     - 2 hours 6 minutes

The two runs had the same stage inputs (the content hashes of every stage
up to the tree agree) and repeated each other exactly through placement.
They parted at the end of the tree stage: ``optimize_mirroring`` after the
tree's legalisation gave an HPWL of 858,744.9 um in run r15 and 858,745.2
um in run r16; apart from run times the two tree logs differ only in that
line, and the tree databases differ. From there the runs went their own ways (-21.7
against -13.0 ps of setup after the detailed route). OpenROAD's pull
request "dpl: make optimize_mirroring deterministic" names the same
command; whether the installed OpenROAD predates it was not checked. A
layout therefore repeats only up to the tree stage, and each run's figures
are its own.

Sign-off
--------

``signoff run signoff/hortator.toml --record`` (the ``signoff-run`` target
of ``make signoff``). Run r15's lines that differ from a pass:

::

   FAIL  slack        39 of 40 items passed, 918 s
           fail pending/*: nothing fails under the pending row hortator:slack: remove the row
   SIGNOFF FAIL hortator (not signed off): 27 passed; failed: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Run r16's last lines:

::

   PASS  slack        39 of 39 items passed, 867 s
   PASS  corners      11 of 11 items passed, 867 s
   PASS  ir           2 of 2 items passed, 1824 s
   PASS  routing      6 of 6 items passed, 1943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hortator: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every other check of run r16 (lock, size, structure, design, bench,
equiv, crossings, mutants, coverage, rtl, gatesim, grid, lvs, drc, macros,
power, parasitics, electrical, placement, clocks, exceptions, constrained,
sdc) printed PASS.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Run r14 (Release 1.0)
     - Run r15
     - Run r16 (Release 1.1)
   * - Setup, func, SS / TT / FF (ps)
     - -31.1 / +116.8 / +173.1
     - +5.1 / +128.0 / +183.1
     - +7.1 / +129.1 / +199.1
   * - Setup, shift, SS / TT / FF (ps)
     - +11.7 / +253.4 / +387.1
     - +30.6 / +261.9 / +387.8
     - +41.3 / +261.7 / +388.8
   * - Hold, both modes, SS / TT / FF (ps)
     - +20.2 / +11.6 / +1.6
     - +15.4 / +12.5 / +5.3
     - +12.2 / +10.5 / +1.9
   * - Worst setup path at SS
     - ``bank_fill_select[69]`` to bank 5's ``wd_in[37]``
     - ``bank_fill_select[69]`` to bank 5's ``wd_in[37]``
     - ``bank_fill_select[40]`` to bank 3's ``wd_in[27]``
   * - Worst hold path at FF
     - not recorded here
     - not recorded here
     - ``apb_paddr[11]`` to ``u_apb.apb_word_address[7]``
   * - Worst slew; worst capacitance
     - 261.6 ps; 12.99 fF
     - 260.2 ps; 12.98 fF
     - 260.2 ps at ``u_prefetch.g_entry[1].entry_data[37]`` SI, SS
       (limit 320); 12.35 fF at FF (limit 23.04)
   * - Static IR drop, VDD / VSS
     - 1.03% (7.23 mV) / 0.98% (6.86 mV)
     - 1.04% (7.26 mV) / 0.98% (6.84 mV)
     - 1.02% (7.16 mV) / 0.96% (6.72 mV)
   * - Clock at SS: latency, skew; slew at TT; clk port skew (limit 44.5)
     - 543.8, 82.5; 42.0; 34.8 ps
     - 541.4, 86.5; 37.6; 33.7 ps
     - 541.7, 89.2; 38.6; 35.1 ps
   * - Power at TT (estimate)
     - 109.4 mW
     - 109.9 mW
     - 109.9 mW (66.5 mW SRAMs, 9.4 mW clock, 1.4 mW leakage)
   * - DRC (128 of 638 windows), LVS trace
     - 0, 0/0
     - 0, 0/0
     - 0 (52,639 stock markers not judged), 0/0
   * - Routing
     - 965,109 um, 897,797 vias
     - 970,583 um, 918,780 vias
     - 0 opens, 0 shorts, 0 rule violations; 970,418 um, 918,078 vias
   * - Die area, cells, SLVT
     - 62,695 um2, 81,096, 4.16%
     - 62,695 um2, 84,490, 4.00%
     - 62,695 um2, 84,528, 4.00%

``runs/signoff.csv`` now holds run r16's 17 recorded figures.

Run r16's hold at FF, +1.9 ps on an APB input port path, is thinner than
run r11's +2.7 ps and run r15's +5.3 ps. After the detailed route hold at
FF missed by 6.7 ps (8.7 ps as the ECO read it). The ECO's threshold swaps
brought the worst hold to +1.3 ps in the ECO's view, and a second round
found no cell on the missing paths that a slower flavour would mend. The ECO adds delay cells, with the second full route that
they bring, only for a negative hold slack, so it stopped there. Its setup
at SS is +7.1 ps, against +4.2 ps in run r11.

Own checks on the final database
--------------------------------

All ran in run r16's ``make signoff`` and passed:

- the layout target check: 84,528 cells at 1.06 times the planned 80,000,
  49.2% of the notched core, SLVT 4.00% (3,381 cells), macros, keep-outs,
  1,123 pins on their edges, the 16 scan chains traced against the chain
  report, layers;
- the single-cycle check: 384 lane operand registers reached from the
  banks through combinational logic only, worst setup +210.9 ps at SS; 192
  INT32 accumulators on their own loops, worst +120.8 ps at SS (run r15:
  +178.4 and +119.5 ps);
- the scan shift through all 16 chains of the final netlist;
- the four-state reset simulation;
- both lane counts;
- the reference model tests.

The hand-off SDC of each mode and corner, read back without the sign-off's
helper, gave the block's slacks (``HANDOFF CHECK PASS`` in all four). The
SS view's SPEF with the func SDC gave +7.13 ps setup and +12.24 ps hold, the
sign-off's +7.133 and +12.244 ps at SS.

Worst setup paths by class
--------------------------

``flow/report_path_classes.tcl`` read run r16's final database with its
SPEF (func mode, SS). It took the worst path to each of the 23,820
endpoints with a constrained setup path and sorted them by class. It
printed 421 STA-2204 messages (424 on run r15's database). All of them come
from its two ``catch`` calls that ask a path for its start or end clock;
an uncaught error there would have stopped the script. Such paths are filed
by their pins.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Class
     - Endpoint pins
     - Worst (ps)
     - Worst path
   * - Lane operand (bank read through the read crossbar)
     - 768
     - +67.3
     - ``u_read_crossbar.select[0]`` to ``g_lane[0].weights[2]``
   * - INT32 accumulate loop
     - 384
     - +23.5
     - ``u_compute.scaled_start`` to ``g_lane[2].acc_second[25]``
   * - Rest of the lane
     - 3,222
     - +10.0
     - ``g_lane[2].weights[81]`` to ``g_lane[2].pair_sum[10][12]``
   * - Fill path
     - 6,938
     - +7.1
     - ``u_prefetch.bank_fill_select[40]`` to bank 3's ``wd_in[27]``
   * - Ports
     - 1,918
     - +7.4
     - ``fill_tdata[72]`` to ``u_prefetch.skid_a_data[72]``
   * - ``clk`` and ``pclk`` crossings
     - 2,475
     - +41.3
     - ``u_apb.apb_word_address[0]`` to ``u_registers.core_read_data[17]``
   * - Other
     - 8,115
     - +12.1
     - ``u_compute.u_merge.select_valid`` to ``u_compute.u_merge.merged[39]``

The fill write path limits the clock. Of the 20 worst endpoints, 16 are a
bank's write data behind ``bank_fill_select``. One is a fill port into the
skid buffer, two are in the lanes and one is in the merge. On run r15's
database it was also the fill path (+5.1 ps, 16 of 20).

Each bank has twelve one-hot select registers, one for each slot of the
fill buffer. Each gates its slot's 128 bits into an OR of twelve in front of
the bank's write-data pins (the fill crossbar). So one select register
drives 128 gates along the bank's pin edge. Those pins take the SRAM's
setup from its typical-only view, with the 10% derate.

Margin there would come from copies of each select register for parts of
the 128 bits. Another way is to register the write data beside each bank:
that costs one more cycle of fill latency and is an RTL change after the
freeze.

The single-cycle paths' own check reads +210.9 ps for the bank read and
+120.8 ps for the accumulate loop on the same database. The class table
gives less for those registers (+67.3 and +23.5 ps), because it takes the
worst path into each register from any start, the read crossbar's select
and the scale registers among them. The own check times only the paths from
the banks' read-data pins and from the accumulator's own output.

What changed against run r14
----------------------------

- Hold repair mends with buffers first (12 to 16 ps each at FF). It uses
  delay cells only where buffers leave a miss: 5,478 hold cells after the
  tree, against 2,178 HB4xp67 delay cells in run r14. The fill input ports
  no longer carry two delay cells of 100 to 130 ps at SS each.
- After the detailed route the worst setup was -21.7 ps (run r15) and
  -13.0 ps (run r16), with TNS -137.3 and -57.1 ps, against -37.1 ps and
  -768.5 ps in run r14.
- Hold after the detailed route was not negative once the ECO's swaps had
  run, so the ECO added no cell and did not route again. Its threshold
  swaps stood on the route stage's wires, which the sign-off read as
  +5.056 ps (run r15) and +7.133 ps (run r16) at SS.
- The ECO needed no resize undone in either run, so that part of commit
  ``ca557ba`` did not act.
- The cost is 3,432 more standard cells than run r14 (84,528, 1.06 times
  the planned 80,000, inside the 10% band). Utilization is 49.2% against
  48.9%.
