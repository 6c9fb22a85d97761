Run r17: a layout that repeats, and hold cells by path class
=============================================================

Release 1.1 (run r16) repeated only up to the clock tree stage: runs r15 and
r16 had equal stage inputs and equal databases through ``4_1_tree.odb``,
and parted after it. Run r16b, a clean-clone rebuild of run r16's design
files (commit ``3c3bc0f``, ``make signoff THREADS=8 ROUTE_THREADS=12``),
gave the tree stage's figures of run r16, ``optimize_mirroring``'s
858,745.2 um of HPWL among them, but not its global-route repair (setup
-1.9 ps at SS against -1.0, 422 hold buffers against 428). Figures alike
are not bytes alike, so this record finds the commands that part two
builds by the bytes of the database after each step.

Run r16b on its own: SIGNOFF PASS with 28 checks passed, and every own
check and the picture passed, in 4 hours 19 minutes, about 1 hour 45
minutes of it in detailed routing, which peaked near 40 GB of the
machine's 48 GB at 12 threads. Setup ``func`` +5.0 ps and ``shift``
+24.4 ps at SS, hold +5.9 ps at FF and +20.7 ps at SS; 84,518 placed cells;
109.9 mW; 970,993 um of wire; clock latency 542.0 ps at SS with 88.0 ps of
register spread. Its detailed route ended at -23.0 ps of setup at SS and
-1.1 ps of hold at FF, from -1.9 and +9.2 ps after the global-route repair,
and the ECO's 24 threshold swaps brought both to +5.9 ps in its own view.
Its route-stage timing report shows what the 250 ps of ``pclk`` hold
uncertainty cost: paths inside ``pclk`` and from the APB inputs carried
chains of 16 to 22 BUFx2 hold buffers of about 11 ps each (22 from
``u_apb.u_acknowledge_sync.second_stage`` to ``u_apb.apb_word_address[7]``'s
scan input), on paths with some 9 ns of setup to spare.

Experiments on run r16's tree
-----------------------------

Each experiment loaded run r16's ``4_1_tree.odb`` (or a database that an
earlier experiment wrote), ran the tree stage's later steps twice or three
times side by side in separate build folders, and wrote the database after
each step to take its SHA-256 (``write_db`` writes equal content as equal
bytes: runs r15 and r16 gave equal ``4_1_tree.odb`` files). The scripts
were throwaway copies of the tree stage's last part; their results led to
the flow changes below.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 48

   * - Runs
     - Steps
     - Threads
     - Result
   * - A, B
     - setup repair (``repair_timing -setup -repair_tns 100``) with Release
       1.1's settings
     - 7
     - equal after loading; after the repair A gave ``f7922785``, B
       ``d1da3640``, with equal logs (the same repair table, 1,009 resized,
       213 buffers, WNS -2.041 ps at SS)
   * - G, H
     - the same, again
     - 7
     - both ``f7922785``, equal to A
   * - C, D
     - the same with this release's cell list (scan flops may be sized)
     - 7
     - both ``f44c5eab``; WNS +0.011 ps at SS with 47 buffers, against
       -2.041 ps with 213
   * - E, F
     - as C, D
     - 1
     - both ``f44c5eab``, equal to C and D; 22 minutes against 11 at 7
       threads
   * - I, J
     - from C's database: hold repair with a 25 ps margin on every path with
       setup room, legalisation, ``optimize_mirroring``
     - 7
     - equal after the hold repair (``a348af57``) and after legalisation
       (``afde7348``); after ``optimize_mirroring`` they differ
       (``5434c5d1``, ``fa164fc8``): 9 cells with other orientations,
       40,368 and 40,369 cells mirrored, HPWL 861,919.0 and 861,919.1 um
   * - M, N, O
     - from I's database after the hold repair: legalisation,
       ``optimize_mirroring``
     - 7, mirroring at 1
     - all three ``fce9d8be``; 40,367 cells mirrored, HPWL 874,891.8 to
       861,918.7 um (-1.5%), in seconds
   * - K, L
     - from C's database: this release's hold repair (below), legalisation,
       ``optimize_mirroring``
     - 7
     - equal after the hold repair (``f75bc46e``) and after legalisation
       (``138cc634``); after ``optimize_mirroring`` they differ again
       (``89b79b11``, ``99ff9163``)

So, in the installed OpenROAD (26Q2):

