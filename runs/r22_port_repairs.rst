Run r22: the layout of the port repairs
=======================================

Run r22 is ``make final views THREADS=8 ROUTE_THREADS=12`` from a clean
clone of commit ``7ce76c8``, then ``make views-record`` and, with the clone
fast-forwarded to commit ``5a14627`` (its recorded views; no stage input
changed), the whole ``make signoff THREADS=8 ROUTE_THREADS=12``. It lays
out the RTL repairs of commits ``2f5279b`` and ``44a9f78`` (the handshake
outputs gated by their own copies of the core reset synchroniser until the
core's release, the queue of lookup answers, the APB slave's core reset
through one edge), the frozen outline of commit ``b3cad1e`` with the
die-area bound of 62,690 to 62,700 um2, and the placement of commit
``a8156aa``, which puts each handshake output's reset gate and
synchroniser copy beside its port buffer. The flow is run r21's: run r20's
clock gates placed for the tree, the tree stage's enable repair and 30 ps
more hold margin inside ``pclk``.

Verdict: **SIGNOFF FAIL**, not signed off. 27 checks passed, among them
slack (setup +11.19 ps at SS in func, hold +7.10 ps at FF), rtl, equiv,
electrical, clocks, ir, drc, lvs and ``rebuilt`` against its own recorded
views; ``crossings`` failed on the structure of the core reset
synchronisers of the repairs (section Sign-off). Lock read "not
applicable": the clone had no folder of locked limits beside it. Every own
check passed.

Stages
------

::

   FLOORPLAN die 289.170 x 216.810 um (aspect 1.334)
   FLOORPLAN notch 101.196 x 86.670 um (35.0% x 40.0%)
   FLOORPLAN bank channels 12.368 um, gaps between backs 0.128 um
   FLOORPLAN cells 69322 (10091.1 um2), taps 6171, macros 10, utilization 45.9% of the notched core (51757.1 um2)
   GLOBAL PLACE runtime 18.0 min
   PLACE cells 73240 (10723.4 um2), taps 6171, macros 10, utilization 47.1% of the notched core (51757.1 um2)
   worst slack max 6.3                        (no setup miss at SS; placement runtime 10.8 min)
   CTS clock gates: 54 copies for 14 gates, 26 gates moved to their registers
   CTS gated subtrees: 887 BUFx16f made BUFx12
   CTS enable repair: 22 cells
   before repair ss: setup WNS -119.9 ps, hold WNS -207.2 ps
   after repair ss: setup WNS -1.5 ps TNS -3.8 ps, hold WNS 11.1 ps
   after repair ff: setup WNS 171.3 ps, hold WNS 2.3 ps
   CTS repair took 41.6 min, 4531 hold buffers
   CTS cells 80005 (11499.6 um2), taps 6171, macros 10, utilization 48.6% of the notched core (51757.1 um2)
   CTS runtime 53.2 min
   ROUTE global route overflow in 0 gcells
   global route ss: setup WNS -72.9 ps TNS -3757.3 ps, hold WNS 11.4 ps
   global route ff: hold WNS -3.1 ps
   setup repair: -41.6 ps (lane 1 group_sum[15]) to +21.9 ps against its 22 ps margin, 2,186 resized, 190 inserted
   hold: 1,147 delay cells with setup room, 197 buffers
   after global-route repair ss: setup WNS 9.7 ps, hold WNS 25.1 ps
   after global-route repair ff: setup WNS 181.5 ps, hold WNS 13.7 ps
   ROUTE repair on global-route parasitics took 106.5 min, overflow after it in 0 gcells

The placement equals that of commit ``a8156aa`` in the working tree
(``runs/r21_port_faults.rst``): the same cell count and area, no setup
miss at SS, and the five reset gates with their synchroniser copies and
the buffers between them moved beside their port buffers::

   PLACE cmd_ready: _123668_, u_core_reset.g_copy\[1\].second_stage$_DFF_PN0_ and 2 buffers moved beside its port buffer
   PLACE rsp_valid: _123667_, u_core_reset.g_copy\[2\].second_stage$_DFF_PN0_ and 2 buffers moved beside its port buffer
   PLACE fill_tready: _123666_, u_core_reset.g_copy\[3\].second_stage$_DFF_PN0_ and 1 buffers moved beside its port buffer
   PLACE act_tready: _123663_, u_core_reset.g_copy\[4\].second_stage$_DFF_PN0_ and 3 buffers moved beside its port buffer
   PLACE res_tvalid: _123662_, u_core_reset.g_copy\[5\].second_stage$_DFF_PN0_ and 1 buffers moved beside its port buffer

With the copies apart and the gates at the pins, the tree stage started
43 ps better than run r21's (-119.9 against -162.3 ps, the worst path now
a clock gate's enable, ``u_prefetch.u_staging_gate``) and its repair
ended 32.5 ps better (-1.5 against -34.0 ps) in 41.6 minutes against
52.0. The global-route repair, which in run r21 stopped 38.7 ps short of
its margin on lane 0's group sum, reached it here (+21.9 ps against 22 ps
before the hold passes, +9.7 ps after them); the group-sum paths of the
lanes were again the worst at its start. The stage's 106.5 minutes are
28.3 more than run r18's, at one thread.

