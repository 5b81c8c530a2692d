=================================================
Write-ahead persistence buffer: integration notes
=================================================

The buffer is delivered as one hard block, ``wab_top``, of 637.956 x 289.98 um,
with the four banks and the sequencer hardened inside it. It runs on one clock,
``clk``, at 909 ps. Two revisions are delivered: the base revision and the
change order revision, in which the host inputs get 52% of the period instead
of 40% and the media write bus sits on the north half of the east edge. The
ports and their behaviour are specified in the interface specification
(``interface.rst``). These notes tell chip integration how to use the views,
what the chip must provide and what it gets.

Figures below come from ``make signoff`` run from a clean checkout of commit
``351f12a`` (``runs/bank_power_signoff.rst``, and the sign-off excerpts in
``runs/signoff/``), unless a run is named. Figures of the views come from
``make views`` on that run's build folder.

Release 1.2 (commit ``1a0493a``, ``runs/release_1_2.rst``) keeps the ports
and adds two revisions with the error mask register (config register 2,
"Error mask" in ``interface.rst``): the base with the mask and the change
order with the mask, each a metal-only change of the routed layout without
it. ``make views`` builds the views of all four revisions, each in a folder
of its own under ``build/views/``, with the file names below.

Hand-off views
==============

``make views`` writes the views of all four revisions, ``make views-base``,
``views-eco``, ``views-error_mask`` and ``views-eco_error_mask`` one each.
They go to ``build/views/base/``, ``build/views/eco/``,
``build/views/error_mask/`` and ``build/views/eco_error_mask/``, with the same
file names in each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``wab_top.gds``
     - layout with the partitions merged in; the SRAM macros are empty cells
       of the platform's ``fakeram`` names
   * - ``wab_top.lef``
     - abstract: outline, signal and supply pins, every layer up to M7 blocked
   * - ``wab_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the ports at each corner, library ``wab_top_CORNER``
       (base), ``wab_top_eco_CORNER``, ``wab_top_error_mask_CORNER`` or
       ``wab_top_eco_error_mask_CORNER``
   * - ``wab_top.v``
     - final netlist of the top, followed by those of ``wab_bank`` and
       ``wab_seq``; taps and fill are left out
   * - ``wab_top_CORNER.spef``, ``wab_bank_CORNER.spef``,
       ``wab_seq_CORNER.spef``
     - sign-off's extraction of each level
   * - ``wab_top_func.sdc``, ``wab_top_shift.sdc``
     - the constraints of each mode as sign-off reads them, resolved on the
       routed clock tree at the slow corner
   * - ``manifest.txt``
     - each file with its size, SHA-256 and source, and the checks below

For placement and routing the chip reads the LEF and the GDS. For timing it
reads one Liberty view per corner. A flat timing run of the block reads the
netlist with the three levels' SPEF, a partition's with ``read_spef -path``
for each instance (``u_bank0`` to ``u_bank3``, ``u_seq``).

Every Liberty view is written in a session of its own at its corner, from
the top's layout constraints without their driving cells. These leave
``scan_en`` free, so the views also hold the arcs of the scan ports. The SDC
files hold the block's port budgets with the reference register that they
count from (see `Port budgets`_), and serve to time the block alone.

``make views`` checks every view before it writes the manifest: the LEF has
the die of the DEF and a pin on an edge for every port of the netlist, each
Liberty view has every port and exactly one clock pin, ``clk``, fast
clock-to-output is below slow at every output, and every SPEF and SDC file is
there. ``make views-faults`` runs these checks on broken copies of the base's
views (a pin taken out of the LEF, slow and fast swapped, a SPEF missing, a
sign-off configuration that reads another layout) and fails unless each is
caught.

Clock
=====

``clk`` enters on the west edge at the southwest corner, 5.8 um above the
die's south edge, on M4. The block has one tree from that pin to every
register, partitions included. Its insertion delay must be at most 595 ps
and its skew at most 100 ps, and the chip balances to the insertion below.

