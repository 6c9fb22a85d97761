Hortator-MOE interface
======================

Hortator-MOE is driven by the NPU sequencer over a command port. For each
command it takes a weight matrix from the fill stream, optionally a new
activation vector from the activation stream, sends one INT32 result per row
(or four router scores) on the result stream, and ends with one response.
Configuration and the gate table are reached over APB3 on the separate
``pclk`` clock.

Every stream and the command and response ports follow the AXI4-Stream
valid/ready rule: a transfer happens on a rising ``clk`` edge at which both
valid and ready are high, and a source never lowers valid or changes data
while valid is high and ready is low. ``LANES`` is 3 in this release (4 is
supported by the RTL, with the same port behaviour and higher throughput).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchroniser on ``clk``
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low, released through a synchroniser on ``pclk``
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``
     - in, out, in
     - clk
     - Command port
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[31:0]``
     - out, in, out
     - clk
     - Response port, one response for each command, in command order
   * - ``fill_tvalid``, ``fill_tready``, ``fill_tdata[511:0]``, ``fill_tlast``
     - in, out, in, in
     - clk
     - Weight and scale fill stream
   * - ``act_tvalid``, ``act_tready``, ``act_tdata[255:0]``, ``act_tlast``
     - in, out, in, in
     - clk
     - Activation stream
   * - ``res_tvalid``, ``res_tready``, ``res_tdata[127:0]``, ``res_tlast``
     - out, in, out, out
     - clk
     - Result stream
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 completion
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk, pclk
     - Scan chains. Chains 0 to 14 are on ``clk`` and chain 15 is on ``pclk``

Commands
--------

A command is accepted when ``cmd_valid`` and ``cmd_ready`` are both high.
The block holds at most two commands that have not finished issuing and at
most eight responses that have not been sent. ``cmd_ready`` is low while both
command entries are taken, while eight responses wait (``rsp_ready`` held
low), or while the core is in reset. After eight responses have waited, the
next command can be taken at the second ``clk`` edge after the one at which
a response is taken.

.. list-table:: ``cmd_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``kind``
     - 0 router pass, 1 up pass, 2 merged-down pass, 3 reserved
   * - 2
     - ``load``
     - Take a new activation vector (64 beats) before the first step
   * - 3
     - reserved
     - Ignored
   * - 6:4
     - ``tag``
     - Returned in the response
   * - 7
     - reserved
     - Ignored
   * - 18:8
     - ``rows_minus_one``
     - Row count less one for up and merged-down passes (1 to 2,048 rows).
       A router pass always has 16 rows and ignores this field
   * - 63:19
     - reserved
     - Ignored

A command of kind 3 is rejected. It takes no fill or activation beats,
sends no results, and its response carries the rejected status. The next
command is handled normally.

Every row has 2,048 columns, which are 64 groups of 32 weights. A router
pass scores 16 experts, one row each, against the 2,048-entry activation
vector. An up pass computes one row of an expert's up projection per row.
A merged-down pass computes rows whose columns 0 to 1,023 belong to the top
expert and columns 1,024 to 2,047 to the second expert, and merges each
pair of partial sums with the gates of the last router pass.

Responses
---------

Each command gives one response, in command order. A pass's response is sent
after its last result beat has been accepted on the result stream and its
fill (and activation load, if any) has ended. When no earlier response waits
and the pass's fill and load ended at least two ``clk`` edges before the edge
at which its last result beat is taken, the response can be taken at the
second ``clk`` edge after that one. At four lanes it can come up to four edges
later while the gate lookup of a router pass accepted after it is in flight.

.. list-table:: ``rsp_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``tag``
     - The command's tag
   * - 3
     - ``fill_error``
     - The fill stream's ``fill_tlast`` did not fall on the pass's last beat
   * - 4
     - ``act_error``
     - The activation stream's ``act_tlast`` did not fall on beat 64
   * - 5
     - ``rejected``
     - The command had the reserved kind
   * - 9:6
     - ``top_expert``
     - Router pass only: the expert with the highest score
   * - 13:10
     - ``second_expert``
     - Router pass only: the expert with the second score
   * - 22:14
     - ``top_gate``
     - Router pass only: g1, UQ1.8 (256 is 1.0)
   * - 31:23
     - ``second_gate``
     - Router pass only: g2, UQ1.8

For up and merged-down passes and rejected commands, bits 31:6 are zero.

Fill stream
-----------

The fill stream carries the pass's weight matrix row by row in natural row
order, so its format does not depend on ``LANES``. Each row is one scale beat
followed by 16 weight beats, so a pass of R rows is 17 x R beats.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Beat
     - Contents
   * - Scale beat
     - Byte g (bits 8g+7 to 8g) is the UINT8 scale of group g, g = 0 to 63
   * - Weight beat q (q = 0 to 15)
     - Slot j (bits 128j+127 to 128j, j = 0 to 3) holds group 4q+j. Weight k
       of a group (k = 0 to 31) is signed INT4 in bits 4k+3 to 4k of its slot

