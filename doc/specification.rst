Hortator-MOE specification
==========================

Hortator-MOE is the mixture-of-experts W4A8 GEMV engine of the phone NPU,
which carries two of them. We harden it as one flat ASAP7 block (level
``hortator``, top module ``hortator``) that runs ``clk`` at 889 ps
(1.125 GHz) at SS, 0.63 V, 100 C. Weights stream in on a 512-bit fill port
and are parked in eight single-port banks. ``LANES`` lanes read them back,
and each lane builds one output row at a time against an activation vector
that is broadcast from its own store. Results leave on a 128-bit stream, and
every command ends with one response.

``LANES`` is the sizing parameter of the block, and the RTL supports 3 and
4 with throughput in proportion. The plan was 4 lanes at about 52,000
placed standard cells and ten SRAM macros. The first synthesis of the full
RTL at the SS corner gave 91,141 standard cells at 4 lanes and 79,586 at 3
lanes (11,677 and 10,682 flip-flops), so we build 3 lanes, the size nearer
the plan, and take about 80,000 cells as the planned size from now on. The
difference from the plan is in the kit's mapping and in fixed logic, not
in lanes: the ASAP7 flip-flops that have a scan twin have only an inverted
output, which costs about one inverter per flip-flop (12,000 cells), and
the fill crossbar, the gate table with its two read ports and the fill
buffers are about 40,000 cells that do not scale with ``LANES``.
The locked limits' ``cells`` of 104,000 is a ceiling at twice the
requirements' estimate, which the sign-off's size check multiplies by 1.5;
it is not the planned size.

What is seen at the ports (port list, command and response fields, stream
formats, registers, and the outcome where requests meet or a reset cuts
traffic) is specified in the Hortator-MOE interface, and this document does
not repeat it. Here we describe how the block is built to meet it.

Passes
------

The NPU sequencer issues passes on the command port. Every row of a pass
has 2,048 columns, which are 64 groups of 32 INT4 weights, so a pass of R
rows is R x 64 steps. A step reads one group for each lane from the banks
and one 256-bit word of the activation store.

A pass moves through the block as follows.

- The sequencer takes the command into its queue of two. The prefetch
  scheduler takes the pass's fill beats (a scale beat and 16 weight beats
  for each row), writes the groups into the banks and stages the scales
  into the scale store.
- If the command asks for a new activation vector, the activation store
  takes 64 beats once the pass before has issued its last step.
- The sequencer issues the steps of a block column by column as soon as
  their groups and scales are in place. Each lane multiplies, sums, scales
  and accumulates its row.
- Finished rows enter the result FIFO and leave four to a beat. After a
  router pass, gating picks the two experts and reads their gates.
- The response is sent once the pass's last result beat has been accepted
  and its fill and activation load have ended.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Kind
     - Rows
     - Result of a row
   * - Router
     - 16, one per expert
     - INT32 score. Gating then returns the top two experts and their gates
       in the response
   * - Up
     - 1 to 2,048 (1,024 in a layer)
     - INT32 accumulator of the row
   * - Merged-down
     - 1 to 2,048 (2,048 in a layer)
     - Columns 0 to 1,023 belong to the top expert and columns 1,024 to
       2,047 to the second. The two partial sums are merged with the gates
       of the last router pass

Each row arrives as one scale beat with its 64 UINT8 group scales, followed
by 16 weight beats of four groups each. The activation store holds 32 INT8
entries in each 256-bit word. For a merged-down pass its words 0 to 31 hold
the top expert's intermediate vector and words 32 to 63 the second
expert's. The bit fields are given in the Hortator-MOE interface, sections
Fill stream, Activation stream and Result stream.

The arithmetic is exact up to the merge. A product of INT4 and INT8 is 12
bits, a group sum is 17 bits, the scaled sum is 25 bits and the accumulator
is INT32 with wrap-around. Merge computes g1 x acc_top + g2 x acc_second
with UQ1.8 gates, rounds half to even at bit 8 and saturates to INT32. Each
half of a merged-down row is at most 32 x 32 x 8 x 128 x 255 = 267,386,880
in magnitude and the gates are below 2.0, so the merged result stays below
1.07 x 10^9 and the saturation cannot be reached by legal traffic. It is
built anyway, and its branch is a coverage exclusion for that reason.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Unit
     - Module
     - Contents
   * - Top
     - ``hortator``
     - Core reset synchroniser, ready and valid outputs forced low in
       reset, SRAM instances, scan ports
   * - Pass sequencer
     - ``hortator_sequencer``
     - Command register, command queue of two, reserved-kind rejection,
       pass state, block numbers and ring pointers, step issue, result
       credits, response FIFO and response output register
   * - Prefetch scheduler
     - ``hortator_prefetch``
     - Fill skid buffer of two beats, beat count per pass behind it, fill
       buffer of three beats (12 group slots), placement, collision check,
       bank write control, scale staging
   * - Fill crossbar
     - ``hortator_fill_crossbar``
     - Any fill slot to any bank, 128 bits
   * - Read crossbar
     - ``hortator_read_crossbar``
     - Any of the eight banks to each lane, 128 bits, selects from flops
   * - Weight store
     - 8 x ``sram_bank``
     - Eight fakeram_256x128 banks, 65,536 weights in all
   * - Scale store
     - ``hortator_scale_reader``, ``sram_scale``
     - One fakeram_256x64, its port, and the current and next scale word
       held for each lane
   * - Activation store
     - ``hortator_activation``, ``sram_activation``
     - Activation port register and loader, one fakeram7_64x256
   * - Lanes
     - ``hortator_compute``
     - ``LANES`` copies of operand and activation registers, 32
       multipliers, adder tree, scale multiply and two accumulators
   * - Gating
     - ``hortator_compute``
     - Top-two tracker, clipped score difference, gate table of 128 x 18
       bits in flops with a two-cycle lookup
   * - Merge
     - ``hortator_compute``
     - Gated sum, rounding, saturation, result packing, result FIFO and
       result output register
   * - Registers
     - ``hortator_registers``
     - Core side of the APB handshake, ``CAPABILITY``, ``CONTROL``,
       ``STATUS`` and gate table access
   * - APB slave
     - ``hortator_apb``
     - APB3 slave and the ``pclk`` side of the handshake
   * - Wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - Integrated clock gate (ICGx2), two-flop synchroniser, reset
       synchroniser

