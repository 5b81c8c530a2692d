Synthesis of the three levels
=============================

The buffer is synthesized as three levels. The log bank and the epoch
sequencer are each synthesized alone, and the top is synthesized with
``u_bank0`` to ``u_bank3`` and ``u_seq`` as black boxes, so its netlist holds
only its own logic and the five instances. ``make synth`` builds all three
from the committed RTL in about 25 seconds, and ``make equiv`` proves each
netlist equal to its RTL. The figures below come from commit ``1879bb7``
(the RTL of ``8b0c7cb``) with ``EPOCHS = 16``, built from a clean export of
that commit, and they are row ``synth-3`` of ``runs.csv``. The ``EPOCHS``
trials (rows ``synth-epochs-*``) ran at ``f06fb9c``, whose sequencer and top
RTL is the same.

Every level maps to the slow corner (SS, 0.63 V, 100 C) with LVT, RVT and
SLVT cells. Flops are LVT ``DFFHQNx*`` only, so the layout can swap each one
for its ``SDFH`` scan twin. Registers keep their RTL names and polarity, since
sign-off compares registers by name. The clock gates are the RTL's own
``wab_clock_gate`` instances. The SRAM macros have typical views only, so
every figure that passes through a macro pin is an estimate.

Results
-------

Cells count every standard cell and macro. Logic leaves out buffers, tie
cells and macros. Area includes the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic
     - Flops
     - Clock gates
     - Macros
     - Area (um2)
     - SLVT
   * - ``wab_bank``
     - 22,059
     - 22,050
     - 8,821
     - 12
     - 6
     - 11,643 (3,934 without macros)
     - 9.8%
   * - ``wab_seq``
     - 20,228
     - 20,217
     - 9,544
     - 14
     - 2
     - 4,628 (3,940 without macros)
     - 1.3%
   * - ``wab_top``
     - 4,718
     - 4,709
     - 1,573
     - 2
     - 0
     - 697
     - 0.3%

The whole buffer holds 4 x 22,059 + 20,228 + 4,718 = 113,182 cells at
``EPOCHS = 16``. The plan estimated 22,000 for the bank, 19,000 for the
sequencer and 10,000 for the top. With its write queue six lines deep and its
drain buffer four lines deep, the bank lands on its estimate in cells, and it
grew by about 2,400 cells when the drain buffer went from two lines to four.
Its flops are another matter: 8,821, against the 3,300 scan flops from which
the plan sized the bank's first outline, so the outline must be sized from
these counts to stay at 53% utilization. The top is less than half its
estimate, because its spine is mostly wiring and OR reduction.

Slack at 909 ps
---------------

We read slack in two ways. Synthesis gives its own estimate of the layout
(wires by a rough placement, a clock tree, buffers at the ports), and the
layout tool times the netlist with the functional SDC, ideal clocks and no
wires. Neither includes hold, which synthesis does not time. The third
column comes from the constraint check that runs after every synthesis, in
the functional, shift and layout modes.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimated slack with wires
     - Ideal-clock worst slack
     - Unconstrained endpoints
   * - ``wab_bank``
     - -5 ps
     - +45.7 ps
     - none, in every mode
   * - ``wab_seq``
     - +2 ps
     - +46.7 ps
     - none, in every mode
   * - ``wab_top``
     - -11 ps
     - +13.4 ps
     - none, in every mode

No level misses 909 ps by more than 1.2% by the estimate, so nothing needs
to be pipelined again before placement. The worst paths are these.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Cells
     - Slack
   * - ``wab_bank``
     - ``u_lookup.lk_data_q[448]``
     - port ``lk_data[448]``
     - 2
     - -5 ps (estimate)
   * - ``wab_bank``
     - ``u_write_queue.wr_valid_q``
     - ``u_log.slots_used[8]``
     - 17
     - -43 ps (fan-out wires)
   * - ``wab_bank``
     - ``u_index.u_ram`` (read data)
     - ``u_index_unit.slot_way[33][0]``
     - 14
     - +6 ps (fan-out wires)
   * - ``wab_seq``
     - ``u_table.retire_q``
     - ``u_table.count_q[14][10]``
     - 23
     - +2 ps (estimate)
   * - ``wab_seq``
     - ``u_table.head_onehot_q[12]``
     - ``u_table.count_q[13][10]``
     - 19
     - -43 ps (fan-out wires)
   * - ``wab_top``
     - ``u_seq`` pin ``media_wr_valid``
     - port ``media_wr_valid``
     - 2
     - -11 ps (estimate)
   * - ``wab_top``
     - ``u_write_front.in_epoch_q[6]``
     - ``u_write_front.next_eidx_q[1]``
     - 15
     - +35 ps (fan-out wires)