.. list-table:: Insertion delay from ``clk`` (rising edge)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Source
     - Slow
     - Typical
     - Fast
   * - Liberty views, clock tree path at zero input slew, base
     - 402.8 to 467.3 ps
     - 306.6 to 363.9 ps
     - 252.2 to 307.0 ps
   * - Liberty views, change order
     - 402.4 to 467.4 ps
     - 306.3 to 364.0 ps
     - 251.9 to 307.1 ps
   * - Flat tree, every register and macro, 5% late derate
     - 455.2 to 509.9 ps, skew 54.7 ps
     - not run
     - 281.6 to 334.9 ps, skew 53.3 ps
   * - Flat tree, change order
     - 454.8 to 509.9 ps, skew 55.1 ps
     - not run
     - 281.4 to 334.9 ps, skew 53.5 ps

The flat figures are the project's own clock tree check on sign-off's
extraction of the three levels (the own checks of the clean ``make signoff``
run).
The Liberty views carry no derate on their clock tree arcs and are read with
an ideal slew at ``clk``, while the flat figures carry the 5% derate and the
slew of a ``BUFx2`` driving the port, so the views read 42 to 53 ps lower at
the slow corner. The change order keeps the clock tree of the base unchanged.

Port budgets
============

Budgets are the share of the period that the chip takes outside the block,
and they count from the mean clock arrival at the top's own registers. At
the slow corner that arrival is 440.0 ps after the edge at ``clk``, and at
the fast corner 277.3 ps (sign-off's clocks check). For example,
a host input in the base revision, launched by a chip register on the same
edge, must reach its pin within 440.0 + 363.6 = 803.6 ps of the edge at
``clk`` at the slow corner. Every input is timed with a ``BUFx2_ASAP7_75t_L``
driving it and every output with a load of 10 fF. Minimum delays outside are
0.

.. list-table:: Functional mode, period 909 ps
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Base
     - Change order
   * - host inputs (``host_wr_*`` and ``host_rd_*`` inputs)
     - 40%, 363.6 ps
     - 52%, 472.7 ps
   * - ``media_wr_ready``
     - 40%, 363.6 ps
     - 40%, 363.6 ps
   * - every output
     - 45%, 409.1 ps
     - 45%, 409.1 ps
   * - ``rst_n``
     - 40%, and a bound of one period plus the mean arrival on its path
       to the synchronizer
     - as the base

The budgets are set in ``constraints/top_ports.sdc`` and
``constraints/top_reset.sdc``, the change order's in
``constraints/wab_top_eco_func.sdc``, and sign-off holds each revision to
them through its configuration (``signoff/wab_top.toml``,
``signoff/wab_top_eco.toml``). In shift mode (period 10 ns) every input gets
40% (4,000 ps) and every output 45% (4,500 ps) in both revisions.

.. list-table:: Slack at the budgets (sign-off's extraction, ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Paths
     - Corner
     - Base
     - Change order
   * - host inputs at 52%, setup
     - SS
     - +135.2
     - +135.4
   * - media write outputs, setup
     - SS
     - +79.6
     - +35.4
   * - media write outputs, hold
     - FF
     - +83.0
     - +109.5
   * - ``media_wr_ready``, setup
     - SS
     - +103.8
     - +82.8
   * - all ends, setup and hold
     - SS, FF
     - +66.6, +5.0
     - +35.4, +5.0

Every row comes from ``make eco-port-slack``, which times both layouts under
the change order's constraints on sign-off's extraction of each, so the base
column shows how the base would meet the 52% budget.

Pins
====

The pins lie on the die's edges on M4 and M6, and their positions are in the
LEF of each revision. Positions are measured from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - Base
     - Change order
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, 4.5 to 7.0 um
     - as the base
   * - ``host_wr_*``, ``host_rd_*``, ``host_rsp_*``, ``stat_*``
     - west, 87.0 to 202.9 um
     - as the base
   * - ``media_rd_*``
     - east, south half, 82.0 to 87.9 um
     - as the base
   * - ``media_wr_*`` with ``media_wr_ready``
     - east, south half, 88.0 to 144.9 um
     - east, north half, 146.0 to 202.9 um

The block routes on M1 to M7, and the chip may route over it on M8 and above.

Power
=====

``VDD`` and ``VSS`` are 40 straps each on M7, running the full height of the
block, and the chip's grid connects to them from above. The static drop limit of
3% per rail (18.9 mV at 0.63 V) is shared out between the levels, since their
drops add: 1% inside a partition and 2% in the top's grid
(``signoff/wab_top.limits.toml`` and the partitions' limits, derived in
``plan.rst``). Sign-off measures the top with ideal supplies on its M7 straps,
so the drop in the chip's grid up to the straps is the chip's own.

.. list-table:: Static IR drop (sign-off)
   :header-rows: 1
   :widths: 46 27 27

   * - Level
     - Base
     - Change order
   * - top grid, with the partitions' currents
     - 1.22% VDD, 1.28% VSS
     - 1.22% VDD, 1.28% VSS
   * - inside a bank
     - 0.44% VDD, 0.45% VSS
     - as the base
   * - inside the sequencer
     - 0.99% VDD, 0.91% VSS
     - as the base

The worst path from a strap to a cell therefore drops at most 2.21% on VDD (1.22% in the top and 0.99% in the sequencer), and 2.19% on VSS (1.28% and 0.91%).
The block draws 225.0 mW (base) and 225.8 mW (change order) with its
partitions in the sustained workload (sign-off's power check). The power and
the drops are estimates: the SRAM macros count only as their typical Liberty
views state.

Reset
=====

``rst_n`` is asynchronous and active low, and is synchronized inside the
block. It must stay low for at least 8 rising edges of ``clk``, and the clock
must run during that time, because the block clears its state synchronously.
The readys and output valids fall at the second edge at which ``rst_n`` is
sampled low, and ``stat_error`` clears at the fifth. After ``rst_n`` rises
the readys rise between the fourth and the eighth edge at which it is sampled
high, and no port accepts a transfer before. A transfer offered in the two
cycles before the readys fall may still be accepted, and is lost with the
rest of the buffer. In scan shift ``rst_n`` must be held at 1.

Scan
====

The block has full scan in twelve chains, two for the top's own flops and two
for each partition, all starting and ending at the top's ports. In shift,
``scan_en`` is 1, which also enables every clock gate. In functional use it
must be 0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in``, ``scan_out`` bits
     - Chain
     - Flops
   * - [1:0]
     - top
     - 795 and 818
   * - [3:2], [5:4], [7:6], [9:8]
     - ``u_bank0`` to ``u_bank3``
     - 4,412 and 4,419, and one flop of the top
   * - [11:10]
     - ``u_seq``
     - 4,992 and 4,900, and one flop of the top

Each partition chain ends on a scan flop of the top beside its ``scan_out``
port, which drives the port from an inverting output, so a test program takes
the polarity of each chain from the netlist.

Neighbours
==========

The host and media sides must meet these rules:

- The receivers of ``host_rsp`` and ``media_rd`` must accept one transfer in
  every cycle. Neither channel has a ready, because the lookup pipeline has a
  fixed latency.
- Media must order a forwarded read (``media_rd``) after every write that it
  accepted on ``media_wr`` in an earlier cycle. A line leaves the buffer's
  read path once media has accepted it.
- ``media_wr_ready`` drives logic inside the block without a register. It is
  best driven from a register in the media controller.
- The host must keep its epoch numbers from decreasing (modulo 2^16, within
  half the range).

Estimates and limits of the views
=================================

- The SRAM macros have a typical Liberty view only. Every corner reads it,
  and sign-off derates the macros' delays by 10% instead of 5%. Timing of
  paths through a macro, inside the partitions, is therefore an estimate at
  the slow and fast corners, and so are the partitions' Liberty views that
  the block's views are built on.
- The Liberty views carry the 5% derate of the constraints in their setup and
  hold arcs, but not in their clock tree and clock-to-output arcs. The chip's
  own derates apply on top.
- Sign-off extracts with one set of RC rules for every corner, so the three
  SPEF files of a level are the same.
- The views have not been read into a chip-level run, and the Liberty views
  were not compared against flat timing of the block.
