Run r20: clock gates placed for the tree
========================================

Where run r19's clock arrived last
----------------------------------

Run r19's tree (trial 11 of the run r19 record) reached the registers
572 ps after the clock pin at SS on the placement, and 517 ps on the final
database. The balance passes raise every branch to the latest register of
its clock, so the latency is set by the branch that the clock reaches last
before balancing. With the balance steps taken off that tree again, the
registers arrive between 333 and 576 ps, and every register after 480 ps
sits behind a clock gate:

.. code-block:: text

   u_compute.u_gate_table.u_capture_gate.u_icg  ICGx2_R ( 144, 66)  output 447 ps, 73 registers at ( 38, 16) to ( 39, 30), latest 576 ps
   u_prefetch.g_entry[1].u_entry_gate.u_icg     ICGx2_R ( 232, 82)  output 431 ps, 128 registers, latest 566 ps
   u_compute.g_lane[1].u_lane.u_pair_gate.u_icg ICGx2_R ( 198, 38)  output 376 ps, 54 registers, latest 561 ps

Three causes stand out in these paths. Some gates serve registers across
the whole block, so their subtrees carry long wires and repeaters. Some
gates stand far from all their registers (the gate table's capture gate,
110 um away), which puts repeaters between the gate and its subtree. And
the RVT gate itself took up to 81 ps at SS on such a load. Each gate also
hangs at the leaf level of the ungated tree, so its subtree comes on top of
a full-length path.

Trial trees
-----------

Each trial is the tree stage of ``flow/cts.tcl`` on the placement that
this commit's flow builds (equal to run r19's, equal stage hashes), stopped
after the balance passes and the SRAM taps and read at SS with placement
parasitics (``make clock-tree`` with ``CHECK_SPEF=placement``). The counts
are ``clk``'s buffers and inverters; the balance steps are among them.

.. list-table::
   :header-rows: 1
   :widths: 6 52 10 10 14 8

   * - Trial
     - Tree
     - Buffers
     - Latency (ps)
     - Spread (ps)
     - Steps
   * - t0
     - run r19's tree
     - 2,012
     - 572.1
     - 510.9 to 593.7
     - 740
   * - t1
     - t0 with a copy of a gate for each part of its registers that fits in 60 um (73 copies of 16 gates), built blind to the SRAMs
     - 2,235
     - 535.4
     - 514.0 to 556.9
     - 751
   * - t2
     - t1 at 45 um (135 copies of 25 gates)
     - 2,417
     - 548.2
     - 528.7 to 570.8
     - 783
   * - t3
     - t1 with LVT gates
     - 2,128
     - 517.4
     - 497.3 to 537.7
     - 644
   * - t4
     - t3 with 25 gates moved to their registers' centroid where more than 30 um away
     - 2,165
     - 491.5
     - 469.3 to 511.4
     - 698
   * - t5
     - t4 with SLVT gates
     - 2,141
     - 486.6
     - 464.6 to 507.0
     - 674
   * - t6
     - t5 with gates moved where more than 15 um away (122 gates)
     - 2,062
     - 491.6
     - 467.2 to 511.7
     - 595
   * - t7
     - t5 with 4 gates within 40 um on a buffer of the gates' tree, against 8 within 60 um
     - 2,075
     - 474.2
     - 455.4 to 491.4
     - 572
   * - t8
     - t5 with copies at 80 um (41 copies of 14 gates)
     - 1,803
     - 490.0
     - 464.5 to 509.8
     - 461
   * - t9
     - t7 with copies at 80 um
     - 1,916
     - 504.8
     - 486.0 to 524.7
     - 544
   * - t10
     - t7 with 2 gates within 30 um on a buffer
     - 2,137
     - 490.5
     - 471.6 to 508.4
     - 561
   * - t11
     - t9 with gates moved where more than 15 um away
     - 1,900
     - 491.7
     - 473.2 to 508.5
     - 524
   * - t12
     - t7 with ``-tree_buf BUFx12`` (the same tree)
     - 2,075
     - 474.2
     - 455.4 to 491.4
     - 572
   * - t13
     - t7 with ``-tree_buf BUFx8``
     - not read
     - 487.6
     - 468.1 to 505.2
     - 610
   * - t14
     - t7 with BUFx12 as the root buffer and the tree buffer
     - not read
     - 495.6
     - 477.8 to 513.2
     - 578
   * - t15
     - t7 with every BUFx16f below a clock gate made BUFx12 (912 cells)
     - not read
     - 483.9
     - 464.6 to 503.2
     - 604