Group g covers columns 32g to 32g+31, and weight k of group g multiplies
activation entry 32g+k.

``fill_tlast`` marks the last beat of a pass. The block counts beats from the
command, so a stream whose ``fill_tlast`` is wrong still ends its pass:

- On an early ``fill_tlast`` the missing groups of the pass are written as
  zero weights with zero scales. The block does not take beats while it
  writes them.
- On a late ``fill_tlast`` (no ``fill_tlast`` on the pass's last beat), the
  block goes on taking beats and drops them, up to and including the one with
  ``fill_tlast``.

In both cases the pass's response has ``fill_error`` set and the sticky
``FILL_ERROR`` bit of ``STATUS`` is set. The next pass starts with the beat
after the one that ended the pass.

``fill_tready`` is high only while a commanded pass still needs beats and the
block has room for them. The block may take a pass's beats while the pass
before it still computes. A pass's first fill beat is taken no earlier than
the second ``clk`` edge after the one at which its command is accepted, and
at that edge when no earlier pass holds the fill stream.

Activation stream
-----------------

Word c of the activation store (c = 0 to 63) holds activation entries 32c to
32c+31 as signed INT8, entry 32c+k in bits 8k+7 to 8k. Activation beat c
writes word c. For a merged-down pass, words 0 to 31 hold the top expert's
1,024-entry intermediate vector and words 32 to 63 the second expert's.

A command with ``load`` set takes 64 beats. The block raises ``act_tready``
only for such a pass, and only once the pass before it has issued its last
step, because every step reads the store. ``act_tready`` is low at all other
times. ``act_tlast`` must be high on beat 64 and only there. An early
``act_tlast`` ends the load, and the remaining words are written as zero. A
late one makes the block take and drop beats up to and including the one
with ``act_tlast``. Either sets ``act_error`` in the response and the sticky
``ACT_ERROR`` bit. A pass without ``load`` uses the vector already in the
store.

Result stream
-------------

Rows are packed four to a beat in row order. Word j of beat k (bits 32j+31 to
32j) is the result of row 4k+j of the pass. If the row count is not a
multiple of four, the unused words of the pass's last beat are zero.
``res_tlast`` marks the last beat of a pass. A router pass sends four beats
(expert 4k+j in word j of beat k).

Arithmetic
----------

For row r and group g, with weights w(k) and activations a(k), k = 0 to 31,
and scale s(g):

- group sum S(g) = sum of w(k) x a(k), exact (at most 17 bits, signed)
- scaled sum P(g) = S(g) x s(g), exact (25 bits, signed)
- up and router rows: result = sum of P(g) over g = 0 to 63, in INT32 with
  two's-complement wrap-around
- merged-down rows: A = sum of P(g) over g = 0 to 31 and B = sum over g = 32
  to 63, each in INT32. The result is (g1 x A + g2 x B) / 256, rounded to the
  nearest integer with ties to even, then saturated to the INT32 range.

Legal data cannot overflow the accumulators or reach the saturation, since
the magnitude of P(g) is at most 32 x 8 x 128 x 255 and 64 such terms stay below 2^31.

Gating
------

After a router pass the block picks the top expert, which is the lowest
numbered row with the highest score, and the second expert, which is the
lowest numbered row with the highest score among the other 15. With
d = s1 - s2 (never negative), the table index is min(127, d >> gate_shift),
where ``gate_shift`` is ``CONTROL[4:0]`` and the shift is logical on the
33-bit difference. Both gates come from that table entry. The experts and
gates go into the router pass's response and are kept for the merged-down
passes that follow, until the next router pass or a core reset, which sets
both gates and both expert numbers to zero.

APB registers
-------------

APB3 transfers take at least two wait states, because every register lives in
the core domain and each access crosses to ``clk`` and back. The handshake
needs a ``pclk`` period longer than six ``clk`` periods (Hortator-MOE
specification, section Clocks, resets and modes), and the specified 10 ns
is 11.25 periods of the specified 889 ps. ``paddr[1:0]`` is ignored. Reads
of undefined bits return zero.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - ``CAPABILITY``
     - RO
     - [3:0] ``LANES``, [11:8] version 1. Writes have no effect
   * - 0x004
     - ``CONTROL``
     - RW
     - [4:0] ``gate_shift``, reset 0
   * - 0x008
     - ``STATUS``
     - RW1C
     - [0] ``FILL_ERROR``, [1] ``ACT_ERROR``, [2] ``REJECTED``, all sticky,
       reset 0, cleared by writing 1. A bit is set no later than the ``clk``
       edge at which ``rsp_valid`` rises with the response that reports it
   * - 0x400 + 4i
     - ``GATE[i]``, i = 0 to 127
     - RW
     - [8:0] g1, [24:16] g2 of table entry i. Not reset

Any other address ends with ``apb_pslverr`` high, reads zero and has no
effect. A sticky bit that is set by the core in the same cycle as an APB
write clears it stays set.

Where accesses meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Gate table write during a router pass
     - The lookup happens in one core cycle after the pass's last score.
       A write to the entry in that same cycle is not seen by the lookup; a
       write in an earlier cycle is. Because ``pclk`` is asynchronous,
       software cannot choose the cycle, so the order is free and software
       writes the table between router passes
   * - ``CONTROL`` write during a router pass
     - As for the gate table: the order against the lookup is free
   * - Fill write and lane read on one bank in one cycle
     - Never happens. The block writes a group only into a bank that no lane
       reads in that cycle, and issues a step only after all its groups were
       written in an earlier cycle. Not visible at the ports
   * - Activation load against a running pass
     - The load starts only after the running pass has issued its last step,
       so the running pass reads only the old vector and the loading pass
       only the new one
   * - Two commands in the queue
     - Their fills follow each other on the fill stream in command order.
       Results and responses also come in command order
   * - APB access while the core is in reset
     - Ends with ``apb_pslverr`` high and no effect. A write already in
       flight when the reset begins may have taken effect (see resets)

Resets
------

The core reset (``rst_n``) and the APB reset (``presetn``) are independent.

Core reset alone
   - ``rst_n`` may be low for any time, also for less than a ``clk`` period
     with no ``clk`` edge inside it, with the same outcome as a longer reset.
   - While ``rst_n`` is low and until its synchroniser releases the core,
     ``cmd_ready``, ``fill_tready``, ``act_tready``, ``res_tvalid`` and
     ``rsp_valid`` are low. They are forced low by the asynchronously
     asserted reset, so no transfer completes at any edge while the reset is
     asserted, including the edge at which it is first seen.
   - The reset empties the command queue, drops every pass in flight with
     its remaining results and its response, drops any partly taken fill or
     activation packet, and clears ``CONTROL``, ``STATUS`` and the kept
     experts and gates.
   - The gate table and the contents of the weight, scale and activation
     memories are kept.
   - After a core reset the fill and activation sources must start a new
     packet. A stream that goes on with an interrupted packet is taken as
     the start of the next pass and gives a length error when its
     ``tlast`` arrives.
   - The APB side samples the core reset at the first ``pclk`` edge after
     ``rst_n`` falls (or at the second, when ``rst_n`` falls within a flop's
     setup time of the first). An APB access whose ``apb_pready`` has not
     risen by that edge ends with ``apb_pslverr`` high. One whose
     ``apb_pready`` is already high, or rises at that edge, ends normally,
     because the core did it before the reset, and a read returns the data
     that the core read then. A write that ends with ``apb_pslverr`` in this
     way may still have taken effect, so software must repeat it.
   - An access whose setup phase begins after ``rst_n`` falls and ends at or
     before the third ``pclk`` edge after ``rst_n`` rises may end with
     ``apb_pslverr`` and no effect. A later access is done normally.
   - ``cmd_ready``, ``fill_tready``, ``act_tready``, ``res_tvalid`` and
     ``rsp_valid`` are low at the first three ``clk`` edges after ``rst_n``
     rises. ``cmd_ready`` rises no later than the fourth ``clk`` edge after
     ``rst_n`` rises, and the first command can be accepted at the first
     edge at which it is high.

APB reset alone
   - ``presetn`` may be low for any time, with the clocks within the ratio
     given in section APB registers.
   - While ``presetn`` is low, ``apb_pready`` is low (forced low by the
     asynchronously asserted reset) and ``apb_pslverr`` is low.
   - An access in flight is ended by the reset. A write in flight may or may
     not have taken effect, so software must repeat it. A cut write that
     takes effect does so before the first access after the reset is done.
     The core domain is not reset and goes on with its passes.
   - The first access after the reset ends normally. The APB side waits for
     the core to drop the acknowledge of any access cut by the reset before
     it raises a new request.

Scan
----

In scan shift mode ``scan_en`` is high, ``rst_n`` and ``presetn`` are high,
and both clocks run at 100 MHz. Each chain shifts one bit a cycle from
``scan_in[i]`` to ``scan_out[i]``. Because the kit's scan flops have only an
inverting output, a chain may invert the data. Chain lengths and inversion
are listed in the scan report of each build. In functional mode ``scan_en``
must be low.
