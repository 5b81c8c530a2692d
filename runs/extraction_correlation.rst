Router and sign-off extraction of the routed top
=================================================

The top's routed repair times the layout on the router's own extraction and
keeps 35 ps of setup margin (``tools/top_repair_hooks.tcl``), because the
long paths from the banks' read data (``u_bank*/lk_data``) into the read
response register (``u_read_return.rsp_data_q``) read worse at sign-off. We
compared both extractions of the signed-off base top (run ``top-9``, layout
of ``1dedf32``) net by net and in timing, to find the cause and size of that
gap.

How each side extracts
----------------------

Both use the platform's OpenRCX rules (``rcx_patterns.rules``) and the same
via resistances, but not the same extractor.

============== ========================================== ==========================================
               Router (``flow/top_final.tcl``)             Sign-off (``parasitics/SS.tcl`` and log)
============== ========================================== ==========================================
Layout         ``final.odb``                               its own database, read from ``final.def``
Via resistance kept in the database from the stages'       set before extraction: V1 to V3 17.2,
               ``set_layer_rc``: V1 to V3 17.2, V4 and V5  V4 and V5 11.8, V6 and V7 8.2, V8 and V9
               11.8, V6 and V7 8.2, V8 6.3 ohm             6.3 ohm (the LEF gives 0)
Extractor      the router's own, wire cut into pieces of   OpenROAD 26Q2, one thread, process corner
               at most 50 ohm                              0, ``max_merge_res`` 50, couplings under
                                                           0.1 fF grounded
Result         34,269 nets, 955,114 pieces, 1,556,265      34,276 nets, 404,183 resistors, 654,019
               couplings                                   couplings
============== ========================================== ==========================================

Sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same file
(md5 ``dfd1e645...``), as ASAP7 has one set of rules. OpenROAD's
``extract_parasitics`` on ``final.def`` with the settings in the right column
gave a SPEF equal to sign-off's ``SS.spef`` apart from its ``*DATE`` line, in
64 s on one thread.

Net by net
----------

``scripts/spef_compare.py`` reads both SPEF files, the DEF's routed wires
and the technology LEF's vias. With the router's SPEF as reference, over all
34,257 nets that both extractions hold (the router adds 12 unconnected host
address ports):

============== ====== =================== =================== ===================
Routed         Nets   C sign-off/router   R sign-off/router   Elmore, worst load
length                10%, median, 90%    10%, median, 90%    10%, median, 90%
============== ====== =================== =================== ===================
0 to 10 um     15,415 0.694 0.834 0.946   1.011 1.018 1.026   0.690 0.999 1.219
10 to 50 um    5,366  0.819 0.930 0.998   1.002 1.006 1.012   0.946 1.130 1.479
50 to 100 um   10,750 0.825 0.973 1.043   1.002 1.005 1.010   0.920 1.123 1.546
100 to 200 um  2,723  0.860 0.973 1.034   1.003 1.008 1.014   0.904 1.037 1.349
============== ====== =================== =================== ===================

Total R and C agree well, yet the delays of long nets do not. The fits by
layer (least squares over every signal net of 20 um or more, and over each
group, clock and NDR nets left out) show the same:

===== ============= ============ ============ ============ ==================
Layer R sign-off/   C, all nets  C, bank to   C, media     Length in the bank
      router                     response     write        to response group
===== ============= ============ ============ ============ ==================
M2    1.000         0.830        0.835        0.845        68,817 um
M3    1.000         0.934        0.939        0.868        32,295 um
M4    1.000         0.978        0.975        0.919        88,879 um
M5    1.001         0.933        0.933        0.902        38,054 um
M6    0.999         1.041        1.035        1.000        129,251 um
M7    1.001         1.007        0.993        1.026        26,673 um
===== ============= ============ ============ ============ ==================

