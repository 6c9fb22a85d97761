Run r11: the ECO again on run r10's routed database
===================================================

Run r11 takes run r10's routed database (``5_route.odb`` and its SPEF,
built by commit a923ca7) and runs the ECO, the final stage, the views, the
whole ``signoff`` run and the project's own checks on it with the scripts of
commit 5ba1f4b and the bench of commit 4138ff9. It was aimed at two of run
r10's misses, hold at FF on the ``fill_tlast`` input path and one pin over
the slew limit at SS, and it closes the first.

Port reference
--------------

Run r10's ECO read the path from ``fill_tlast`` to ``u_prefetch.tready`` at
+0.4 ps of hold at FF, and the sign-off read -1.9 ps. The data path agreed
to a tenth of a picosecond. The input delay did not: the flow launched the
port at 304.8 ps, the sign-off at 297.4 ps. Both take the budget from
``at_mean_arrival``, which picks the register whose clock arrives nearest
the mean, but the flow read the SDC straight after the database, before the
SPEF, so the register was chosen on a tree without wire parasitics. Read
after the SPEF, the flow picks the register that the sign-off picks
(``u_scale_reader.g_lane[1].word_current[17]``, 0.1 ps from the mean at SS
and FF) and reads the path at -1.8 ps. The ECO and the final stage now read
the SPEF first (``load_routed_stage`` in ``flow/routing.tcl``).

::

   before ECO ff: setup WNS 188.8 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -2.0 ps
   ECO hold swaps round 1: 15 cells slowed, worst hold slack -1.8 to 2.7 ps
   after ECO ff: setup WNS 188.8 ps TNS 0.0 ps, hold WNS 2.7 ps TNS 0.0 ps

With the miss in view, threshold swaps mend it without a new cell: 3 swaps
for setup (-6.3 to +4.2 ps at SS) and 15 for hold (-1.8 to +2.7 ps), made
on the routed database without new wires in 1.1 minutes.

New cells and the incremental route
-----------------------------------

With a 5 ps hold margin for new cells, the ECO found five endpoints under
it after the swaps, put an ``HB1xp67`` in front of each, and took the slew
pin's driver (``place20858``) from ``BUFx2_ASAP7_75t_L`` to
``BUFx4_ASAP7_75t_SL``, which gives 280.8 ps at ``place12489/A`` on the
extracted wire against 375.1 ps. It then legalised only the new and resized
cells and routed again only the nets on changed cells, with every other
wire kept. That route did not finish:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Try
     - Result
   * - Nets of new and resized cells only (12 nets)
     - Stopped after 19 minutes, at 70% of the first pass, on
       ``DRT-1231 Pin u_prefetch.bank_address\[10\]$_DFF_P_/SE does not
       have access point`` and one more SE pin of an untouched flop.
   * - Nets of every changed cell, threshold swaps included (57 nets)
     - The same two SE pins stopped the first pass at 70% again.
   * - Same, with those two pins' nets cleared
     - Passes 0 and 1 ran (1,758 and 1,617 markers, about 20 minutes
       each), and pass 2 stopped on two SI pins of untouched flops.
   * - Third start
     - Stopped by hand after 3 minutes.

Each pass swept the whole die and took as long as a pass of the route
stage, and the markers hardly fell. The ECO therefore routes every signal
net again when it adds cells, as the route stage does, and adds cells only
for a hold miss that the swaps leave; the delay cells and driver sizing stay
as written (``flow/eco_cells.tcl``). Slew or capacitance misses alone are
reported and left to the sign-off, as in run r10.

Sign-off
--------

The ECO that ran last (commit 5ba1f4b's rule: new cells only for a hold
miss; its ``flow/eco_cells.tcl`` differs from the copy that ran only in
comments) made the 18 swaps, and the final stage, the views, ``signoff run
signoff/hortator.toml --record`` and the own checks ran by their make
recipes' commands in the clone, since make would have rebuilt the stages
before the ECO for changed scripts that those stages do not use.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r10
     - Run r11
   * - Setup, func SS / TT / FF
     - +4.2 / +135.6 / +188.8 ps
     - +4.2 / +135.6 / +188.8 ps
   * - Setup, shift SS / TT / FF
     - +50.0 / +315.5 / +439.0 ps
     - +50.0 / +315.5 / +439.0 ps
   * - Hold, both modes, SS / TT / FF
     - +4.4 / +7.0 / -1.9 ps
     - +4.4 / +7.0 / +2.6 ps
   * - Slew at SS
     - 1 pin, 375.1 ps
     - 1 pin, 375.1 ps
   * - Mutants
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Power, IR drop
     - 108.7 mW, 1.29%
     - 108.7 mW, 1.29%
   * - Cells, SLVT share
     - 79,971, 3.19%
     - 79,971, 3.19%

The first sign-off run ended FAIL, on the pending row for slack, which had
nothing left to fail (``nothing fails under the pending row hortator:slack:
remove the row``). With the row removed (commit fd6d9be) the run was
repeated and ended ``SIGNOFF OPEN hortator (not signed off): 26 passed;
open: rtl, electrical``, with the same figures. The project's own checks
all passed: the layout target check (apart from the
cell count, which is pending), the scan shift through all 16 chains, the
four-state reset simulation, both lane counts and the reference model.

Still open: the slew pin, and the RTL comparison, whose register names come
from the old synthesis of this layout (run r12).