"Fan-out wires" is the synthesis timing of the netlist as written, before
the repair that placement does, so it shows which logic is deepest rather
than what layout will reach. The bank's output paths are a flop, its output
inverter and the port buffer into 10 fF, and they lose a few picoseconds to
that buffer in the estimate. Inside the bank, the used-slot count after a
write and the index update after a macro read are the deepest paths. The
epoch table's count update in the sequencer is the deepest logic of the
design (a one-hot head, the decision, and an 11-bit count step through five
full adders). These are the paths to watch in placement. At the top, ``media_wr_valid`` is the sequencer's output ANDed
with ``rst_sync_q``. The sequencer's view gives that pin its whole 45% budget
(409 ps), which leaves the top 64 ps for the AND and the port buffer after
its own 45% outside. The real clock to output of the sequencer's east-edge
register is far shorter than 409 ps, so the flat timing after layout is the
test for this path.

Epoch table size
----------------

``EPOCHS`` sets the size of the sequencer's epoch table and barely touches
the top. We synthesized both with ``make synth EPOCHS_TRIAL=N``, which uses a
copy of the package and leaves ``rtl/wab_pkg.sv`` alone. The bank does not
depend on ``EPOCHS``, so the whole buffer counts four banks of 22,059 cells.

.. list-table::
   :header-rows: 1

   * - ``EPOCHS``
     - ``wab_seq``
     - ``wab_top``
     - Whole buffer
   * - 8
     - 19,395
     - 4,745
     - 112,376
   * - 12
     - 19,468
     - 4,741
     - 112,445
   * - 16
     - 20,228
     - 4,718
     - 113,182
   * - 20
     - 21,318
     - 4,744
     - 114,298
   * - 24
     - 21,776
     - 4,741
     - 114,753

Every allowed value stays under the 117,000 cells of the requirements, so
``EPOCHS = 24`` comes nearest, at 2,247 cells (1.9%) under. We recommend 24.
The sequencer's estimated slack stays at +1 ps there and its SLVT share
rises to 5.0%. The package still holds 16 at this commit.

Port budgets
------------

Every partition port is registered at the partition edge, so a path between
partitions runs from one edge register through the top to another. The
partition side gets 20% of the period (182 ps) for clock to output or setup,
and its SDC gives every port a delay of 80% (727 ps) from the mean clock
arrival. The top keeps 909 - 2 x 182 - 27 = 518 ps for its wire and OR
reduction. The sequencer's media port is the exception, because
``media_wr_ready`` is not registered and the media outputs leave from the
sequencer's east edge straight to the top's pins. There the sequencer gets
the top's own budgets plus the short wire across the east strip, a delay of
55% (500 ps) on ``media_wr_ready`` and on every ``media_wr_*`` output. The
top gives its host and ready inputs 40% (364 ps) and all outputs 45%
(409 ps). ``rst_n`` at the top has the input budget and a one-period bound to
the synchronizer's first stage in place of a setup check, with no hold check.

Until the partitions have layouts, the top is synthesized and checked
against views that give each partition pin exactly these budgets
(``scripts/budget_views.py``).

Equivalence
-----------

All three netlists are proved equivalent to their RTL from any power-up
state, with registers matched by behaviour and with macros and partitions
compared at their pins. The sequencer and the top pass the strict form of the
proof, in which the netlist must agree whatever an x of the RTL holds. The
bank's write queue has six entries, and three of its reads (``valid_after``,
``landing`` and ``entry_kind`` in ``wab_bank_write_queue.sv``) can pass the
end of a six-entry vector, where the RTL gives x. The strict proof found no
relation between the registers within its 240 s budget, and the bank passes
the looser form, in which such an x may take any value. The details are in
``tools/README.rst``.

We also took the bank through the layout flow to global placement at commit
``c41feb6``, with 8,821 scan flops on two chains, and ``make equiv-bank-placed``
proved that netlist equivalent with ``scan_en`` held at 0.

Not checked
-----------

Hold is not timed in synthesis. The macro timing rests on typical-only views
with a 10% derate. The top's paths into and out of the partitions rest on
the budget views, not on the partitions' layouts. ``signoff run --early`` on
the bank and sequencer netlists passes the lock, exception and constraint
checks, but its SDC check fails because the partitions' limits give no port
budget (``[[timing.port]]``) to hold the SDC's port delays, drivers and loads
against.
