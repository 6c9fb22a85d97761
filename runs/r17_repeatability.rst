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
