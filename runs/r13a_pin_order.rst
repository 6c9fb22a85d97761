Run r13a: response slew at its cause, and the north pin order
=============================================================

Run r13a is a clean clone of commit ``52b2be0`` built with ``make signoff
THREADS=8 ROUTE_THREADS=12``. It was stopped in the tree stage's setup
repair, once that repair had left three reset paths short; run r13 is the
same build with the fix below (commit ``efa4677``).

Why a response output was driven over 175 um
--------------------------------------------

Run r10's sign-off missed slew at SS on one pin, ``place12489/A`` at 375.1
ps against 320. Traced in run r10's final database:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Cell
     - At (um)
     - Role
   * - ``rsp_data[12]$_DFFE_PP_`` (SDFHx1)
     - 252.8, 125.6
     - the response register, in the east wing just under the notch
   * - ``place20858`` (BUFx2, after an inverter)
     - 253.5, 126.6
     - repair buffer beside it, driving net ``net20857``
   * - ``place12489`` (BUFx2)
     - 166.2, 213.3
     - repair buffer in the channel between banks 6 and 7
   * - ``output22564`` (BUFx2)
     - 121.7, 213.6
     - port buffer, legalised 16 um from its pin
   * - pin ``rsp_data[12]``
     - 137.7, 216.6
     - north edge

The register sits where its data comes from, in the east wing, and its pin
stood 115 um further west. The north ports were spread along the edge in
name order, which put the command pins at about x = 55 to 110 um and the
response pins at 128 to 156 um, while the command and response registers
sat at x = 245 to 262 um. Every command and response bit therefore crossed
the bank row (about 86 um, through a bank channel) and up to 170 um along
it. ``net20857`` ran 174 um (half perimeter) from a BUFx2.

What repair saw: run r10's global-route repair left the net at 274.6 ps
estimated, inside the 15% margin, and detailed routing and extraction took
it to 375.1 ps. Across run r10's 2,003 nets over 60 um with more than 100
ps of slew, extracted slew at SS against the global-route estimate was:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Half perimeter (um)
     - Nets
     - Median
     - 90th pct.
     - Largest
   * - 60 to 90
     - 1,002
     - 1.08
     - 1.22
     - 1.45
   * - 90 to 120
     - 747
     - 1.06
     - 1.27
     - 1.53
   * - 120 to 150
     - 214
     - 1.08
     - 1.30
     - 1.50
   * - 150 to 200
     - 39
     - 1.09
     - 1.39
     - 1.49

Over all of them: median 1.08, 99th percentile 1.42, largest 1.53. A 15%
margin covers a ratio of 1.18 only, so any net that repair leaves near its
target can end over the limit once routed; the longest nets spread most.

Fixes (commit ``52b2be0``), for every port path and net of the kind:

- North pin order by where the logic sits: APB in the west, then
  ``pclk`` and ``presetn``, scan, ``clk``, command and response nearest
  the notch, above the east wing (``flow/floorplan.tcl``). In run r13's
  floorplan the command pins stand at x = 101 to 154 um and the response
  pins at 155 to 182 um, and ``rst_n`` at 182.6 um (see below).
- Global-route repair margins of 35% on slew and 25% on capacitance, from
  the ratios above (a 35% margin covers a ratio of 1.54;
  ``flow/route.tcl``).

What run r13a showed, and the fix
---------------------------------

The new order put ``rst_n`` in the middle of the edge (x = 100 um), away
from the east wing through which it forces ``cmd_ready``, ``rsp_valid``
and ``fill_tready`` low. Those paths are bounded by ``set_max_delay 889``
from ``rst_n`` less the 400 and 480 ps output budgets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run r12 (name order)
     - Run r13a after placement
     - Run r13a after the tree's repair
   * - Worst setup at SS
     - +5.8 ps
     - -25.0 ps (``rst_n`` to ``rsp_valid``)
     - -25.0 ps (``rsp_valid``, 12 endpoints)
   * - ``rst_n`` to ``cmd_ready``
     - met
     - -20.6 ps
     - not read
   * - ``rst_n`` to ``fill_tready``
     - met
     - -10.2 ps
     - not read
   * - Placed cells, utilization
     - 74,447, 47.2%
     - 74,454, 47.2%
     -

The path to ``rsp_valid`` ran 86 ps in the wire from ``place20482`` (a
BUFx12f) to the port buffer, at 260 ps of slew: from the pin in the middle
to the east wing and back to the response pins. The tree stage's setup
repair could not shorten it (its cells were already SLVT BUFx12f and
BUFx16f). The run was stopped there, and ``rst_n`` moved to the east end
of the north edge, after the response pins (commit ``efa4677``), where run
r13 starts.

Global placement took 16.3 minutes of the 21.5-minute placement stage.