Lane 0's group sum
------------------

Read on run r21's tree-stage database and on run r22's placement: lane
0's pair-sum registers stand in the west (x 30 to 77 um in run r22), its
group-sum, scale and accumulator registers in the east beside merge (x
209 to 239 um), so the group-sum adder's result crosses about 170 um of
the block. In run r21 the last two buffers of that path took 126.6 ps at
SS, and its launch register was clocked 72.4 ps after its capture
register (a clock gate copy's branch against the lane's group gate),
which left -34.0 ps after the tree stage. Lanes 1 and 2 keep their pair
sums and group sums within about 100 um (medians, run r22). The placement has no bound that
keeps a lane's stages together; the repair reached its margin in run r22
without one, so none was added.

Detailed route
--------------

The detailed route (ROUTE_THREADS = 12) read the guides of the repaired
global route; pin access took 2.7 minutes. Its passes, as the router
logged them:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pass
     - Minutes
     - Markers after it
     - Memory at its end
   * - 0
     - 41.2
     - 25,098
     - 33.8 GB (peak 36.0)
   * - 1
     - 50.6
     - 4,698
     - 35.8 GB (peak 39.7)
   * - 2
     - 25.8
     - 3,338
     - 34.2 GB
   * - 3
     - 11.0
     - 117
     - 33.8 GB
   * - 4, 5
     - under 2
     - 6, then 0
     - 33.7 GB


Run r18's whole detailed route took 42.6 minutes, run r19's 56.2 and run
r20's 64.0; run r22's first two passes alone took 91.8 and the whole route 134.1 minutes, at about 11 of 12
threads busy (7 hours 44 minutes of processor time in pass 0). The clock
trees for power (runs r19 and r20: gate copies, BUFx12 gated subtrees,
measured balance steps) came with each rise, and run r22 adds 1,147 delay
cells and 197 buffers of the global-route hold repair to the tree stage's
4,531 hold buffers. Which of them crowds the router was not measured: the
global route reported no overflow, and neither its congestion map nor the
router's markers by layer and rule were read in this run.

The routed database, with the flow's extraction::

   ROUTE detailed route done in 134.1 min, 0 violations
   detailed route ss: setup WNS 6.3 ps TNS 0.0 ps, hold WNS 26.4 ps TNS 0.0 ps
   detailed route ff: setup WNS 183.2 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps
   ROUTE runtime 244.8 min

The detailed route took 3.4 ps of setup at SS and 6.6 ps of hold at FF
off the global-route figures, both within the shifts that the
global-route margins allow for. Setup is 3.7 ps short of the integration
margin (+10 ps at SS), which the ECO's threshold swaps are there to take;
hold is 2.1 ps over its +5 ps and 1.1 ps over the ECO's 6 ps, so the ECO
added no cell and routed nothing again.

ECO, final database and views
-----------------------------

The ECO needed threshold swaps alone (1.3 minutes) and added no cell::

   ECO before: setup 6.3 ps at SS, hold 7.1 ps over SS and FF, 0 slew and capacitance violations, 0 router markers
   ECO round 1: worst setup slack at SS after threshold swaps 11.2 ps
   ECO 0 threshold swaps for hold, worst hold slack 7.1 ps over SS and FF
   ECO 1 threshold swaps, 0 other resizes
   after ECO ss: setup WNS 11.2 ps TNS 0.0 ps, hold WNS 26.4 ps TNS 0.0 ps
   after ECO ff: setup WNS 183.3 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps

The final stage took 3.3 minutes and the views about 14. The hand-off
SDC's reference registers and clock arrival (func mode; SRAMs and clock
gates left out)::

   HANDOFF CLOCK func SS clk registers 10990 latency mean 429.6 ps, earliest 394.1 ps, latest 457.3 ps, spread 63.2 ps
   HANDOFF CLOCK func SS pclk registers 58 latency mean 174.0 ps, earliest 170.8 ps, latest 177.7 ps, spread 6.9 ps
   HANDOFF CLOCK func FF clk registers 10990 latency mean 265.3 ps, earliest 244.1 ps, latest 287.8 ps, spread 43.6 ps
   HANDOFF CLOCK func FF pclk registers 58 latency mean 111.1 ps, earliest 107.6 ps, latest 114.6 ps, spread 6.9 ps

The final database without wiring is ``runs/r22_layout.png``. Every
hand-off SDC gave the block's own slacks when read back (``HANDOFF
CHECK PASS`` for both modes at both corners). The abstract was byte for
byte Release 1.2's; the other views differ from it.

Sign-off
--------

