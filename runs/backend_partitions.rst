Partitions to GDS
=================

The bank and the sequencer were taken from their placements through clock
tree, routing, fill and GDS with ``make final-bank final-seq``, then through
a hold ECO timed on the sign-off's own extraction (``make eco-bank eco-seq``
and ``make final-bank final-seq views-bank views-seq FINAL_FROM=eco``). Both
layouts route clean and pass DRC, LVS, routing, placement, grid and clocks.
After the ECO the sequencer fails sign-off only on its missing record row.
The bank then still missed setup and hold by about 2 ps on a few write
queue inputs, and its IR drop (1.33%) was over the partition's 1%. The last
section tells how both were closed.

Clock tree
----------

The plan for the tree was to take the macros' clock pins off the net,
build the register tree and hang the macros on it afterwards. With this
tree builder that did worse than leaving them on the net:

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Arrival at the data macros (slow, late)
     - Register mean
     - Worst hold into a data macro
   * - hung on the nearest leaf net
     - 296 to 300 ps
     - 214 ps
     - -75 ps
   * - fed from the parent of the nearest ungated leaf, with a buffer beside the pin
     - 296 to 315 ps
     - 205 ps
     - -78 ps
   * - left on the net while the tree is built
     - 218 to 232 ps
     - 207 ps
     - -16 ps (before hold repair)

The nearest leaf of the data macros is behind a drain line's clock gate.
The first run hung ``u_data0`` to ``u_data2`` there, which the equivalence
and RTL checks caught (``3 of 896 macro inputs differ``). The macros now stay
on ``clk`` and the tree builder balances them with the registers.

The tree is LVT (``BUFx4`` to ``BUFx12f``), estimated on M5, with a skew limit
of 30 ps and a slew aim of 45 ps at the slow corner. From the clock pin,
without the port's driving cell, the late latency at the slow corner is
195 ps in the bank and 192 ps in the sequencer, derates included, under the
220 ps that a partition may take. Clock pin slew at the typical corner is
at most 33 ps (bank) and 35 ps (sequencer) against the 60 ps bar.

Hold at the input ports
-----------------------

Every input is budgeted at 80% of the period against the mean clock arrival,
with a minimum delay of 0. At the slow corner the 5% derates on a 200 ps
tree leave the late reference pin about 34 ps after the early capture clock
of a write queue register, so an input path has about 94 ps for setup. At
the fast corner the same registers need about 33 ps of data delay for hold.
Bits whose six write queue entries lie far apart do not fit in that window.
A typical path after the fix of the port buffers::

   wr_data[141] (in)              3.2  954.1
   hold16862/Y (BUFx3)           18.7  972.7
   hold14517/Y (BUFx2)           25.9  998.7
   input2200/Y (BUFx3)           32.1 1030.8   fanout 6, 8.2 fF
   ...data_q[141]/D                    1034.8   setup slack 10.5 (slow)
   ...data_q[141]/D                     153.0   hold slack 7.9 (fast)

Hold repair first ran on placement estimates in the clock tree stage and
put about 11,700 buffers in the bank, which cost the ports 20 ps of setup
once routed. It now runs on the global routes, with ``scan_en`` free so that
scan inputs are padded in the same pass, and the ports have buffers of their
own, which sign-off's electrical check also asks for. That took the bank's
hold buffers down to about 4,300.

Hold repair refuses to take setup slack, and the router's own timing reads
setup 6 to 15 ps worse than sign-off. Letting hold repair break setup closed
hold but moved the miss to setup:

.. list-table::
   :header-rows: 1

   * - Bank, sign-off ``slack``
     - Setup at SS
     - Hold at FF
   * - hold repair keeps setup
     - +0.7 ps
     - -11.7 ps, 118 endpoints
   * - hold repair may break setup
     - -17.2 ps, 101 endpoints
     - -0.3 ps, 1 endpoint

The flow keeps the first. The top launches these inputs from its own
registers, whose clock to output alone is over 20 ps at the fast corner,
so a minimum input delay of 0 is the pessimistic side of the budget.

Hold ECO
--------

Read with the sign-off's SPEF of the same layout, the router's timing agreed
with sign-off to within 2 ps (setup -2.7 ps against +2.1 ps, hold -17.1 ps
against -18.8 ps), and hold repair then found the setup room that its own
extraction had hidden. The ECO pads hold to 4 ps, routes the touched nets
and fills again. For the sequencer it may also take setup.

.. list-table::
   :header-rows: 1

   * - Sign-off ``slack``
     - Setup at SS
     - Hold (worst corner)
   * - bank before the ECO
     - +2.1 ps
     - -18.8 ps at FF, 63 endpoints
   * - bank, ECO that may take setup
     - -15.5 ps, 114 endpoints
     - +0.2 ps
   * - bank, ECO that keeps setup (kept)
     - -2.3 ps, 5 endpoints
     - -1.9 ps at FF, 12 endpoints
   * - sequencer before the ECO
     - +4.7 ps
     - -10.3 ps at FF, 14 endpoints
   * - sequencer, ECO with a 2 ps margin
     - +5.9 ps
     - -0.2 ps at FF, 1 endpoint
   * - sequencer, ECO with a 4 ps margin (kept)
     - +4.3 ps
     - +1.8 ps

