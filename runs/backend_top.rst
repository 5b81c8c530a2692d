Top to GDS
==========

The top was taken from its placement (``place-4`` in ``layout_top_closure.rst``,
rebuilt unchanged with ``make place-top``) through clock tree, routing,
repair on the extracted routes, fill and GDS with ``make final-top``. From the
tree on, the partitions are the routed views in ``build/<level>/views`` (LEF,
and Liberty at the slow and fast corners), whose outline and signal pins
match the placed abstracts. The GDS holds each partition's own GDS under its
cell name. The layout routes clean, but setup at the slow corner misses on
the media write outputs and the reset input, so the top is not signed off.

Clock tree
----------

The clock enters at the southwest corner. We build the trunk by hand: eight
``BUFx16f`` cells, one every 100 um at most, up the host strip to the spine
and along it to a hub between the bank columns (395 um). The hub feeds one
cell above each bank column, which drives the two clock pins facing it
across the spine, and one on the way to the sequencer. The trunk nets keep
to M5 to M7 at double width and spacing, and the tree builder and repairs
leave them alone. The top's own registers get a tree of their own from a
cell at the port, since 1,284 of the 1,600 registers lie within 100 um of
the west edge. Its gated branches are built first, so that the register tree
counts their delay when it balances them.

The placer had left the response clock gate (``u_read_return.u_rsp_gate``)
228 um from its 528 registers, next to the logic of its enable. Its branch
then took four levels and 200 ps, and the whole register tree waited for it.
The stage now moves each gate to the median of its registers first. The
branch takes two levels and 89 ps, and the top's registers came down from
a mean of 540 ps to 446 ps (tree estimates, slow corner, late).

We tried three structures on the placement (tree estimates):

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition clock pins (ps)
     - Top registers (ps)
   * - tree builder alone, partitions as sinks with their insertion delay
     - 338 to 365
     - 522 to 571
   * - trunk, register tree branching at the hub
     - 261 to 273
     - 533 on average
   * - trunk, register tree from the port, gates at their registers (kept)
     - 268 to 281
     - 439 to 452

The partitions' own latency is 146 to 194 ps (bank) and 150 to 192 ps
(sequencer) at the slow corner, late, from their views. After extraction the
partition pins are reached at 272 to 298 ps and the top's registers at 404
to 450 ps (mean 421 ps), so the registers of all levels lie between about
404 and 490 ps. This flat span of 86 ps is a sum of figures from the views,
not a flat timing run.

Routing
-------

The partitions' routing stage is reused, with two settings of the top's
own:

Layer adjustment
  At the partitions' 0.25 the first global route overflowed at 39,788 gcell
  edges south of ``u_seq`` and the incremental route stopped with GRT-0232.
  On the tree database, 0.10 left 5 edges and none left 0, so the top
  reserves 0.05. The first global route then ended with 2 edges over by 2
  tracks (14.6% of resources used), and the detailed route with 0 violations.

Crosstalk cures
  The router's repair buffers nets into and over hardened blocks against
  crosstalk, which no limit of ours asks for. On the global routes it put
  27,158 buffers on the buses and sized the lookup data chains down to
  ``BUFx3_ASAP7_75t_R``, so ``u_bank1/lk_data[72]`` to ``rsp_data_q[72]``
  ended at -188.5 ps once extracted, through nine buffers of 72 ps each.
  The top's hooks turn these cures off. Repair then added 1,404 buffers.

Without those buffers the media write outputs, which leave the sequencer's
east edge on up to 150 um of wire to their pins in the south half of the
east edge, lost up to 200 ps between the global routes and extraction. A
repair stage on the extracted routes followed (``flow/top_repair.tcl``). With
``-close_reachable 1``, as in the partitions, it counted all 537 failing
media outputs as out of reach and changed three cells (-212.5 ps stayed at
-203.7 ps). Working on the worst ends first, it took the final run from
-141.7 to -106.8 ps and its hold from -0.2 to +3.8 ps. A typical path after it::

   u_seq/clk (wab_seq)                         298.1
   u_seq/media_wr_data[497] (wab_seq)  26.5 fF  742.4   slew 228.7
   load_slew62466/Y (BUFx6f_ASAP7_75t_L)        844.4
   output25587/Y (BUFx12f_ASAP7_75t_L) 35.0 fF  891.5
   media_wr_data[497] (out)                     934.5
   data required time                           827.7
   slack                                       -106.8

The pin and the port are 55 um apart, but the wire between them carries
26.5 fF and 35 fF, the detours of the crowded strip south of the sequencer.

Results
-------

Figures from the router's extraction (final stage), functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed, first run
     - Final
   * - Setup, slow (ps)
     - -209.9 (reset input)
     - -188.5 (lookup data)
     - -106.8 (media outputs), 448 ends
   * - Setup, fast (ps)
     - +40.3
     - +100.2
     - +116.1
   * - Hold, slow (ps)
     - +26.8
     - +28.7
     - +28.9
   * - Hold, fast (ps)
     - +5.2
     - +6.2
     - +3.8
   * - Top registers, late (ps)
     - 442 mean, 451 most
     - 410 mean, 431 most
     - 421 mean, 450 most
   * - Spread over the top's registers (ps)
     - 19.0
     - 41.1
     - 45.7
   * - Cells (no fill or taps)
     - 21,149
     - 34,275
     - 25,858
   * - Router violations
     -
     - 0
     - 0

The stages took 56 s (1.4 GB) for the tree, 127 s (3.0 GB) for routing, 47 s
(3.1 GB) for the repair and 9 s (2.0 GB) for the final files, with four
threads. The first routing run, with the crosstalk cures, took 950 s, most of
it in the detailed route.

The failing setup ends at the final stage:

.. list-table::
   :header-rows: 1

   * - Ends
     - Worst (ps)
     - Cause
   * - 448 media write outputs (``media_wr_data``, ``_addr``, ``_epoch``, ``_id``, ``_valid``, ``_kind``)
     - -106.8
     - wire detours between the sequencer's east edge and the pins
   * - ``rst_n`` to ``rst_meta_q``
     - -63.6
     - the input budget counts from the tree's mean arrival (421 ps), the bound of one period ignores it
   * - ``u_config.error_q[0]``
     - -11.0
     - write front end

At global route the reset input read -267 ps. The routing stage stops at a
worst slack under ``TOP_ROUTE_GATE_PS`` (300 ps for the top), since routing
cannot mend the reset path.

Host input budget of 52%
------------------------

A one-off run on the final database and its extraction set the host inputs'
``-max`` delay to 52% of the period against the same mean arrival:

.. list-table::
   :header-rows: 1

   * - Input budget
     - Worst host input setup, slow (ps)
     - Worst host input setup, fast (ps)
   * - 40%
     - +229.4 (``in_data_q[41]``)
     - +373.4
   * - 52%
     - +120.3 (``in_data_q[41]``)
     - +264.3

What failed or was not checked
------------------------------

- Setup at the slow corner misses on the media write outputs and on the
  reset input, as above. The reset path needs its first synchronizer stage
  near the pin, or a budget that counts from the clock rather than from the
  mean arrival. The media outputs need either room for their wires beside
  the sequencer or output registers placed in the top at the pins.
- The scan inputs to the partitions (``scan_in[11]`` to ``u_seq/scan_in[1]``
  read -90.8 ps after the tree) no longer fail after routing and repair.
- Flat timing across the levels and the flat clock tree check were not run
  on this layout. The flat span above is a sum of figures from the views.
- The top's cells grew from 20,407 at placement to 25,858, mostly repeaters
  on the 512-bit buses and hold buffers, against the 10,000 planned.
