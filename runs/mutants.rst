Mutant survivors
================

Signoff's mutants check puts one change at a time into the synthesised
design and runs the bench (``tb/hortator_tb.sv``) against it. A mutant is
caught when a run fails. It draws 30 mutants over all modules and 20 from
the control logic, and a control mutant that only touches a RAM's idle pins,
unused reads, word order or scan mode is set aside by its rule and redrawn.

Latest figures
--------------

From ``signoff run signoff/hortator.toml -j 4 --only
lock,design,bench,mutants,coverage`` on commit ``52b2be0``, whose bench and
RTL are those of commit ``4138ff9``:

::

   all      29 of 30 caught; survivor 11
   control  20 of 20 caught; 97 set aside and redrawn

The same run passed lock, design, bench (10 of 10 runs) and coverage. An
earlier run on the bench of commit ``4138ff9``, without coverage, gave the
same counts.

Mutant 97 (``act_chip_enable`` stuck at 1 in ``hortator_activation.sv:153``)
was set aside by signoff's rule for a RAM's idle pins, not by a proof. The
bench before commit ``4138ff9`` caught 27 of 30 (survivors 10, 11 and 28),
and the one before that 27 of 30 and 18 of 20, with 101 and 102 surviving.

Survivors now caught
--------------------

**101**, ``hortator_prefetch.sv:275``: ``skid_a_valid && !skid_pop`` stuck at
0 in ``last_kept``. The port no longer stays closed while a beat with
``fill_tlast`` waits in skid A. A fill with the right length never shows
this, because its last beat is also the pass's last beat and the port closes
for that reason too. With an early ``fill_tlast`` the pass still counts beats
to come, so the mutant raises ``fill_tready`` again although no commanded
pass needs beats.

The head beat only waits in the skid when dispatch is held, and in practice
that is a scale beat whose block waits for its ring slot. The ``tlast`` run
now ends with a 256-row up pass whose ``fill_tlast`` comes on beat
240 x 17 + 1, the scale beat of row 240, by which time the fill is eight
blocks ahead. No pass is commanded after it. The mutant fails at once:

::

   BENCH FAIL at 8107.236 ns: fill_tready high while no commanded pass needs fill beats
   BENCH FAIL (13 errors)

**102**, ``hortator_result_buffer.sv:108``: ``write_slot == 3`` stuck at 0
in the gate enable of slot 3, word 3. That word is never written, so a
result beat that leaves the buffer from slot 3 carries a stale word 3. The
bench never used the slots before. A beat closes only about every 85 cycles
at three lanes, so under the old gaps the sink always took a beat before the
next one closed, and in none of the ten runs did a beat go through a slot.
The sink-bound phase of the ``stalls`` run, which had ``res_gap`` at 95, now
stops the sink for its whole 500 cycles. Results then queue up to the
credit limit, and beats leave from every slot:

::

   BENCH FAIL at 5153.089 ns: res_tdata pass 10 beat 1: expected 001a51300000c876fff0e987ffcc3d84,
                              got 000000000000c876fff0e987ffcc3d84
   BENCH FAIL (3 errors)

**10**, ``hortator_registers.sv:81``: ``core_acknowledge`` tied to 1 in
the hold term ``request_synced && core_acknowledge``. The acknowledge then
follows the synchronised request one clock later and no longer waits for
the request to rise. A core reset alone never shows this, because the
access that it cuts ends one pclk edge later and the next access starts two
edges after that, when the stray acknowledge has gone. With short APB and
core resets together in the request of a write, the stray acknowledge is
still in the synchroniser when the APB side leaves reset, and the next read
is raised one pclk later. The ``apb_core_reset`` run now compares that
read's wait states with those after an APB reset alone:

::

   BENCH FAIL at 2414.300 ns: first APB access after short APB and core resets that cut a write took 6 wait states, against 5 after an APB reset alone

The check holds the design to an exact wait-state count, which is stricter
than the interface's minimum of two. It rests on the rule that the core
acts only on a request that it has seen rise.

**28**, ``hortator_sequencer.sv:342``: ``candidate_column != 0`` inverted
in the issue condition. Column 0 then spends a credit without a check and
column 1 needs one more, so a block needs two credits, or one that comes
back during its column 0. With the result sink stopped, the block that
takes the last credit stops at column 1 for good. The ``partial`` run now
stops the sink after the router pass's third beat. The router's six blocks
have then returned their credits, which with the four of an idle block
cover the ten blocks of passes 3 to 5 (eight at four lanes), so pass 5 must
issue its last step and pass 7 must load its vector with the sink stopped.
The RTL takes the vector 410 cycles into the stop, against a limit of
2,000:

