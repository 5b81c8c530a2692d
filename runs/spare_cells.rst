Spare cells in every level
==========================

Release 1.2 adds clusters of general spare cells to the bank, the sequencer
and the top (doc/plan.rst, "Spare cells"). Three rebuilds of the whole design
decided where they go and when. Each ran ``make -j2 rebuild-levels
NUM_THREADS=4`` on the working tree; the figures come from the flow's stage
logs, ``make hold-buffers`` and ``make spare-report``.

Placed before the repairs
-------------------------

The first script placed the clusters right after global placement, ahead of
the scan stitch, so that the placement's timing repair saw them. The bank then
placed at 53.03% with 11.78 um2 of spares, above the 53% limit, although it
had placed at 52.92% without them. The spares had steered the repair, which
resized 3,391 cells and added 215 buffers, against 1,510 and 152 without them:
26 um2 more than the spares themselves.

The clusters now come after the placement's second repair, just ahead of the
final legalization, and each spare flop joins its chain next to a register
instead of being stitched with the rest. The bank's repair is then the one
without spares, and it places at 52.96% with 9.80 um2 of spares in the
smaller gate sizes.

Spare flops away from the registers
-----------------------------------

In the second rebuild each spare flop stood in its cluster. On the top, the
clusters of the channels and the east strip lay up to 185 um from the nearest
register. The tree builder gave those 38 flops 30 clock buffers of their own
and delayed the whole register tree to match them, and the hold repair then
paid for the later capture clock at the host inputs:

.. list-table:: Top, final layouts
   :header-rows: 1

   * -
     - Release 1.1
     - Flops in the clusters
     - Flops beside registers
   * - Clock buffers
     - 88
     - 111
     - 95
   * - Mean register arrival at FF (flow extraction)
     - 295.8 ps
     - 318.1 ps
     - 291.8 ps
   * - Insertion delay, max / mean at SS
     - 495.8 / 479.1 ps
     - 501.3 / 487.3 ps
     - 489.5 / 466.8 ps
   * - Hold buffers
     - 2,892
     - 4,883
     - 2,844
   * - of them after host inputs
     - 2,678
     - 3,453
     - 2,800

A replay of the top's clock tree stage on the same placement with the spare
flops' clocks cut built the register tree with 51 buffers, against 81 with
them. Each spare flop now stands beside the ungated register that it follows
in its chain, and only clusters with such a register within 50 um get flops,
as many in all as the netlist's proportions give. The third rebuild, whose
figures are in the last column, is the base of release 1.2. The bank ends
with 669 hold buffers and the sequencer with 94 (release 1.1: 552 and 38),
both far below half of release 1.0's.

.. list-table:: Spares of the base (``make spare-report``)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Flops
     - Area
     - Farthest logic cell
   * - ``wab_bank``
     - 8
     - 104
     - 8 in 6 clusters
     - 9.80 um2
     - 55.7 um
   * - ``wab_seq``
     - 4
     - 208
     - 92 in 3 clusters
     - 44.96 um2
     - 56.8 um
   * - ``wab_top``
     - 19
     - 342
     - 38 in 6 clusters
     - 39.89 um2
     - 55.5 um

Not checked here: sign-off of these layouts, which the record run of the base
does, and whether a patch at the partitions could use their spares, since no
change is planned inside them.
