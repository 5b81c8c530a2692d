Top change order revision
=========================

The change order revision (``eco-1``) moves the 593 media write pins
(``media_wr_*``, ``media_wr_ready`` among them) from the south half of the
east edge to the north half and gives the host inputs 52% of the period
instead of 40%. It was built by ``flow/eco_top.tcl`` on the signed-off base
top (``top-9`` in ``runs.csv``, with the partitions' signed-off layouts), with
``make BUILD=... TOP_NEEDS= ECO_NEEDS= final-top-eco equiv-top-eco``. The
stage took 64 s and its final stage 13 s at 4 threads.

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
  ``BUFx12f``, legalized with every other cell locked. 523 were resized and
  moved by 5.1 um on average, 11.7 um at most.
- Where an output still misses, the buffers right before its port buffer
  come out while it keeps 30 ps of hold at FF beyond the layout constraints'
  padding. 628 buffers came out, on the 551 outputs that still missed.

The router's own repair (``repair_routed_timing``, 10 ps margin) then found
nothing worth changing. The spares in the north half of the east strip are
too few for a buffer on each output: the strip holds 132 of them, 54 beside
the new pins, and the other 596 lie north of the sequencer, off the path.

.. list-table:: Stage reports on the router's extraction (media write outputs, SS)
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
   * - port buffers resized
     - layout (30 ps padding)
     - -24.2 ps
   * - hold buffers taken out, routed repair, fill
     - revision's
     - +31.9 ps

Global routing after each step left 41 to 46 gcell edges over their
adjusted capacity, all with free tracks, and the detailed route ended with
no violation (``final: router violations 0``).

Results
-------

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
     - 43.4
   * - media write outputs, setup
     - SS
     - 40.0
     - 26.4
   * - media write outputs, hold
     - FF
     - 113.0
     - 132.4
   * - ``media_wr_ready``, setup
     - SS
     - 73.2
     - 79.8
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
eight checks, with setup +16.2 ps and hold +1.8 ps (the base: +16.1 and
+1.8 ps). Its ``sdc`` check holds the host inputs to the 52% entry of the
configuration.

.. list-table:: Instances changed (``make own-eco-changes``)
   :header-rows: 1

   * - Change
     - Instances
   * - added
     - 0
   * - removed: 621 hold buffers and 7 output buffers of the media write chains, ``media_wr_ready``'s input buffer
     - 629
   * - resized: port buffers of moved outputs to ``BUFx12f`` (207 from ``BUFx6f``, 207 from ``BUFx2``, 90 from ``BUFx3``, 19 others), all moved a little
     - 523
   * - rewired only: 55 port buffers that take a new input after the removal, and ``spare_3``
     - 56
   * - moved only
     - 0
   * - Total, of 182,616
     - 1,208 (0.66%)

The count takes every instance of every level's final netlist: standard cells,
tie and spare cells and the five partition instances of the top (29,297),
each bank's 31,141 four times and the sequencer's 28,755. Taps and fill are
not in the netlists and are not counted. A cell counts once, whether it was
resized, moved, rewired or several of these. Sign-off's ``frozen`` check
counted the same: 0 added, 629 removed, 523 resized and 523 moved.

Checks run
----------

On the revision's layout of ``eco-1``:

- ``signoff ... --only timing`` PASS, ``--only frozen`` PASS (clock tree,
  ports, pin order, outline and logic kept), ``--only lvs`` PASS (metal and
  vias of the merged GDS traced to the pins, the partitions not checked
  inside, as for the base), ``--only placement,routing`` PASS (antenna: the
  kit has no rules).
- ``make equiv-top-eco``: equivalent to the unchanged RTL (scan enable held
  low, scan outputs left out, as for the base). A second build of the
  revision from the same base gave the same netlist.
- Own checks, each PASS: flat timing in both modes at SS and FF (worst
  setup +19.8 ps at ``media_wr_valid``, hold +1.7 ps at FF on the base's
  ``host_rd_addr[10]`` path, with the flat scripts of ``5e23f9b``), flat clock tree
  (insertion 526.2 ps at SS, skew 60.2 ps at SS and 34.0 ps at FF, as in the
  base), SLVT share 0.0%, scan flush through the twelve chains, four-state
  reset on the netlist, revision pin sides, and the instance count.
- ``make own-faults``: every check fails on its bad input, the two new ones
  on the base's layout as the revision (``media_wr_addr[0] lies in the
  south half``) and on the revision with every cell moved (16.04% changed).

Not run: the whole sign-off of the revision, and with it DRC, power, the
function and logic groups and the record.

``media_wr_valid`` keeps its six hold buffers, because the reset mask's AND
gate stands between them and its port buffer. It is the revision's worst
flat path, at +19.8 ps.
