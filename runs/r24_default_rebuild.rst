Run r24: ``make signoff`` at its defaults rebuilds Release 1.2.1
=================================================================

Run r24 is ``make route THREADS=8 ROUTE_THREADS=12`` in a clean clone of
commit ``af620b5``, whose stage inputs through the detailed route are
those of Release 1.2.1 (run r23, commit ``9bdc1c6``), then, with the clone
fast-forwarded to commit ``4c77386``, ``make signoff`` with no setting on
its command line: THREADS = 8, ROUTE_THREADS = 12 and ECO_NEW_CELLS = 0
are the defaults from commit ``0658da7`` on. Commit ``0658da7`` changed
the ECO stage's inputs (``flow/eco.tcl``, ``flow/eco_cells.tcl`` and the
default of ``ECO_NEW_CELLS``); no input of an earlier stage changed. The
locked limits were beside the clone.

Verdict: **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels,
faults and record not applicable, since ``--record`` wrote
``runs/signoff.csv``), with ``signoff/pending`` empty, lock 3 of 3,
``rebuilt`` 8 of 8 against the views in ``views/``, electrical 13 of 13
and slack 39 of 39. Its ``runs/signoff.csv`` came out equal to run r23's,
byte for byte (the clone's tree was clean after the run). Every own check,
the picture and the reports passed in the same ``make signoff`` (exit 0),
``make release-edges`` among them. Its figures are run r23's: setup
+11.247 ps and hold +5.785 ps, 107.86 mW, clk latency 425.2 ps at SS,
IR drop 0.66%, standard-cell area 11,691.5 um2.

Same bytes as run r23
---------------------

- The stage figures equal run r23's at every line that both logs print:
  70,289 cells after the floorplan, 73,836 after placement (10,697.5
  um2), 80,422 after the tree stage with 4,467 hold buffers, the
  global-route repair's 1,309 delay cells and 756 hold buffers (worst
  hold over SS and FF -17.8 to -3.5 to +15.0 ps), and the detailed
  route's markers after each pass (27,043, 4,897, 3,933, 146, 5, 0).
- The netlist written from the repaired global route's database
  (``5_1_grt.odb``), as the views write theirs, differs from
  ``views/hortator.v`` on six lines: the ECO's six threshold swaps
  (``_113004_`` to SLVT; ``place19109``, ``act_write_data[123]``,
  ``act_write_data[236]``, ``act_write_enable`` and
  ``u_prefetch.staging_data[33]`` to RVT).
- The ECO, with this commit's slew step, printed run r23's lines and
  made the same six swaps::

     ECO before: setup 7.2 ps at SS, hold -3.6 ps over SS and FF, 0 slew and capacitance violations, 0 router markers
     ECO round 1: worst setup slack at SS after threshold swaps 11.2 ps
     ECO hold swaps round 1: 5 cells slowed, worst hold slack -3.6 to 5.8 ps, summed misses over SS and FF -3.6 to 0.0 ps, setup at SS 11.2 ps
     ECO hold swaps round 2: no cell on the missing paths can be slowed
     ECO 6 threshold swaps, 0 other resizes
     ECO 0 threshold swaps for slew, 0 slew and capacitance violations, 6 threshold swaps in all
     ECO new cells left out (ECO_NEW_CELLS = 0): worst hold slack 5.8 ps stays

- SHA-256 of the final GDS, ``d81d469c52fb20352239133754357296b9f51f2d0c0709060f1158dc0f5f6ace``,
  and of the final SPEF, ``ee282bb1565e96eaf0106484a0781c2b6d09b91f9e9b6c9fc7128f91f1d9c180``:
  run r23's, byte for byte.

- ``make view-hashes``: all 11 views (GDS, LEF, netlist, both Liberty
  files, both SPEF files and the four SDC files) equal to
  ``views/hortator.sha256``.

Stage times
-----------

This run's machine took: synthesis and floorplan 1.8 minutes, global
placement 11.2, placement 5.9, tree stage 32.1 (its repair 26.4, at one
thread), global route and its repair 69.4 (the repair 67.3, at one
thread), detailed route 71.8 (passes 18.9, 26.2, 15.5, 7.4, 1.3 and 0.2
minutes; 37.7 GB at its peak), ECO 1.1, final 2.8; from the start of
synthesis to the final database 3 hours 22 minutes, and to the end of
``make signoff`` (views, sign-off run, own checks, picture and reports)
4 hours 38 minutes. Run r23's detailed
route, with the same markers after each pass, took 162.0 minutes on the
machine of its time, so the route's time is a figure of the machine as
well as of the design.

ECO procedures on this run's placement
--------------------------------------

Before the route finished, a scratch OpenROAD session loaded a copy of
this run's ``3_place.odb`` with placement estimates, sourced
``flow/eco_hold.tcl`` and ``flow/eco_cells.tcl`` and called their
procedures. It is a test of the procedures, not a stage of the flow:

- The test enable pins' slew reads the same with the SDC's case analysis
  on ``scan_en`` and without it (``apb_prdata[16]``'s SE pin 116.3 ps
  both ways), so the timer and the ECO's slew count see the test enable
  nets.
- With the design's slew limit set to 300 ps for the test, four pins were
  over (worst 315.7 ps); the slew step's five threshold swaps cleared
  three and took the fourth from 307.9 to 301.5 ps, which it reports and
  leaves.
- ``eco_hold_cells``, made to put delay cells in front of all ten SRAM
  write enables, placed them after legalisation within 2.5 um of the
  pins. The activation store stands at R0 with its origin at (119.664,
  2.160) um and ``we_in`` at (119.664, 48.672) um, 46.5 um from the
  origin.

Not run or not checked
----------------------

- ``ECO_NEW_CELLS=1`` was not run: the delay cell on the activation
  store's write enable and the second full route that it starts are not
  part of this run, and no run has timed that layout with the ECO's
  delay cells on the endpoint's pin.
- The test enable nets keep no margin for the routed wires (README,
  section Status); this run's route is run r23's, whose slews passed.
- The step hashes (``make step-hashes``) were not compared with run
  r23's, which were not kept; the stage figures, the netlist after the
  global route, and the final GDS and SPEF were.
