Top change order revision
=========================

The change order revision moves the 593 media write pins (``media_wr_*``,
``media_wr_ready`` among them) from the south half of the east edge to the
north half and gives the host inputs 52% of the period instead of 40%. It is
built by ``flow/eco_top.tcl`` on the signed-off base top (``top-9`` in
``runs.csv``, with the partitions' signed-off layouts), with ``make
BUILD=... TOP_NEEDS= ECO_NEEDS= final-top-eco equiv-top-eco``. This record
covers the runs ``eco-1`` to ``eco-4``, of which ``eco-4`` is the current
revision. Its stage took 57 s and its final stage 10 s at 4 threads.

What the move cost
------------------

The bus keeps its order and its pitch on M4 and M6 and moves 57.984 um north
(``flow/eco_pins.py``), to 146.0 to 202.9 um, just above the middle of the
edge. The host inputs needed nothing: each goes straight into a register
beside its pin, and the base already met 52% with 43.3 ps to spare.

The media write outputs lost 73 ps on the router's extraction, from +43.6 ps
to -29.7 ps at SS. The base's hold repair had left five to seven buffers on
each output, and the last of them, often a ``BUFx2``, now drove 58 um more
wire to its pin::

   27.0  178.5   77.7  877.3 ^ hold69656/Y (BUFx2_ASAP7_75t_L)
        192.1   27.5  904.8 ^ media_wr_data[237] (out)

Those outputs met hold at FF by over 100 ps, so the chains had room to give.
The stage makes three changes, each routed incrementally and timed on the
router's extraction before the next:

- ``media_wr_ready`` is taken by the spare ``BUFx6f`` nearest its new pin
  (``spare_3``, 4.8 um away), which drives the base's loads over the long
  wire. The base's input buffer beside the old pin is taken out.
- The port buffer of each output that misses 15 ps under the layout
  constraints (which pad outputs by 30 ps for flat timing) becomes a
  ``BUFx6f`` if it is smaller. Every port buffer of a moved output then
  goes west to the east strip's last M5 straps (x 629.2 um), at its own
  height, and is legalized with every other cell locked.
- Where an output still misses, the buffers right before its port buffer
  come out while it keeps 30 ps of hold at FF beyond the layout constraints'
  padding.

The router's own repair (``repair_routed_timing``, 10 ps margin) then found
nothing worth changing. The spares in the north half of the east strip are
too few for a buffer on each output: the strip holds 132 of them, 54 beside
the new pins, and the other 596 lie north of the sequencer, off the path.

Supply drop in the east strip
-----------------------------

The port buffers now switch 60 um of wire each and draw most of the south
half of the strip's current (2.2 mW of 3.8 mW in ``eco-1``). East of the last
M5 straps (x 629 um) the rails reach the straps only along their own 18 nm
of M1 and M2, so the cells at the core's edge dropped the most. Sign-off's
``ir`` check, which allows 2%, failed three times:

::

   eco-1  fail drop/VDD: 2.0281 % (at most 2), 14.2 mV at output24589 (636.606, 115.29)
   eco-2  fail drop/VSS: 2.0644 % (at most 2), 14.5 mV at output24616 (636.606, 117.72)
   eco-3  fail drop/VSS: 2.0214 % (at most 2), 14.1 mV at output24616 (636.606, 117.72)

``eco-1`` resized 523 port buffers to ``BUFx12f`` and left them where the
legalizer put them, beside the old ones. ``eco-2`` used ``BUFx6f``, which cost
4 ps at the worst output and saved 0.5 mW, but the cells near the hot node
changed and the drop moved to VSS. ``eco-3`` moved the 316 resized buffers
west to the straps. The port buffers that had been large enough already
stayed at the edge, and now drew twice their base current (4.4 uW each
beside the worst node). ``eco-4`` moves every port buffer of a moved output
west, which also shortens the wires from the chains and gained 7 ps.

.. list-table:: Runs of the revision (router's extraction, ``ir`` from sign-off)
   :header-rows: 1

   * - Run
     - Port buffers
     - Buffers out
     - Instances changed
     - Media write outputs, SS
     - Drop VDD / VSS
   * - ``eco-1``
     - 523 to ``BUFx12f``, in place
     - 628
     - 1,208 (0.66%)
     - +31.9 ps
     - 2.03% / 1.90%
   * - ``eco-2``
     - 316 to ``BUFx6f``, in place
     - 733
     - 1,312 (0.72%)
     - +31.5 ps
     - 1.98% / 2.06%
   * - ``eco-3``
     - 316 to ``BUFx6f``, moved west
     - 732
     - 1,309 (0.72%)
     - +31.4 ps
     - 1.99% / 2.02%
   * - ``eco-4``
     - 316 to ``BUFx6f``, all 586 moved west
     - 686
     - 1,274 (0.70%)
     - +38.3 ps
     - 1.65% / 1.50%

``eco-4``'s drop is below the base's (1.73% and 1.60%): its port buffers
stand by the straps, and the hold buffers that it takes out were the
strip's other large load.

.. list-table:: ``eco-4`` stage reports, media write outputs at SS on the router's extraction
   :header-rows: 1

   * - Step
     - Constraints
     - Setup
   * - base
     - revision's
     - +43.6 ps
   * - pins moved, spare at ``media_wr_ready``
     - revision's
     - -29.7 ps
   * - port buffers resized and moved
     - layout (30 ps padding)
     - -20.9 ps
   * - hold buffers taken out
     - layout (30 ps padding)
     - +8.3 ps
   * - routed repair and fill
     - revision's
     - +38.3 ps

Global routing after each step left 10 to 41 gcell edges over their
adjusted capacity, all with free tracks, and the detailed route ended with
no violation (``final: router violations 0``).

Results of ``eco-4``
--------------------

Port slack comes from ``make eco-port-slack``, which times each layout under
the revision's constraints on sign-off's own extraction of it, one corner a
session.

.. list-table:: Port slack, base and revision (ps)
   :header-rows: 1

   * - Paths
     - Corner
     - Base
     - Revision
   * - host inputs at 52%, setup
     - SS
     - 43.3
     - 43.3
   * - media write outputs, setup
     - SS
     - 40.0
     - 31.0
   * - media write outputs, hold
     - FF
     - 113.0
     - 126.1
   * - ``media_wr_ready``, setup
     - SS
     - 73.2
     - 80.2
   * - all ends, setup
     - SS
     - 15.8
     - 15.8
   * - all ends, hold
     - FF
     - 1.9
     - 1.9

The worst setup and hold ends of the design are the base's and were not
touched. ``signoff run signoff/wab_top_eco.toml --only timing`` passed all
eight checks, with setup +16.1 ps and hold +1.8 ps (the base: +16.1 and
+1.8 ps). Its ``sdc`` check holds the host inputs to the 52% entry of the
configuration.

.. list-table:: Instances changed in ``eco-4`` (``make own-eco-changes``)
   :header-rows: 1

   * - Change
     - Instances
   * - added
     - 0
   * - removed: 680 hold buffers and 6 output buffers of the media write chains, ``media_wr_ready``'s input buffer
     - 687
   * - resized: port buffers of moved outputs to ``BUFx6f`` (207 from ``BUFx2``, 90 from ``BUFx3``, 19 from ``BUFx4f`` and ``BUFx5``), all moved
     - 316
   * - moved: the other port buffers of moved outputs (210 ``BUFx6f``, 55 ``BUFx12f``, 5 ``BUFx3``)
     - 270
   * - rewired only: ``spare_3``
     - 1
   * - Total, of 182,616
     - 1,274 (0.70%)

The count takes every instance of every level's final netlist: standard cells,
tie and spare cells and the five partition instances of the top (29,297),
each bank's 31,141 four times and the sequencer's 28,755. Taps and fill are
not in the netlists and are not counted. A cell counts once, whether it was
resized, moved, rewired or several of these.

Checks run
----------

On ``eco-4``:

- ``signoff run signoff/wab_top_eco.toml`` with ``--only timing`` PASS,
  ``--only ir`` PASS (1.65% on VDD, 1.50% on VSS), ``--only frozen`` PASS
  (clock tree, ports, pin order, outline and logic kept; sign-off counted 0
  added, 687 removed, 316 resized and 586 moved, as the own check did),
  ``--only lvs`` PASS (metal and vias of the merged GDS traced to the pins,
  the partitions not checked inside, as for the base), and ``--only
  placement,routing`` PASS.
- ``make equiv-top-eco``: equivalent to the unchanged RTL (scan enable held
  low, scan outputs left out, as for the base). A second build of ``eco-1``
  from the same base gave the same netlist.
- Own checks, each PASS: flat timing in both modes at SS and FF (worst
  setup +21.6 ps on a base path, +25.9 ps at ``media_wr_valid``, hold
  +1.7 ps at FF on the base's ``host_rd_addr[10]`` path), flat clock tree
  (insertion 526.2 ps at SS, skew 60.2 ps at SS and 34.0 ps at FF, as in
  the base), SLVT share 0.0%, scan flush through the twelve chains,
  four-state reset on the netlist, revision pin sides, and the instance
  count.
- ``make own-faults`` (on ``eco-1``): every check fails on its bad input, the
  two new ones on the base's layout as the revision (``media_wr_addr[0] lies
  in the south half``) and on the revision with every cell moved (16.04%
  changed).

On ``eco-1`` also ``--only grid`` PASS, and antenna is not applicable (the
kit has no antenna rules).

Not run: the whole sign-off of the revision, and with it DRC, power, the
function and logic groups and the record.

``media_wr_valid`` keeps its six hold buffers, because the reset mask's AND
gate stands between them and its port buffer.

On the rebuilt base
-------------------

The same stage ran on the base of ``close-4`` (hold repair in both modes,
the closing repair on sign-off's extraction, a 4% partition input minimum)
in the clean build of ``8cf17e9`` (``runs/clean_run.rst``). Its whole
sign-off passed with 29 checks, ``frozen`` and ``levels`` among them: setup
+17.1 ps, hold +7.0 ps, IR drop 1.68% on VDD and 1.58% on VSS, 237.0 mW.
``make own-eco-changes`` counted::

   eco changes: 0 added, 625 removed, 366 resized (360 of them moved, 283 rewired), 238 moved, 5 rewired
   eco changes: 1234 of 181329 instances changed, 0.68% against a limit of 2.0%: PASS

.. list-table:: Port slack under the revision's constraints, on sign-off's extraction (``make eco-port-slack``, ps)
   :header-rows: 1

   * - Paths
     - Corner
     - Base
     - Revision
   * - host inputs at 52%, setup
     - SS
     - +50.1
     - +50.1
   * - media write outputs, setup
     - SS
     - +37.0
     - +29.7
   * - media write outputs, hold
     - FF
     - +116.5
     - +135.0
   * - ``media_wr_ready``, setup
     - SS
     - +43.4
     - +41.3
   * - all ends, setup / hold
     - SS / FF
     - +16.9 / +7.1
     - +16.9 / +7.1

The port slack was timed in the working build folder, whose layouts equal
the clean build's, on the extraction that ``make views`` ran for each.
