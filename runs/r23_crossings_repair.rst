Run r23: the layout of the mended synchronisers
===============================================

Run r23 is ``make final views THREADS=8 ROUTE_THREADS=12`` from a clean
clone of commit ``9bdc1c6``: the RTL of commit ``b720b69`` (each copy of
the core reset synchroniser a whole synchroniser, placed with its first
stage beside its port buffer, and the APB error flag off the first stage)
and the route stage split at the repaired global route. The detailed route
was stopped once in its pass 3 and started again from the kept
``5_1_grt.odb``; the ECO ran with ``ECO_NEW_CELLS=0`` (section ECO). Then
``make views-record``, and, with the clone fast-forwarded to commit
``a94eb71`` (its recorded views; no stage input changed), the whole ``make
signoff THREADS=8 ROUTE_THREADS=12 ECO_NEW_CELLS=0``.

Verdict: **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels and
faults not applicable, and record not applicable since ``--record`` wrote
``runs/signoff.csv``), with ``signoff/pending`` empty, the locked limits
beside the clone (lock 3 of 3) and ``rebuilt`` passing with 8 of 8 items
against the views recorded from this build. Every own check, the picture
and the reports passed in the same ``make signoff``. This run is Release
1.2.1.

Stages
------

::

   FLOORPLAN die 289.170 x 216.810 um (aspect 1.334)
   FLOORPLAN notch 101.196 x 86.670 um (35.0% x 40.0%)
   FLOORPLAN cells 70289 (10119.2 um2), taps 6171, macros 10, utilization 46.0% of the notched core (51757.1 um2)
   GLOBAL PLACE runtime 13.0 min
   PLACE res_tvalid: _125553_, u_core_reset.g_copy\[5\].second_stage$_DFF_PN0_, u_core_reset.g_copy\[5\].first_stage$_DFF_PN0_ and 4 buffers moved beside its port buffer
   PLACE runtime 7.6 min
   worst slack max 7.4
   PLACE cells 73836 (10697.5 um2), taps 6171, macros 10, utilization 47.1% of the notched core (51757.1 um2)
   CTS clock gates: 57 copies for 13 gates, 16 gates moved to their registers
   CTS gated subtrees: 849 BUFx16f made BUFx12
   CTS enable repair: 26 cells
   before repair ss: setup WNS -152.2 ps TNS -1824.5 ps, hold WNS -210.1 ps TNS -52950.1 ps
   after repair ss: setup WNS -11.9 ps TNS -18.7 ps, hold WNS 16.3 ps TNS 0.0 ps
   after repair ff: setup WNS 150.4 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps
   CTS repair took 38.5 min, 4467 hold buffers
   CTS cells 80422 (11458.4 um2), taps 6171, macros 10, utilization 48.6% of the notched core (51757.1 um2)
   CTS runtime 46.8 min
   ROUTE global route overflow in 0 gcells
   global route ss: setup WNS -43.2 ps TNS -1866.3 ps, hold WNS -2.4 ps TNS -2.4 ps
   global route ff: setup WNS 157.1 ps TNS 0.0 ps, hold WNS -3.6 ps TNS -5.1 ps
   ROUTE hold delay cells with setup room round 1: 1309 cells, worst hold slack over SS and FF -17.8 to -3.5 ps
   ROUTE hold buffers round 1: 756 cells, worst hold slack over SS and FF -3.5 to 15.0 ps
   after global-route repair ss: setup WNS 10.8 ps TNS 0.0 ps, hold WNS 24.0 ps TNS 0.0 ps
   after global-route repair ff: setup WNS 185.7 ps TNS 0.0 ps, hold WNS -0.9 ps TNS -0.9 ps
   ROUTE repair on global-route parasitics took 90.3 min, overflow after it in 0 gcells
   GLOBAL ROUTE runtime 93.0 min

The crossings check passed on the floorplan of the same RTL and synthesis
in CI (``make crossings`` in a clean clone of commit ``7aba6d5``). The setup repair on
global-route parasitics went from -42.6 ps to +20.8 ps against its 22 ps
margin (1,608 resized, 134 inserted), and the hold passes then took it to
+10.8 ps at SS, as in run r22 (+21.9 to +9.7 ps).

One hold endpoint ends the stage at -0.9 ps at FF, although the hold
passes reported +15.0 ps over SS and FF when they finished. The steps
after them (the second slew and capacitance repair, legalisation, with
cells moved up to 17.9 um, and the incremental global route) moved it;
which endpoint it is was not read on the global route's database.

