Spare cells in every level
==========================

Release 1.2 adds clusters of general spare cells to the bank, the sequencer
and the top (doc/plan.rst, "Spare cells"). Placement runs of each level
(``flow/place.tcl`` alone, at 4 threads) and three rebuilds of the whole
design decided where they go and when. Each rebuild ran ``make -j2
rebuild-levels NUM_THREADS=4`` on the working tree; the figures come from the
flow's stage logs, ``make hold-buffers`` and ``make spare-report``.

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

In the first rebuild each spare flop stood in its cluster. On the top, the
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
as many in all as the netlist's proportions give. The second rebuild, whose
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

Fewer spare flops in the sequencer
----------------------------------

The sequencer's spares of the second rebuild took 0.128 mW of its 23.61 mW
(sign-off's power check on the workload, ``instances.tsv``), almost all of it
the clock power of its 92 spare flops, and the sequencer read 0.18 mW above
release 1.0's 23.43 mW. A third rebuild gave it 12 um2 of spares instead of
45 um2. That changed the sequencer's placement and thereby its abstract, and
the top, placed again on that abstract, got a register tree 9 levels deep at
a mean of 632 ps at the clock tree stage (the second rebuild: 514 ps), 606 ps
still after routing and the routed repair, above the 595 ps insertion limit,
with setup at -35.9 ps. A replay of the top's clock tree stage on the same
placement with release 1.1's sequencer views built the same tree, so the
placement, not the view, set it. The rebuild was stopped before the top's
closing repair and the sequencer went back to 45 um2, which rebuilds the
second rebuild's layouts exactly. How the top's register tree depends on its
placement is not traced, and the sequencer's power stays above release 1.0's
(README, open items).

Clusters at the config logic
----------------------------

The error mask ECO on that base (doc/plan.rst, "Error mask ECO") missed setup
by 43.0 ps: the cover had put the top's clusters in the middle of its
channels, 43 to 60 um from the config registers' next-state logic at about
(207, 173) um, and its spare flops 60 to 95 um from it. A placement replay of
the top counted the logic cells within 50 um of each cluster: two clusters in
the channels between the banks had none. Five more rebuilds
(``make -j2 rebuild-levels NUM_THREADS=4``) then changed the top's spares
only; the partitions' layouts stayed equal to the record's DEFs:

.. list-table:: Top spares and the error mask ECO
   :header-rows: 1

   * - Rebuild
     - Spares
     - Result
   * - 4
     - three clusters at the medoid of ``u_config.*`` (``seed_q[3]``), in
       the bins along ``u_bank2``'s south edge
     - the ECO's router found no access point on spare outputs under other
       wires (every M2 track over them carried one); six tries left out 15
       spares and still ended with a violation
   * - 5
     - the same, with an M2 box of five M3 pitches by two tracks and an M3
       box over every spare gate's output through the base's routing
     - the base's detailed route ended with 1,632 violations: the boxes
       walled in neighbouring pins
   * - 6
     - one M2 track and one M3 track over each output
     - the base routed clean, but later legalization had moved two spares
       off their boxes, which the ECO's check found
   * - 7
     - spare gates held in place from the routing stage on
     - eight spares of the cluster on the partition's edge left shorts
       between new nets; the exclusions pushed the patch 60 to 130 um away
       (setup -318.8 ps on the flow's extraction)
   * - 8
     - four anchored clusters, 10 um clear of every partition
     - first try: three shorts among the config logic's own cells; second
       try, with other copies of those nets: routed clean with 34 spares,
       error bits +46.5 ps and more on sign-off's extraction

The base top of rebuild 8 has 23 clusters, 391 cells, 23 spare flops in 12
clusters and 39.91 um2 of spares (94.8 nW at TT), a cluster pitch of 41.2 um
(9.5 to 90.2 um) and every logic cell within 56.0 um of a cluster
(``make spare-report``). Its flow figures at the final stage: setup +51.5 ps
at SS, hold +4.8 ps at SS and +0.5 ps at FF on the flow's extraction,
insertion delay up to 451.8 ps.

Not checked here: sign-off of these layouts, which the record runs do, and
whether a patch at the partitions could use their spares, since no change is
planned inside them.