Wire resistance is the same on every layer (29.71 ohm/um on M2, 11.88 on
M6). A via reads 0.5 to 0.7 ohm more at sign-off (V2 17.02 against 17.75 ohm
a cut, ratios 1.03 to 1.06), and a net's whole resistance reads 0.5% to 1.8%
more (median by length class). The ratios of C are averages over a spread that
follows the wiring density: on the M6 response nets of 50 um or more,
sign-off's C rises from 1.00 to 1.06 times the router's as the router's
coupling share goes from 0.3 to 0.8, and on M2 it falls from 0.89 to 0.81.

The delays differ because sign-off places each wire's coupling capacitance
at one node. For every resistor of 200 ohm or more, ``spef_compare.py``
sums the capacitance on its two ends, seen from the driver:

=================================== ========= ============== ============= ============= ============
Extraction                          Resistors Coupling, near Coupling, far Ground, near  Ground, far
=================================== ========= ============== ============= ============= ============
Sign-off                            33,164    0.46 pF        99.51 pF      29.96 pF      29.75 pF
Router, pieces not limited          22,557    79.25 pF       75.49 pF      66.80 pF      62.99 pF
=================================== ========= ============== ============= ============= ============

Sign-off halves the ground capacitance between a wire's ends and puts its
whole coupling on the far end, behind the wire's full resistance. The router
places both where the metal lies, so its delays do not depend on how finely
it cuts the wire (Elmore ratio 1.000 to 1.002 between its default run and
the one without a limit). An example is ``net20850``, from
``load_slew20850`` to ``rsp_data_q[499]/D``, 102 um long: sign-off builds it
with one resistor of 1,089.8 ohm and puts 13.7 fF of coupling on its far
node. Its Elmore delay is 21.1 ps there and 12.2 ps on the router's 29
pieces, for nearly equal totals (20.6 against 19.5 fF, 1,371 against 1,365
ohm).

