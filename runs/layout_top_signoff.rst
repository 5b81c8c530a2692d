Top to sign-off
===============

The first full sign-off of the top (``runs/signoff/wab_top.txt`` before
this record, layout of ``add33f6``) failed on six items. This record covers
the runs that closed them, ``top-4`` to ``top-9`` in ``runs.csv``. Each
run rebuilt the top from its floorplan with ``make TOP_NEEDS= place-top
final-top`` on the partitions' signed-off layouts, whose GDS and views did
not change.

Causes and fixes
----------------

Reset input (-100.5 ps)
  The budget of ``rst_n`` counts from the registers' mean clock arrival
  (about 420 ps after the tree), while its bound of one period with
  ``-ignore_clock_latency`` counted from the clock's source. The wire from
  the pin to the synchronizer, 450 um away, had 83 ps instead of the 60% of
  the period that the constraint intended. The bound is now one period plus
  the mean arrival (``constraints/top_reset.sdc``). Sign-off then read
  +270.1 ps on that path.

Media write outputs (-32.0 ps, 49 ends)
  The whole east strip was kept free of cells, so the port buffers of the
  media write bus sat south of the sequencer, and the wires from its pins
  (116 to 172 um high) went down to them and back up to the ports, up to
  80 um out of the way. Only the north half of the strip and the area north
  of the sequencer are kept free now, which is where the change order's
  wires go, and the media read pins come first from the south so that the
  write bus lies level with the sequencer's pins. No media output is among
  the failing ends since.

IR drop (7.2%)
  The sign-off's solver draws a hardened partition's current at its centre
  on each of its M6 pins. The nearest regular M7 strap crossed those pins up
  to 9 um from the centre, and each of the bank's eleven VDD pins carried
  3.8 mA along that stretch of 0.288 um wide M6::

     M6,146.3220,98.6280,M6,155.3680,98.6280,3.798e-03

  Three pairs of M7 straps now straddle each partition's centre, with a VDD
  strap right over it, and one pair runs along the east strip beside the
  media port buffers (``flow/pdn_top.tcl``). The drop fell to 1.43% in
  ``top-4``.

Scan enable slew (409.7 ps, 21 pins)
  The functional mode holds ``scan_en`` constant, and under that case
  analysis the slews of its tree read 0, so no repair touches it, while
  sign-off reads them in every mode. The stages read the layout
  constraints, which leave ``scan_en`` free, before their hold repair, but
  ``read_sdc`` adds to the constraints already read and keeps the case
  analysis. A second ``repair_design`` placed there (``top-4``) therefore
  saw nothing, and ``top-6`` still had seven pins up to 362.5 ps against
  320 ps. The tree stage and the routed repair now lift the case analysis
  for one ``repair_design`` each, the latter on the layout's own extraction
  with its changes routed, and the routed repair holds the tree's cells
  (99 in ``top-7``), which it would otherwise size as if nothing depended on
  them.

Structure
  The byte offsets that the interface ties to 0 or ignores got ``[[allow]]``
  entries. The scan stitch left the partition's old net under the port's
  name, which made seven ``scan_out`` ports into assignments in the netlist;
  it now renames that net.

Flat clock skew (122.2 ps)
  With the fixes above, ``top-4`` failed only on setup (-2.8 ps on three
  response paths through seven hold buffers) and the scan enable's slew. The
  project's flat clock tree check, run for the first time on routed data,
  found the top's registers 398 to 450 ps from the port and the partitions'
  registers up to 520.6 ps, a flat skew of 122.2 ps at SS. The partitions'
  registers lie a partition's own latency (about 185 ps) behind their clock
  pins, which the trunk reaches at 270 to 310 ps. The register tree now
  starts at the trunk's third cell, about 76 ps up the host strip, with leaf
  clusters of at most 50 um and 32 registers (``flow/top_cts.tcl``).

Flat output timing (-10.1 ps hold, -22.2 ps setup)
  Flat timing takes the port budgets from the mean arrival over all
  registers, partitions' included. At FF that lies up to 15 ps after the
  top's own mean, and flat timing missed hold at the ten ``scan_out`` stage
  flops by 10.1 ps in ``top-5``. At SS it lies up to 30 ps before it, and
  ``top-7`` missed setup at the reset masks of the west edge by 22.2 ps
  (``rst_sync_q`` to ``host_rd_ready``) and on three response paths from
  ``u_bank3`` by up to 9.2 ps. The layout constraints now pad output hold by
  15 ps and output setup by 30 ps, the routed repair reads them, and it keeps
  20 ps of setup margin.

Response paths (-6.2 ps)
  ``top-8``'s routed repair met every path with 21.4 ps to spare on the
  router's extraction, but sign-off's extraction read two paths from
  ``u_bank1`` and ``u_bank3`` into ``u_read_return.rsp_data_q`` 6.2 ps
  short. These paths cross up to 500 um of the top, and on them the two
  extractions part by up to 28 ps. The routed repair now keeps 35 ps of
  setup margin.

The register tree
-----------------

The tree builder alone gave the top's registers very different depths from
one placement to the next. On four placements of the same netlist, with the
tree from the port:

.. list-table:: Register tree on the placement (tree builder's estimate, slow corner)
   :header-rows: 1

   * - Placement
     - From the port
     - From the port, 50 um clusters
   * - media read registers in the east strip (``top-4`` floorplan)
     - 449.4 ps mean
     - 399 to 413 ps
   * - whole strip kept free, read pins first
     - 541.0 ps mean, 12 levels
     - 383 to 395 ps, 10 levels
   * - whole strip kept free, write pins first (the first full pass)
     - 396 to 416 ps, 8 levels
     - 416 to 428 ps

Limits on the tree's wire between cells (``-distance_between_buffers`` of
100 and 200 um) left it 12 levels deep. From the trunk's second cell with
clusters, the routed tree came out deeper again (652 ps at global route),
and from the third cell without clusters, 542 ps at the tree. From the
third cell with clusters it reached 479.3 ps on average once routed, which
is what ``top-5`` and ``top-6`` use.

A floorplan that kept the whole strip free and wired the media write bus
straight from the sequencer's pins to the ports, with no buffer in the
strip, was tried as well. With the clustered tree from the port it ended at
-47.1 ps (``media_wr_valid``, whose mask gate could not stand at its pin)
and -38.1 ps on response paths, since that tree ran 80 ps ahead of the
partitions' registers. It was not kept.

Results
-------

Sign-off figures are at SS for setup and at the worst corner for hold; the
router's figure is that of the final stage. Flat timing and the flat clock
tree are the project's own checks on sign-off's extraction of each level.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off
     - Router's setup
     - Flat setup / hold
     - Flat skew SS / FF
     - Cells
   * - first pass (``add33f6``)
     -
     - FAIL: -100.5 ps reset input, -32.0 ps media outputs, IR 7.2%, scan_en slew, structure
     - -106.8 ps
     - not run
     - not run
     - 25,858
   * - ``top-4`` (``e07a1a9``)
     - reset bound, media port buffers in the strip, centre straps, structure
     - FAIL: setup -2.8 ps (3 ends), scan_en slew 316.7 ps (2 pins); IR 1.43%, DRC, LVS pass
     - -6.2 ps
     - -1.2 / -31.4 ps
     - 122.2 / 71.9 ps
     - 26,651
   * - ``top-5`` (``108faf3``)
     - spare cells, register tree from the trunk's third cell, 50 um clusters
     - not run
     - +5.9 ps
     - -1.4 / -10.1 ps
     - 41.6 / 30.7 ps
     - 26,983
   * - ``top-6`` (``f2ed51f``)
     - output hold pad 15 ps, routed repair margin 10 ps
     - FAIL: scan_en slew 362.5 ps (7 pins); the other 28 checks pass, setup and hold met
     - +11.4 ps
     - +10.5 / +2.4 ps
     - 50.4 / 30.0 ps
     - 29,415
   * - ``top-7`` (``ee0c51c``)
     - scan_en tree repaired with its case analysis lifted, and held
     - stopped for ``top-8``
     - +12.2 ps
     - -22.2 / +2.6 ps
     - 61.0 / 38.0 ps
     - 29,409
   * - ``top-8`` (``b4db3ef``)
     - output setup pad 30 ps, routed repair margin 20 ps
     - stopped after slack: setup -6.2 ps on 2 bank-to-response paths; electrical passes
     - +21.4 ps
     - -4.5 / +2.6 ps
     - 58.6 / 34.0 ps
     - 29,237
   * - ``top-9`` (``1dedf32``)
     - routed repair margin 35 ps
     - SIGNOFF PASS, 29 checks: setup +16.1 ps, hold +1.8 ps at FF, IR 1.73%
     - +27.2 ps
     - +19.2 / +2.6 ps
     - 60.2 / 34.0 ps
     - 29,292

``top-5`` added the 728 spare cells, which left the placement's slack
unchanged (-31.1 ps). ``top-6`` added about 2,400 hold buffers at the
outputs for the 15 ps pad.

What was not checked
--------------------

- The IR figures of ``flow/pdn_top.tcl``'s design were first judged by an
  estimate outside the flow (partitions at their own runs' power, the top's
  cells at the power of the previous sign-off run), which put the banks at
  0.7% and the sequencer at 1.2%. Only the sign-off figures above count.
- ``top-5`` was not signed off, and the sign-off run of ``top-7`` was
  stopped after its parasitics, power and LVS: each layout was replaced once
  the flat checks had run on its extraction.
- Before ``top-8``'s sign-off, its flat timing was estimated with the
  router's extraction of the top in place of sign-off's: +23.6 ps of setup
  at SS. The same estimate for ``top-7`` read -5.6 ps where sign-off's
  extraction read -22.2 ps.
- Before ``top-9``'s sign-off, its flat timing was estimated with the
  router's extraction of the top as well: the response paths at +42.4 ps,
  against +23.6 ps for ``top-8``.
- The "scan_en free" hold repairs of the partitions' clock tree and routing
  stages run under the functional case analysis too, for the same reason as
  above. The partitions meet hold in both modes at sign-off, so their
  layouts were not rebuilt for it.
- ``make signoff`` was run once from a clean checkout of ``f25fd1b``. It
  rebuilt every level, and the bank and the sequencer passed sign-off.
  The bank repeated the figures of ``runs/signoff.csv`` exactly (setup
  +6.2 ps, hold +2.3 ps); the sequencer came out at +18.7 ps and +4.0 ps
  against +4.3 ps and +3.3 ps, within the record's 2% of the period. Its
  top run was stopped, since that commit's layout had been superseded. The
  rebuilt top ended its final stage at +19.6 ps where the build of the same
  scripts in ``build/`` ended at +11.4 ps. So the sequencer's and the top's
  flows do not repeat exactly from a clean checkout.