Detailed route
--------------

The first detailed route from ``5_1_grt.odb`` read the guides from the
database and was stopped in its pass 3, about 105 minutes in, at the end
of a working stretch. The route stage then ran again from the same
``5_1_grt.odb`` (the split stage's purpose), with the same markers after
each pass as the first time, which it repeats exactly. Its passes
(ROUTE_THREADS = 12), as the router logged them:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pass
     - Minutes
     - Markers after it
     - Memory at its end
   * - pin access
     - 4.5
     -
     - 3.4 GB
   * - 0
     - 47.1
     - 27,043
     - 32.2 GB (peak 34.5)
   * - 1
     - 61.4
     - 4,897
     - 33.7 GB (peak 38.0)
   * - 2
     - 29.8
     - 3,933
     - 32.5 GB
   * - 3
     - 16.0
     - 146
     - 32.1 GB
   * - 4, 5
     - 2.9
     - 5, then 0
     - 32.1 GB

Pass 0 took 47.1 minutes here and 33.8 in the stopped route, with the
same markers and nothing else running beside it here; why the same work
took 13 minutes longer was not looked into, so a pass's time is not a
figure of the design alone. The whole detailed
route took 162.0 minutes (run r22's 134.1, run r18's 42.6), and the route
stage 163.9. The routed database, with the flow's extraction::

   detailed route ss: setup WNS 11.2 ps TNS 0.0 ps, hold WNS 15.9 ps TNS 0.0 ps
   detailed route ff: setup WNS 194.0 ps TNS 0.0 ps, hold WNS -3.6 ps TNS -3.6 ps
   detailed route violations 0

ECO
---

The ECO read the routed database with the ECO's own view of the port
budgets (setup +7.2 ps at SS, hold -3.6 ps at FF before it)::

   ECO round 1: worst setup slack at SS after threshold swaps 11.2 ps
   ECO hold swaps round 1: 5 cells slowed, worst hold slack -3.6 to 5.8 ps, summed misses over SS and FF -3.6 to 0.0 ps, setup at SS 11.2 ps
   ECO hold swaps round 2: no cell on the missing paths can be slowed
   ECO 6 threshold swaps, 0 other resizes

The hold swaps slowed four flops that write the SRAMs
(``u_activation.act_write_enable``, ``act_write_data[123]`` and
``[236]``, ``u_prefetch.staging_data[33]``, each to ``SDFHx1_..._R``) and
one buffer; the setup swap is ``_113004_`` to SLVT. The worst hold path
left is ``u_activation.act_write_enable`` through one inverter into the
activation store's ``we_in`` at +5.8 ps at FF, with the SRAM's 50 ps hold
time from its typical-only view; the flop and the inverter are RVT
already, so no swap is left on it.

+5.8 ps is over the integration margin's +5 ps but 0.2 ps under the ECO's
own 6 ps margin, at which the ECO adds a delay cell. The first ECO of this
build, with new cells, put one ``HB1xp67`` there (+6.4 ps) and started to
route all 84,893 signal nets again, which would have taken about as long
as the route stage (162 minutes); it was stopped, and the ECO ran again
with ``ECO_NEW_CELLS=0``: the six swaps alone, made on the routed
database without new wires (1.3 minutes). The sign-off then judges the
+5 ps bar on its own extraction.

Final database and views
------------------------

::

   ss: setup WNS 11.2 ps TNS 0.0 ps, hold WNS 25.9 ps TNS 0.0 ps
   ff: setup WNS 198.9 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
   clk latency 327.6 to 485.4 ps at SS (u_scale_store.u_ram/clk to a lane register), skew 157.8 ps
   FINAL runtime 4.6 min

The hand-off SDC check passed for both modes at both corners: the func SS
view gives +11.25 ps setup and +26.11 ps hold, the func FF view +5.79 ps
hold, as the block's own SDC does. ``make views-record`` wrote
``views/`` at commit ``a94eb71``; the abstract (``hortator.lef``) is
unchanged, byte for byte.

Sign-off
--------

The whole sign-off run took 65 minutes (3,913 s to its last check),
beside the own checks, picture and reports; the whole ``make signoff``
72 minutes. Its figures, against the bars of Release 1.2 and the aims of
Release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r23
     - Bar or aim
   * - Setup, func, SS / TT / FF
     - +11.25 / +135.7 / +198.9 ps
     - at least +10 ps at SS
   * - Setup, shift, SS / TT / FF
     - +84.4 / +315.0 / +440.5 ps
     - met
   * - Hold, both modes, SS / TT / FF
     - +26.1 / +17.2 / +5.79 ps
     - at least +5 ps
   * - Single-cycle paths (own check)
     - intact, +234.6 and +110.0 ps at SS
     - intact
   * - Placed cells (own check)
     - 82,797, 1.03 of the plan; SLVT 4.19% (3,468)
     - 72,000 to 88,000; at most 28%
   * - Standard-cell area
     - 11,691.5 um2
     - at most 11,238 um2 (Release 1.3)
   * - Power at TT, workload activity
     - 107.86 mW: 66.59 in the SRAMs, 41.27 outside them, 7.27 of it clock tree and gates, 1.40 leakage (estimate)
     - outside the SRAMs at most 39.8 mW (Release 1.3)
   * - clk latency, mean at SS
     - 425.2 ps (port skew 27.3 ps against 44.45)
     - at most 450 ps (Release 1.3)
   * - Static IR drop
     - 0.55% VDD, 0.66% VSS (3.84 and 4.62 mV; estimate)
     - at most 3%
   * - Slew and capacitance
     - 0 over; worst 271.4 ps and 10.82 fF
     - within Liberty's limits
   * - DRC, LVS, routing
     - 0 violations in 128 of 638 windows (54,745 stock markers not judged), 0 opens and shorts, 0 router markers; 952,779 um of wire
     - clean
   * - Die
     - 289.17 x 216.81 um, 62,694.9 um2
     - 62,690 to 62,700 um2

The worst setup path at SS in func is inside the block,
``u_prefetch.bank_fill_select[27]`` into bank 2's write data (+11.25 ps);
the worst from an input +13.3 ps and to an output +57.4 ps (hand-off
check). The worst hold path is the ECO's last one, ``act_write_enable``
into the activation store's ``we_in`` at FF (+5.79 ps, the flow's +5.8);
at TT a scan shift path between two lane registers (+17.2 ps). The
crossings check, which failed run r22, passed with 7 of 7 items.

