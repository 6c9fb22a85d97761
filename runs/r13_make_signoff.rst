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
     - 111.0
     - 0 markers after six passes (23,993 after the first); setup -37.1 ps
       at SS (``u_prefetch.bank_fill_select[54]`` into bank 4's write
       data), hold -2.9 ps at FF; no slew or capacitance miss
   * - ECO, first try
     - stopped
     - 27 threshold swaps took setup to +0.1 ps, and 5 hold swaps took hold
       from -3.5 to -0.4 ps; two endpoints stayed under the 5 ps hold
       margin, so the ECO placed two delay cells and began the second full
       detailed route of all 82,175 nets (about 110 minutes), which was
       stopped for the session's time
   * - ECO, swaps only (``ECO_NEW_CELLS=0``)
     - 1.2
     - the same 32 threshold swaps (22 other resizes left out), hold -0.4 ps
       left standing
   * - Final
     - 3.6
     - 81,094 standard cells (1.01 times the planned 80,000), 48.9% of the
       notched core, SLVT 4.13%; setup -5.4 ps at SS and +193.9 ps at FF,
       hold +20.5 ps at SS and -0.4 ps at FF (func, the final report); no
       slew, capacitance or fanout miss

The swaps-only ECO was the run's second ECO; the stage's hash counts
``ECO_NEW_CELLS``, so the final stage and everything after it come from it.

Timing at the final stage
-------------------------

The final report reads the final database's own extraction and the SDC
after it. Its worst setup paths at SS are the fill input ports into the
skid buffer, which the ECO's view (the route stage's SPEF) read at +0.1 ps
or better:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Path (func, SS)
     - Slack (ps)
   * - ``fill_tdata[171]`` to ``u_prefetch.skid_a_data[171]``
     - -5.4
   * - ``fill_tdata[100]`` to ``u_prefetch.skid_a_data[100]``
     - -4.1
   * - ``fill_tdata[108]`` to ``u_prefetch.skid_a_data[108]``
     - -3.4
   * - ``fill_tdata[449]`` to ``u_prefetch.skid_a_data[449]``
     - -3.0
   * - ``fill_tdata[127]`` to ``u_prefetch.skid_a_data[127]``
     - -2.9

The same skid registers carry the hold miss that the global-route repair
could not mend (``u_prefetch.skid_a_data[99]`` at -2.3 ps at FF, RSZ-0064):
the fill input ports' paths have little room between the 480 ps input
budget at SS and hold at FF. Why the final report reads them 5.5 ps worse
than the ECO did was not found in this session; the port budget's reference
register is chosen again when each stage reads the SDC, and a change of a
few ps in its latency moves every port path alike.

Sign-off subset
---------------

A whole ``signoff run --record`` takes about 70 minutes, more than the
session had left, so it was stopped as it began and this subset ran on the
final database instead: ``signoff run signoff/hortator.toml --only
lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,placement,grid,antenna,power,drc,lvs,corners,parasitics,slack,electrical,goals
--out build/signoff/hortator.r13`` (27 minutes). Not run: routing, clocks,
sdc, constrained, exceptions, ir, macros (and frozen, rebuilt, levels,
faults, record). The tool's lines:

::

   PASS  rtl          6 of 6 items passed, 329 s
   PASS  electrical   13 of 13 items passed, 1615 s
   OPEN  slack        38 of 39 items passed, 1623 s
           fail setup/func/SS: -0.007654 ns (at least 0), fill_tdata[171] to
           u_prefetch.skid_a_data[171]$_DFF_P_/D; 49 of 23612 endpoints miss,
           by 0.1166 ns in all
   PASS  drc          3 of 3 items passed, 1380 s
           note: the deck ran on 128 of the die's 638 windows
           note: 52779 markers lie in 14 rules that stock blocks break too
   PASS  lvs          7 of 7 items passed, 658 s
   PASS  power        4 of 4 items passed, 1518 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PARTIAL hortator (not signed off): 20 passed; open: slack;
   not applicable: antenna; not run: frozen, macros, routing, ir, clocks,
   sdc, constrained, exceptions, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r11 (run r10's layout)
     - Run r13
   * - Setup, func, SS / TT / FF
     - +4.2 / +135.6 / +188.8 ps
     - -7.7 / +123.5 / +193.5 ps
   * - Setup, shift, SS / TT / FF
     - +50.0 / +315.5 / +439.0 ps
     - +38.9 / +265.8 / +389.5 ps
   * - Hold, both modes, SS / TT / FF
     - +4.4 / +7.0 / +2.6 ps
     - +17.8 / +11.8 / +0.3 ps
   * - Slew over 320 ps at SS
     - 1 pin (375.1 ps)
     - none
   * - RTL comparison
     - 3,260 of 10,984 registers unproved
     - every register proved
   * - Power at TT (estimate)
     - 108.7 mW
     - 109.3 mW
   * - Placed cells, SLVT share
     - 79,971, 3.19%
     - 81,094, 4.13%
   * - DRC markers judged, LVS
     - 0, 0/0
     - 0, 0/0

The figures in the README come from this subset, the final report and the
own checks.

Slew and capacitance
--------------------

Run r10's miss is gone at its cause: with the response pins over the east
wing, no response output drives a wire across the bank row and back, and
the global-route repair at a 35% margin left no net over the limit, as
detailed routing and the final report confirm (``final_electrical.rpt``
empty, 0 slew and capacitance violations in the ECO's view). The margin
cost 212 buffers in 111 nets and 32 resized cells in the first repair, and
26 buffers in 18 nets in the second, about 0.1% of the cell area.

Own checks on the final database
--------------------------------

``make signoff``'s own checks ran beside it: the layout target check
passes in full (utilization 48.9%, 81,094 cells at 1.01 times the planned
80,000, SLVT 4.13%, macros, keep-outs, 1,123 pins on their edges, the 16
scan chains traced against the chain report, layers); the single-cycle
check passes (384 lane operand registers reached from the banks through
combinational logic only, worst setup +208.4 ps at SS; 192 INT32
accumulators on their own loops, worst +112.4 ps); the scan shift through
all 16 chains of the final netlist, the four-state reset simulation, both
lane counts and the reference model tests pass. The views were written,
and each hand-off SDC read back without the helper gave the block's slacks
(for example func at SS: -7.65 ps setup and +17.85 ps hold in both
sessions).

What stays open
---------------

- Hold: +0.3 ps at FF at sign-off, -0.4 ps in the final report; the ECO's
  two delay cells need a second full detailed route (about 110 minutes),
  which the release run must include (``ECO_NEW_CELLS`` at its default).
- Setup -7.7 ps at SS on 49 fill input ports at sign-off (-5.4 ps in the
  final report), against +0.1 ps in the ECO's view; the difference is not
  explained yet.
- The full sign-off run with ``--record``: it takes about 70 minutes, and
  the session's time left room for the subset above only, so
  ``runs/signoff.csv`` still holds run r11's figures.
- The run cannot be called signed off: setup misses, and seven checks were
  not run on it.

