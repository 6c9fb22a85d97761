Run r12: a synthesis that keeps the RTL's register names
========================================================

Run r10's sign-off left the RTL comparison (``rtl``) open: 215 registers of
the RTL and 193 of the final netlist had no partner, and the 3,260
registers that read them had no proof. Run r12 is a clean clone of commit
a76eac1, whose synthesis keeps the RTL's names, built with ``make cts
THREADS=8``. The route stage then ran at 12 threads up to the end of its
repair on the global router's parasitics and was stopped as detailed
routing began, twice: with a76eac1's script, and with the second slew
repair of commit fd6d9be.

Cause
-----

The check elaborates the RTL with its unpacked arrays as memories and maps
each word to flops named by word and bit (``u_prefetch.entry_address[2][6]``).
Our synthesis read the RTL with ``--no-implicit-memories``, which turns each
array into one flat vector (``u_prefetch.entry_address[20:0]``), so none of
those flops had a partner. Reading the arrays as memories was not enough:
synthesis's own memory passes joined the words with constant addresses into
wide ones named after the first word only (``pair_sum[0][25:13]`` for word
8), and it merged equal flops (``entry_beat`` into ``entry_address``), so
4,461 registers had no proof. Registers such as ``u_prefetch.fill_head``,
named alike on both sides, lost their partner only through their unpaired
neighbours.

Commit a76eac1 flattens the design, maps the arrays word by word with
``memory_collect`` and ``memory_map`` before ``synth``, and keeps the flops
from merging while ``synth`` runs. The mapped read multiplexers of the
three-entry arrays leave a fourth word undriven, which Yosys warns about
186 times and which reads 0 after ``setundef``.

Variants
--------

Each was judged by ``signoff run`` with ``--only rtl`` on its own
synthesis and floorplan database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Synthesis
     - Cells / flops
     - ``rtl``
   * - Committed until a76eac1 (run r10's floorplan)
     - 69,871 / 10,975
     - 3,836 of 10,982 registers without proof; 216 and 191 unpartnered
   * - Arrays as memories, no name mark
     - 70,133 / 10,985
     - 4,461 of 10,921 without proof; 111 and 87 unpartnered
   * - Words mapped before ``synth``, flops merged
     - 68,997 / 10,975
     - passes; 2 registers (``u_apb.apb_word_address[7]``, ``[9]``) rest
       on the random runs
   * - Words mapped before ``synth``, flops kept apart (a76eac1)
     - 70,073 / 10,997
     - passes; 11,025 of 11,025 registers proved

On run r12's clock-tree database (scan flops and chains in place), ``rtl``
passes with all 11,025 registers proved (134 s), and ``equiv``, ``size``,
``structure`` and ``crossings`` pass.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run r10
     - Run r12
   * - Standard cells after synthesis
     - 69,871
     - 70,073
   * - Placed cells, utilization
     - 74,156, 47.1%
     - 74,447, 47.2%
   * - Setup at SS after placement
     - +8.5 ps
     - +5.8 ps
   * - Cells after the tree, utilization
     - 79,630, 48.5%
     - 79,902, 48.6%
   * - Hold cells of the tree stage
     - 2,161
     - 2,103
   * - After the tree, setup at SS / hold at FF
     - -1.7 ps / +1.9 ps
     - -0.7 ps / -0.4 ps
   * - Global route, overflow
     - 0
     - 0
   * - Global route, setup at SS / hold at FF
     - -42.3 ps / -2.5 ps
     - -80.6 ps / -13.4 ps
   * - After the repair on global-route parasitics
     - -2.8 ps / +3.8 ps
     - -2.1 ps / +1.5 ps
   * - Slew misses at SS after that repair
     - 0
     - 13 pins of one net, then 0 with the second repair

The first repair at global route (setup, 257 buffers and 920 resizes, and
hold, 240 endpoints) left 13 pins of one net over the slew limit at SS
(``net21557``, a BUFx5 with 26 loads, at 372.2 ps on the global router's
parasitics against 320). Setup and hold repair and their new routes had
made it after the first slew repair. The route stage now repairs slew and
capacitance a second time after them; in the second start that pass
buffered 6 nets and left no miss, with the same slack.

The tree's worst clock pin slew at SS is 29.1 ps on clk and 33.8 ps on
pclk, and the SRAMs are clocked 74.0 to 113.5 ps ahead of their drivers at
SS and 38.3 to 45.4 ps at FF.

Not run
-------

Detailed routing, the ECO, the final stage and the sign-off of this
synthesis have not run; they are the next ``make signoff``.

What limits setup at global route
---------------------------------

``flow/report_path_classes.tcl`` read run r12's database after its
global-route repair (``CHECK_SPEF=global``: the global router's
parasitics, func mode, SS), took the worst path to each endpoint pin and
sorted them by class:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Class
     - Endpoint pins
     - Worst (ps)
     - Worst path
   * - Lane operand (bank read through the read crossbar)
     - 768
     - +158.1
     - ``u_read_crossbar.select[1]`` to ``g_lane[0].weights[25]``
   * - INT32 accumulate loop
     - 384
     - -0.5
     - ``u_compute.scaled_start`` to ``g_lane[2].acc_top[25]``
   * - Rest of the lane
     - 3,222
     - -2.1
     - ``g_lane[1].pair_sum[4][4]`` to ``g_lane[1].group_sum[8]``
   * - Fill path
     - 6,939
     - +0.9
     - ``u_sequencer.candidate_column[2]`` to ``u_prefetch.bank_address[2]``
   * - Ports
     - 1,913
     - -0.6
     - ``fill_tdata[280]`` to ``u_prefetch.skid_b_data[280]``
   * - ``clk`` and ``pclk`` crossings
     - 2,479
     - +0.6
     - ``u_apb.apb_word_address[1]`` to ``u_registers.core_read_data[20]``
   * - Other
     - 8,115
     - +6.4
     - ``u_registers.gate_shift[0]`` to ``u_compute.u_gating.lookup_index[3]``

Thirteen of the 20 worst endpoints are the lanes' group sum (the
16-operand carry-save tree from ``pair_sum`` to ``group_sum``), in all
three lanes; the rest are the fill ports into the skid buffer and one
accumulator bit. The repair works to zero slack with no margin, so every
class that it touched ends near 0; what is left at -2.1 ps is the group
sum's adder tree, whose cells repair had already sized. The bank read into
the lane operands keeps 158 ps. In run r10 the same stage read -2.8 ps
after this repair, -6.3 ps after detailed routing, and +3.3 ps after the
ECO's threshold swaps (+4.2 ps at sign-off), so -2.1 ps lies within what
the ECO mends without new wires. Margin at the group sum would come from a
shallower tree (two stages of eight operands, an RTL change after freeze)
or from a useful-skew offset on the lanes' gated clocks.
