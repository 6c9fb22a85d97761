Run r5: placement at 889 ps with setup repair
=============================================

Commit 3528e8d, built from a clean clone with ``make place THREADS=8``:
synthesis, floorplan and placement with scan stitching and setup repair.
Placement took 20.9 minutes.

What the tools said
-------------------

::

   standard_cells 69871  flops 10975  clock_gates 185  buffers 4375  inverters 9373
   FLOORPLAN die 289.170 x 216.810 um (aspect 1.334)
   FLOORPLAN notch 101.196 x 86.670 um (35.0% x 40.0%)
   FLOORPLAN core 284.850 x 212.490 um less 101.196 x 86.670 um = 51757.1 um2
   FLOORPLAN starting utilization 45.8%
   PLACE scan chains on clk: 15 of 727 to 728 flops
   PLACE scan chains on pclk: 1 of 54 to 54 flops
   [INFO RSZ-0094] Found 253 endpoints with setup violations.
        0* | ... | -142.384 | ... | -5626.6 | 253 | cmd_ready
     final | ... |   10.027 | ... |     0.0 |   0 | u_prefetch.bank_address
   [INFO RSZ-0051] Resized 268 instances: 15 up, 0 up match, 0 down, 253 VT
   PLACE cells 73212 (10626.7 um2), taps 6171, macros 10, utilization 47.0% of the notched core (51757.1 um2)
   tns max 0.0
   wns max 0.0
   worst slack max 7.3
   worst slack min -226.7

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r3 (commit 42d0aab)
     - r5 before setup repair
     - r5
   * - Worst setup slack at SS (ps)
     - -317.8
     - -142.4
     - +7.3
   * - TNS at SS (ps)
     - -12,166
     - -5,627
     - 0
   * - Failing setup endpoints
     - not counted
     - 253
     - 0
   * - Placed cells (no taps)
     - 72,019
     -
     - 73,212
   * - SLVT cells
     - not counted
     -
     - 251 (0.3%)

The closest paths after repair are ``rst_n`` to ``cmd_ready`` (+26.1 ps
against its 889 ps bound) and ``fill_tready`` (+34.5 ps), then the lane's
group sum (+7.3 ps in the clk group, ``pair_sum`` to ``group_sum``) and the
bank address registers. Repair sized 15 cells up and swapped 253 to SLVT.

The hold figure is from ideal clocks at FF on the pclk scan chain, whose
hold uncertainty is 250 ps. It is there to be repaired after the clock tree
and is not a result.

Not checked in this run: the clock tree, hold, routing, IR drop, DRC, LVS.
The setup figures rest on the SRAMs' typical-only timing views with a 10%
derate, so the read path through the crossbar is an estimate.
