Floorplans of the bank, sequencer and top
=========================================

The bank and the sequencer are sized for 53% utilization (standard cells,
taps and macros over the core) from their placed netlists, and the top is
sized from them at 2.2:1. The numbers below are those of the settings in
``flow/wab_bank.tcl``, ``flow/wab_seq.tcl`` and ``flow/wab_top.tcl``.

Sizes
-----

A scan flop (SDFHx1, 0.3645 um2) is 0.0729 um2 larger than the flop it
replaces (DFFHQNx1), and placement adds taps and repair buffers, so we
sized each partition from a first placement rather than from synthesis.

.. list-table:: Partition sizes (netlists of RTL 9834980 and 01e1c26)
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Macros
     - Core at 53%
     - Core
     - Die
   * - ``wab_bank``
     - 3,767 um2, 8,821 flops
     - 4,833 um2
     - 7,876 um2
     - 23,980 um2
     - 220.21 x 109.08 um
     - 222.37 x 111.24 um
   * - ``wab_seq`` (24 epoch entries)
     - 4,088 um2, 9,800 flops
     - 5,000 um2
     - 702 um2
     - 10,758 um2
     - 111.13 x 98.28 um
     - 113.29 x 100.44 um

The die is the core plus a 1.08 um margin on each side (4 rows, 20 sites).
The sequencer keeps the 98.28 um core height that spans the spine, so its
width follows from its area. The bank's height follows from the top. The
top is two bank rows and the 65 um spine tall, and 2.2 times that wide.
Its width must hold the host strip, two bank columns with a 12 um channel,
a 12 um channel to the sequencer, the sequencer and an east strip of at
least 13 um. With the bank's area fixed, a core of 404 rows (109.08 um)
leaves a 34 um host strip and a 21 um east strip:

.. list-table:: Top floorplan
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 637.96 x 289.98 um (2.200:1)
   * - Host strip (west)
     - 34.1 um
   * - Bank columns, channel between them
     - 222.37 um each, 11.92 um
   * - Spine
     - 65.21 um
   * - Channel to the sequencer
     - 11.92 um
   * - Sequencer (R0, across the spine)
     - x 503.7 to 617.0 um, y 94.7 to 195.1 um
   * - East strip
     - 20.95 um

Partitions sit on a 0.144 x 0.192 um grid, which keeps their edge pins on
the top's M3/M5 and M4/M6 tracks. The south banks are MX, so every bank
has its bus pins on the spine.

The bank's six macros stand along its north edge, flush with the core.
Data macros pair up (u_data0 MY with u_data1 R0, u_data2 MY with u_data3
R0) and the metadata macro pairs with the index macro, so each pair faces
its pins across a shared channel. Backs of neighbouring pairs abut. The
width left after the macros is shared out among the three channels, 34.4
um each, so a channel has about 1,440 um2 of rows beside each macro's pins
for hold buffers (five BUFx2 for each of a line macro's 138 inputs take 50 um2). The
strip between the macros and the spine edge is 25.1 um. The sequencer's two
macros stand at the north and south ends of its west edge, mirrored so that
their pins face east.

Decisions from trial placements
-------------------------------

These trials ran on synthesis of the RTL as it stood between 03:20 and
05:00; their figures are of placement with estimated wires and ideal
clocks in the functional mode.

**Channels spread across the bank.** With 17.28 um channels and the macro
row packed to the west, the east 45 um of the bank stayed empty and the
logic crowded under the data macros. Sharing the spare width among the
channels put the logic beside the macro pins across the whole die, at the
same slack (+32.0 before, +27.1 ps after, on the netlist of that time).

**Scan pins and chain ends.** The bank's scan ports first lay with the
other control pins in the east half of the spine edge, 450 to 665 um from
the top's scan ports in the southwest corner. They moved to the west end of
the bank's spine edge, and the sequencer's to the south end of its west
edge. The stitch then took each chain's last flop from its own half of the
bank, which left chain 1 ending 98 um from its pin with 3.8 ps of slack
against the 80% output budget. The chain ends are now the nearest flops of
the whole level that drive no port of their own: the bank's worst slack
went to +38.8 ps.

**Host input registers.** Timing-driven placement spreads registers along
long paths, and left the farthest host input register 116.7 um from its
pin. The flow now moves every register that a host input reaches through
repeaters and at most one gate to its pin, legalizes it there, holds it
while the rest is placed again, and then lets it go for repair. The
farthest is 8.2 um from its pin. Pulling the read response and media read
output registers to their pins as well made the top's worst slack worse
(-144 against -128 ps), so only inputs are pulled.

**Reset synchronizer mid-die.** ``rst_sync_q`` masks the ready and valid
outputs on both the west and east edges. A region holds ``u_reset`` in a 20
um box in the middle of the die (x 309 to 329 um, on the spine). A first
version made the region before the scan swap, which makes the flops anew,
so its group came out empty; it is now made after the swap.

**Spare areas.** The east strip and the area north of the sequencer are an
exclusive region with no members. A soft blockage left 776 cells in them,
and a hard one fails the legality check on the taps under it.

**Host strip and east strip.** With a 40 um host strip the east strip was
14.9 um, and a global route of the placed top ended with 347 tracks of
overflow at the sequencer's southeast corner, where the media wires turn
south to their ports. A 34 um host strip gives a 21 um east strip, and the
same route ends with none. The host input registers still lie within 8 um
of their pins.

What was not checked
--------------------

Routing, the clock tree and hold are not part of these runs. The 53% rests
on placement before the clock tree; the tree and hold buffers will add to
it. The SRAM views are typical only, so macro timing is an estimate.