- ``optimize_mirroring`` does not repeat at 7 threads (two pairs of two
  parted) and repeats at one (three of three). It shortens the wires by
  1.2% (run r16's tree) to 1.5% (run I), so it stays, at one thread.
- ``repair_timing -setup`` parted one run of six at 7 threads, with equal
  logs and slacks, and gave at one thread the bytes of the other runs at 7.
  Hold repair (``repair_timing -hold``) repeated in both pairs at 7
  threads. Every ``repair_timing`` now runs at one thread, since hold, setup
  and the ECO's threshold swaps share the repair code; the tree stage's
  setup repair takes about twice as long.
- ``on_one_thread`` in ``flow/setup.tcl`` sets the thread count to 1 for
  the one command and back to the stage's count after it.

Runs r17x and r17y: optimize_mirroring at one thread
-----------------------------------------------------

Two clean-clone builds of commit ``8dc9f07`` (``optimize_mirroring`` and
``repair_timing`` at one thread) were equal at every step through
placement and the tree stage's legalisation, and parted at the tree
stage's ``optimize_mirroring`` at one thread: 36,974 against 36,975 cells
mirrored, the same HPWL (909,313.7 to 897,220.1 um). Both were stopped
there. Commit ``5a7c464`` replaced ``optimize_mirroring`` by
``mirror_cells`` (``flow/setup.tcl``), which visits the cells in the
database's order and keeps a flip where its nets get shorter; on run I's
database it repeated in two runs (``06463c75``) and reached 862,011.9 um,
where ``optimize_mirroring`` reached 861,918.7 um, in 45 seconds.

Runs r17a and r17b: two builds of one commit
--------------------------------------------

Both are clean clones of commit ``5a7c464`` built with ``make`` at
THREADS = 8 and ROUTE_THREADS = 12 (r17a to its views, r17b to its
views), side by side except for the detailed routes: run r17a's detailed
route peaked at 39.6 GB, so run r17b's started when it ended. Every step
hash (``make step-hashes``; 1 floorplan, 2 global placement, 10 placement,
12 tree stage and 9 route stage steps, 34 in all) was equal in the two builds, and
so were the stage outputs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256 (first 16 digits), both builds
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

``views/hortator.sha256`` holds the full hashes of run r17a's views.
Run r17b's views: ``tests/view_hashes/check.sh`` found all 11 of them
(GDS, LEF, netlist, Liberty and SPEF at SS and FF, the four SDC files)
equal to ``views/hortator.sha256``, and ``signoff run --only rebuilt``
passed on run r17b's build folder with 8 of 8 items against ``views/``.

Run r17a's stages: global placement 7.9 minutes, placement 5.7, tree 30.2
(setup and hold repair 25.6 at one thread; 4,817 hold cells), global route
0.8 and its repair 71.5 (setup +5.4 ps at SS against a 22 ps margin, hold
+10.2 ps at FF), detailed route 44.9 (0 markers; setup -7.9 ps, hold -1.1
ps at FF), ECO 0.8 (12 threshold swaps for setup and 3 for hold, no new
cell, no second route), final 2.1. Final database, in the flow's view:
setup +11.2 ps at SS and +150.6 ps at FF, hold +6.4 ps at FF and +9.6 ps
at SS; 83,193 placed cells (1.04 of the plan), SLVT 6.04%, utilization
49.3% (``flow/check_floorplan.tcl``: passed); both single-cycle paths
intact, +192.9 ps (bank read, 384 registers) and +166.5 ps (accumulate,
192 registers) at SS. The whole sign-off run was not made on it.

Worst setup at SS by class (``flow/report_path_classes.tcl``): fill
+11.2 ps (``u_prefetch.bank_fill_select[77]`` into bank 6's write data),
ports +11.6 (``fill_tdata[16]`` into the skid buffer), lane +29.8, other
+31.1, crossings +44.7, accumulate +54.1, bank read +78.4 ps.

Hold repair by path class
-------------------------

Release 1.1 repaired hold with BUFx2 buffers first and let the HB4xp67
delay cells in only for what buffers left. ``flow/report_hold_cells.tcl``
sorted run r16's final hold cells by the paths they delay (TT, the timer's
default activity; power is an estimate):

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 12 46

   * - Class
     - Cells
     - Area (um2)
     - Power (uW)
     - Masters
   * - bank inputs
     - 3
     - 0.22
     - 0.95
     - BUFx2
   * - fill ports
     - 2,530
     - 184.44
     - 224.05
     - BUFx2
   * - APB inputs
     - 594
     - 43.30
     - 57.93
     - BUFx2
   * - other ports
     - 853
     - 62.18
     - 96.35
     - BUFx2
   * - inside pclk
     - 1,160
     - 85.38
     - 78.30
     - 1,132 BUFx2, 28 HB4xp67
   * - inside clk
     - 766
     - 55.84
     - 251.94
     - BUFx2
   * - total
     - 5,906
     - 431.36
     - 709.51
     -

This release's hold repair (``flow/setup.tcl``, HOLD REPAIR BY PATH CLASS)
lets the delay cells in first, on paths that keep 300 ps of setup after
them, with 15 ps more margin inside pclk, and then mends the rest with
buffers. On run r16's tree (runs K and L) it placed 1,102 delay cells and
3,410 buffers, 4,512 hold cells in all, against the 5,478 of run r16's tree
stage, and ended with hold +10.0 ps at FF and +13.8 ps at SS. A first try
with a 25 ps margin on every path with setup room (runs I and J) took
9,610 delay cells in its first round and 13,446 hold cells in all, most
of them on clk paths that held already, and was dropped.

Run r17a's final hold cells, by the same report:

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 12 46

   * - Class
     - Cells
     - Area (um2)
     - Power (uW)
     - Masters
   * - bank inputs
     - 0
     - 0.00
     - 0.00
     -
   * - fill ports
     - 2,808
     - 204.70
     - 249.96
     - 2,793 BUFx2, 15 BUFx2 SLVT
   * - APB inputs
     - 218
     - 21.43
     - 20.31
     - 190 HB4xp67, 28 BUFx2
   * - other ports
     - 1,040
     - 75.93
     - 114.02
     - 4 HB4xp67, 1,036 BUFx2
   * - inside pclk
     - 385
     - 39.15
     - 20.14
     - 380 HB4xp67, 5 BUFx2
   * - inside clk
     - 1,835
     - 187.28
     - 397.06
     - HB4xp67
   * - total
     - 6,286
     - 528.50
     - 801.49
     -

Inside pclk and from the APB inputs the delay cells recover 1,151 cells,
68.1 um2 and 95.8 uW against run r16. The clk paths with setup room now
carry 1,835 delay cells against 766 buffers, because the global-route
repair mends them to 15 ps rather than 10 (1,269 delay cells there), and
in all the block has 380 more hold cells, 97.1 um2 and 92.0 uW more than
run r16: the hold margin costs more than the delay cells save.
