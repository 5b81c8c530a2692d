Clock arrival across the partition boundaries
=============================================

The top counts its port budgets from the mean clock arrival at its own
registers, because sign-off times it with the partitions as macros and
leaves macros out of the mean. The partitions count theirs from the mean of
their own registers, timed from their clock port. The flat design has one
tree, so each of these means stands for an arrival that the flat timing sees
elsewhere. The top's layout constraints (``constraints/wab_top_flow.sdc``)
pad every output by 30 ps of setup and 15 ps of hold for it, and the
partitions assume an input launched 3% of the period (27.3 ps) after their
own mean. We measured what these differences are on the signed-off base
(run ``top-9``: bank ``3d03a44``, sequencer ``9d27894``, top ``1dedf32``)
and where each belongs.

Method
------

``scripts/clock_arrival.tcl`` loads one level at one corner in the router's
timer, one thread a session: the flat top with the partitions' netlists and
parasitics (as ``scripts/flat_design.tcl`` does), or a partition alone with
its functional constraints. It reads the parasitics before the constraints,
as sign-off does, so that the budgets' reference register is picked on the
extracted tree. It writes:

- the early and late arrival of the rising edge at every register clock
  pin, macros and clock gates left out as in the port budgets, and at each
  partition clock pin;
- the worst setup and hold path through every partition pin (flat), or from
  and to every port (alone), with both clocks, pessimism removal and the
  arrival at the first cell inside the partition;
- the worst hold path through every hold buffer, and the pins that its chain
  of buffers drives;
- on the flat top, the slack of every output port against the register at
  the flat mean and against the top's own register nearest the top's mean,
  which is the reference of the top's sign-off.

``scripts/clock_arrival.py`` turns these into the tables below, and reads
the partitions' Liberty views at the clock pin slew that the flat top gives
them. "Mean" is the mean of the middle of early and late arrival, as the
port budgets take it. Times are in ps, SS is the slow corner and FF the fast
one, both with 5% derates.

The timer reproduced sign-off's own figures for the means: the top 471.2 ps
(SS) and 298.0 ps (FF) against sign-off's 471.0 and 298.0, the bank 189.0
and 110.6 against 189.1 and 110.6, the sequencer 200.9 and 116.3 against
200.9 and 116.3.

Mean clock arrival
------------------

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - Top's own (1,600)
     - 471.2
     - 298.0
   * - All, flat (46,710)
     - 457.9
     - 298.1
   * - All minus top's own
     - -13.3
     - +0.0

Over the whole design the mean lies 13.3 ps before the top's own at SS and
on it at FF. The partitions hold 96.6% of the registers, so the whole
design's mean is theirs:

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock pin SS
     - Inside SS
     - Against top SS
     - Clock pin FF
     - Inside FF
     - Against top FF
   * - u_bank0
     - 254.9 to 291.5
     - 177.5
     - -20.5
     - 174.0 to 199.0
     - 104.9
     - -6.6
   * - u_bank1
     - 262.8 to 301.1
     - 177.1
     - -12.1
     - 181.4 to 207.9
     - 104.7
     - +1.3
   * - u_bank2
     - 254.1 to 290.6
     - 177.1
     - -21.7
     - 173.2 to 198.1
     - 104.7
     - -7.7
   * - u_bank3
     - 262.7 to 301.0
     - 177.0
     - -12.3
     - 181.3 to 207.8
     - 104.7
     - +1.2
   * - u_seq
     - 259.3 to 296.9
     - 189.5
     - -3.6
     - 178.3 to 204.3
     - 117.6
     - +10.8

"Clock pin" is the early and late arrival at the partition's clock pin,
"Inside" the mean of its registers from the middle of that, and "Against
top" the mean of its registers less the top's own mean. The west banks get
the clock about 8 ps before the east ones at both corners. The register
means do not keep one order across corners, because the top's nine-level
register tree slows more from FF to SS (1.58 times) than the trunk and the
partitions' trees (1.51 to 1.55).

The views against the flat tree
-------------------------------