The worst register clock pin slew at SS stayed at 42 to 51 ps on ``clk``
and 48.1 ps on ``pclk`` in every trial, since the wires are still cut at
70 um. Each of the three changes took latency off: the copies 37 ps, the
faster gate 18 ps (LVT) and 5 ps more (SLVT), the moves 26 ps, and the
smaller clusters of the gates' tree 12 ps. The builder's answer to small
changes is uneven, though: copies at 80 um in place of 60 um cost 3 ps
with the old clusters and 31 ps with the new ones.

The copies cost power, which trial t7 shows when the trees are read at TT
with every clock toggling and a uniform activity of 0.1 on the data
(``report_power``, placement parasitics; the sign-off's workload gates
most subtrees, so its figures are smaller). t7's clock group took
21.5 mW against t0's 18.7 mW. The builder gives every clock net its root
buffer, and the levels under that root as well, so t7 had 924 BUFx16f,
912 of them below the clock gates, against 649 in t0. Making those
BUFx12 (t15) took the clock group back to 19.2 mW, for 10 ps of
latency; ``-tree_buf`` does not reach them, and a BUFx12 root for the
whole clock (t14) cost 21 ps.

.. code-block:: text

   trial   clock group of report_power at TT, mW
           internal   switching   total
   t0       9.76       8.96       18.72
   t7      12.24       9.29       21.54
   t14     10.49       8.68       19.18
   t15     10.53       8.70       19.24

Run r20 takes trial t15. On trial t7's tree-stage database the sign-off's
``rtl``, ``equiv``, ``structure`` and ``crossings`` checks passed (a
configuration copy that points its database at that file; 4 of 4 passed).

With t7's balance steps taken off, the registers arrive between 347 and
499 ps, and the latest now sit behind gates of 256 registers each (the
prefetch queue's entries), whose subtrees need three levels below the gate
(105 ps); those gates get their clock at about 362 ps, from a leaf of the
ungated tree. The trunk from the clock pin to the root takes 185 ps.

Other attempts
--------------

- Synthesis without ABC's own buffering and sizing (the script ending at
  ``stime`` in place of ``buffer``, ``upsize`` and ``dnsize``) left out
  4,544 buffers and 278 um2 at synthesis. Global placement's timing-driven
  repair then added 1,009 um2 against 386 um2, the placement's setup repair
  started from -334.8 ps against -192.8 ps, and the placed design came to
  75,985 cells and 11,002.0 um2 against 72,809 and 10,655.1, so ABC's
  buffering stays.
- A delay target for ABC's mapper (``map -D 600`` and ``-D 750``) gave the
  same netlist byte for byte. ABC's own critical path is 12.6 ns, a net
  with thousands of loads that it does not buffer in its model, so its
  area recovery already reaches every other path.

Run r20
-------

Run r20 is ``make signoff THREADS=8 ROUTE_THREADS=12`` in the working tree
at commit ``ee5e44c`` (trial t15's tree), started from a placement that
this commit's flow built afresh (equal to run r19's placement hash,
``d55e4214``). It is a development run, not a release. Its ECO wanted a
single delay cell, for hold at FF, and an ECO that adds a cell routes every
signal net again (83,582 nets, about an hour), which would have ended the
run after the session's landing time. The ECO was therefore run again with
``ECO_NEW_CELLS=0``: threshold swaps only, the hold miss left for the
sign-off to judge.

- Sign-off: SIGNOFF FAIL, 26 passed, failed ``slack``, ``electrical`` and
  ``rebuilt``. Its ``--record`` figures were not kept in
  ``runs/signoff.csv``.
- ``electrical``: 35 test enable (SE) pins of the clock gates over the
  320 ps slew limit, worst ``clock_gate_clone_34/SE`` at 490 ps at SS. The
  copies and moves stretched the enable and test enable nets across the
  block. The global-route repair mended the enables, but the SDC holds
  ``scan_en`` at 0, so no repair after placement touched the test enables.
  Commit ``32aaf83`` repairs both at the tree stage with the case analysis
  lifted (on run r20's tree-stage database, 27 buffers on 13 nets cleared
  every slew and capacitance miss); it has not been through a run yet.
