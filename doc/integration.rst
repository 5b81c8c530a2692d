=================================================
Write-ahead persistence buffer: integration notes
=================================================

The buffer is delivered as one hard block, ``wab_top``, with the four banks and
the sequencer hardened inside it. These notes list what the chip around it must
provide and what it gets. The ports and their behaviour are specified in the
interface specification (``interface.rst``).

Neighbours
==========

The host and media sides must meet these rules:

- The receivers of ``host_rsp`` and ``media_rd`` must accept one transfer in
  every cycle. Neither channel has a ready, because the lookup pipeline has a
  fixed latency.
- Media must order a forwarded read (``media_rd``) after every write that it
  accepted on ``media_wr`` in an earlier cycle. A line leaves the buffer's read
  path once media has accepted it, so a read that misses relies on media to
  return that line.
- ``media_wr_ready`` is used without a register inside the buffer. It must
  arrive within the input budget below, and is best driven from a register in
  the media controller.
- The host must keep its epoch numbers from decreasing (modulo 2^16, within
  half the range) and must not count on a transfer accepted while ``rst_n`` is
  low.

Placement and pins
==================

The block is a rectangle of 637.96 x 289.98 um, 2.2 times as wide as it is
high, as its floorplan sets it now. The final size is in the LEF of each
revision.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``host_wr_*``, ``host_rd_*``, ``host_rsp_*``, ``stat_*``
     - west
   * - ``media_wr_*``
     - east, south half (north half in the change order revision)
   * - ``media_rd_*``
     - east, south half, below the media write ports
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - southwest corner

The block routes on M1 to M7, and the chip may route over it on M8 and above.
Power enters on the block's M7 straps. The block's static drop budget of 3% per
rail is counted from those straps, so the drop in the chip's grid up to them
comes on top.

Clock
=====

``clk`` enters at the southwest corner and is the only clock. Its period is 909
ps in functional use and 10 ns in scan shift. The insertion delay from the
``clk`` pin to every sink inside the block, macros included, is at most 595 ps,
to match the neighbouring blocks, and the skew inside the block is at most 100
ps. The chip's clock tree balances to this insertion delay.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Base revision
     - Change order
   * - host inputs (``host_wr_*``, ``host_rd_*``)
     - 40% (364 ps)
     - 52% (473 ps)
   * - ``media_wr_ready``
     - 40%
     - 40%
   * - every output
     - 45% (409 ps)
     - 45%

The percentages are the share of the 909 ps period that the chip takes outside
the block. Scan ports have the same shares of the 10 ns shift period.

Reset and scan
==============

``rst_n`` is asynchronous and active low, and is synchronized inside the block.
It must stay low for at least 8 cycles of ``clk``, and the clock must run
during that time. The block clears its state synchronously, so a reset without
a running clock has no effect.

The block has full scan in twelve chains, two for each partition and two for
the remaining flops of the top. All chains start and end at the top ports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
   * - [1:0]
     - top
   * - [3:2]
     - ``u_bank0``
   * - [5:4]
     - ``u_bank1``
   * - [7:6]
     - ``u_bank2``
   * - [9:8]
     - ``u_bank3``
   * - [11:10]
     - ``u_seq``

In shift, ``scan_en`` is 1 and ``rst_n`` must be held at 1. ``scan_en`` also
enables all clock gates, so the whole block shifts on each edge. In functional
use ``scan_en`` must be 0.

Each partition chain ends on one scan flop of the top, placed beside its
``scan_out`` port, which drives the port from an inverting output. A test
program must therefore take the polarity of each chain from the netlist rather
than from the partition alone. In the placed design the top's chains hold 795
flops each, the banks' 4,412 and 4,411, and the sequencer's 4,901 each,
counting that last flop. The netlist of each revision gives the exact chain
order, lengths and inversions.

Hand-off views
==============

The Makefile builds these views for both revisions, the base design and the
change order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - full layout, with the macros and standard cells merged in
   * - LEF
     - abstract with outline, pins and routing blockages up to M7
   * - Liberty
     - timing model of the ports
   * - netlist
     - Verilog netlist after scan insertion and routing
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - constraints of the ``func`` and ``shift`` modes at the ports

The change order revision differs only in the host input budget, the position
of the media write pins and the cells that these needed. Its clock tree and
partition pins are those of the base revision, and it is equivalent to the same
RTL. The macros' Liberty is typical only, so all timing figures that involve a
macro, and the Liberty view of the block, are estimates.