Hold cells by path class (``make reports``, TT, estimate): bank inputs
231, fill ports 2,942, APB inputs 241, other ports 894, inside ``pclk``
406, inside ``clk`` 1,818; 6,532 cells, 553.9 um2 and 834.5 uW in all
(Release 1.2: 6,286 cells, 528.5 um2, 801.5 uW).

The own checks: the layout target check (frozen outline, 1,123 pins,
82,797 cells, SLVT 4.19%, utilization 49.0%, scan chains 16), the
single-cycle paths, the scan shift through 16 chains, reset-x, apb-split,
both lane counts with ``router_stall`` at four, the reference model tests
and the view hashes (11 files equal to ``views/hortator.sha256``).

SHA-256 of the files too large to commit: GDS
``d81d469c52fb20352239133754357296b9f51f2d0c0709060f1158dc0f5f6ace``, SPEF at SS and FF (one extraction) ``ee282bb1565e96eaf0106484a0781c2b6d09b91f9e9b6c9fc7128f91f1d9c180``.

Not run or not checked
----------------------

- The step hashes of this build were not compared with a second build of
  the same commit. Its flow has changed since runs r18 and r18b, the last
  pair that gave the same bytes, so its repeatability is not shown.
- The hold endpoint at -0.9 ps after the global-route repair was not read
  on that stage's database; the routed database's misses are the ones
  named above.
- The detailed route's time (162 minutes, four times run r18's) is not
  explained.
- The sign-off's mutants check caught 29 of 30 mutants and 19 of 20
  control mutants, above the bars. The control survivor is copy 0 of the
  core reset synchroniser with its first stage never reset, which
  releases the core one edge early; the bench held the handshake outputs
  low only at the first two edges after ``rst_n`` rises. After this run,
  commit ``3fa88af`` added the three-edge rule (``make release-edges``,
  which fails on that mutant made by hand and passes on the RTL); with
  the rule on in the bench itself, the sign-off's mutant harness failed
  ``reset_pulse`` with no mutant on, so the bench keeps two edges by
  default and the harness still counts the survivor. The sign-off's
  gatesim check, run on this build's netlists from a scratch clone whose
  bench defaulted to the three-edge rule, passed 22 of 22, so the
  netlists meet the rule. ``make release-edges`` was not part of this
  run's own checks.