Placement of groups in the banks
--------------------------------

A block is up to ``LANES`` consecutive rows of one pass, one row for each
lane. Every pass starts a new block, so a pass whose row count is not a
multiple of ``LANES`` ends with a partial block. The idle lanes of a partial
block are masked in issue, gating and result packing. Blocks are numbered
B = 0, 1, 2 and so on across passes, and block B uses ring slot B mod 8.

Group c of lane i's row in block B is stored in bank (c + 2i + B) mod 8 at
address 32 x slot + c/2 (integer division). For example, group 5 of lane
2's row in block 9 lies in bank (5 + 4 + 9) mod 8 = 2 at address
32 x 1 + 2 = 34.

- A step reads the ``LANES`` groups of one column c. They lie in distinct
  banks of parity (c + B) mod 2 at one common address. Over a row each lane
  visits all eight banks, so the read crossbar is a true 8-to-1 for each
  lane.
- A weight beat writes four consecutive banks. The block term moves the
  parity from one block to the next, so over two blocks every fill slot
  reaches every bank and all 64 slot-to-bank selects are used.
- The scheduler writes up to four groups a cycle, at most one per bank,
  into banks of the parity that the lanes are not reading. In a cycle with
  no read all eight banks are free.
- The fill buffer holds three beats (12 group slots). While the lanes
  read, only one parity is free in a cycle, and a beat holds two groups of
  each parity, so a beat takes two cycles to write. With two beats and a
  registered slot-free flag, a slot would have to be freed and refilled on
  the same edge, and the buffer then carries only two beats in three
  cycles.

The collision rule has two parts. A group is never written to a bank that
is read in the same cycle, and a step is issued only when all its groups
were written in an earlier cycle.

The scale store keeps lane i's 64 scales of block B in words
32 x slot + 8i to 32 x slot + 8i + 7. The scale of column c is byte c mod 8
of word 32 x slot + 8i + c/8. Each lane holds its current and its next
scale word, so the store sees at most one read every two cycles and the
staged scale beat is written in the free cycles. The scale-ready issue rule
is as follows.

- A scale word is read only after its row's scale beat has been written.
- A step is issued only when every active lane holds the scale word for its
  column.

Without this rule, in the fill-bound steady state at four lanes, lane 3
fetches the first scale word of block B+1 about nine cycles before that
row's scale beat arrives, and scales eight groups with the values left in
the slot by block B-7.

The ring rule is the whole prefetch rule. The writer may start block B+8
only after block B has issued its last step. Nothing else limits how far
ahead the writer runs, so the next expert loads while the current one
drains.

A step of block B can issue only after the last row of the block has
arrived up to column c. At four lanes, lane 3's row begins at beat 51 of
its block (three
rows of 17 beats before it), so the first step of a pass that could not be
prefetched starts about 50 beats after its first fill beat. A pass that
waits in the queue is prefetched during the pass before it.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - Issue
     - Address and chip enable to the four banks of one parity, crossbar
       selects registered, activation word address, scale word selection
   * - Read
     - Bank output through the read crossbar into each lane's operand
       register, and activation store output into each lane's activation
       register
   * - Multiply
     - 32 exact products and the first levels of the adder tree
   * - Sum
     - Rest of the tree and the 17-bit carry-propagate adder
   * - Scale
     - 17 x 8 multiply by the unsigned scale to 25 bits
   * - Accumulate
     - acc = acc + scaled, INT32

Two paths are fixed at one cycle and never gain a stage. The first is the
bank read through the read crossbar into the operand register, because the
collision check relies on a read taking exactly the Issue and Read cycles.
The second is the INT32 accumulate loop. The other lane stages are not
fixed. Where the 32-input tree does not fit Multiply and Sum, it gets a
third stage, and the Sum stage's adder is split if it exceeds 600 ps.

Read path budget
~~~~~~~~~~~~~~~~

We derive the budget at SS with the macro clocked on time and then add the
early SRAM clock.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 889
   * - Setup uncertainty
     - -25
   * - Macro clock-to-output, 218 ps with a 10% derate for its
       typical-only view
     - -240
   * - Operand register setup
     - about -30
   * - Clock skew
     - about -30
   * - Left for wire and the 8-to-1 multiplexer
     - about 560
   * - Worst route, about 250 um from a far bank through the crossbar to
       a far lane, buffered
     - about -150
   * - Multiplexer with its selects from flops, and 5% OCV on the path
     - about -110
   * - Planned slack
     - about 300
   * - Gain from the early SRAM clock
     - +50

The crossbar's selects are registered at the end of the Issue cycle, so
only the multiplexer data path sits between the SRAM output and the
operand register. Each bank's read data pins are the lowest 37 um of its
pin edge, nearest the crossbar.

SRAM clocking
~~~~~~~~~~~~~

We clock the SRAMs about 50 ps before the flops around them. The macros'
inputs need 50 ps of hold after the clock at every corner, and there are
about 1,440 of them (138 on each bank, 74 on the scale store and 264 on the
activation store).

- With the macro clock 50 ps late, an input must hold for
  50 + 50 + 8 = 108 ps after its launching edge (lateness, macro hold, hold
  uncertainty). A flop's clock-to-output at the fast corner is about 40 ps,
  so each input would need about 70 ps of delay cells.
- With the macro clock 50 ps early, the same input must hold for
  -50 + 50 + 8 = 8 ps, which the driving flop's clock-to-output covers
  without delay cells.
- The read path gains the same 50 ps (see the table above).
- The write data path (fill buffer, fill crossbar, bank input) loses it.
  It keeps 889 ps less 50 (early capture), 55 (macro setup with the
  derate), 25 (uncertainty), 30 (skew) and 95 (flop clock-to-output at
  SS), which is 634 ps, so about 600 ps is left for the fill crossbar and
  its wire.

