Runs
====

Every run that decided something, with the figures that its own reports
gave. Setup is at SS and hold at FF, both with the 5% derates and the SDC's
uncertainty, at the last stage that the run finished (for runs r6 to r8,
global route; for runs r9 to r11, r13 to r20 and r22 to r24, the final database; for run r21, the tree stage; for run r12, the repair at global route; for run r13a, the tree stage's setup repair). Before the clock tree the clocks are ideal, so the hold figure
there only marks where hold repair will be needed. Overflow is global-route
overflow, and DRC is the detailed router's count. Area is standard-cell area
without taps or macros.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 9 10 9 8 7 10 21

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r1
     - 6e063b1 scripts
     - placement
     - -146.8
     - -18,206
     - -226.4 (ideal)
     - 0 (trial)
     - not run
     - 11,308
     - `r1_first_placement.rst`_
   * - r2
     - draft RTL
     - placement
     - -195.4
     - -4,258
     - -226.2 (ideal)
     - not run
     - not run
     - not read
     - `r2_r3_reset_paths.rst`_
   * - r3
     - 42d0aab
     - placement
     - -317.8
     - -12,166
     - -225.8 (ideal)
     - not run
     - not run
     - 10,571
     - `r2_r3_reset_paths.rst`_
   * - r5
     - 3528e8d
     - placement
     - +7.3
     - 0
     - -226.7 (ideal)
     - not run
     - not run
     - 10,627
     - `r5_placement.rst`_
   * - r6
     - fb6f893 placement, tree of 4af7fce
     - global route
     - -57.6
     - -4,349
     - -1.0
     - 0
     - stopped
     - 11,882
     - `r6_clock_tree.rst`_
   * - r7
     - 4af7fce
     - detailed route, stopped in pass 3
     - -70.8
     - -5,030
     - -110.7
     - 0
     - 5,472 after pass 2
     - 11,373
     - `r7_route.rst`_
   * - r8
     - e793f35
     - global route
     - -54.6
     - -4,528
     - -147.5
     - 0
     - not run
     - 11,423
     - `r8_r9_spreading.rst`_
   * - r9
     - r8 tree, route of 208db98, ECO swaps of 695e69a, final of 9c94d02
     - final, full sign-off
     - -2.6 (final report); met at sign-off
     - -2.6
     - -152.3
     - 0
     - 0 after pass 5
     - 11,423 (tree)
     - `r8_r9_spreading.rst`_, `r9_route_to_gds.rst`_
   * - r10
     - a923ca7, ECO and after of 70004e3; ``make signoff`` from a clean clone
     - final, full sign-off
     - +3.3 (ECO report); +4.2 at sign-off
     - 0
     - +0.4; -1.9 at sign-off
     - 0
     - 0 after pass 5
     - 11,463 (final)
     - `r10_make_signoff.rst`_
   * - r11
     - r10's route; ECO and after of 5ba1f4b
     - final, full sign-off
     - +4.2 (ECO report); +4.2 at sign-off
     - 0
     - +2.7; +2.7 at sign-off
     - 0
     - 0 (r10's route)
     - 11,463 (final)
     - `r11_eco_port_reference.rst`_
   * - r12
     - a76eac1 (route stage of fd6d9be)
     - global route and its repair
     - -2.1
     - -12.8
     - +1.5
     - 0
     - not run
     - 11,495 (tree)
     - `r12_synthesis_names.rst`_
   * - r13a
     - 52b2be0
     - clock tree, stopped in its setup repair
     - -25.0
     - -128,383 (start-point TNS)
     - -226.5 (ideal, placement)
     - not run
     - not run
     - 10,759 (placement)
     - `r13a_pin_order.rst`_
   * - r13
     - efa4677 to de96770 (stage inputs); ``make signoff`` from a clean clone, ECO with ``ECO_NEW_CELLS=0``
     - final, sign-off subset
     - -5.4 (final report); -7.7 at sign-off
     - -41.0
     - -0.4; +0.3 at sign-off
     - 0
     - 0 after pass 5
     - 11,525 (tree)
     - `r13_make_signoff.rst`_
   * - r14
     - f15b51a; ``make signoff`` from a clean clone (Release 1.0)
     - final, whole sign-off
     - -31.1
     - -604.2
     - +1.6
     - 0
     - 0 after the ECO's second route
     - 11,525 (tree)
     - `r14_make_signoff.rst`_
   * - r14b
     - 869050c; second ECO pass on run r14's ECO database
     - final
     - -12.7
     - -332.9
     - +4.8
     - 0
     - 0
     - as r14
     - `r14_make_signoff.rst`_
   * - r14c
     - 869050c and ca557ba; from run r14's tree, hold repair with buffers first
     - final, sign-off slack and electrical
     - +5.2 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 11,721 (tree)
     - `r14_make_signoff.rst`_
   * - r15
     - c33bbfe; ``make signoff`` from a clean clone
     - final, whole sign-off (failed only on a pending row under which nothing failed)
     - +5.1 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0; the ECO made threshold swaps only
     - 11,793
     - `r15_r16_make_signoff.rst`_
   * - r16
     - 66424eb; ``make signoff`` from a clean clone (Release 1.1)
     - final, whole sign-off: SIGNOFF PASS
     - +7.1 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0; the ECO made threshold swaps only
     - 11,797
     - `r15_r16_make_signoff.rst`_
   * - r16b
     - 3c3bc0f (run r16's design files); ``make signoff`` from a clean
       clone
     - final, whole sign-off: SIGNOFF PASS
     - +5.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - not read
     - `r17_repeatability.rst`_ (opening section)
   * - r17a, r17b
     - 5a7c464; two clean-clone builds to the views, equal byte for byte
     - final (flow's reports; no whole sign-off run)
     - +11.2
     - 0
     - +6.4
     - 0
     - 0; the ECO made threshold swaps only
     - 11,584.7 (tree stage)
     - `r17_repeatability.rst`_
   * - r18, r18b
     - 115df3f; Release 1.2: r18 ``make signoff --record`` from a clean
       clone, SIGNOFF PASS with ``rebuilt`` passing; r18b a second clean
       clone to the views, equal byte for byte (and equal to r17a, r17b)
     - final (sign-off)
     - +10.05
     - 0
     - +6.37
     - 0
     - 0; the ECO made threshold swaps only
     - 11,829.1 (sign-off)
     - `r18_release.rst`_
   * - r19
     - 899170d; a clock tree for power (development run from run r18's
       placement), SIGNOFF FAIL on ``rebuilt`` alone
     - final (sign-off)
     - +14.4
     - 0
     - +0.85
     - 0
     - 0; the ECO made threshold swaps only
     - 11,705.1 (sign-off)
     - `r19_power_area.rst`_
   * - r20
     - ee5e44c; clock gates placed for the tree (development run, ECO
       with ``ECO_NEW_CELLS=0``), SIGNOFF FAIL on ``slack``,
       ``electrical`` and ``rebuilt``
     - final (sign-off)
     - +13.8
     - 0
     - -3.93
     - 0
     - 0; the ECO made threshold swaps only
     - 11,668.2 (sign-off)
     - `r20_clock_gates.rst`_
   * - r21
     - a43db49; RTL repairs at the ports on the frozen outline
       (development run from a clean clone, stopped by the session's end
       in the global-route repair)
     - tree stage (flow's report)
     - -34.0
     - -227
     - -1.5 (FF)
     - 0
     - not run
     - 11,566 (tree)
     - `r21_port_faults.rst`_
   * - r22
     - 7ce76c8; the RTL repairs at the ports with the reset gates at the
       pins (make final views and make signoff from a clean clone; SIGNOFF
       FAIL on crossings, the core reset synchronisers' first stages)
     - final (sign-off)
     - +11.19
     - 0
     - +7.10 (FF)
     - 0
     - 0
     - 11,700.4 (sign-off)
     - `r22_port_repairs.rst`_
   * - r23
     - 9bdc1c6; the mended core reset synchronisers, the route stage split
       (make final views and make signoff from a clean clone, ECO without
       new cells, views at a94eb71; SIGNOFF PASS, Release 1.2.1)
     - final (sign-off)
     - +11.25
     - 0
     - +5.79 (FF)
     - 0
     - 0
     - 11,691.5 (sign-off)
     - `r23_crossings_repair.rst`_
   * - r24
     - af620b5 to the route, then 4c77386; make signoff at its defaults
       (ECO_NEW_CELLS = 0) from a clean clone; run r23's GDS, SPEF and
       views byte for byte, SIGNOFF PASS
     - final (sign-off)
     - +11.25
     - 0
     - +5.79 (FF)
     - 0
     - 0
     - 11,691.5 (sign-off)
     - `r24_default_rebuild.rst`_

.. _r1_first_placement.rst: r1_first_placement.rst
.. _r21_port_faults.rst: r21_port_faults.rst
.. _r22_port_repairs.rst: r22_port_repairs.rst
.. _r23_crossings_repair.rst: r23_crossings_repair.rst
.. _r24_default_rebuild.rst: r24_default_rebuild.rst
.. _r2_r3_reset_paths.rst: r2_r3_reset_paths.rst
.. _r5_placement.rst: r5_placement.rst
.. _r6_clock_tree.rst: r6_clock_tree.rst
.. _r7_route.rst: r7_route.rst
.. _r8_r9_spreading.rst: r8_r9_spreading.rst
.. _r9_route_to_gds.rst: r9_route_to_gds.rst
.. _r10_make_signoff.rst: r10_make_signoff.rst
.. _r11_eco_port_reference.rst: r11_eco_port_reference.rst
.. _r12_synthesis_names.rst: r12_synthesis_names.rst
.. _r13a_pin_order.rst: r13a_pin_order.rst
.. _r13_make_signoff.rst: r13_make_signoff.rst
.. _r14_make_signoff.rst: r14_make_signoff.rst
.. _r15_r16_make_signoff.rst: r15_r16_make_signoff.rst
.. _r17_repeatability.rst: r17_repeatability.rst
.. _r18_release.rst: r18_release.rst
.. _r19_power_area.rst: r19_power_area.rst
.. _r20_clock_gates.rst: r20_clock_gates.rst

Run r10 first ran as a clean clone of commit d5d6943 built with ``make cts
THREADS=3`` while run r9 routed; its route was killed (exit 137) in the
first pass, when run r9's first sign-off run ran its DRC deck beside it and
memory ran short. It was then built again in full with ``make signoff`` at
eight threads, and its tree repeated the first one's figures (setup at SS
-1.7 ps, TNS -4.6 ps, hold +1.9 ps at FF, 2,161 hold cells).

Run r4 (commit 6e8c234) was stopped in global placement once r3 had shown
that the port-gating synchroniser could not meet its bound, so it has no
figures.