The views carry ``min_clock_tree_path`` and ``max_clock_tree_path`` on the
clock pin, read here at the flat pin slew (bank 36.7 and 28.7 ps, sequencer
26.5 and 12.6 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank SS
     - Bank FF
     - Sequencer SS
     - Sequencer FF
   * - View, clock tree path min to max
     - 162.6 to 193.7
     - 96.9 to 114.9
     - 164.5 to 189.1
     - 97.6 to 113.2
   * - Flat, inside earliest to latest
     - 152.8 to 201.6
     - 90.4 to 119.3
     - 168.6 to 212.3
     - 104.7 to 132.3
   * - Flat, inside mean
     - 177.2
     - 104.8
     - 189.5
     - 117.6
   * - Alone, from the port, mean
     - 189.0
     - 110.6
     - 200.9
     - 116.3
   * - View, input hold min / median
     - 118.7 / 171.4
     - 79.7 / 101.0
     - 108.0 / 121.7
     - 71.8 / 80.4
   * - View, input setup min / median
     - -111.7 / -82.5
     - -67.4 / -53.4
     - -74.3 / -59.3
     - -49.5 / -43.5
   * - View, clock to output early / late
     - 273.6 / 294.4
     - 156.4 / 166.0
     - 342.7 / 365.1
     - 186.0 / 195.1

Clock to output is the median over outputs at 5 fF, setup and hold at a
20 ps data slew. The arcs start at the clock pin, so they already hold the
inside latency, and the top's sign-off times every boundary path with the
partitions' own latency. The clock tree paths serve reports and the tree
builder only. They span less than the flat tree does (by 8 to 23 ps at the
late end), and the sequencer's midpoint lies 13 ps below its flat mean. The
views are written from the router's extraction and the flat session reads
sign-off's, which we did not separate further. Alone, a partition's mean
counts from its clock port through the driving cell of its constraints
(``BUFx2``), which adds about 12 ps at SS and 6 ps at FF to the flat inside
latency of the bank. Its port budgets move with it, so this changes no
slack.

The top's clock tree
--------------------

``flow/top_cts.tcl`` builds the trunk from the clock port to the hub and
the branches to the five partition clock pins by hand (8 cells, 395 um),
and keeps them under ``set_dont_touch``. The tree builder then runs only on
the clock gates' nets and on the net of the register tree, so no partition
pin is a sink of any tree it builds, and the insertion delays of the views,
which the builder counts by default, never enter. Its log lists the two
gated trees and the register tree alone, 1,600 sinks at 344.7 to 357.3 ps
from the tree's root. The stage's own report gives the partition pins at
the placement's estimate::

   clock tree: register tree taps clock_trunk_223640
   clock tree: u_bank0/clk at 260.7 ps, slew 27.5 ps
   clock tree: u_seq/clk at 273.1 ps, slew 28.3 ps

The balance rests on ``register_tree_tap`` in ``flow/wab_top.tcl`` (the
trunk's third cell), chosen for partitions whose registers "sit about
185 ps behind their clock pins". The flat tree has them 177 ps (banks) and
190 ps (sequencer) behind at SS, and each trunk cell is a step of 26 to
43 ps, so the partitions' registers land 3.6 to 21.7 ps before the top's
at SS.

Output ports and their pads
---------------------------

Sign-off counts the outputs from a top register near the top's own mean.
The project's flat timing check (``scripts/flat_timing.tcl``) counts from
the register nearest the flat mean, but ``scripts/flat_design.tcl`` reads
the constraints before the parasitics, so it picks that register on an
unannotated tree. Its reports show which (``response_out_setup.txt`` at SS,
``response_out_hold.txt`` at FF):

.. list-table::
   :header-rows: 1

   * - Reference register
     - SS setup (early arrival)
     - FF hold (late arrival)
   * - Top's own, as sign-off
     - ``in_epoch_q[4]``, 436.9
     - ``rsp_data_q[195]``, 318.4
   * - Flat mean, on the extracted tree
     - in u_bank1, 424.9
     - in u_bank1, 318.9
   * - Flat check as run
     - in u_bank0, 417.2
     - in u_seq, 332.2
   * - Clock arrival difference (flat mean)
     - -12.0
     - +0.45
   * - Further, from the pick before parasitics
     - -7.7
     - +13.3

(Sign-off picked ``in_epoch_q[2]`` at SS, 0.1 ps from ``in_epoch_q[4]``.)
The reference also sets how much pessimism is removed on the clock path
that it shares with the launching register. A top register shares much of
the top's register tree with the top's output registers, a partition
register only the trunk up to its third cell. Per port, the slack against
the flat mean is less than against the top's own by:

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS setup (min / median / max)
     - FF hold (min / median / max)
   * - Launched in the top (621)
     - 24.5 / 36.4 / 54.4
     - 8.2 / 25.7 / 31.3
   * - Launched in u_seq (586)
     - 1.1 / 1.1 / 3.8
     - -7.4 / -7.4 / -7.4
   * - Worst, top's own reference
     - 51.3 top, 35.9 u_seq
     - 36.9 top, 113.0 u_seq
   * - Worst, flat mean reference
     - 26.8 top, 34.7 u_seq
     - 21.0 top, 120.4 u_seq
   * - Worst, flat check as run
     - 19.2 (``host_rd_ready``)
     - 7.7 (``host_rsp_data[248]``)

So the output pads stand for three things. The clock arrival difference is
12.0 ps at SS (setup) and 0.45 ps at FF (hold). The flat check's early pick
of its reference adds 7.7 ps and 13.3 ps. The pessimism that a partition
register as reference does not remove adds up to 42 ps (SS setup) and 31 ps
(FF hold) on outputs launched in the top. The 30 ps and 15 ps pads cover the
present layout because the outputs that lose most are not the tightest ones.

Partition boundaries
--------------------

Each partition alone counts its inputs and outputs from its reference
register, at the mean. In the flat design the register across the boundary
has its own arrival, and the input comes a clock to output and a wire
later. For hold at the inputs, the register across is compared by its mean
arrival, and the input delays count from the early mean of the partition's
registers:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Corner
     - Register across, against the mean
     - Input delay assumed
     - Least actual input delay
     - Hold slack alone / flat
   * - Top to banks (2,492 pins)
     - SS
     - +16.1 (+4.9 to +44.5)
     - 29.3
     - 108.4
     - 3.8 / 102.4
   * - Top to banks
     - FF
     - +3.8 (-7.1 to +13.6)
     - 28.5
     - 58.9
     - 7.8 / 43.9
   * - Banks to u_seq (573 pins)
     - SS
     - -5.7 (-23.6 to -2.0)
     - 32.0
     - 92.8
     - 48.9 / 124.8
   * - Banks to u_seq
     - FF
     - -8.3 (-22.4 to -4.3)
     - 30.0
     - 45.1
     - 29.1 / 51.8
   * - Top to u_seq (28 pins)
     - SS
     - +12.1 (+2.9 to +26.5)
     - 32.5
     - 236.8
     - 46.2 / 236.3
   * - Top to u_seq
     - FF
     - -7.5 (-9.1 to -4.9)
     - 30.2
     - 113.2
     - 29.2 / 100.5

"Input delay assumed" is the 27.3 ps minimum plus the wire to the first
cell, "least actual" the earliest arrival there in flat timing. The clock
of the launching register differs from the partition's mean by -23.6 to
+44.5 ps, both ways, and the inputs arrive at least 15 ps (FF) and 61 ps (SS)
later than assumed. Almost all of the difference is clock to output and
wire, not clock arrival. Setup shows the same pattern: the top's registers
capture the banks' outputs 17.8 ps (SS) after the banks' mean, and the
worst output setup slack is 3.1 ps alone against 21.9 ps flat. The top's
inputs into the banks meet setup by 7.7 ps alone and 32.3 ps flat.

A ``set_clock_latency`` in a partition's constraints cannot carry any of
this, since the budgets move with the reference register. In a session of
the bank alone at FF, a source latency of 50 ps left the hold slack of
``wr_data[6]`` at 18.8 ps. Early and late values of 30 and 50 ps moved every
hold path by 20 ps, the partition's own paths as well (worst hold 2.6 to
-13.9 ps).

Hold buffers
------------

The hold ECO (``flow/eco.tcl``) added 1,418 buffers to the bank and 1,109
to the sequencer (their logs, and the names in ``eco.def`` missing from
``route.def``). Most sit on the registers behind the wide ports, but at
their scan inputs, not behind the ports:

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Bank
     - Sequencer
   * - In the layout
     - 4,520
     - 4,346
   * - Added by the ECO
     - 1,418
     - 1,109
   * - ECO, at scan inputs (SI)
     - 1,282
     - 1,100
   * - ECO, behind input ports
     - 134
     - 7
   * - All stages, at scan inputs
     - 3,475
     - 3,479
   * - All stages, behind input ports
     - 557
     - 842
   * - Behind input ports, not needed in flat timing
     - 557
     - 842
   * - Not needed alone with a 3% / 4% / 5% minimum
     - 283 / 557 / 557
     - 762 / 780 / 780

The ECO's scan hops run between write queue entries (685 in the bank) and
drain lines (406), and between the sequencer's media entries (992), each on
its own clock gate. Their capture clock arrives 18 ps (median, FF) after
the launch clock, derates included. Without the buffers their hold slack
at FF would be -0.4 to 9.0 ps (median 4.7) in the bank and -0.5 to 6.2 ps
(median 3.5) in the sequencer, around the ECO's 4 ps margin. That is skew
between gated branches inside the partition, which the clock arrival at the
boundary does not touch.

A buffer behind an input port counts as not needed in flat timing where the
flat hold slack of its worst path, less the delay of the partition's hold
buffers on it, stays at least 4 ps at both corners in every placed copy.
Without them the least flat slack is 25.2 ps (banks) and 36.5 ps
(sequencer). One buffer behind ``media_wr_ready``, a port of the top, is
left out. At the present 3% minimum the partitions already carry 283 and
762 buffers behind their inputs that their own timing does not need.

The top has 9,042 hold buffers, 3,414 of them on paths to output ports
(227 from the clock tree stage and 3,187 from the routed stage). Against
the top's own reference, all 3,414 could go at both corners with no pad,
and all but 10 with the 15 ps pad. With none of them, 1,201 of the 1,207
outputs would keep at least 15 ps of hold slack and six (five
``media_rd_addr`` bits and ``scan_out[10]``) 0 to 15 ps. So the 15 ps pad
holds about 10 of these buffers in the final timing. The rest came from the
routed stage's repair on global-route estimates, which added 5,534 buffers
for 119 endpoints whose worst hold slack was -4.8 ps. Why it added so many
was not traced.

Proposal
--------

.. list-table::
   :header-rows: 1

   * - Difference
     - Measured
     - Where it belongs
     - Hold buffers
   * - Partitions' inside latency
     - banks 177.2 SS, 104.8 FF; u_seq 189.5, 117.6
     - the top's tree, as the sink insertion of each partition clock pin (the flat mean)
     - none directly
   * - Top's own against flat mean
     - -12.0 SS setup, +0.45 FF hold
     - the pads in ``wab_top_flow.sdc``: setup 12 ps, hold 0
     - hold pad off: about 10 at the top on this layout
   * - Flat check's reference pick
     - -7.7 SS, +13.3 FF
     - ``scripts/flat_design.tcl``: parasitics before constraints
     - none; flat output hold 7.7 to 21.0 ps, setup 19.2 to 26.8 ps
   * - Pessimism at the reference
     - up to 42 SS setup, 31 FF hold
     - the flat check: count from sign-off's reference, moved by the measured difference
     - none; spares pads of 54 and 31 ps
   * - Partition input delay
     - least 45.1 FF, 92.8 SS, against 27.3 assumed
     - ``partition_ports.sdc``: minimum 4% (36.4 ps)
     - 557 a bank (2,228 on the chip) and 780 in the sequencer
   * - Scan hops (ECO)
     - 18 ps between gated branches at FF
     - none of these
     - unchanged (2,382)

The tree's insertion should be the flat mean inside latency, not a view's
``max_clock_tree_path``: that is the latest register, and balancing the top's
registers to it would leave them about 16 ps (banks, SS) after the
partitions' mean. The views' arcs stay as they are, since they already
hold the latency, and a latency added to them would count it twice. The
clock tree is frozen for the change order, so this serves a rebuild of the
base only. Balancing at SS would shift the FF difference by about +9 ps,
because the trees scale differently.

With the flat check counting from sign-off's reference register moved by
-12.0 ps (SS) and +0.45 ps (FF), both remove the same pessimism, and the
pads equal the measured difference: a setup pad of 12 ps and no hold pad.
Kept as it is, the check needs pads of up to 54 ps (SS setup) and 31 ps
(FF hold) on outputs launched in the top, which would cost hold buffers
instead of saving them.

The partitions' minimum input delay is a data delay of the launching side,
so it belongs in ``partition_ports.sdc``, which both the partitions' sign-off
and their layout read, with the top's flat hold timing holding the top to
it as the file already says. At 4% (36.4 ps) the tightest input (the drain
bus into the sequencer at FF, 45.1 ps) keeps 8.7 ps. At 5% (45.5 ps) it
would not.

Not checked
-----------

- No layout was rebuilt. The buffer figures take a buffer's delay off its
  worst path in the present timing, not the result of a repair.
- The top with the partitions' views was not timed here. Its frame is the
  flat top against sign-off's reference register.
- Only the functional mode was measured. TT was not.
- We did not trace why the views' clock tree paths span less than the flat
  tree, nor why the top's routed stage added 5,534 hold buffers for 119
  endpoints.
- No 4% minimum input delay and no changed pad was tried in a layout.
- The ``set_clock_latency`` trial ran in a session of its own, outside
  ``scripts/clock_arrival.tcl``.

Output ports against the top alone (release build)
--------------------------------------------------

After release 1.0 we compared, port by port, the flat timing of the
outputs with the top timed alone on the partitions' views, both under the
sign-off constraints and sign-off's extraction of the release build
(``runs/release.rst``). The flat session was run twice: with the reference
register that the port budgets pick (the register nearest the mean over
all 46,710 registers, ``u_bank3/lk_valid_q`` at SS), and with the top's own
register nearest that same mean (``u_read_return.id_q[2]`` at SS, 0.0 ps
off it). The top alone counts from the mean of its own 1,600 registers.
Figures are flat slack less the top's slack, over all 1,207 output bits, in
ps:

.. list-table::
   :header-rows: 1

   * - Reference in the flat session
     - Setup at SS, worst / median
     - Hold at FF, worst / median
     - Worst flat output slack, setup SS / hold FF
   * - Nearest the mean, any register
     - -53.2 / -15.2
     - -35.7 / -13.3
     - +29.6 / +15.8
   * - Nearest the mean, top's own registers
     - -23.6 / -2.0
     - -20.6 / -8.5
     - +35.4 / +30.9
   * - (top alone)
     -
     -
     - +37.0 / +39.5

The worst differences are at ``host_rsp_data``. A reference register in a
bank shares only the trunk with the top's launching registers, so each
output loses the pessimism removal of the rest of its clock path, and that
loss, not the 12.0 ps between the means, is most of what the pads cover. With
a top register as the reference the spread shrinks by half and the median
setup difference is 2 ps, but single outputs still read up to 24 ps worse
than the top alone. The pads therefore do not stand for one clock arrival
that a tree or a view could model. Cutting them needs the flat check and the
top's sign-off to count from one register (a constraint change that the
release does not carry), after which the pads follow from the second row's
worst figures.

