Run r23: the layout of the mended synchronisers
===============================================

Run r23 is ``make final views THREADS=8 ROUTE_THREADS=12`` from a clean
clone of commit ``9bdc1c6``: the RTL of commit ``b720b69`` (each copy of
the core reset synchroniser a whole synchroniser, placed with its first
stage beside its port buffer, and the APB error flag off the first stage)
and the route stage split at the repaired global route. It is a
development run: the figures below are the flow's own, and the run had
not finished its detailed route when the figures were written down.

Stages
------

::

   FLOORPLAN die 289.170 x 216.810 um (aspect 1.334)
   FLOORPLAN notch 101.196 x 86.670 um (35.0% x 40.0%)
   FLOORPLAN cells 70289 (10119.2 um2), taps 6171, macros 10, utilization 46.0% of the notched core (51757.1 um2)
   GLOBAL PLACE runtime 13.0 min
   PLACE res_tvalid: _125553_, u_core_reset.g_copy\[5\].second_stage$_DFF_PN0_, u_core_reset.g_copy\[5\].first_stage$_DFF_PN0_ and 4 buffers moved beside its port buffer
   PLACE runtime 7.6 min
   worst slack max 7.4
   PLACE cells 73836 (10697.5 um2), taps 6171, macros 10, utilization 47.1% of the notched core (51757.1 um2)
   CTS clock gates: 57 copies for 13 gates, 16 gates moved to their registers
   CTS gated subtrees: 849 BUFx16f made BUFx12
   CTS enable repair: 26 cells
   before repair ss: setup WNS -152.2 ps TNS -1824.5 ps, hold WNS -210.1 ps TNS -52950.1 ps
   after repair ss: setup WNS -11.9 ps TNS -18.7 ps, hold WNS 16.3 ps TNS 0.0 ps
   after repair ff: setup WNS 150.4 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps
   CTS repair took 38.5 min, 4467 hold buffers
   CTS cells 80422 (11458.4 um2), taps 6171, macros 10, utilization 48.6% of the notched core (51757.1 um2)
   CTS runtime 46.8 min
   ROUTE global route overflow in 0 gcells
   global route ss: setup WNS -43.2 ps TNS -1866.3 ps, hold WNS -2.4 ps TNS -2.4 ps
   global route ff: setup WNS 157.1 ps TNS 0.0 ps, hold WNS -3.6 ps TNS -5.1 ps
   ROUTE hold delay cells with setup room round 1: 1309 cells, worst hold slack over SS and FF -17.8 to -3.5 ps
   ROUTE hold buffers round 1: 756 cells, worst hold slack over SS and FF -3.5 to 15.0 ps
   after global-route repair ss: setup WNS 10.8 ps TNS 0.0 ps, hold WNS 24.0 ps TNS 0.0 ps
   after global-route repair ff: setup WNS 185.7 ps TNS 0.0 ps, hold WNS -0.9 ps TNS -0.9 ps
   ROUTE repair on global-route parasitics took 90.3 min, overflow after it in 0 gcells
   GLOBAL ROUTE runtime 93.0 min

The crossings check passed on the floorplan of the same RTL and synthesis
in CI (``make crossings`` in a clean clone of commit ``7aba6d5``). The setup repair on
global-route parasitics went from -42.6 ps to +20.8 ps against its 22 ps
margin (1,608 resized, 134 inserted), and the hold passes then took it to
+10.8 ps at SS, as in run r22 (+21.9 to +9.7 ps).

One hold endpoint ends the stage at -0.9 ps at FF, although the hold
passes reported +15.0 ps over SS and FF when they finished. The steps
after them (the second slew and capacitance repair, legalisation and the
incremental global route) moved it; which endpoint it is was not read,
because reading it needs the global route in memory beside the detailed
route, which had the machine's memory. Run r22's detailed route took 6.6
ps of hold at FF off its global-route figure, so this build's routed
database is expected to miss hold at FF by several ps, and the ECO to add
delay cells, which routes every signal net again (about an hour in run
r14, likely longer here).

The detailed route (ROUTE_THREADS = 12) from ``5_1_grt.odb`` read the
guides from the database. Its pass 0 took 33.8 minutes (run r22's 41.2)
and left 27,043 markers, pass 1 4,897 and pass 2 3,933; it was in pass 3,
about 105 minutes in, when the working time ended, and was stopped there.

Not run or not checked
----------------------

- The detailed route was stopped in its pass 3, so there is no routed
  database, ECO, final database, views or sign-off of this run. The route stage now starts from this run's
  ``5_1_grt.odb``, which the build folder keeps.

Next
----

- Read the -0.9 ps hold endpoint on ``5_1_grt.odb`` (and the same endpoint
  after the detailed route), and find which step after the hold passes
  moved it.
- Finish the build from its detailed route, then ``make views-record``,
  commit the views, fast-forward the clone and run its whole ``make
  signoff``.
