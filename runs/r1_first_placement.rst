Run r1: first placement of the three-lane netlist
=================================================

The first full netlist at three lanes (79,451 cells, 10,742 flip-flops) was
floorplanned and placed with the scripts of commit 6e063b1, at 6 threads.
The RTL was that of commit 1d04dde with the back-end changes that commit
0418ea5 later recorded. The run used no setup repair after placement.

What the tools said
-------------------

::

   PLACE cells 81818 (11308.1 um2), taps 6259, macros 10, utilization 46.8% of the notched core (53438.9 um2)
   PLACE runtime 22.4 min
   tns max -18205.9
   wns max -146.8
   worst slack min -226.4

The floorplan is a true polygon: 293.6 x 220.3 um with a 102.8 x 88.0 um
notch, the core 53,438.9 um2 after the notch. A trial global route had no
overflow on any layer.

Diagnosis
---------

A summary of the 447 failing clk endpoints by start and end register showed
that almost every failure starts or ends at a port, and the only internal
one is the gate lookup.

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst slack (ps)
   * - ``cmd_data`` to ``u_sequencer.queue_rows``
     - 14
     - -142.8
   * - ``rst_n`` to ``cmd_ready`` (under the 889 ps bound)
     - 1
     - -146.8
   * - ``rsp_ready`` to ``u_sequencer.response_count``
     - 4
     - -87.9
   * - ``u_gating.lookup_index`` to ``u_gating.top_gate``
     - 9
     - -74.3
   * - ``rsp_ready`` to ``rsp_data`` (input to output)
     - 32
     - -72.9
   * - ``cmd_valid`` to ``u_sequencer.response_*``
     - 300
     - -63.0
   * - ``fill_tvalid`` to ``u_prefetch`` counters
     - 50
     - -38.6

The north pins stand above the bank row, so every command, response and
APB signal crosses about 90 um of macro before it reaches a gate, which
costs about 200 ps of the 489 ps left inside the block. The command path
then added an 11-bit increment and the response-queue allocation, the
response data depended on ``rsp_ready`` through logic, and the fill
counters counted on the port's accept. The five handshake outputs were
gated by the core reset, whose net also drives every synchronous reset, so
the path from ``rst_n`` crossed that buffer tree.

Fixes that followed
-------------------

- The handshake outputs are gated by a second reset synchroniser of their
  own (commit 27071c4).
- Every clk-domain port is registered with no logic between the pin and the
  flop beyond its load-enable mux, the response port drives from an output
  register, the fill counters work behind the skid buffer, and the gate
  lookup takes two cycles (run r2).

Not checked in this run: hold after the clock tree, routing, IR drop.
