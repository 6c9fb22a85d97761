Run r18: the release run of Release 1.2, and run r18b, its second build
=======================================================================

Run r18 is ``make signoff THREADS=8 ROUTE_THREADS=12`` from a clean clone
of commit ``115df3f``, whose stage inputs are those of commit ``5a7c464``
(runs r17a and r17b). It built every stage to GDS, then the views, then
side by side the whole sign-off run with ``--record``, the own checks, the
layout picture and the reports. Run r18b is a second clean clone of the
same commit, built with ``make views`` at the same thread counts.

Verdict
-------

``SIGNOFF PASS hortator: 29 passed; not applicable: frozen, antenna,
levels, faults, record``, with ``signoff/pending`` empty. ``record`` is not
applicable because ``--record`` wrote its 17 figures to
``runs/signoff.csv`` (committed from this run). ``rebuilt`` passed with 8
of 8 items: the LEF, the netlist, the Liberty models at SS and FF and the
four hand-off SDC files that run r18 built equal those in ``views/``.

Every own check passed in the same ``make signoff`` (exit 0): the layout
target check (``CHECK PASSED``), the single-cycle path check, the scan
shift simulation of all 16 chains, the four-state reset simulation, both
lane counts, the reference model tests and the view hash check (``view
hashes: PASS, 11 files equal to views/hortator.sha256``); the picture and
the reports were written. The four hand-off SDC files each gave the
block's own slacks when read back without the sign-off's helper.

Before it, the whole sign-off run was made once on run r17a's build folder
(commit ``5a7c464``, the same stage inputs) with its own ``--out`` folder:
29 checks passed and ``record`` failed on one item, the wire length
(1,022,990 um against Release 1.1's recorded 970,420 um, 2% allowed),
since ``runs/signoff.csv`` then held Release 1.1's figures; run r18's
``--record`` renews them.

Equal to runs r17a and r17b
---------------------------

Run r18's database hashes after every step (``make step-hashes``: 1
floorplan, 2 global placement, 10 placement, 12 tree stage and 9 route
stage steps) equal those of runs r17a and r17b, and so do its stage
outputs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256 (first 16 digits), runs r17a, r17b and r18
   * - ``5_route.odb``, ``5_route.spef``
     - ``24a6fd1ec9b503e4``, ``c545bb45987adebe``
   * - ``5_eco.odb``
     - ``6e1b863c603c13ce``
   * - ``6_final.odb``, ``6_final.def``
     - ``6cc2023e8a32c24a``, ``d4d1f07c87c8caab``
   * - ``6_final.v`` (= ``hortator.v``)
     - ``e07017a4fb116cce``
   * - ``6_final.gds`` (= ``hortator.gds``)
     - ``993dcbf11992e339``
   * - ``6_final.spef`` (= ``hortator_ss.spef`` and ``hortator_ff.spef``)
     - ``dda5280f6dad49b6``

So the layout of Release 1.2 is the one that runs r17a and r17b built
(``r17_repeatability.rst``), and the figures of run r17a's reports
(repairs, path classes, hold cells) are run r18's. The whole sign-off run
on run r17a's build folder gave the same figures as run r18's, its
simulation time aside.

The route stage in run r18: the global-route repair ended at +5.4 ps of
setup at SS (margin 22 ps) and hold +15.0 ps over SS and FF (1,269 delay
cells and 200 buffers); the detailed route (42.6 minutes, 0 violations)
left setup -7.9 ps at SS and hold +4.3 ps; the ECO's 12 threshold swaps
for setup and 3 for hold, with no new cell and no second route, ended at
+11.2 ps setup at SS and +6.4 ps hold in the flow's view.

Margins against the aim
-----------------------

The aim is the block's integration margin (specification, section
Integration margin): setup at least +10 ps at SS in ``func``, hold at
least +5 ps at every corner in both modes, both single-cycle paths intact,
placed cells within the planned 80,000, 10% either way. Run r18's sign-off
(``build/signoff/hortator/report.json``, check ``slack``):

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Figure
     - Aim
     - Run r18
     - Worst path
   * - Setup, func, SS
     - +10 ps
     - +10.05 ps
     - ``fill_tdata[16]`` to ``u_prefetch.skid_a_data[16]`` (the fill
       port's window into the skid buffer)
   * - Setup, func, TT and FF
     - met
     - +132.3 and +200.2 ps (+114.5 and +150.6 ps to the outputs)
     - fill ports into the skid buffer; ``rst_n`` to ``fill_tready``
   * - Setup, shift, SS
     - met
     - +44.7 ps
     - ``u_apb.apb_word_address[1]`` to ``u_registers.core_read_data[18]``
   * - Hold, both modes, FF
     - +5 ps
     - +6.37 ps
     - ``u_activation.act_write_data[48]`` to
       ``u_activation.act_write_data[83]``'s scan input, inside ``clk``
   * - Hold, both modes, SS and TT
     - +5 ps
     - +8.11 and +9.87 ps
     - ``scan_in[8]`` to ``u_prefetch.g_entry[0].entry_data[290]``'s scan
       input
   * - Single-cycle paths
     - intact
     - bank read to lane operand +192.9 ps (384 registers), accumulate loop
       +166.5 ps (192 registers) at SS
     - ``make single-cycle-final``
   * - Placed cells
     - 72,000 to 88,000
     - 83,193 (1.04 of the plan)
     - ``make check-final``

Both aims are met, with 0.05 ps of setup and 1.37 ps of hold over them.
The limiting paths are the fill port's window into the skid buffer (setup
at SS; the flow's own view of it read +11.6 ps, 1.5 ps more than the
sign-off's, whose port budgets take their reference register on the final
database) and, inside ``clk``, the fill write path
(``u_prefetch.bank_fill_select[77]`` into bank 6's write data, +11.2 ps in
the flow's path class report). Hold is limited by scan shift paths between
neighbouring registers, at FF. No RTL change was made for the aim.

Hold cells by path class
------------------------

``flow/report_hold_cells.tcl`` on run r18's final database (func mode,
TT, the timer's default activity; power is an estimate), against run
r16's (Release 1.1; ``r17_repeatability.rst``, section Hold repair by path
class):

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 42

   * - Class
     - Cells (r16)
     - Area um2 (r16)
     - Power uW (r16)
     - Masters in run r18
   * - bank inputs
     - 0 (3)
     - 0.00 (0.22)
     - 0.00 (0.95)
     -
   * - fill ports
     - 2,808 (2,530)
     - 204.70 (184.44)
     - 249.96 (224.05)
     - 2,793 BUFx2, 15 BUFx2 SLVT
   * - APB inputs
     - 218 (594)
     - 21.43 (43.30)
     - 20.31 (57.93)
     - 190 HB4xp67, 28 BUFx2
   * - other ports
     - 1,040 (853)
     - 75.93 (62.18)
     - 114.02 (96.35)
     - 4 HB4xp67, 1,036 BUFx2
   * - inside pclk
     - 385 (1,160)
     - 39.15 (85.38)
     - 20.14 (78.30)
     - 380 HB4xp67, 5 BUFx2
   * - inside clk
     - 1,835 (766)
     - 187.28 (55.84)
     - 397.06 (251.94)
     - HB4xp67
   * - total
     - 6,286 (5,906)
     - 528.50 (431.36)
     - 801.49 (709.51)
     -

