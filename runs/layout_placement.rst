Placement of the bank, sequencer and top
========================================

Run ``place-1`` in ``runs.csv``: all three levels through global placement
with timing repair, at commit 6da5660, on the netlists of RTL 9834980
(bank) and 01e1c26 (sequencer with 24 epoch entries, top). The partitions
met the clock in the functional mode. The top, placed on the partitions'
placed abstracts, missed it by 112.7 ps.

Results
-------

Timing is the slow corner (SS, 0.63 V, 100 C) with the constraints' 5% OCV,
27 ps setup uncertainty and the macros' 10% derate, on estimated wires and
ideal clocks, in the functional mode (``constraints/LEVEL_func.sdc``).
Utilization counts standard cells, taps and macros over the core. Cells
are standard cells without taps. Times and memory are those of
``/usr/bin/time`` at 4 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Worst slack
     - TNS
     - Cells
     - Scan flops
     - Clock gates
     - SLVT
     - Floorplan, place
     - Peak memory
   * - ``wab_bank``
     - 222.37 x 111.24
     - 52.91%
     - +29.4 ps
     - 0
     - 23,587
     - 8,821
     - 12
     - 1.5%
     - 1.7 s, 6.9 s
     - 582 MB
   * - ``wab_seq``
     - 113.29 x 100.44
     - 52.21%
     - +29.3 ps
     - 0
     - 22,652
     - 9,800
     - 14
     - 0.3%
     - 1.3 s, 7.4 s
     - 552 MB
   * - ``wab_top``
     - 637.96 x 289.98
     - (61.7% with the partitions)
     - -112.7 ps
     - -1,702.5 ps
     - 20,209
     - 1,573
     - 2
     - 0%
     - 1.7 s, 20.0 s
     - 792 MB

The abstracts took 2.1 s (bank) and 3.3 s (sequencer), each under 370 MB.
A global route of each placement (``make route-check-LEVEL``) ended with no
overflow. In shift mode every level meets the 10 ns clock (worst slack
+1,848 ps in the partitions, +4,887 ps at the top). The floorplan check
passed on all three (6, 6 and 8 checks). ``make ci-place-bank`` in a fresh
clone, synthesis included, took 17 s and passed, and
``make equiv-bank-placed`` then proved the placed bank netlist equal to the
RTL (EQUIVALENT, 4 minutes, after one inconclusive try with the reference's
x values kept).

The partitions' worst paths are port paths: the scan outputs from the
chains' last flops (bank, +29.4 ps), the lookup address into the lookup
pipeline (+30.0 ps) and the sequencer's ``stat_durable_valid`` output
(+29.3 ps).

The top's worst paths
---------------------

From ``build/wab_top/place/failing_paths.tsv`` (logic and buffer delay, and
the distance between start and end):

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack (ps)
     - Logic, buffers (ps)
     - Distance (um)
   * - ``scan_out[11]``
     - ``u_seq/scan_out``
     - -112.7
     - 0, 345
     - 594
   * - ``media_rd_id[3]``
     - ``u_read_return.media_id_q[3]``
     - -111.1
     - 15, 293
     - 273
   * - ``stat_durable_epoch[7]``
     - ``u_seq/stat_durable_epoch``
     - -103.4
     - 0, 346
     - 524
   * - ``media_rd_valid``
     - ``u_reset.u_reset_sync.rst_sync_q``
     - -47.0
     - 15, 318
     - 326
   * - ``host_wr_ready``
     - ``rst_sync_q``
     - -40.8
     - 46, 281
     - 358
   * - ``u_seq/desc_valid``
     - ``u_write_front.in_epoch_q[1]``
     - -33.4
     - 320, 301
     - 508
   * - ``u_credits.ready_q``
     - ``u_write_front.in_epoch_q[6]``
     - -32.7
     - 491, 223
     - 325

Every one of them crosses a large part of the die within one cycle, and
all but two are wire: outputs have 473 ps after the 45% budget and the
uncertainty, of which the clock to output takes 60 to 100 ps.

- The scan ports sit in the southwest corner, 590 um from the sequencer's
  scan pins. The functional constraints time ``scan_in`` and ``scan_out``
  at 909 ps with the 40% and 45% budgets, though they carry data only in
  shift mode.
- ``stat_durable_*`` come straight from the sequencer's output register
  and must cross the die to the status ports on the west edge.
- One ``rst_sync_q`` masks the ready and valid outputs on both edges; the
  region in the middle of the die leaves about 330 um to each side.
- The write front end's decision (kind, epoch and bank, 300 to 490 ps of
  logic) lies between the host input registers at the west edge and the
  far partitions' input registers or the credit counters.
- ``media_id_q`` (the media read output register) sat mid-spine, pulled
  between its source at the west edge and its port at the east edge.

Pulling the media read output registers to their pins fixed the last one
but moved the misses elsewhere (worst -117.8 ps, the write front end to
-65 ps), so it was not kept. No other setting, a second repair pass aside,
changed the picture: placement is deterministic, and across the floorplan
trials the worst slack stayed between -113 and -144 ps, always on the same
paths. These are for the RTL and constraints to mend, for example a
register stage for the status outputs in the top (the durable epoch may lag
by four cycles), a second mask register for the east edge, the decision
logic after the host input register, and shift-only budgets for the scan
ports.

Modes other than functional
---------------------------

The layout constraints (``constraints/LEVEL_flow.sdc``) leave ``scan_en``
free at 909 ps behind the 80% partition input budget (40% at the top), which
no tree to 8,800 scan enables meets: they time the bank at -977 ps, the
sequencer at -791 ps and the top at -1,878 ps. Placement is therefore
timed and repaired in the functional mode, and the shift and layout modes
are only reported (``make timing-LEVEL``). The partitions' abstracts are
written from the layout constraints, so they hold the shift arcs as well.

What was not checked
--------------------

- No clock tree, hold repair or routing: hold at ideal clocks (-8 to -11 ps)
  means nothing yet, and insertion and skew are not known.
- The fast corner was not run, and the partitions' timing views are slow
  only.
- The top's timing rests on the partitions' abstracts (their port arcs at
  placement), so flat timing across the levels may differ.
- The SRAM views are typical only, so macro paths are estimates.
- ``signoff run --early`` ran on the placed bank and sequencer (both
  SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained and
  sdc passing), not on the top.
