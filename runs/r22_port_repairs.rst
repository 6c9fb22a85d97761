Run r22: the layout of the port repairs
=======================================

Run r22 is ``make final views THREADS=8 ROUTE_THREADS=12`` from a clean
clone of commit ``7ce76c8``: the RTL repairs of commits ``2f5279b`` and
``44a9f78`` (the handshake outputs gated by their own copies of the core
reset synchroniser until the core's release, the queue of lookup answers,
the APB slave's core reset through one edge), the frozen outline of
commit ``b3cad1e`` with the die-area bound of 62,690 to 62,700 um2, and
the placement of commit ``a8156aa``, which puts each handshake output's
reset gate and synchroniser copy beside its port buffer. The flow is run
r21's: run r20's clock gates placed for the tree, the tree stage's enable
repair and 30 ps more hold margin inside ``pclk``. It reached the routed
database with no router marker, setup +6.3 ps at SS and hold +7.1 ps at
FF in the flow's extraction; the run was stopped in the
ECO, so it has no final database, views or sign-off yet.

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
should add no cell and route nothing again.

Not run or not checked
----------------------

- The routed database was finished near the end of the working time, and
  the run was stopped in the ECO that followed, so there is no ECO, final database, views, sign-off or own check on the
  layout of the repaired RTL. All figures above are the flow's own
  (placement, global-route or the flow's extraction); none is the
  sign-off's.
- The route stage writes the repaired global route (``5_1_grt.odb`` and
  its guides) but no stage starts from it, so a build that stops in the
  detailed route routes again from the tree stage's database.

Next
----

- Split the route stage at its repaired global route, so that a build that
  stops in the detailed route starts again from ``5_1_grt.odb`` (about
  110 minutes saved), and read the router's markers by layer and rule in
  its first passes.
- From run r22's routed database (the clone's build folder, where it is
  kept), the ECO, final database and views, then ``make views-record``,
  the recorded views committed and the clone fast-forwarded to that
  commit (no stage input changes), and the whole ``make signoff`` there.
  A build from the start takes about five and a half hours at run r22's
  stage times (tree stage 53.2 minutes, global-route repair 106.5,
  detailed route 134.1).
