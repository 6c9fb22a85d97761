Mutant survivors
================

Signoff's mutants check puts one change at a time into the synthesised
design and runs the bench (``tb/hortator_tb.sv``) against it. A mutant is
caught when a run fails. It draws 30 mutants over all modules and 20 from
the control logic, and a control mutant that only touches a RAM's idle pins,
unused reads, word order or scan mode is set aside by its rule and redrawn.

Latest figures
--------------

From ``signoff run signoff/hortator.toml --only lock,design,bench,mutants``
on the bench with the two checks below:

::

   all      27 of 30 caught; survivors 10, 11 and 28
   control  20 of 20 caught; 97 set aside and redrawn

Mutant 97 (``act_chip_enable`` stuck at 1 in ``hortator_activation.sv:153``)
was set aside by signoff's rule for a RAM's idle pins, not by a proof. The
run before these checks caught 27 of 30 and 18 of 20, with 101 and 102
surviving.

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

Survivors that stay
-------------------

None of these three changes anything at the ports under legal traffic.

- **10**, ``hortator_registers.sv:81``: ``core_acknowledge`` set to 1 instead
  of 0 by the core reset. While the core is in reset the APB side refuses
  every access without looking at the acknowledge. In the first cycle after
  release the request is low, so the acknowledge falls, long before the
  APB side's copy of the core reset lets it raise a request, and it raises
  one only once the acknowledge is low. At most the first access after a
  core reset can take a pclk cycle longer, and the contract sets only a
  minimum number of wait states.
- **11**, ``clock_gate.sv:9``: clock pin inverted on lane 1's
  second-accumulator gate. The accumulator then captures on the falling
  edge of the same cycle, with the same data in a zero-delay simulation.
  The merge reads the second sum only after the row's last column, so the
  result is unchanged. In silicon this is a half-cycle path that timing
  analysis reports, not a functional change.
- **28**, ``hortator_sequencer.sv:342``: ``candidate_column != 0``
  inverted in the issue condition. A block then starts without a credit
  check, and its later columns wait for a credit instead. A credit is only
  spent at column 0, so after column 63 the count is still at least one and
  never goes below zero. The mutant only moves the credit wait from column 0
  to column 1, one step later, and results, order and responses are the
  same.

Not checked here: the new checks at ``LANES`` = 4, and a repeated mutants
run to confirm the new caught counts.
