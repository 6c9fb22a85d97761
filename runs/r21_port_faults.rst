Run r21: the RTL repairs at the ports on the frozen outline
===========================================================

Run r21 is ``make final views THREADS=8 ROUTE_THREADS=12`` from a clean
clone of commit ``a43db49``: the RTL repairs of commit ``2f5279b`` (the
handshake outputs gated until the core's release, the queue of lookup
answers, the APB slave's core reset through one edge), the frozen outline
of commit ``b3cad1e`` and the die-area bound of 62,690 to 62,700 um2, on
run r20's flow with the tree stage's enable repair (commit ``32aaf83``)
and 30 ps of extra hold margin inside ``pclk``. It was meant to reach the
views, then take the bench and record commits by a fast-forward (no stage
input changes) and run ``make signoff``. The tree stage and the
global-route repair each took about twice as long as in run r20, and the
session ended during the global-route repair's hold passes, so the run has
no detailed route, no ECO, no views and no sign-off.

What the run showed
-------------------

::

   FLOORPLAN die 289.170 x 216.810 um (aspect 1.334)
   FLOORPLAN notch 101.196 x 86.670 um (35.0% x 40.0%)
   FLOORPLAN bank channels 12.368 um, gaps between backs 0.128 um
   FLOORPLAN cells 69403 (10089.5 um2), taps 6171, macros 10, utilization 45.9% of the notched core (51757.1 um2)
   PLACE cells 73486 (10759.3 um2), taps 6171, macros 10, utilization 47.2% of the notched core (51757.1 um2)
   worst slack max -24.7                   (rst_n to cmd_ready; rsp_valid -16.0, fill_tready -9.7)
   CTS clock gates: 79 copies for 20 gates, 28 gates moved to their registers
   CTS enable repair: 29 cells
   before repair ss: setup WNS -162.3 ps TNS -8415.0 ps, hold WNS -213.9 ps TNS -49475.9 ps
   after repair ss: setup WNS -34.0 ps TNS -226.7 ps, hold WNS 16.5 ps TNS 0.0 ps
   after repair ff: setup WNS 93.8 ps TNS 0.0 ps, hold WNS -1.5 ps TNS -5.3 ps
   CTS repair took 52.0 min, 4384 hold buffers
   CTS cells 80218 (11566.1 um2), taps 6171, macros 10, utilization 48.8% of the notched core (51757.1 um2)
   global route ss: setup WNS -59.3 ps TNS -3023.7 ps, hold WNS -5.3 ps TNS -5.3 ps
   setup repair, final: WNS -32.705 ps, 12 endpoints   (u_compute.g_lane[0].u_lane.group_sum[16], about 75 minutes)
   ROUTE hold delay cells with setup room round 1: 1176 cells, worst hold slack over SS and FF -79.6 to -13.6 ps

The frozen outline placed the same die, notch, bank row and pins as
Release 1.2: the layout check found all 1,123 signal pins where the
released LEF has them (CI on commit ``5a3b8fb``, same placement flow).

The worst paths after placement and after the tree are the bounds from
``rst_n`` to the handshake outputs (one ``clk`` period less the output
budget, 489 ps for ``cmd_ready``). After the tree::

   rst_n (in)                                              18.2
   wire22544/Y (BUFx16f_ASAP7_75t_SL)                     109.3
   core_reset_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)    236.2   clear arc 126.9 ps
   place21302/Y (BUFx12f_ASAP7_75t_SL)                     293.5
   _123849_/Y (NOR2x2_ASAP7_75t_SL)                        328.3
   wire13544/Y (BUFx16f_ASAP7_75t_SL)                      395.2
   output22161/Y (BUFx12f_ASAP7_75t_SL)                    509.3
   cmd_ready (out)                                         510.6   slack -21.6

Synthesis had kept one flop, ``core_reset_n``, for the six copies of the
synchroniser's second stage. As bits of one register with the same input
they were merged in spite of the keep mark on every flop, so the core
reset's own flop, with its reset buffers, gated all five outputs. Commit
``44a9f78`` makes each copy a register of its own; synthesis then keeps
the first stage and all six copies.

That commit's own placement (``make place`` at THREADS = 8 in the working
tree, not a clean clone) still missed the bound by 28.3 ps::

   wire22733/Y (BUFx16f_ASAP7_75t_SL)                              110.0
   u_core_reset.g_copy[1].second_stage$_DFF_PN0_/QN                229.6   clear arc 79.5 ps
   _123668_/Y (NOR2x2_ASAP7_75t_SL)                                262.1
   place20202/Y (BUFx6f_ASAP7_75t_SL)                              314.8
   wire22620/Y (BUFx16f_ASAP7_75t_SL)                              400.8
   output22372/Y (BUFx12f_ASAP7_75t_SL)                            515.9
   cmd_ready (out)                                                 517.3   slack -28.3

The copy now drives one gate, but the gate stands by ``cmd_ready``'s own
flop in the east wing, and 255 ps of wire and three buffers separate it
from the north pin. With the raw ``rst_n`` as the gate's input (Release
1.2) the same stretch of wire followed a single gate, and the clear arc
(80 to 127 ps at SS) is what the repair added. rsp_valid met the bound at
+9.9 ps in that placement.

Commit ``a8156aa`` moves each gate, its copy and the buffers after them
beside the port buffer before the placement's repairs, so that the wire
lies on the output flop's path, which starts a clock-to-output later. The
placement of that commit (``make place`` at THREADS = 8, working tree) has
no setup miss at SS::

   PLACE cells 73240 (10723.4 um2), taps 6171, macros 10, utilization 47.1% of the notched core (51757.1 um2)
   wns max 0.0
   worst slack max 6.3
   rst_n to act_tready +22.6 ps, rst_n to fill_tready +62.6 ps; cmd_ready and rsp_valid outside the twenty worst paths

The global-route setup repair of run r21 itself ended at -32.7 ps at SS
on a lane's group sum, 38.7 ps short of its 22 ps margin (run r20's ended
at +6.0 ps), so its detailed route would have started well short of the
integration margin even without the reset paths.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run r20 (commit ``ee5e44c``)
     - Run r21 (commit ``a43db49``)
     - Commit ``44a9f78``, placement only
   * - Cells after placement
     - 72,809 (10,655.1 um2)
     - 73,486 (10,759.3 um2)
     - 73,226 (10,721.0 um2)
   * - Worst setup after placement, SS
     - not kept
     - -24.7 ps (``rst_n`` to ``cmd_ready``)
     - -28.3 ps (``rst_n`` to ``cmd_ready``)
   * - Tree stage
     - 30.1 min (repair 26.0)
     - 62.0 min (repair 52.0), -34.0 ps setup at SS after it
     - not run
   * - Global-route repair
     - 55.9 min, setup +6.0 ps at SS after it
     - setup repair about 75 min, -32.7 ps at SS after it; not finished
     - not run
   * - Worst setup after placement, SS, with the gates at the pins
     - not run
     - not run
     - commit ``a8156aa``: +6.3 ps, no miss

Not run or not checked
----------------------

- No detailed route, ECO, final database, views, sign-off or own check on
  the layout. The figures above are the flow's own, with placement or
  global-route parasitics.
- The outline test and the layout check ran on CI's global placement of
  commit ``5a3b8fb``, not on a final database.

Next
----

A whole ``make signoff`` from a clean clone of the commit with the gates
at the pins, started early in a session: the tree stage and the
global-route repair now take about an hour each, and the global-route
repair left a lane path 32.7 ps short in this run.
