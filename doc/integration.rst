Hortator-MOE integration notes
==============================

Hortator-MOE is delivered as one flat ASAP7 hard block, ``hortator``, and
the NPU places two instances of it. These notes give what the chip team
needs to place, connect, power and time it. Its behaviour at the ports is
given in the Hortator-MOE interface, and its design in the Hortator-MOE
specification. Figures name the run that made them; the runs are listed in
the runs table of the repository (``runs/README.rst``).

The signed-off layout is Release 1.2.1's (run r23). It lays out the RTL
that repairs three faults at the ports of Release 1.2 (Hortator-MOE design
review, section Faults found at the ports), and the outcomes at the ports
that the Hortator-MOE interface gives are those of this layout. Its
outline, pins and LEF view are Release 1.2's, byte for byte.

Outline, orientation and keep-outs
----------------------------------

The outline is a 4:3 rectangle less its northeast corner, where the NPU
floorplan puts the NoC router. It was fixed at RTL freeze (Hortator-MOE
specification, section RTL freeze), and the LEF view carries it exactly.
Every build places it from fixed numbers, and the layout check compares
the die, the notch and every signal pin with them and with the released
LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value (um, block coordinates)
   * - Die polygon
     - (0, 0), (289.170, 0), (289.170, 130.140), (187.974, 130.140),
       (187.974, 216.810), (0, 216.810)
   * - Bounding box
     - 289.170 x 216.810, 62,695 um2
   * - Notch (northeast, outside the block)
     - 101.196 x 86.670, from (187.974, 130.140) to (289.170, 216.810)
   * - Die area as drawn
     - 53,924 um2
   * - Core
     - 2.16 inside the outline on every side, 51,757 um2 after the notch
   * - Rows
     - ASAP7 7.5-track rows of 0.270, site 0.054; 803 rows in the height

Orientation. The block was built and signed off in R0. Its pins are on the
north, east and south edges, on layers whose preferred direction crosses
the edge (M5 and M7 on the north and south edges, M4 and M6 on the east
edge). R0 and MY (mirrored about the vertical axis, which puts the notch
and the fill pins on the west, for an engine on the other side of the
router) keep the layers' directions; so do MX and R180, which put the
north pins on the south edge. The 90-degree orientations turn every pin
off its layer's direction and are not allowed. A mirrored copy keeps its
pins on the top's tracks only if its origin is placed for it (the pins sit
on the block's own M4 to M7 tracks at offsets of 0.012 and 0.016 um); no
mirrored placement was built or checked here.

Keep-outs. The abstract LEF obstructs M1 to M7 over the whole block: the
top routes no signal and places no cell over it. M8 and M9 are free over
the block for the top's power straps, and no shape of the block is above
M7. The notch is outside the block and holds nothing of it. The top's
cells may abut the outline; the block's own cells keep 2.16 um inside it.

Pins
----

All signal pins are at a slot pitch of 0.192 um on their layer, 0.2 um
deep from the edge, and alternate between the two layers of their edge.

.. list-table::
   :header-rows: 1
   :widths: 18 42 16 24

   * - Edge
     - Ports, west to east or south to north
     - Layers
     - Neighbour
   * - North, west of the notch
     - ``apb_*`` (x = 5.4 to 70.7), ``pclk``, ``presetn``, ``scan_*``
       (73.2 to 99.3), ``clk`` (100.0), ``cmd_*`` (101.0 to 154.0),
       ``rsp_*`` (154.8 to 181.8), ``rst_n`` (182.6)
     - M5, M7
     - NPU sequencer and APB
   * - East, below the notch
     - ``fill_*``, in name order
     - M4, M6
     - NoC router
   * - South
     - ``act_*`` under the activation store, ``res_*`` at the east end
     - M5, M7
     - Vector unit, which abuts
   * - West and the notch edges
     - none
     -
     -

The north order follows the logic: the APB registers sit in the west, the
command queue and the response register in the east wing under the notch
(runs r13a and r13, ``runs/r13a_pin_order.rst``).

Port budgets
------------

Each interface has a budget at the block's ports, which is the input or
output delay in the block's SDC; the rest of the cycle belongs to the top.
Budgets count from the clock's arrival at one reference register, the
register nearest the mean arrival of that clock's tree on the final
layout. The hand-off SDC names that register and the latency that it
carries (below).

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - Interface
     - Ports
     - Clock
     - Input and output delay
   * - Fill
     - ``fill_*``
     - ``clk``
     - 480 ps (the weight cache is across the NoC)
   * - Activation, result
     - ``act_*``, ``res_*``
     - ``clk``
     - 355 ps (the vector unit abuts)
   * - Command, response, scan on ``clk``
     - ``cmd_*``, ``rsp_*``, ``scan_in[0]`` to ``[14]``,
       ``scan_out[0]`` to ``[14]``
     - ``clk``
     - 400 ps
   * - APB, scan on ``pclk``
     - ``apb_*``, ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 4.5 ns