The bank to response nets (8,788 nets between ``u_bank*/lk_data`` and the
response register's D pins) run up to about 90 um without a via, mostly on
M6. Those of 50 um or more gain a median +1.4 ps and at most +12.4 ps of
Elmore delay at sign-off. The media write nets (4,634 nets from
``u_seq/media_wr_*`` to the ports) are buffered every 47 um or so and gain
at most +0.7 ps.

Timing
------

``scripts/spef_timing.tcl`` times the final netlist in the router's shell on
2 threads, with the partitions' slow views, the functional SDC after ``set
::clock_tree_built 1``, propagated clocks and one SPEF at the slow corner.
On the same SPEF it agrees with sign-off's own report within 0.5 ps on the
response endpoints (``rsp_data_q[426]`` 20.8 against 21.1 ps). It differs by
-6.6 to +3.0 ps where the clock passes the write front's clock gate, on
paths from its registers and from the input ports, whose delays count from
one of them (that reference clock arrives 2.9 ps earlier in the router's
timer). Sign-off reads that gate from its own copy of the sequential
Liberty.

================================== ============== ================ ===========
Setup at the slow corner           Router's SPEF  Sign-off's SPEF  Difference
================================== ============== ================ ===========
Worst slack                        27.2 ps        19.0 ps          -8.2 ps
Bank to response, worst            40.3 ps        20.8 ps          -19.5 ps
Media write, worst                 43.6 ps        37.5 ps          -6.1 ps
Mean of each side's worst 20 ends  41.4 ps        25.8 ps          -15.6 ps
================================== ============== ================ ===========

The 20 worst ends under sign-off's SPEF (only 6 of them are among the
router's worst 20):

=========================== =============== ================= ============ ========== ==========
Endpoint                    Router's SPEF   Sign-off's SPEF   Difference   Coupling   Sign-off's
                                                                           split      report
=========================== =============== ================= ============ ========== ==========
``u_seq/scan_in[0]``        27.2            19.0              -8.2         24.9       16.1
``rsp_data_q[426]``         44.1            20.8              -23.3        29.8       21.1
``u_config.error_q[0]``     43.5            21.6              -21.9        32.9       27.4
``rsp_data_q[450]``         49.2            21.9              -27.3        34.1       22.3
``rsp_data_q[379]``         45.5            22.6              -22.8        31.2       22.8
``u_seq/desc_valid``        33.6            23.0              -10.6        30.3       28.8
``u_seq/scan_in[1]``        39.0            24.2              -14.7        32.0       21.4
``rsp_data_q[398]``         48.4            25.4              -23.0        34.0       25.5
``rsp_data_q[230]``         47.0            26.2              -20.8        31.1       26.3
``rsp_data_q[337]``         43.0            26.4              -16.6        32.0       26.6
``rsp_data_q[422]``         58.2            26.6              -31.5        39.7       26.8
``rsp_data_q[283]``         49.8            26.6              -23.1        31.4       26.5
``rsp_data_q[294]``         47.1            27.1              -20.0        34.5       27.1
``rsp_data_q[421]``         45.7            27.4              -18.3        36.2       27.7
``rsp_data_q[271]``         61.4            28.2              -33.1        33.7       28.3
``rsp_data_q[282]``         48.4            29.2              -19.2        34.9       29.2
``u_config.error_q[3]``     56.9            29.5              -27.4        44.0       35.5
``rsp_data_q[401]``         51.5            29.9              -21.5        37.3       30.1
``rsp_data_q[378]``         53.4            30.1              -23.3        35.1       30.4
``rsp_data_q[375]``         45.9            30.5              -15.4        37.3       30.6
=========================== =============== ================= ============ ========== ==========

Slacks are in ps, all from the router's timer but the last column, which is
sign-off's own report of the same run. The column "Coupling split" is a
diagnostic: sign-off's SPEF with half of each node's coupling moved to the
node before it, which gives every wire the router's placement and keeps
sign-off's totals. Over the 882 ends under 80 ps at sign-off, the router's
SPEF reads up to 37.6 ps better (``rsp_data_q[499]``, 93.8 against 56.2 ps),
by 8.0 ps on average over the 274 response ends and 3.9 ps over the 580
media ends. Of that, the far-end coupling accounts for 5.8 ps on average and
up to 17.7 ps on a response end. The rest, from -28.2 to +28.5 ps, comes
from the per-net C spread and the clock nets (on ``rsp_data_q[450]`` the
clock reaches ``u_bank1`` 14.6 ps and the response register 12.7 ps later at
sign-off).

A single factor on the router's coupling moves the whole distribution
without narrowing it (``read_spef -coupling_reduction_factor``, 274
response ends under 80 ps):

====== =================================== ===================================
Factor Router reads better than sign-off,   Router reads worse, at most
       at most
====== =================================== ===================================
1.00   37.6 ps                              21.8 ps
1.03   31.5 ps                              26.3 ps
1.06   24.3 ps                              30.9 ps
1.10   14.9 ps                              39.9 ps
====== =================================== ===================================

Conclusion and recommendation
-----------------------------

The gap is coupling: where sign-off's extractor places each wire's coupling
(all on the far end of a piece that is never cut, which grows with the square
of the piece's length), and how much coupling it finds in dense bundles (M6
+4% on average, up to +6%). It is neither per-layer R (ratio 1.000) nor via
resistance (+0.7 ohm a cut at most). So neither ``set_layer_rc`` nor a
scaled corner of the router's extraction can close it. Even sign-off's own R
and C on every net, with the coupling split the router's way, still read up
to 17.9 ps better than sign-off, and that is the least margin that any
scaled corner would leave. Note also that the present 35 ps covers the worst
paths only by chance: one end read 37.6 ps worse at sign-off, from 93.8 ps.

We recommend repairing on sign-off's own extraction in a scripted ECO stage
after the routed repair, one corner at a time:

1. The router writes the DEF.
2. OpenROAD reads the platform's LEFs, the partitions' LEFs and the DEF,
   sets the cut resistances (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2,
   V8 and V9 6.3 ohm), defines process corner 0 and runs
   ``extract_parasitics -ext_model_file rcx_patterns.rules``. This gives
   sign-off's SPEF exactly (64 s on one thread).
3. The router reads that SPEF with ``read_spef`` for the slow corner (and
   then for the fast corner, for hold), repairs setup with ``repair_timing``
   to a margin of 5 ps, and routes the changes incrementally.
4. Steps 1 to 3 repeat until the last extraction meets the margin.

The residual margin of 5 ps covers the largest amount by which the router's
timer read better than sign-off's on the same SPEF (+3.0 ps, on the scan
inputs that are referenced to the write front's gated clock). The 35 ps of
the routed repair can then come down, by an amount that this study did not
measure.

Not checked
-----------

- Hold was not compared. The fast corner reads the same SPEF, and the far-end
  coupling also slows clock nets, so hold at FF must be checked on it.
- Only the functional mode was timed, and only at the slow corner. Endpoints
  over 200 ps of slack were not listed.
- The ECO stage was neither written nor run. Its 5 ps margin rests on the
  timer comparison above, not on a repaired layout.
- Why sign-off's ground capacitance is lower on every layer (M2 0.076
  against 0.113 fF/um) was not traced further.