- ``slack``: hold -3.9 ps at FF in both modes, ``apb_paddr[8]`` into
  ``u_apb.apb_word_address[6]``, 1 of 21,379 endpoints (the flow's own view
  read -2.6 ps after the ECO's four swaps for hold, from -6.2 ps). The
  global-route repair had left +13.4 ps of hold at FF; the detailed route
  took 19.6 ps of it on this path, more than the 15.9 ps largest shift that
  the 15 ps margin was set from.
- ``rebuilt`` fails as it must for a layout other than Release 1.2's.
- Setup +13.8 ps at SS in func, +168.1 ps at FF.
- Own checks: check-final, single-cycle, scan-shift, reset-x, lanes and
  the reference model passed; view-hashes failed (10 of 11 files changed),
  as it must.
- Stage times: tree stage 30.1 minutes (repair 26.0, against 39.8 in run
  r19), global-route repair 55.9 (68.2), detailed route 64.0 (56.2), final
  2.5. The detailed route started from +6.0 ps of setup at SS (run r19:
  -17.6) and ended at +13.8 ps.
- Hold cells: 5,797 (496.5 um2) against run r19's 6,655 (557.5 um2); the
  fill ports took 2,333 against 2,808, since the registers that capture
  them now lie closer to the mean clock arrival.

Cells by class on run r20's final database (``make power-classes``):

.. code-block:: text

   class             cells  area um2    int mW     sw mW   leak mW  total mW   share %   lkTT mW   lkSS mW
   registers         10997    4018.7     8.628     1.626     0.045    10.300      24.8     0.042     0.334
   clock gates         258      71.5     0.247     0.067     0.009     0.322       0.8     0.009     0.055
   clock tree         2136     386.9     3.782     3.416     0.009     7.207      17.3     0.009     0.094
   logic             45027    5098.9     5.040     6.048     0.012    11.100      26.7     0.011     0.113
   QN inverters       5344     236.3     0.087     0.653     0.000     0.741       1.8     0.000     0.003
   resized logic      2908     319.3     0.507     1.028     0.021     1.556       3.7     0.025     0.152
   design repair      7619     933.7     2.355     6.677     0.020     9.052      21.8     0.017     0.130
   timing repair       358      30.5     0.122     0.060     0.002     0.184       0.4     0.002     0.010
   hold cells         5797     496.5     0.570     0.352     0.000     0.922       2.2     0.000     0.004
   port buffers       1022      74.9     0.111     0.081     0.001     0.193       0.5     0.001     0.008
   ties                 23       1.0     0.000     0.000     0.000     0.000       0.0     0.000     0.000
   standard cells    81489   11668.2    21.449    20.009     0.119    41.577     100.0     0.115     0.904
   taps               6171     179.9     0.000     0.000     0.000     0.000         -     0.000     0.000

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure (sign-off unless named)
     - Run r18
     - Run r19
     - Run r20
     - Release 1.3 aim
   * - Power outside the SRAMs at TT
     - 44.21 mW
     - 40.72 mW
     - 41.58 mW
     - 39.8 mW, not met
   * - Clock tree and gates (power class report)
     - 9.95 mW
     - 6.46 mW
     - 7.53 mW
     -
   * - Standard-cell area
     - 11,829.1 um2
     - 11,705.1 um2
     - 11,668.2 um2
     - 11,238 um2, not met
   * - Placed cells
     - 83,193
     - 82,125
     - 81,489
     - 72,000 to 88,000
   * - clk latency at SS (registers' mean, ``make clock-tree``)
     - 564.0 ps
     - 517.4 ps
     - 455.8 ps
     - 450 ps, not met
   * - clk register spread at SS
     - 95.9 ps
     - not read
     - 430.1 to 480.3 ps
     -
   * - Hold cells
     - 6,286 (528.5 um2)
     - 6,655 (557.5 um2)
     - 5,797 (496.5 um2)
     -

The clock gates now reach their registers 62 ps sooner than in run r19,
and the spread is 50 ps. The gate copies cost what the trial trees
foretold, though: the clock tree and gates take 7.53 mW against 6.46 mW,
so the power outside the SRAMs rose by 0.86 mW, and the hold cells and
resized logic gave back only 0.35 mW of it. The area fell by 37 um2. The
latency aim is missed by 5.8 ps; the latest registers are still the
prefetch queue's entries, behind gates that get their clock at about
380 ps and two levels of subtree below them.

What stays open, and the next attempts:

- The test enable slew and the tree-stage enable repair of commit
  ``32aaf83``, to be judged in the next run.
- Hold at FF: the detailed route moved an APB input path by 19.6 ps. Either
  the global-route hold margin grows, or the ECO routes its few new cells
  without routing every net again (the sign-off command's guide to closing
  reports 40 hold buffers routed clean in 15 minutes that way).
- Latency against power: the copies take latency off but add gated
  subtrees, each with its own root. Feeding the gates from a higher level
  of the ungated tree would take the gated branches' latency off without
  more copies.
- Power and area: the three largest classes that the flow controls are the
  design-repair buffers (9.05 mW, 933.7 um2), the clock tree and the hold
  cells. The synthesis attempts so far gave nothing that held (Other
  attempts, and run r19's record).