The ECO added 1,693 buffers to the bank and 1,109 to the sequencer.

Results
-------

The router's figures are for the layouts before the ECO, and the sign-off
figures for the layouts after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - wab_bank
     - wab_seq
   * - Setup at global route, router's timing
     - -6.8 ps
     - +0.5 ps
   * - Setup at SS, sign-off
     - -2.3 ps, 5 endpoints
     - +4.3 ps
   * - Hold, worst corner, sign-off
     - -1.9 ps at FF, 12 endpoints
     - +1.8 ps
   * - Clock latency, mean at SS, sign-off
     - 191 ps
     - 201 ps
   * - Clock skew, sign-off
     - 19 ps
     - 12 ps
   * - Clock pin slew at TT, sign-off
     - 33 ps
     - 33 ps
   * - IR drop, VDD
     - 1.33%
     - 0.91%
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 2 (M4 spacing between abutting macros)
     - 0
   * - Cells (no fill or taps)
     - 31,343
     - 28,753
   * - Utilization
     - 55.4%
     - 56.7%

The two router violations in the bank lie between ``u_data1`` and
``u_data2`` and between ``u_data3`` and ``u_meta``, where the macro pairs are
placed 20 nm apart on M4. Sign-off's routing check does not count them.

The bank's IR drop peaks at the core's top edge (155 um, 109 um), about 9 um
above its topmost M6 VDD strap (y = 100.2 um). The partition's pins are
already whole M6 straps, so feed points from the top would not help. The
grid needs a strap closer to that edge.

Each stage takes under 80 s and 1.4 GB with four threads, and synthesis to
GDS takes about 2 minutes a partition. A full sign-off took 14 to 16 minutes
for each.

What failed or was not checked
------------------------------

The sign-off items that remain are in ``signoff/pending``, and excerpts of
the reports are in ``runs/signoff/``. The ECO must be run on the parasitics
of the route stage's own layout, so a sign-off of the ECO's layout leaves
the next ECO without valid input until the route stage is signed off again.
The views were written but not yet read by the top, and the memory of the
sign-off runs was not measured.

Bank power grid and sign-off
----------------------------

The bank's drop was set less by the gap above the topmost M6 strap than by
the M2 rails. A strap that falls inside a memory's halo meets no rail, so
the rows right of ``u_meta`` were fed from the M5 strap at x = 164.6 um,
10 um of rail away. We rebuilt the grid on the routed layout and ran the grid
solver with the last sign-off's power of each instance, fed at the M6 pins
as sign-off feeds them. On the old layout that gave 1.33%, as sign-off did.

.. list-table::
   :header-rows: 1

   * - Grid on the routed bank
     - VDD
     - VSS
   * - M5 and M6 at 10.8 um (before)
     - 1.32%
     - 1.10%
   * - one more M6 pair at the core's top edge
     - 1.21%
     - 0.99%
   * - M5 at 5.4 um
     - 0.67%
     - 0.58%
   * - M5 at 5.4 um and the extra M6 pair (kept)
     - 0.59%
     - 0.51%

The bank's M5 straps now stand at 5.4 um (``pdn_m5_pitch``), and one more
M6 pin pair lies 1.8 um below the core's top edge (``pdn_extra_pin_offsets``).
The M6 pins keep their places, so the top's M7 straps meet them as before.
The sequencer's grid is unchanged. The router still closes with no global
route overflow and the same two M4 markers between abutting memories.

The layout was then rebuilt with the partition inputs' minimum delay of 3% of
the period. The router's hold at the fast corner after routing went from -18.0 ps to
+1.5 ps, and the ECO on the sign-off's SPEF of the route layout had
only -0.3 ps to mend (1,418 buffers, setup kept).

.. list-table::
   :header-rows: 1

   * - Bank, sign-off
     - Before (9d27894)
     - After (3d03a44)
   * - IR drop, VDD
     - 1.33%
     - 0.59%
   * - IR drop, VSS
     - 1.16%
     - 0.57%
   * - Setup at SS
     - -2.3 ps, 5 endpoints
     - +6.2 ps
   * - Hold at FF
     - -1.9 ps, 12 endpoints
     - +2.6 ps
   * - Hold, worst corner
     - -1.9 ps at FF
     - +2.3 ps at SS
   * - Utilization
     - 55.7%
     - 55.6%
   * - Cells (no fill or taps)
     - 31,343
     - 31,135
   * - Power
     - 46.4 mW
     - 46.3 mW
   * - Verdict
     - FAIL (ir, slack, record)
     - PASS, 27 checks

The IR peak is still the clock buffer at (155.1, 109.4 um), now 4.1 mV.
The first full run on this layout was stopped after six minutes because the
bank's slack rows were still in ``signoff/pending``, and sign-off fails a
pending row that nothing fails under. The rows were removed and the run was
started again. The grid solver figures in the first table are estimates with
the old run's power, and only the sign-off figures in the second were
measured on the final layout.