The whole sign-off run took 61 minutes beside other work (run r18's: 30.4
minutes). Its figures, against the aims of Release 1.2 and Release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r22
     - Aim
   * - Setup, func, SS / TT / FF
     - +11.19 / +121.7 / +183.3 ps
     - at least +10 ps at SS
   * - Setup, shift, SS / TT / FF
     - +50.7 / +275.8 / +400.5 ps
     - met
   * - Hold, both modes, SS / TT / FF
     - +26.4 / +17.5 / +7.10 ps
     - at least +5 ps
   * - Single-cycle paths (own check)
     - intact, +228.0 and +155.2 ps at SS
     - intact
   * - Placed cells (own check)
     - 81,771, 1.02 of the plan; SLVT 4.89%
     - 72,000 to 88,000; at most 28%
   * - Standard-cell area
     - 11,700.4 um2
     - at most 11,238 um2 (Release 1.3)
   * - Power at TT, workload activity
     - 107.97 mW: 66.48 in the SRAMs, 41.49 outside them, 7.44 of it clock, 1.40 leakage (estimate)
     - outside the SRAMs at most 39.8 mW (Release 1.3)
   * - clk latency, mean at SS
     - 429.6 ps (port skew 35.5 ps against 44.45)
     - at most 450 ps (Release 1.3)
   * - Static IR drop
     - 0.63% VDD, 0.65% VSS (4.43 and 4.56 mV; estimate)
     - at most 3%
   * - Slew and capacitance
     - 0 over; worst 269.8 ps and 10.86 fF
     - within Liberty's limits
   * - DRC, LVS, routing
     - 0 violations in 128 of 638 windows (51,709 stock markers not judged), 0 opens and shorts, 0 router markers; 985,952 um of wire
     - clean
   * - Die
     - 289.17 x 216.81 um, 62,694.9 um2
     - 62,690 to 62,700 um2

``crossings`` failed on one item, ``reset/rst_n``::

   rst_n to u_apb.u_core_reset.first_stage: stage 1 of 2 (u_apb.u_core_reset.first_stage) must feed one flip-flop
   of its own clock and nothing else, and feeds u_apb.error, u_apb.u_core_reset.second_stage, rst_n to
   u_core_reset.first_stage: stage 1 of 2 (u_core_reset.first_stage) must feed one flip-flop of its own clock and
   nothing else, and feeds u_core_reset.g_copy[0].second_stage, u_core_reset.g_copy[1].second_stage,
   u_core_reset.g_copy[2].second_stage and 3 more

Both structures came with the repairs of commit ``2f5279b``: the six
copies of the core reset synchroniser shared one first stage, and the APB
side's error flag read the first stage of its ``reset_sample``. A first
stage can be metastable after ``rst_n`` changes, and flops that read it
may resolve it differently. Commit ``b720b69`` gives each copy a whole
synchroniser and takes the first stage off the error flag (design review,
fault 17). The check had not run before this layout: CI ran the early
sign-off, which leaves crossings out, and the bench, neither of which
judges a synchroniser's structure. ``make crossings`` now runs it on the
floorplan's netlist in CI; on this run's floorplan it fails with the same
item, and on commit ``b720b69``'s it passes.

The other checks passed: lock not applicable, as above; rebuilt 8 of 8
against the views recorded from this build; size, structure, design,
bench (15 runs, 95.57 weights a cycle), equiv, coverage (100% of lines and
branches), mutants (29 of 30, the known survivor), rtl, gatesim,
placement, lvs, grid, drc, parasitics, electrical, slack (39 items),
corners, power, ir, macros, constrained, clocks, exceptions, sdc, routing
and goals (the die-area bound among them). The own checks (layout target
check with the frozen outline and 1,123 pins, single-cycle paths, scan
shift through 16 chains, reset-x, apb-split, both lane counts with
``router_stall`` at four, view hashes), the picture and the reports
passed in the same ``make signoff``.

Detailed-route markers
----------------------

The router's report after its second pass (3,338 markers) was read by rule,
layer and place: 1,863 end-of-line keep-out, 494 metal spacing, 397
end-of-line spacing, 283 rechecks, 218 shorts and 83 cut spacing; 2,400 on
M2, 498 on M3, 176 on M4 and 170 on M1. By 30 um squares they lie in a band
below the bank row (y 90 to 150 um, x 60 to 240 um), where the global
route's congestion map of this run (``runs/r22_congestion.png``, drawn
after the first global route) is also densest, with a second group at
the west edge. Most are on M2 and M1, where the cells' pins are reached;
which cells and nets they belong to was not counted. The cells' area in the
30 um squares of the band's lower half (y 90 to 120 um) is 28% to 39% of
each square, no more than in the row of squares south of it (32% to 39%),
so the band is not denser in cells; it lies along the banks' south edges,
where their pins are. What made the whole route
three times run r18's was not found: the route stage's script is the same
as run r18's, and the placement density there was not compared with run
r18's.

Not run or not checked
----------------------

- The lock check: the clone's folder had no locked limits beside it; run
  r18 read them.
- Flat timing with two instances, a mirrored placement and device-level
  LVS, as in every run.

Next
----

- Lay out commit ``b720b69``'s RTL (run r23, a clean clone of commit
  ``9bdc1c6`` with the route stage split at the repaired global route), and
  run its whole ``make signoff`` from a clean clone.
