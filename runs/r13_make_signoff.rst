Run r13: the current design from a clean clone
==============================================

Run r13 is ``make signoff THREADS=8 ROUTE_THREADS=12`` in a clean clone of
commit ``efa4677``, brought to commit ``de96770`` after its synthesis and
floorplan (the global-placement stage's supply check) and to later commits
while it routed; no stage input of synthesis to the final stage changed
after ``de96770`` (the ECO's hash added ``ECO_NEW_CELLS``, at its default).
It is the first layout of the synthesis that keeps the RTL's register names
(commit ``a76eac1``), with the north pin order, the global-route repair
margins and ``rst_n`` at the east end (runs r13a and r13,
``runs/r13a_pin_order.rst``).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Minutes
     - Result
   * - Synthesis, floorplan
     - about 2
     - 70,073 cells, 10,997 flops (as run r12); pins in the new order
   * - Global placement
     - 15.0
     - 73,099 cells, 46.8%
   * - Placement
     - 5.4
     - 74,787 cells, 47.3%; setup +6.6 ps at SS (``rst_n`` to
       ``cmd_ready`` +9.1 ps), no slew or capacitance miss
   * - Clock tree
     - 29.7
     - 80,302 cells, 48.7%, 2,178 hold cells; worst clock pin slew 42.5 ps
       at SS; setup -140.9 ps before repair and -1.2 ps after (``rst_n`` to
       ``cmd_ready``), hold +0.5 ps at FF
   * - Global route
     - 3.5
     - 0 overflow; setup -47.1 ps at SS, hold -15.4 ps at SS and -8.3 ps at
       FF
   * - Repair on global-route parasitics
     - 36.9
     - slew at a 35% margin: 142 nets, 212 buffers in 111 nets and 32
       resized; setup repair 249 buffers, 813 resized; hold repair left
       ``u_prefetch.skid_a_data[99]`` at -2.3 ps at FF (RSZ-0064); the second
       slew repair 18 nets, 26 buffers; 0 overflow after each; no slew or
       capacitance miss left; setup -3.0 ps at SS, hold -2.3 ps at FF
   * - Detailed route
     - R13_DRT_MIN
     - R13_DRT
   * - ECO
     - R13_ECO_MIN
     - R13_ECO
   * - Final
     - R13_FINAL_MIN
     - R13_FINAL

R13_REST