In Release 1.2.1 (run r23) the worst setup slack at SS in func from an input is +13.32 ps, to an output +57.36 ps, and inside the block +11.25 ps (``u_prefetch.bank_fill_select[27]`` into bank 2's write data); the worst hold slack from an input is +12.25 ps at FF and +26.11 ps at SS, and inside the block +5.79 ps at FF (``u_activation.act_write_enable`` into the activation store's write enable). In shift mode the worst setup slack at SS from an input is +3,060 ps and to an output +3,961 ps (hand-off check of run r23). Every port is timed with a
BUFx2_ASAP7_75t_R driver and a 4 fF load, with 5% derates on cells and nets
and 10% on the SRAM macros, whose views are typical only.

Reference registers of the hand-off SDC on run r23's final database, the
Release 1.2.1 run:

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - Mode
     - Corner
     - ``clk`` reference register, latency
     - ``pclk`` reference register, latency
   * - func
     - SS
     - ``u_sequencer.response_fill_error[0]$_DFF_P_/CLK``, 425.2 ps
     - ``u_apb.error$_SDFF_PN0_/CLK``, 157.3 ps
   * - func
     - FF
     - ``u_compute.u_gate_table.g_entry[71].value[15]$_DFF_P_/CLK``, 260.4 ps
     - ``u_apb.state[0]$_SDFFE_PN0P_/CLK``, 99.4 ps
   * - shift
     - SS
     - ``u_compute.u_result_buffer.credits_owed[2]$_SDFF_PN0_/CLK``, 427.9 ps
     - ``u_apb.error$_SDFF_PN0_/CLK``, 157.3 ps
   * - shift
     - FF
     - ``u_sequencer.issue_kind[0]$_DFFE_PP_/CLK``, 259.6 ps
     - ``u_apb.state[0]$_SDFFE_PN0P_/CLK``, 99.4 ps

Clocks and resets
-----------------

``clk`` runs at 889 ps and ``pclk`` at 10 ns, and the two are
asynchronous. Only the APB handshake crosses between them, and the ratio
that it needs is given in the Hortator-MOE interface, section APB
registers. The request and the acknowledge end on synchronisers. Every
other crossing path carries data that the handshake qualifies: from the
held request fields (address, write data and direction) to the core's read
data register, the gate table entries, ``gate_shift`` and ``STATUS``, and
from the core's read data to ``apb_prdata``. Every crossing path is bounded
by a maximum delay of one ``clk`` period with clock latency ignored, and
none is checked for hold. In scan shift both run at 100 MHz with
``scan_en`` high; ``scan_en`` is static and must be low in functional
operation. The block generates no clocks, and its clock gates are internal.
The SRAMs are clocked ahead of the registers that drive them (Hortator-MOE
specification, section Clock tree).