::

   BENCH FAIL at 2703.005 ns: vector of pass 7 not taken 2000 cycles after the result sink stopped, with credits for every block before it

The check relies on a block's credit coming back when its beat enters the
output register.

Survivor that stays
-------------------

**11**, ``clock_gate.sv:9``: clock pin inverted on lane 1's
second-accumulator gate (``u_compute.g_lane[1].u_lane.u_second_gate``). The
gate's latch then passes the enable while the clock is high, and
``acc_second`` captures on the falling edge of the same cycle. Its enable
and data come from flops that change only on rising edges, so in a
zero-delay simulation it stores the same value in the same cycle, half a
cycle early. Nothing reads it in that half cycle: its own next capture
follows the next rising edge, and the merge's hold register loads it only in
the ``block_done`` cycle, at least 33 cycles after the last write of the
second accumulator. Every port comes from rising-edge flops, so no port
differs in any cycle. The change shows only with ``scan_en`` high, which
opens every gate and is not functional traffic. In silicon it is a
half-cycle path, which timing analysis reports.

A lockstep comparison bears this out. The mutated design of the run above,
with mutant 11 switched on, and the unmutated RTL were driven side by side
by the bench, outside signoff, and every output port of the two was compared
0.2 ns after each edge of ``clk`` and 1 ns after each rising edge of
``pclk``. No port differed in any of the ten runs from a start of zeros, nor
in the ``workload``, ``stalls``, ``core_reset`` and ``lanes3`` runs from the
bench's random start. The same comparison in the ``tlast`` run finds 157
differences for mutant 0 and 7,790 for mutant 1, both of which the bench
catches.

Tried against it, and not in the bench: an edge check on the lane
accumulators. For every lane of ``LANES``, it flags ``acc_top`` or
``acc_second`` changing in a time step in which ``clk`` is not high or did
not rise, as a ``BENCH FAIL`` line. On a copy of the RTL that inverts the
clock of lane 1's second-accumulator gate, built outside signoff with the
bench and the check, every run tried failed at the falling edges of ``clk``,
and only ``acc_second`` of lane 1 was reported:

::

   BENCH FAIL at 47444.152 ns: acc_second of lane 1 changed without a rising edge of clk
   BENCH FAIL (21 errors)

(``workload``; ``stalls``, ``partial`` and ``lanes3`` first failed at
2085.594, 1150.366 and 1074.801 ns). With the check in the bench and the RTL
unchanged, all ten runs of signoff's bench check passed. The check cannot
stay in the bench, because it reads the design's internal nets:

- signoff's design check rejects a bench that reaches inside the design
  (signoff's help, section function, part design). The trial run of
  ``signoff run signoff/hortator.toml -j 4 --only lock,design,bench,mutants``
  failed it at both references (``bench/inside``).
- The mutants check builds the bench against Yosys's flattened and mutated
  design, which has no hierarchy and keeps no net named ``acc_top`` or
  ``acc_second``. In the same trial run the bench did not build there
  (``Can't find definition of 'u_compute' in dotted scope/variable:
  'dut.u_compute'``), so the mutants check could not run. The gate-level
  runs simulate each netlist as one flat module, which has no such
  hierarchy either.
- No define tells the bench's RTL build from the mutant and gate-level
  builds: every build gets ``FUNCTIONAL``, ``UNIT_DELAY`` and the design's
  own defines, and the design check reads the bench after the preprocessor
  with the same defines. A guard would either leave the references in
  every build or leave the check out of every signoff run.

A port-level test with ``scan_en`` raised around a block's last cycle could
show the early capture in the merged result, but ``scan_en`` opens every
gate of the block, so the gate table, the fill buffer and the result
buffer would load their inputs too, and the specification gives no
functional behaviour for that mode. On the scan-inserted netlist the same
input shifts the chains, so such a test could not pass the gate-level
simulation. It was not written. The mutant remains a survivor within the
bar of 26 of 30.

Not checked here: the new checks were tried at ``LANES`` = 4 for the
``partial`` and ``apb_core_reset`` runs only, outside signoff, and other
mutant seeds were not run. Each new check was seen to fail on its mutant in
the mutants run above, and the two new ``apb_pslverr`` checks on a bench
copy that held ``rst_n`` low through the read. The lockstep comparison and
the edge check on the RTL copy ran at ``LANES`` = 3 only, and the RTL copy
inverts the gate's clock in the source rather than through Yosys. The
gate-level simulation was not run, since the bench is unchanged.