- The split-coupling SPEF was made by a scratch script, which is not kept.
- The reset input's path (``rst_n``) reads 47.5 ps in the router's timer
  against 251.6 ps in sign-off's report on the same SPEF. That difference
  is in how the reset's bound is read, not in extraction, and was not
  followed up.

Commands
--------

Inputs were the ``top-9`` snapshot (``S=/var/cache/wab/snap9/build``), read
only. ``$PNR_SHELL`` is the router's shell, as set in ``tools/tools.mk``::

   python3 scripts/spef_compare.py $S/wab_top/final/final.spef \
     $S/signoff/wab_top/parasitics/SS.spef --def $S/wab_top/final/final.def \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --fit \
     --net-list response=router_slow.response.nets \
     --net-list media=router_slow.media.nets --rows 12 --csv groups.csv

   NETLIST=$S/wab_top/final/final.v SPEF=$S/wab_top/final/final.spef \
     CORNER=slow REPORT=router_slow \
     PARTITION_VIEWS="$S/wab_bank/views/wab_bank $S/wab_seq/views/wab_seq" \
     $PNR_SHELL -threads 2 -no_splash -exit scripts/spef_timing.tcl
   # again with SPEF=$S/signoff/wab_top/parasitics/SS.spef REPORT=signoff_slow,
   # and with SPEF_OPTIONS="-coupling_reduction_factor 1.03" (1.06, 1.1)

   # sign-off's extraction, in OpenROAD on one thread
   read_lef ... ; read_def $S/wab_top/final/final.def
   foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
     [[ord::get_db_tech] findLayer $cut] setResistance $ohms
   }
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $FLOW_HOME/platforms/asap7/rcx_patterns.rules
   write_spef openroad.spef

The script was seen to fail on a bad number and on a missing net::

   $ python3 scripts/spef_compare.py $S/wab_top/final/final.spef bad_number.spef
   spef_compare: error: bad_number.spef:2356532: ValueError could not convert
   string to float: '4.2182e-0x': 1 clk 4.2182e-0x            (exit 1)

   $ python3 scripts/spef_compare.py $S/wab_top/final/final.spef \
       $S/signoff/wab_top/parasitics/SS.spef --nets 'ports=host_rd_addr\[[0-5]\]'
   spef_compare: error: group ports: 6 nets missing from an input, such as
   ['host_rd_addr[0]', 'host_rd_addr[1]', ...]                  (exit 1)

A SPEF cut off after 60 MB failed with ``unparsed line in *CAP: 23 *244``,
and ``spef_timing.tcl`` with a missing SPEF stopped on ``missing input``.