Clock arrival at the registers' active edges on run r23's final database
(func mode, the hand-off session of each corner; SRAMs and clock gates left
out, as the sign-off's helper does):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 18 18 26

   * - Clock
     - Corner
     - Registers
     - Mean latency
     - Earliest, latest
     - Spread (skew)
   * - ``clk``
     - SS
     - 10,995
     - 425.2 ps
     - 397.9, 453.1 ps
     - 55.2 ps
   * - ``clk``
     - FF
     - 10,995
     - 260.4 ps
     - 243.5, 280.6 ps
     - 37.1 ps
   * - ``pclk``
     - SS
     - 58
     - 157.2 ps
     - 153.3, 167.4 ps
     - 14.1 ps
   * - ``pclk``
     - FF
     - 58
     - 99.4 ps
     - 95.1, 107.7 ps
     - 12.6 ps

The SRAMs are clocked ahead of their drivers by design, so they lie
outside these spreads.

``rst_n`` resets the core and ``presetn`` the APB slave. They are
independent, and either may be asserted alone. Both are asserted
asynchronously and released after two edges of their own clock. Both are
unclocked inputs, bounded by maximum delays with clock latency ignored and
not checked for hold. ``rst_n`` is bounded to one ``clk`` period at the
``clk`` registers and to one ``pclk`` period at the APB slave's registers,
and ``presetn`` to one ``pclk`` period.

- While the core is in reset, ``cmd_ready``, ``fill_tready``,
  ``act_tready``, ``res_tvalid`` and ``rsp_valid`` are low, and while the
  APB slave is in reset, ``apb_pready`` and ``apb_pslverr`` are low. The
  five core outputs are forced low through paths from ``rst_n`` bounded to
  one ``clk`` period less their output budget. ``apb_pready`` and
  ``apb_pslverr`` are forced low through paths from ``presetn`` bounded to
  one ``pclk`` period less their 4.5 ns budget (5.5 ns).
- After a core reset the fill and activation sources must start a new
  packet.
- The APB side samples the core reset at the first ``pclk`` edge after
  ``rst_n`` falls (the second, when ``rst_n`` falls within a flop's setup
  time of the first). An APB access whose ``apb_pready`` has not risen by
  that edge ends with ``apb_pslverr``, and one whose ``apb_pready`` is
  already high or rises at that edge ends normally. A write cut by either
  reset may have taken effect, and software must repeat it.
- The gate table is kept through a core reset, while ``CONTROL`` and
  ``STATUS`` are cleared.

The full rules are in the Hortator-MOE interface, sections Resets and APB
registers.

Power
-----

The grid: M1 and M2 rails on every row, M5 and M6 straps at a 5.4 um pitch,
and M7 straps of 0.544 um at a 10.8 um pitch, which are the block's supply
pins (``VDD`` and ``VSS``) and run over its whole height. The SRAMs' M4
supply stripes join M5 straps laid over them. The top joins the M7 pins
from its M8 straps; M8 and M9 are free over the block.

Power and static IR drop (estimates, since the SRAMs have typical views
only):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Power at TT, workload activity, 1.125 GHz
     - 107.9 mW, 66.6 mW of it in the SRAMs and 41.3 mW in the standard cells (7.3 mW in the clock tree and gates), 1.4 mW leakage
     - r23 sign-off
   * - Static IR drop, ``VDD``, from the 27 M7 pin shapes
     - 0.55% (3.84 mV), 18% of the 3% share
     - r23 sign-off
   * - Static IR drop, ``VSS``, from the 27 M7 pin shapes
     - 0.66% (4.62 mV), 22% of the 3% share
     - r23 sign-off

The sign-off's power table of run r23 (its power for each instance) shows
that its SRAM share has two parts. It takes the power that the SRAM
models' typical Liberty views give with the workload activity (33.6 mW for
the ten macros in run r23, 30.4 mW of it internal, 1.9 mW switching on
their outputs and 1.3 mW leakage) and adds the fixed macro powers of the
specification (33.0 mW), so its SRAM share is 66.6 mW. Power outside the
SRAMs is the total less that share.

With 0.55% taken in the block on ``VDD`` and 0.66% on ``VSS``, the top's
grid has 2.45% of ``VDD`` (17.2 mV of 0.7 V) and 2.34% of ``VSS`` (16.4 mV)
down to the block's M7 pins.

Static IR drop adds across levels. The block's drop is measured from its
M7 pins, each pin shape taken as an ideal source, so the top's drop down to
those pins must fit in what remains of the 3% of each rail.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Value
     - Source
   * - Sustained weights a cycle, ``LANES`` = 3 (the release)
     - 95.57, 0.996 of the peak of 96
     - the bench's ``workload`` run, which prints ``FIGURE
       weights_per_cycle``; the sign-off's bench check reads it
   * - Sustained weights a cycle, ``LANES`` = 4 (outside the release)
     - 120.01, 0.938 of the peak of 128
     - ``tests/lanes/run.sh 4 workload`` (8,421,376 weights in 70,173
       cycles), in CI

At 1.125 GHz the release sustains 107.5 G weights a second.

Hand-off views
--------------

``make views`` builds the views from the final routed database into
``build/views``, each corner in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - ``hortator.gds``
     - Final layout, with fill
   * - ``hortator.lef``
     - Abstract: the notched outline, pins, and obstructions on M1 to M7
   * - ``hortator.v``
     - Final gate-level netlist with scan chains, without taps, fill and
       decaps
   * - ``hortator_ss.lib``, ``hortator_ff.lib``
     - Timing models at the ports (OpenROAD's ``write_timing_model``)
   * - ``hortator_ss.spef``, ``hortator_ff.spef``
     - Extracted parasitics of the final layout
   * - ``hortator_func_ss.sdc``, ``hortator_func_ff.sdc``,
       ``hortator_shift_ss.sdc``, ``hortator_shift_ff.sdc``
     - Each mode's constraints at each corner, standing alone

The views that fit the repository are committed in ``views/``, and
``views/hortator.sha256`` holds the SHA-256 of every view. They were
written by Release 1.2.1's run r23 (a clean-clone build of commit
``9bdc1c6``); the LEF is Release 1.2's, byte for byte. The GDS is
``d81d469c52fb20352239133754357296b9f51f2d0c0709060f1158dc0f5f6ace`` and the SPEF at SS and FF (one extraction)
``ee282bb1565e96eaf0106484a0781c2b6d09b91f9e9b6c9fc7128f91f1d9c180``. A rebuild's views are compared with these by ``make view-hashes``
and by the sign-off's ``rebuilt`` check. The figures of the sections
above are Release 1.2.1's (run r23).

