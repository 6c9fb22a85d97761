Hortator-MOE design review
==========================

The plan was checked against the requirements before any design work.
Concrete cases were worked through it step by step, and its budgets were
recomputed for area and pins against the floorplan, timing across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with its failing case, and every fix is
part of the design described in the Hortator-MOE specification. Later
changes to the architecture are checked the same way and added here.

Faults in the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At three lanes the router's 16 rows end in block 5, which also holds
       the first two rows of the up pass. That block waits for row 17, which
       is fetched only after the router's response, and the response needs
       row 15's score, so the first layer deadlocks. At the end of a layer a
       block would need two activation vectors at once
     - High
     - Every pass starts a new block. A pass's last block may be partial,
       and its idle lanes are masked in issue, gating and result packing
     - ``+test=partial`` (passes whose row count is not a multiple of
       ``LANES``), and ``+test=lanes3``, a router pass followed by an up pass
       at the release's three lanes (also run by ``tests/lanes/run.sh 3
       lanes3``)
   * - 2
     - With ``rst_n`` low, an APB write raises the request and the held
       acknowledge stalls ``apb_pready`` for the whole reset. After the
       reset the core performs the write and the master sees no error. A
       reset between the core's write and its acknowledge makes the core
       write twice
     - High
     - The core's reset state reaches the ``pclk`` side. An access during a
       core reset ends with ``apb_pslverr`` and no effect, and the core acts
       only on a request that it has seen rise after its reset
     - ``+test=apb_core_reset`` (a write and a read during a core reset and
       an access in the first cycle after it ends, checking the error, the
       register contents and that one write happened)
   * - 3
     - ``rst_n`` falls 200 ps after edge k. ``cmd_ready`` comes from a
       synchronously reset flop and is still high at edge k+1, so a command
       is accepted while the queue is being reset. ``fill_tready``,
       ``act_tready`` and, for ``presetn``, ``apb_pready`` do the same
     - Medium
     - Every ready and valid output is forced low by its domain's
       asynchronously asserted reset, and that path is bounded by a maximum
       delay
     - ``+test=core_reset`` and ``+test=apb_reset`` (each reset alone
       between clock edges in mid-traffic). Every run checks that no
       transfer completes while a reset is asserted
   * - 4
     - A router pass (272 beats) is commanded and the source sends 271 with
       ``fill_tlast``. The writer waits for beat 272 and no response ever
       comes. With one beat too many, the next pass's scale beat is taken
       as weights and every later row is shifted
     - Medium
     - The writer counts beats per pass. An early ``fill_tlast`` pads the
       missing groups with zeros, a late one drops beats up to
       ``fill_tlast``, and the pass ends with ``fill_error`` and the sticky
       ``FILL_ERROR`` bit
     - ``+test=tlast`` (an early and a late ``fill_tlast``, checking the
       response, ``STATUS`` and the next pass's results)
   * - 5
     - At four lanes in the fill-bound steady state, lane 3 fetches the
       first scale word of block B+1 at about cycle 110 of block B, and
       that row's scale beat arrives at cycle 119. Eight groups are scaled
       with the values left in the slot by block B-7
     - High
     - A scale word is read only after its row's scale beat is written, and
       a step issues only when every active lane holds its column's scale
       word
     - ``+test=workload`` at four lanes (``tests/lanes/run.sh 4
       workload``), where the block is fill-bound, with every result
       checked over more than eight blocks so that the ring wraps, and an
       RTL assertion on the issue rule. At the release's three lanes the
       workload is bound by the lanes, so the scale race shows only in the
       fill gaps of ``+test=stalls``
   * - 6
     - Each beat holds two groups of each parity, and only one parity can
       be written in a cycle while the lanes read. With two beats and a
       registered slot-free flag, the buffer carries two beats in three
       cycles. A cycle count of a 1,024-row up pass gives 93 weights a cycle
       against the 112 required
     - Medium
     - The fill buffer holds three beats (12 group slots)
     - ``weights_per_cycle`` of ``+test=workload``, held by the locked
       goal
   * - 7
     - With bank (c + 2i) mod 8, slot j always carries a group of parity
       j mod 2. Half of the 64 slot-to-bank paths are never selected,
       cannot be covered and leave mutants that no test kills
     - Low
     - The block number joins the placement, bank (c + 2i + B) mod 8, so
       every slot reaches every bank over two blocks
     - Coverage of every slot-to-bank select in ``+test=workload``
       (planned, from RTL freeze)
   * - 8
     - With the SRAM clock 50 ps after its drivers, a macro input must hold
       for 50 + 50 + 8 = 108 ps against a fast-corner clock-to-output of
       about 40 ps. That is about 70 ps of delay cells on each of some
       1,440 inputs
     - Medium
     - The SRAMs are clocked about 50 ps early, which also gives the read
       path 50 ps
     - Clock tree run, with the macro clock arrivals against their drivers
       and the hold buffer count after hold repair in its record (planned)
   * - 9
     - 889 ps less 25 ps uncertainty, 30 ps skew, about 95 ps
       clock-to-output and 15 ps setup leaves 724 ps, and 5% OCV turns
       700 ps of logic into 735 ps before any wire. SLVT across some 20,000
       lane cells would break the 28% SLVT limit
     - Medium
     - 600 ps of logic per lane stage at synthesis, with a third tree
       stage where needed
     - Placement run with timing at SS (scan flops, clock gates, OCV and
       uncertainty), and our own SLVT count (planned)
   * - 10
     - A channel takes 534 signals from two banks, and 8 um gives about 513
       vertical tracks on M3, M5 and M7 before any strap. A 12 um channel
       does not fit, since the row would need 182 um against 171 um west of
       the notch
     - Medium
     - The backs of neighbouring pairs nearly abut, the four channels get
       about 9 um each, and pin escape also uses M5 and M7 over the banks
       with M6 jogs under sparse straps
     - Global route of the first floorplan, with its overflow count and
       congestion map in the run record (planned)

Second reading
--------------

A second reading of the plan found three more cases. The first two are
fixed, and the third is settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 11
     - ``rst_n`` pulses low for less than a ``pclk`` period while an APB
       access waits for its acknowledge. The ``pclk`` side never samples
       the short reset, and the core, once released, acts only on a
       request that it has seen rise, so it never acknowledges and the APB
       bus hangs
     - High
     - Fixed in the design. ``rst_n`` asynchronously clears a
       ``reset_sync`` clocked by ``pclk``, whose output marks the core
       reset on the APB side, so a pulse of any width ends the pending
       access with ``apb_pslverr``
     - ``+test=apb_core_reset`` (a write and a read that meet a core reset
       shorter than a ``pclk`` period)
   * - 12
     - A core reset during an activation load drops the partly taken
       packet. If the source goes on with the rest of it, those beats are
       taken as the next load, and with ``act_tlast`` unchecked every later
       vector is misaligned with no error
     - High
     - Fixed in the specification and the design. After a core reset the
       sources start a new packet. ``act_tlast`` is checked against the
       count of 64 beats as ``fill_tlast`` is, with ``act_error`` in the
       response and the sticky ``ACT_ERROR`` bit
     - ``+test=tlast`` (an early and a late ``act_tlast``) and
       ``+test=core_reset`` (a reset in an activation load, then a new
       packet)
   * - 13
     - A core reset begins while an APB write to the gate table is in
       flight. The core may already have written the entry when the access
       ends with ``apb_pslverr``, which was said to mean no effect
     - Medium
     - Settled in the specification. Such a write may have taken effect
       although it ends with ``apb_pslverr``, and software must write it
       again. The reference model accepts either value until then
     - ``+test=apb_core_reset`` (a gate table write cut by a core reset,
       then rewritten) and ``+test=apb_reset`` (the same with the APB
       reset)

Faults found at the ports
-------------------------

Three faults of the RTL were later shown at the ports with failing cases,
and a fourth in the fixes of two of them. Each is fixed in the design, and
each test fails on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 14
     - ``rst_n`` falls 100 ps after edge k and rises 120 ps later, before
       edge k+1, with the fill stream open. Gated with ``rst_n`` alone,
       ``fill_tready`` is still high at edge k+1 from its flop, and a beat
       is taken while the core's synchroniser holds the core in reset. The
       other four handshake outputs do the same
     - High
     - Fixed in the design. Each of the five outputs is gated by its own
       copy of the core reset synchroniser's second stage, which clears as
       ``rst_n`` falls and rises with the core's release
     - ``+test=reset_pulse`` (a pulse between two edges at a command, a
       fill beat, an activation beat, a result beat and a response, and one
       across an edge)
   * - 15
     - At four lanes, router pass P is followed at once by router pass Q,
       and the result sink stops after P's third beat. Q finishes its
       lookup while P's last beat waits, and P answers with Q's experts
       and gates. A router pass that ends on an early ``fill_tlast`` does
       the same
     - High
     - Fixed in the design. Each lookup's experts and gates wait in a
       queue of two until their own router pass completes
     - ``+test=router_stall`` at four lanes (``make lanes``), both cases
   * - 16
     - ``rst_n`` falls near a ``pclk`` edge while an APB write waits for its
       acknowledge. The asynchronously cleared synchroniser output reaches
       the state and request flops through different paths, the state
       takes the refusal while the request stays high, and the request is
       still high in the idle state. The core, reset meanwhile, never acts
       on it, and the next access hangs
     - High
     - Fixed in the design. The APB slave's flops read the core reset only
       through a stage that changes at ``pclk`` edges, and the request is
       high only in the request state
     - ``tests/apb_split`` (``make apb-split``), which forces the split
       state after such an edge, since a zero-delay simulation cannot make
       it, and checks that the next accesses complete
   * - 17
     - The fixes of faults 14 and 16 as first made: the core reset
       synchroniser's one first stage fed the second stages of all six
       copies, and the first stage of the APB side's ``reset_sample`` fed
       the error flag as well as its second stage. A first stage can be
       metastable after ``rst_n`` changes, and each flop that reads it may
       resolve it its own way
     - Medium
     - Fixed in the design. Each copy is a whole synchroniser of its own,
       and the error flag no longer reads the core reset: an acknowledge
       that the APB side takes before it samples the core reset ends the
       access normally (Hortator-MOE interface, section Resets)
     - The sign-off's crossings check, which failed on both on the final
       netlist of the first layout of the fixes; CI runs it on the
       floorplan's netlist (``make crossings``)