The probe's sessions ran ``scripts/flat_design.tcl`` on a scratch copy of
the constraints whose budgets count from the other reference register, and
a scratch copy of ``scripts/port_slack.tcl`` that dumps every output's
slack. These copies are not part of the project, and the layout was not
rebuilt with other pads.

Commands
--------

Inputs were the ``top-9`` snapshot (``S=/var/cache/wab/snap9/build``), read
only. The snapshot keeps the top's sign-off extraction only, so the
partitions' came from their sign-off runs of the same layouts
(``build/signoff/wab_bank`` and ``wab_seq``, whose ``layout/final.def``
equals the snapshot's), copied beside it into ``P/wab_bank`` and
``P/wab_seq``, with ``P/wab_top`` linked to ``$S/signoff/wab_top``.
``$PNR_SHELL`` is the router's shell, as set in ``tools/tools.mk``. Each
session ran on one thread, two sessions at a time::

   for level in wab_top wab_bank wab_seq; do for corner in slow fast; do
     LEVEL=$level MODE=func CORNER=$corner FINAL_DIR=$S SIGNOFF_DIR=P REPORT_DIR=R \
       $PNR_SHELL -threads 1 -no_init -exit scripts/clock_arrival.tcl
   done; done
   python3 scripts/clock_arrival.py --runs R --build $S

A flat session takes about 6 minutes and 1.2 GB, a partition about 2.