SDC. The block's own constraints find each port budget's reference register
through a Tcl helper of the sign-off tools, which an integrator does not
have. The hand-off SDC of each mode and corner is the block's SDC with that
reference resolved on the final database with that corner's parasitics:
``-reference_pin`` names the register, a comment gives the latency that it
carries, and ``set_propagated_clock`` replaces what the helper did to the
clocks. Every exception keeps its comment with its reason. Each file is
read back in a session without the helper and must give the block's own
worst setup and hold slacks (overall, from the inputs and to the outputs)
within 0.05 ps (``flow/check_handoff_sdc.tcl``). The latencies differ
between corners, so take the file of the corner being timed.

SPEF. Both corners' SPEF come from the platform's one set of extraction
rules (``rcx_patterns.rules``, OpenROAD's ``extract_parasitics``), so the SS
and FF files carry the same RC. On run r23's final database the SS view's SPEF, read with the func hand-off SDC, gave the sign-off's worst setup and hold slacks at SS (+11.25 and +26.11 ps against +11.247 and +26.112 ps), so it carries the RC that the sign-off timed with.

Liberty. The models are written by ``write_timing_model`` from the
functional SDC without its port driving cells, which would otherwise be
counted into every arc, the clock's too; the parasitics are read before the
SDC. They carry the ports' setup, hold and clock-to-output arcs and the
clock pins' capacitance, and leave out the internal paths, the shift mode,
and any arc through the resets' maximum delays. Arcs into and out of the
SRAMs rest on the SRAMs' typical-only views and are estimates.

Estimates and what was not run
------------------------------

- The SRAMs (``fakeram``) have typical views only. Every timing figure of a
  path through them, and their power, is an estimate; their derates are
  doubled to 10% for it.
- Device-level LVS was not run: the kit has no LVS deck for ASAP7. The
  sign-off traces the GDS metal to the cells' pins instead (opens and
  shorts).
- The sign-off's DRC deck judges the windows that it runs (128 of the die's 638 windows in run r23),
  and the kit's known markers on stock cells are not judged.
- No mirrored or rotated placement of the block was built or timed, and no
  top-level flat timing with two instances was run.

How to rebuild
--------------

From a clean checkout, with the tools named in the README (the ``signoff``
command among them): ``make signoff`` builds every stage to GDS and runs
the views, the whole sign-off and the project's own checks, with the
settings that Release 1.2.1 was built with as its defaults (THREADS = 8,
ROUTE_THREADS = 12, ECO_NEW_CELLS = 0); ``make views`` alone rebuilds the
views from the final database. Stages rerun only when the content of their
inputs changes, and the thread counts and ``ECO_NEW_CELLS`` are inputs,
since OpenROAD's results depend on them. With ``ECO_NEW_CELLS=1`` the ECO
adds a delay cell on the activation store's write enable and routes every
signal net again, which gives another layout and another netlist: the
``rebuilt`` check then fails against the views in ``views/``, and that
layout must pass its own ``make signoff``. No run has built that layout
with the ECO's delay cells placed on the endpoint's pin or its slew swaps.

Stage times of run r23 (THREADS = 8, ROUTE_THREADS = 12): synthesis and
floorplan about 2 minutes, global placement 13.0, placement 7.6, clock
tree 46.8 (its repair 38.5, at one thread), global route and its repair
93.0 (the repair 90.3, at one thread), detailed route 163.9 (38.0 GB at
its peak), ECO 3 (threshold swaps alone), final 4.6, views 20; the whole
sign-off run 65 minutes, beside the own checks, picture and reports; about
seven hours in all.

Repeatability. Since commit ``5a7c464`` two builds of one commit at the
pinned thread counts give the same bytes (specification, section
Reproducible build): ``optimize_mirroring``, which parted two builds even
at one thread, is replaced by a mirroring pass of the flow's own, every
``repair_timing`` runs at one thread (one run in six at 7 threads parted),
and the GDS and SPEF writers' dates are cleared. Every stage writes the
SHA-256 of its database after each step (``make step-hashes``), so that a
rebuild can be compared with a release step by step. Runs r17a and r17b
(commit ``5a7c464``) and runs r18 and r18b (commit ``115df3f``) gave the
same hashes at all 34 steps and the same final files
(``runs/r17_repeatability.rst``, ``runs/r18_release.rst``). Two detailed
routes at ROUTE_THREADS = 12 do not fit side by side in 48 GB: build one
after the other. A rebuild whose views match ``views/hortator.sha256`` is
the released layout; any other must pass its own ``make signoff`` before
its views are used. Run r24, a clean clone's ``make signoff`` at the
defaults, gave run r23's final GDS, SPEF and views byte for byte, with
run r23's stage figures and netlist after the global route
(``runs/r24_default_rebuild.rst``); its step hashes were not compared,
since run r23's were not kept.