For that reason the macro inputs (address, chip enable, write enable and
write data) are driven from flops or from a shallow multiplexer of flops.

Lane stages and the accumulate loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane stage keeps 889 - 25 (uncertainty) - 30 (skew) - 95
(clock-to-output) - 15 (setup) = 724 ps. With 5% OCV, 600 ps of logic
grows to 630 ps and leaves about 90 ps for wire, so the Multiply and Sum
stages are budgeted at 600 ps of logic at synthesis. A 700 ps budget would grow to 735 ps before
any wire and could be closed only with SLVT across some 20,000 lane cells,
which the SLVT limit does not allow.

The accumulate loop adds a 25-bit operand to a 32-bit register. That is
about 200 ps at SS, well inside the cycle.

Boundary between issue and lanes
--------------------------------

The RTL is split at the Read stage. The issue side (top, sequencer,
prefetch, crossbars, activation store) drives a step's data into the
compute side (lanes, gating, merge, result stream) in the Read cycle. If
cycle t is the Issue stage of a step, the SRAMs sample their inputs at the
end of cycle t, and the lanes capture the read data at the end of cycle
t+1.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signals
     - Direction
     - Timing and rule
   * - ``read_valid``, ``read_lane_active``, ``read_column``,
       ``read_kind``, ``read_row_base``, ``read_pass_last``
     - to lanes
     - Registered, valid in cycle t+1. Rows of a block are
       ``read_row_base`` + i for each active lane i. Idle lanes give no
       result
   * - ``read_weights``
     - to lanes
     - Combinational from the banks through the read crossbar in cycle
       t+1, captured in the operand registers (fixed path)
   * - ``read_activations``
     - to lanes
     - Combinational from the activation store in cycle t+1. Each lane
       captures its own copy
   * - ``read_scales``
     - to lanes
     - Registered, the scale of group c for each lane's row
   * - ``result_credit``
     - to issue
     - One-cycle pulse when a block's result storage is freed. The issue
       side starts a new block only while it holds a credit. It has
       ``RESULT_CREDITS`` (4) after reset, spends one when column 0 of a
       block issues and gets one back for each pulse
   * - ``pass_done``, experts and gates
     - to issue
     - One pulse for each pass that issued steps, in pass order, after the
       pass's last result beat has been accepted (for a router pass, also
       after the gate lookup)

The lane pipeline never stalls. Result credits are the only back-pressure,
and the result storage is sized for ``RESULT_CREDITS`` blocks of ``LANES``
results. Steps of a block issue in column order 0 to 63 and blocks in
order, with idle cycles allowed between any two steps. The issue side also
sends one-cycle events to the registers for the sticky ``STATUS`` bits
(fill length error, activation length error, rejected command), and the
sequencer sends a pass's response once its ``pass_done`` has arrived and its
fill and activation load have ended.

Port registers
--------------

The north pins (``cmd_*``, ``rsp_*``, ``apb_*``) sit above the bank row,
and their wires cross about 90 um of macro to reach the logic, which costs
about 200 ps at SS. We therefore keep every ``clk`` port one flop deep, so
that each port meets its budget with that much wire to spare.

- An input goes straight into flops. Its valid, ANDed with the registered
  ready, only selects the load of the port's own register and the next
  ready, and every count, decode and wide fan-out works on the register's
  output side.
- An output comes straight from a flop, apart from the reset gating of the
  five handshake outputs in the top.
- No path runs from an input port to an output port.

The APB ports are on ``pclk``, where the 4.5 ns budget leaves more than
5 ns inside the block, so the APB slave decodes its request straight from
the pins.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Port
     - Register
     - Timing
   * - Command
     - Command register, one entry
     - A command taken in cycle t is decoded and queued in cycle t+1, and
       its first fill beat can be taken in cycle t+2. ``cmd_ready`` counts
       the command in the register as held and as owed a response, so the
       register always empties in the next cycle. After eight responses
       have waited, the next command can be taken at the second ``clk``
       edge after the one at which a response is taken
   * - Response
     - Output register, one entry
     - ``rsp_valid`` rises in the cycle after the response is complete.
       ``rsp_ready`` loads only ``rsp_valid`` and a sent flag, so responses
       leave at most every other cycle
   * - Fill
     - Skid buffer, two beats
     - ``fill_tready`` comes from a flop and the port takes a beat every
       cycle. A beat taken in cycle t is placed and dispatched in cycle t+1
       at the earliest. The port closes behind a beat with ``fill_tlast``
       and behind the pass's last beat, and the next pass opens it in the
       cycle after the last beat is dispatched
   * - Activation
     - Beat register, one beat
     - A beat taken in cycle t is written into the store at the end of
       cycle t+2, so the first step after a load issues one cycle later than
       with a direct write. The loader never stalls, so one register holds
       the port's full rate
   * - Result
     - Output register, one beat
     - A beat whose last word is written in cycle t is offered in cycle
       t+1 when the FIFO and the register are empty. Otherwise the oldest
       full slot moves into the register once it is free. ``res_tready``
       loads only ``res_tvalid`` and a last-beat flag, so beats leave at
       most every other cycle, far above the result rate. ``pass_done``
       follows the acceptance of a pass's last beat by one cycle

The gate table is read in two cycles. The lookup cycle, which is the third
after the pass's last score, registers a 16-to-1 read within each row of
16 entries, and the next cycle selects the row. At the end of that cycle
the experts and gates enter a queue of two answers, and the gates are also
kept for merge. A router pass's ``pass_done`` waits until no lookup is in
flight and takes the oldest answer. The queue is needed at four lanes,
where a router pass is four blocks: the four result credits then let the
next router pass finish its lookup while the first pass's last beat still
waits at the result stream. The credits stop a third router pass before
its last block, so two entries suffice. Merge reads the kept gates at its
own block ends, which in issue order come before any later router pass's
scores.

Throughput
----------