Inside ``pclk`` and from the APB inputs the delay cells recover 1,151
cells, 68.1 um2 and 95.8 uW against Release 1.1. In all the block carries
380 hold cells, 97.1 um2 and 92.0 uW more, since the global-route repair
now mends the clk paths with setup room to 15 ps of hold rather than 10
(1,269 delay cells there): the integration margin's hold costs more than
the delay cells save.

Hashes
------

- GDS (``6_final.gds``, ``hortator.gds``):
  ``993dcbf11992e339d3e435dde3c426c3358d5f51e6dd2d859da03c37096091b1``
- SPEF at SS and FF (``hortator_ss.spef`` = ``hortator_ff.spef``, one
  extraction):
  ``dda5280f6dad49b6e1a05747287087048dcacdf6d56ce752e2aa09d0796f4726``
- The other views: ``views/hortator.sha256``, whose every line run r18's
  views matched.

Run r18b
--------

Run r18b started beside run r18 at 11:52. Its first route stage was
lost: the hold meant to keep its detailed route until run r18's had ended
stopped the stage's shell (whose command line also names ``route.tcl``)
instead of OpenROAD, so both detailed routes ran at once, and the kernel
stopped run r18b's OpenROAD for memory at 20% of its first pass (26.6 GB
resident beside run r18's 40 GB); run r18 went on untouched. The driver
now holds the ``openroad.bin`` process by name. Run r18b's route stage ran
again from its tree database, held while run r18's detailed route ran, and
its detailed route started when run r18's ``make signoff`` had ended
(15:50; 50.8 minutes, 0 violations). Its views were written at 17:01.

Run r18b against run r18: equal at all 34 step hashes (the five
``reports/hashes_<stage>.txt`` files are equal), and byte-identical
``5_route.odb``, ``5_route.spef``, ``5_eco.odb``, ``6_final.odb``,
``6_final.def``, ``6_final.v``, ``6_final.gds`` and ``6_final.spef``.
``make view-hashes`` on its build folder: ``view hashes: PASS, 11 files
equal to views/hortator.sha256``; ``signoff run --only rebuilt`` on it
(own ``--out`` folder): 8 of 8 items passed. Four builds of these stage
inputs (runs r17a, r17b, r18 and r18b) have now given the same bytes.

Stage times
-----------

Run r18 (THREADS = 8, ROUTE_THREADS = 12, beside run r18b's stages up to
its global-route repair): synthesis and floorplan 1.0 minute, global
placement 7.9, placement 6.5, tree stage 28.3 (its repair 24.3 at one
thread; 4,817 hold cells), route stage 123.2 (global route and its repair
78.2 at one thread, detailed route 42.6, of which the router's own count
is 40.7 minutes at 41.0 GB peak), ECO 1.8, final 2.9, views 10.3, then
the sign-off run (30.4 minutes) beside the own checks, the picture and the
reports: 3 hours 33 minutes from 11:52 to 15:26.

What stays open
---------------

- The margins are thin: 0.05 ps of setup and 1.37 ps of hold over the
  aim. The flow's view of the limiting port path read +11.6 ps against the
  sign-off's +10.05 ps, so the ECO, which swaps to 11 ps in the flow's
  view, stopped just over the aim.
- The global-route repair did not reach its 22 ps setup margin (+5.4 ps),
  so the detailed route's 13.3 ps shift fell to the ECO.
- The one-thread repairs make a build long (tree stage 28.3 minutes,
  global-route repair 78.2).
- Two detailed routes at ROUTE_THREADS = 12 do not fit side by side in
  48 GB (run r18b above).
- The SRAMs' views are typical only: every figure of a path through them
  and their power are estimates.
- The ECO's incremental route is not used (DRT-1231 in run r11, not looked
  into again); run r18's ECO needed no route.
- One mutant survives inside the bars (``mutants.rst``), and the RTL's
  immediate assertions can fire at time 0 in a simulation that starts
  from random flop values before any reset.
