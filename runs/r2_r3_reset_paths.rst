Runs r2 and r3: registered ports, and the reset paths to the pins
==================================================================

Run r2 placed a draft of the registered-port RTL (the working tree between
commits 0418ea5 and 5363703) with the scripts of commit 6e063b1 and the
scan stitching that commit 6e8c234 later recorded. Run r3 is the placement
that CI's own command made on a clean clone of commit 42d0aab, at 8
threads, in 30 minutes for the whole CI run.

What the tools said
-------------------

::

   r2:  tns max -4257.6   wns max -195.4
   r3:  PLACE cells 72019 (10571.3 um2), taps 6171, macros 10, utilization 46.8% of the notched core (51757.1 um2)
        tns max -12166.2  wns max -317.8

   r3 worst paths (slack in ps)
   -317.8 rst_n -> cmd_ready                       (889 ps bound, 400 ps output budget)
   -284.7 rst_n -> rsp_valid
   -279.4 rst_n -> u_apb.state[0]                  (pclk register under the 889 ps bound)
    -52.3 u_port_reset.second_stage -> cmd_ready
    -32.9 u_compute.g_lane[1].u_lane.pair_sum[10] -> group_sum[16]
    -24.4 u_sequencer.candidate_load -> u_prefetch.bank_address[5]

Diagnosis
---------

Registering the ports removed every command, response and fill failure of
run r1, and TNS fell from -18.2 ns to -4.3 ns in r2. What remained was the
reset. The bound of one core period from ``rst_n`` also covered the
pclk-side synchroniser that marks a core reset for the APB slave, whose
paths end on 10 ns registers. The port-gating synchroniser took ``rst_n``
from the north pin through a clear arc and back out to pins on three edges:
in r3 the path spent 270 ps reaching the flop and 430 ps from its output to
``cmd_ready``. In r2 synthesis had also merged that synchroniser into the
core one. The fill write data to the far banks came out of synthesis with
590 ps of unsized logic (-110.9 ps in r2), and no setup repair ran after
placement.

Fixes that followed
-------------------

- The ``rst_n`` bound follows the destination clock: 889 ps to clk
  registers and outputs, 10 ns to pclk registers (commit 6e8c234).
- Placement ends with setup repair (commit 6e8c234).
- The five handshake outputs are gated with ``rst_n`` itself. Their flops
  are already cleared by the synchronised core reset, so the port-gating
  synchroniser goes (commit 3528e8d).

Not checked in these runs: hold after the clock tree, routing, IR drop.