A row costs 17 fill beats for 2,048 weights, so the fill port bounds the
block at 2,048 / 17 = 120.5 weights a cycle (94.1% of the 128 peak). The
sustained workload is one layer.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Pass
     - Rows
     - Weights
     - Fill beats
   * - Router
     - 16
     - 32,768
     - 272
   * - Up, top expert
     - 1,024
     - 2,097,152
     - 17,408
   * - Up, second expert
     - 1,024
     - 2,097,152
     - 17,408
   * - Merged-down
     - 2,048
     - 4,194,304
     - 34,816
   * - Layer
     - 4,112
     - 8,421,376
     - 69,904

At peak the layer takes 8,421,376 / 128 = 65,792 cycles, and the fill port
makes it 69,904. The activation reload for the merged-down pass (64 beats),
the two pass starts that cannot be prefetched (the router pass, and the
first up pass, which waits for the router's response) at about 50 beats
each, and the gating response add about 300 cycles. We expect about
8,421,376 / 70,200 = 120 weights a cycle against the 112 required
(seven-eighths of peak). The requirement allows about 75,200 cycles, which
leaves about 5,000 cycles of margin.

At three lanes, which this release builds, the peak is 96 weights a cycle,
below the fill bound, so the lanes rather than the fill port bound the
block. The layer then takes at least 8,421,376 / 96 = 87,723 cycles, and
the requirement of seven-eighths of peak is 84 weights a cycle.

The testbench's workload run prints ``FIGURE weights_per_cycle X`` and
``FIGURE lanes N``, counting the layer's weights over the cycles from the
router command's acceptance to the last response. The limits hold
X / (32 N) at 0.875 or more. The run measures 95.57 weights a cycle in
88,115 cycles at three lanes, and 120.01 in 70,173 cycles at four.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 22 34

   * - Clock
     - Period (func)
     - Period (shift)
     - Uncertainty (hold, setup)
     - Contents
   * - ``clk``
     - 889 ps
     - 10 ns
     - 8 ps, 25 ps
     - Everything except the APB slave
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 250 ps, 250 ps
     - APB slave and its side of the crossing, about 120 flops

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Mode
     - ``scan_en``
     - ``rst_n``, ``presetn``
     - Clocks
   * - ``func``
     - 0
     - Functional
     - ``clk`` at 889 ps, ``pclk`` at 10 ns, asynchronous
   * - ``shift``
     - 1
     - Held at 1
     - Both at 100 MHz

The two clocks are asynchronous, and only the APB handshake crosses between
them. The APB side raises a level request, which a ``sync_cell`` brings into
``clk``. The address, write data and direction are held while the request
is high and are qualified by it. The core answers with a level acknowledge,
which a ``sync_cell`` brings back into ``pclk``, and holds its read data
while the acknowledge is high. The ``pclk`` domain is kept small because
every one of its paths pays the 250 ps hold uncertainty. The crossings are
bounded by maximum delays, with no clock groups.

``rst_n`` and ``presetn`` are asserted asynchronously and released through
``reset_sync``. Every other flop has a synchronous reset, because the kit's
scan flops have no asynchronous reset. Datapath registers are not reset,
and the gate table keeps its contents through a core reset.

- ``cmd_ready``, ``fill_tready``, ``act_tready``, ``res_tvalid`` and
  ``rsp_valid`` each come from a flop that the synchronised core reset
  clears, and each is gated at its port by its own copy of the core reset
  synchroniser, a whole synchroniser (first and second stage) of its own,
  so that every first stage feeds one second stage and nothing else. A
  copy clears as ``rst_n`` falls and rises with the core's release, at the
  same ``clk`` edge or one edge apart, so the five outputs are low from the
  fall of ``rst_n`` until the core is released, also after a pulse that
  ends between two ``clk`` edges, when the output's own flop still holds 1
  at the next edge. A copy that rises an edge before the core's release
  gates a flop that the core reset still holds at 0, and one that rises an
  edge after it holds the port low for one more cycle, in which the port's
  flop cannot yet have risen. Each copy drives one gate and is placed, with
  its first stage, at its pin: a
  single synchroniser output for all five, placed anywhere on the die,
  missed the 489 ps left after the command port's output budget by 318 ps
  (run r3). ``apb_pready`` is gated by the APB reset synchroniser's output.
  The path from each reset port through the clear arcs to these outputs is
  bounded by a maximum delay.
- A ``reset_sample`` clocked by ``pclk`` marks the core reset on the APB
  side. Its first stage is cleared by ``rst_n`` and rises at the first
  ``pclk`` edge after it, so a pulse of any width is caught. Its second
  stage has no asynchronous clear: it falls at the first ``pclk`` edge
  after ``rst_n`` falls and rises two edges after ``rst_n`` rises. The
  state, request, ready and read data flops read only the second stage, so
  they all see the core reset change at the same edge whenever ``rst_n``
  falls, and the first stage feeds the second stage and nothing else. An
  access in its request state then ends with ``apb_pslverr`` and its
  request is dropped. An acknowledge taken at the edge at which the second
  stage falls ends its access normally: the core did the access before its
  reset and holds its read data through it. The request is high only in
  the request state, so it never stays high after an access has ended.
- After a core reset the core acts only on a request that it has seen
  rise, so a request held across the reset is neither done late nor done
  twice.
- An APB reset alone ends the handshake in flight. The APB side raises a
  new request only after the core's acknowledge has fallen, so a cut access
  cannot be taken for the next one.

The outcomes at the ports, including when a write cut by a reset may have
taken effect, are given in the Hortator-MOE interface, section Resets.

Clock ratio
~~~~~~~~~~~

Each side of the handshake waits for the other's level, so the ratio of the
clocks is bounded by an access that a reset cuts, and an APB reset gives
the tightest bound. We write t for the ``clk`` period and T for the
``pclk`` period, d_req for the delay from the slave's request flop to the
core's ``sync_cell`` and d_ack for the delay from the core's acknowledge
register to the slave's ``sync_cell``, and we allow one cycle of
metastability in every synchroniser.

- The core's ``sync_cell`` takes a change of the request at the first
  ``clk`` edge after it arrives, or at the second if the first finds it
  metastable, and the acknowledge register follows two edges later. The
  acknowledge thus reaches the slave's ``sync_cell`` at most
  4t + d_req + d_ack after the request changed.
- In the worst case the request rises at ``pclk`` edge P0 and ``presetn``
  falls just after it. The slave drops the request at P1, or at P2 if the
  reset falls too close to P1 to be seen there. The reset synchroniser
  holds the slave until the second edge after ``presetn`` rises, or one
  edge later if it is metastable, so the next request rises at P3 at the
  earliest, and only if the acknowledge sampled at P1 is low.
- The next access then ends on an acknowledge sampled at P2 or later. If
  the cut access's acknowledge arrives in or after the sampling window of
  P1, the sample at P1 can miss it while a later sample sees it, and the
  next access ends with the cut access's acknowledge and read data. If it
  arrives before that window, the sample at P1 sees it, and the slave waits
  for it to fall before it raises the next request.

The handshake therefore needs T > 4t + d_req + d_ack. The SDC bounds d_req
and d_ack, setup included, to one ``clk`` period each, so a ``pclk`` period
longer than six ``clk`` periods (5.33 ns at 889 ps) always suffices, and
10 ns leaves 4.67 ns for clock skew. A core reset needs less, because the
slave then raises its next request at the fifth ``pclk`` edge after the cut
request rose at the earliest, on the acknowledge sampled at the third.

Clock gates
-----------

All clock gating goes through ``clock_gate`` (ICGx2) with ``scan_en`` as its
test enable. We place one gate for each of these groups:

- each lane pipeline stage group, enabled by that stage's valid
- each beat of the fill buffer
- each row of gate-table entries
- each result FIFO entry

Other wide register groups may be gated where it saves power, but no gate
adds logic depth to the two fixed paths.

The layout may hold several copies of one gate, each with its own part of
the registers, and uses the SLVT flavour of the cell (Clock tree).

Scan
----

The block has 16 scan chains. Chains 0 to 14 are on ``clk`` and chain 15 is
on ``pclk``, so no chain crosses a domain. The flow replaces the flops with
their scan twins and stitches the chains after synthesis, and the RTL ties
``scan_out`` low until then. The ``clk`` chains hold 727 or 728 flops each
and the ``pclk`` chain 54 (run r5), so a load takes about 7.3 us at
100 MHz.

- The reset synchronisers' flops are not scanned.
- No chain ends on a synchroniser's first stage.
- The kit's scan flops have only an inverting output, so a chain may invert
  its data. Lengths and inversion are in each build's scan report.
- A chain takes the flops of one clock net after another, the clock port's
  or a clock gate's, and the flops of a net by their place. Neighbours on
  two gated branches see the whole branch as skew and derate, and in run r6,
  whose chains followed place alone, 3,748 of the 5,275 scan inputs fed
  from another branch needed hold buffers, against 7 of 3,979 on a shared
  leaf.

Clock tree
----------

The tree is built on the placed design with the clock wires estimated on
M5. A BUFx24 stands on each clock pin and drives the trunk, since the pins
are on the north edge, across the bank row from the logic. The tree
builder's leaves are BUFx4, BUFx8 or BUFx12 in LVT for up to 16 clock pins
within 35 um, its root a BUFx16f, and the balancing steps are BUFx2. It
inserts no dummy loads, and the chains of BUFx16f with which it balances
the register tree against the gated subtrees from its own estimates are
taken out again, because they stood on the latest paths.

- Before the tree is built, a clock gate whose registers span more than
  60 um is copied, one copy for each part of its registers that fits in a
  60 um square (split in halves across the longer side), on the same clock,
  enable and test enable. A gate more than 30 um from its registers moves
  to their centroid, and every gate takes the SLVT flavour of ICGx2, whose
  footprint and function are the same. Behind a gate that served registers
  across the block, or stood 110 um from them, the clock reached its
  registers last (trial trees on run r19's placement).
- The register tree comes from the tree builder, with each clock gate as a
  sink of the ungated tree and a tree of its own below it. The gates'
  own tree puts up to 4 gates within 40 um on a buffer, and the builder
  places its buffers without regard to the SRAMs, which legalisation then
  clears. The builder gives every gated subtree a BUFx16f root and
  BUFx16f on the levels below it, and these become BUFx12, which saves
  power for a few ps of latency.
- The gated branches are then balanced by hand. Every branch is delayed up
  to the latest register of its clock in steps of one BUFx2, inserted as
  high in the tree as the latest register below allows. The builder alone
  leaves such branches up to 120 ps apart.
- The SRAM clock pins are taken off the clock net before the tree is built,
  because the builder would put them on a macro tree of their own. Each
  SRAM then hangs on the ungated tree through two BUFx12, one at a tap of
  the tree and one at its clock pin (the bank pins stand 90 um up their
  channels), and BUFx2 steps bring its clock 40 ps ahead of the mean of the
  flops that drive it at FF. That is about 90 ps at SS, where the read path
  gains it and the write path loses it.
- The clock gates' enable and test enable nets are repaired for slew and
  capacitance after the tree, with the case analysis on ``scan_en`` lifted,
  because the copies and moves stretch them across the block.
- After the tree the SDC is read again, because port budgets count from
  the registers' mean clock arrival, and setup is repaired at SS and hold
  at SS and FF, in up to four rounds while the worst hold slack improves.
  Hold repair uses buffers first, whose steps of 12 to 16 ps at FF keep the
  input ports' setup at SS, and then the kit's HB delay cells, which repair
  is otherwise kept from, for what buffers leave (run r14c).

The figures of each run (latency, skew, the SRAM arrivals against their
drivers and the number of hold cells) are in the run records.

Floorplan
---------

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - Area (um2)
   * - Scan flops at 0.36 um2
     - about 7,200
     - 2,600
   * - Other cells at 0.09 um2
     - about 45,000
     - 4,050
   * - Standard cells, rounded up
     -
     - 6,700
   * - fakeram_256x128, 16.72 x 84 um
     - 8
     - 11,236
   * - fakeram_256x64, 16.72 x 42 um
     - 1
     - 702
   * - fakeram7_64x256, 33.25 x 46.8 um
     - 1
     - 1,556
   * - Macros
     -
     - 13,494

Tap cells (0.03 um2 each, a few thousand) add under 200 um2 and are left out
of the sizing. At a starting utilization of 46% (cells, taps and macros over
the notched core), the core needs (6,700 + 13,494) / 0.46 = about 43,900
um2. The notch takes 35% of the width by 40% of the height, which is 14% of
the rectangle, so the core's bounding rectangle is 43,900 / 0.86 = about
51,050 um2. At 4:3 that is about 261 x 196 um, and with the core margin the
die is about 263 x 197 um. The notch is then 0.35 x 263 = 92 um wide and
0.40 x 197 = 79 um high, which leaves 171 um of north edge west of the notch
and 118 um of east edge below it.

The utilization of 46% is low on purpose, for the crossbar's wiring. The
outline was derived from the synthesized netlist's cell area with the same
rule and then frozen. The three-lane netlist of run r5 (69,871 cells,
10,975 flops) has 10,071 um2 of cells with scan flops, so the notched core
needs (10,071 + 157 + 13,494) / 0.46 = 51,569 um2. On the placement grid the
die is 289.17 x 216.81 um with a 101.196 x 86.67 um notch, the notched core
is 51,757 um2, and the starting utilization is 45.8%. That leaves 188 um of
north edge west of the notch and 130 um of east edge below it. The bank
channels come out at 12.4 um instead of 9 um, because the row has 188 um.

These numbers are fixed in ``flow/outline.tcl``. The floorplan script places
that outline whatever a later netlist's cell area, fits the bank channels
into it and reports the starting utilization that the netlist reaches. The
layout check compares the die polygon and the core with the fixed numbers,
and every signal pin's layer and rectangle with the released LEF
(``views/hortator.lef``), and ``make outline-test`` shows it failing on a
pin moved by one slot and on a die without its notch.

Layout
~~~~~~

::

   y=197 +----------------------------------------+
         | north pins: cmd, rsp, apb, scan, clocks |      notch 92 x 79
         | B0> <B1   B2> <B3   B4> <B5   B6> <B7   |   (no cells, no pins)
         | banks 16.7 x 84 um, channels of 9 um    |
   y=112 |                                         +---------------------+ y=118
         | fill crossbar under the bank pins, read crossbar,             |
         | sequencer, gating                  fill skid, fill buffer,    |<- fill
         |                                    scheduler                  |   pins
         | lane 0   lane 1   [act][scale]   lane 2   lane 3   merge      |
   y=0   +---------------------------------------------------------------+
         x=0                                     x=171                  x=263
           south pins: activation under the act store, result under merge

- The banks stand upright in a row along the north of the west part, flush
  with the core edge. Their pins are on M4 along one long edge, so only R0
  and MY are used, which also keeps the read data pins at the bottom of the
  edge. Pairs face each other across a channel, and the backs of
  neighbouring pairs nearly abut.
- The crossbar strip sits below the bank row at the middle of the block,
  between the banks, the fill path in the east wing and the lanes in the
  south band. The notch pinches this corner, so we check its congestion
  first.
- The activation store sits in the south band between lanes 1 and 2 and
  broadcasts both ways. Its 521 signal pins are on adjacent M4 tracks along
  its 46.8 um edge, so it gets a channel of about 12 um free of cells in
  front of them. The scale store sits beside it.
- Macros keep a halo for pin access and tap rows. Where a macro meets the
  core edge it lies flush with it, because rows narrower than 14 um beside a
  macro get no taps. Every cell must lie within 30 um of a tap.

Bank channels
~~~~~~~~~~~~~

West of the notch the eight banks take 8 x 16.72 = 133.8 um of the 171 um,
which leaves about 37 um for the four channels and the gaps between backs,
so each channel is about 9 um wide. A channel carries the signal pins of two
banks, 2 x 267 = 534 signals. The vertical layers give
1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um (M3, M5 and M7), so the 534
signals need 8.3 um and a 9 um channel has about 580 tracks before any
strap. An 8 um channel (513 tracks) would not carry them, and 12 um
channels would make the row 8 x 16.72 + 4 x 12 = 182 um long, against 171
um.

The margin is small, so pin escape also uses M5 and M7 over the banks (the
macros block only M1 to M4), joined by M6 jogs. The power straps over the
banks are kept sparse for that. We judge the row at global route by its
congestion map and overflow count.

Pins
~~~~

The fill pins sit on the east edge below the notch, facing the NoC router,
on M4 and M6. The other pins use vertical layers. All pins are at a 0.192
um pitch, and the counts below follow from the Hortator-MOE interface,
section Ports. Along the north edge the ports run west to east as APB,
``pclk`` and ``presetn``, scan, ``clk``, command, response and ``rst_n``,
so that the command and response pins stand nearest the notch, above the
east wing where their registers sit. In name order (runs r1 to r12) those
pins stood 90 to 170 um west of their registers. ``rst_n`` forces
``cmd_ready``, ``rsp_valid`` and ``fill_tready`` low, so it stands at the
east end too: from the middle of the edge (run r13a) those paths missed
their bound by up to 25 ps after placement. Each handshake output's gate
and its copy of the core reset synchroniser are moved beside the output's
port buffer before the placement's repairs, so that the bound from
``rst_n`` holds only the clear arc, the gate and the port buffer, and the
wire to the pin lies on the output flop's path. Left by the output's flop,
the gate missed the bound by 28.3 ps after placement (run r21's record).

.. list-table::
   :header-rows: 1
   :widths: 24 28 10 12 14 12

   * - Edge
     - Ports
     - Pins
     - Length
     - Slots (one layer)
     - Use
   * - North, west of the notch
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``cmd_*``, ``rsp_*``,
       ``apb_*``, ``scan_*``
     - 218
     - 171 um
     - 890
     - 24%
   * - East, below the notch
     - ``fill_*``
     - 515
     - 118 um
     - 614
     - 42% on two layers
   * - South
     - ``act_*`` (under the activation store), ``res_*`` (under merge, at
       the east end)
     - 390
     - 263 um
     - 1,369
     - 28%
   * - West and notch edges
     - none
     - 0
     -
     -
     -

The block has 1,123 signal pins in all. On M4 alone the fill pins would
fill 84% of their edge, so they use M4 and M6. The 259 activation pins take
about 50 um of edge on one layer and about 25 um on two, against the 33 um
width of the store above them.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

- Signals route on M1 to M7. M8 and M9 are left free for the top level's
  power.
- The grid uses M1 and M2 rails along the rows, M5 and M6 straps, and M7
  straps, which are the block's supply pins (``VDD``, ``VSS``).
- The macros' M4 supply stripes join M5 straps laid over them. Over the
  banks these straps are sparse, to leave tracks for pin escape.
- Global routing is offered half of M2, 60% of M3 and 70% of M4 against
  85% of M5 to M7, so that the long crossbar wires climb. With the same
  share on every layer, M2 and M3 were a third used and M7 a twentieth, and
  detailed routing stalled under the banks (runs r7 and r8). With these
  shares run r9 routed without a marker in six passes.
- Before detailed routing, the route stage repairs slew and capacitance
  (with margins of 35% on slew and 25% on capacitance for the extracted
  wires: in run r10, extracted slew read up to 1.53 times the global-route
  estimate on nets over 60 um, and a 15% margin left rsp_data[12]'s 175 um
  wire at 375 ps), setup at SS and hold at SS
  and FF on the global router's parasitics, then slew and capacitance
  again, since the setup and hold repair can leave a net over the limit
  (run r12), and it legalises the changed cells and routes their nets
  again after each step. The tree stage repairs on placement estimates
  only, and in run r9 the routed block then missed slew, hold and setup,
  which only a second detailed route could mend.
- The ECO works on the routed database with its extracted parasitics,
  which it reads before the constraints, so that the port budgets stand on
  the register nearest the mean arrival of the extracted tree, as in the
  sign-off. It swaps threshold voltages for setup, then slows cells on
  missing hold paths by one flavour (SLVT to LVT, LVT to RVT) where their
  setup slack keeps 50 ps. Swaps alone need no new wire, and they are made
  in a session without the global router, which would take the swapped
  cells' wires off.
  Setup is repaired to a 5 ps margin. A resize that repair makes cannot be
  made without new wires, so it is undone, its cell held, and the swaps
  chosen again (run r14c). Drivers of pins over the slew limit then take
  the next faster flavour of their cell (RVT to LVT, LVT to SLVT) where
  hold keeps its margin. The test enable nets are among them, since the
  SDC holds ``scan_en`` at 0 and the repairs after the tree stage leave a
  constant net alone, on placement estimates without a margin for the
  routed wires, while the timer and the sign-off judge its slew. After the second
  full route below, a second pass chooses the swaps again on the new wires
  (run r14b). ``ECO_NEW_CELLS=0``, the default, keeps it to threshold
  swaps, without delay cells and the second full detailed route; it is
  part of the stage's hash, and Release 1.2.1 was built with it.
- With ``ECO_NEW_CELLS=1``, when the swaps leave a hold miss, each
  endpoint under the 6 ps margin gets delay cells in front of it, placed
  on the endpoint's pin (HB1, taken up to HB4 while the path misses
  and setup at SS keeps 15 ps), and a driver over the slew limit is
  replaced by the smallest cell of its function that keeps its loads 10%
  under the limit on the extracted wire. These cells are legalised around
  the kept cells, and every signal net is routed again from new guides.
  Rerouting only the changed cells' nets stopped on pins of untouched
  flops without an access point (run r11). Slew or capacitance misses
  alone do not start this second route, which takes about as long as the
  route stage's.

Static IR drop
--------------

The static drop must stay within 3% of the supply on each rail (``VDD`` and
``VSS``), measured from the M7 supply pins with the power of the workload
run. The macro powers are fixed inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - fakeram_256x128
     - 8
     - 3.5
     - 28
   * - fakeram_256x64
     - 1
     - 2
     - 2
   * - fakeram7_64x256
     - 1
     - 3
     - 3

The banks draw 28 of the 33 mW of macro power in the north-west row, just
where the straps are sparse, so we check the drop there first. The standard
cell power comes from the workload activity on the final netlist and is not
known yet.

Power and area
--------------

Release 1.2 spent 44.2 mW of its 110.8 mW at TT outside the SRAMs, on
11,829 um2 of standard cells, and its clock reached the registers 564 ps
after the clock pin at SS, 63% of the period. A third of its cells do no
logic. Release 1.3 recovers power and area at their causes, with the
ports, budgets, outline, floorplan and RTL unchanged and every bar of
Release 1.2 kept:

- power outside the SRAMs (the sign-off's power less its SRAM share) at
  most 39.8 mW, 10% below Release 1.2, because a phone NPU carries two of
  these engines and is judged on its power;
- standard-cell area at most 11,238 um2, 5% below Release 1.2, for the
  same reason and for the utilization that later changes need;
- the registers' mean clock latency at SS at most 450 ps, because a long
  tree costs power in every cycle, and its spread costs hold cells.

``flow/report_power_classes.tcl`` (``make power-classes``, after the
sign-off) splits the final database's standard-cell area and its power at
TT with the sign-off's workload activity by cell class, and
``flow/report_clock_tree.tcl`` gives the tree by level. The record of each
run gives both before and after.

Threshold voltage mix
---------------------

At most 28% of the cells may be SLVT, to keep the phone's standby leakage
down. LVT is unrestricted. Synthesis maps to LVT and leaves SLVT to timing
repair, and the 600 ps lane stage budget is chosen so that the lanes close
without broad use of SLVT.

Integration margin
------------------

The NPU carries two engines, and the chip is timed flat, with the block's
cells and wires among the top level's. The sign-off command's guide to
closing notes that, on ASAP7, hold inside a block reads 4 to 6 ps worse in
flat timing at the top than in the block alone, and the top level's wires
and loads cost setup in the same way. A layout that passes with a fraction
of a ps in hand therefore passes alone and fails at the top. The block is
released with a margin over the sign-off's bars:

- setup at least +10 ps at SS in ``func``;
- hold at least +5 ps at every corner in both modes;
- both single-cycle paths intact (Pipeline);
- placed standard cells inside the planned 80,000 +-10% (opening section).

The flow aims its repairs at this margin: the global-route repair keeps
margins that cover the largest shifts that the detailed route has made
since run r14 (``flow/route.tcl``), and the ECO swaps threshold voltage to
1 ps above the margin (``flow/eco.tcl``). The margin is the project's own
aim, not a bar of the sign-off command: a release that misses it names the
paths that limit it.

Hold cells by path class
------------------------

Hold repair chooses the cell by the room that a path has for setup
(``flow/setup.tcl``, HOLD REPAIR BY PATH CLASS). Paths that keep several
hundred ps of setup, inside ``pclk`` (250 ps of hold uncertainty) and from
the APB inputs above all, get HB4xp67 delay cells, about 40 ps each at FF.
Paths where setup is tight, the fill input ports' window between setup at
SS and hold at FF and the bank inputs, get BUFx2 buffers, which fit a path
to within a few ps. ``flow/report_hold_cells.tcl`` counts the hold cells
of a database by class, with their area and an estimate of their power at
TT.

Reproducible build
------------------

Two builds of one commit at the pinned thread counts (``THREADS`` 8,
``ROUTE_THREADS`` 12) must give the same bytes: database, DEF, netlist,
GDS and SPEF. Every stage writes the SHA-256 of its database after each
step (``reports/hashes_<stage>.txt``; ``make step-hashes`` gathers them),
so that the first step at which two builds part can be named. The GDS and
SPEF writers stamp the time of writing, and the flow clears those stamps
(``flow/gds_dates.py``, and the SPEF's ``*DATE`` line), so that equal
layouts give equal files.

The views that fit the repository (LEF, Liberty at SS and FF, the hand-off
SDC of each mode and corner, the netlist) are committed in ``views/`` by
``make views-record`` from a release run, and the sign-off's rebuilt check
compares every rebuild's views with them. The GDS and the SPEF are too
large to commit; ``views/hortator.sha256`` holds the SHA-256 of every view,
and ``make view-hashes`` (part of ``make signoff``) compares a rebuild's
files with it.

Synthesis of the register arrays
--------------------------------

Synthesis maps the RTL's unpacked arrays to flops word by word. Its read
multiplexers span the next power of two above an array's depth, and seven
arrays have a depth that is not a power of two: the prefetch queue's three
entries (pending slots, block, lane, beat, last flag) and the merge's three
lanes of hold registers at ``LANES`` = 3. Their index registers count from
zero to the depth less one and wrap, so the words past the depth are never
read. The mapping leaves those words undriven, and the synthesis script
ties them to zero, which the RTL's out-of-range read (X) allows; the check
after the mapping then finds no undriven wire. The sign-off's structure
check reads the final netlist and reports no undriven net or pin.

What we measure ourselves
-------------------------

The sign-off command does not measure these figures, so short scripts of
our own do, in CI where they are cheap.

- Utilization over the notched core, pin edges (no pin on a notch edge),
  macro orientation, keep-outs, routing layers, the SLVT share, the placed
  cell count against the planned 80,000 of the opening section (10% either
  way), and the 16 scan chains traced in
  the database against the chain report (``flow/check_floorplan.tcl``, on
  the global placement in CI and on the final database in ``make
  signoff``). Before legalisation some cells still overlap the macros'
  keep-outs, so in CI the keep-outs are counted and printed, not judged.
  The later stages add the clock tree, the hold cells and repair's
  buffers (run r16: 73,099 cells at global placement, 84,528 final), so
  on the global placement only the cell count's upper bound is judged and
  the lower one is printed.
- The two single-cycle paths (``flow/check_single_cycle.tcl``): every lane
  operand register is reached from the weight banks' read-data pins through
  combinational logic only, so that the bank read is timed as one cycle
  from the SRAM clock, and every INT32 accumulator register's D input
  depends on its own output with no register between. It prints each
  class's register count and worst setup slack at SS, on the global
  placement in CI and on the final database with its extracted parasitics
  in ``make signoff``. In CI it must also fail on a netlist synthesized
  from the RTL with ``tests/cases/single_cycle_broken.patch`` applied (a
  register between the banks and the lane operands, and one in the
  accumulators' feedback), and pass on the unpatched netlist
  (``tests/single_cycle/run.sh``).
- The hand-off SDC of each mode and corner, read in a session without the
  sign-off's helper, gives the same worst setup and hold slacks (overall,
  from the inputs, to the outputs) as the block's SDC
  (``flow/check_handoff_sdc.tcl``, in ``make views``). With the clock
  budgets' reference moved to another register it fails.
- A scan shift simulation of the final netlist through all 16 chains
  (``tests/scan/run.sh``)
- A four-state reset simulation (Icarus) with no unknown control output
  after reset
- A simulation at ``LANES`` = 3 of a router pass followed by an up pass,
  and the workload at ``LANES`` = 4

A miss that is listed in ``signoff/pending`` under the check's own key is
printed as open, as the sign-off command treats its listed items.

RTL freeze
----------

The RTL is frozen at commit 3528e8d, the RTL of runs r5 to r7. From there
coverage is checked on every landing, with the merge saturation branches
excluded for the reason given under Passes, and an RTL change needs a
reason from a report, a review or a failing test. Commit 2f5279b changed
the RTL for the three faults at the ports in the Hortator-MOE design
review (section Faults found at the ports), each with a test that fails
before it; commit 44a9f78 kept the synchroniser copies apart in synthesis,
and commit b720b69 gave each copy a first stage of its own and took the
first stage off the APB error flag, for the sign-off's crossings check
that failed on run r22's netlist (fault 17).

The outline is the one measured at the first placement (run r5), a die of
289.17 x 216.81 um less a notch of 101.196 x 86.67 um, with a notched core
of 51,757 um2. ``flow/outline.tcl`` fixes it for every build (section
Floorplan), and the locked limits carry it as a goal: a die area between
62,690 and 62,700 um2, the 289.17 x 216.81 um rectangle around the notched
die.
