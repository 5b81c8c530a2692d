Own sign-off checks
===================

The sign-off command judges each level on its own. A few targets of the
specification fall outside it, so we check them with our own scripts, which
``make own-checks`` runs and ``make signoff`` runs after the command.
``make signoff`` first rebuilds every level (synthesis, layout and the
routing stages), then runs ``signoff run`` on the bank, the sequencer and
the top, one at a time, each into ``build/signoff/LEVEL``. It ends with a
table of every step and fails if any step failed. A sign-off run counts
only when its verdict is SIGNOFF PASS.

Every check fails when it can't run. A missing netlist, parasitics file,
constraint file or simulator result is a failure, and so is a line of the
netlist or a report that the script can't read. Each was seen to fail once
on a bad input (``make own-faults``, below).

The checks
----------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - What it does
     - Limit
   * - ``vt-LEVEL``
     - Counts the cells of ``build/LEVEL/final/final.v`` by Vt suffix
       (``_SL``, ``_L``, ``_R``) with ``scripts/cell_counts.py``, the same
       count that synthesis uses. Cells without a Liberty view may only be
       taps, fillers and decaps.
     - SLVT at most 28% of the standard cells
   * - ``fourstate-rtl``, ``fourstate-netlist``
     - Runs ``tests/fourstate/wab_fourstate_tb.sv`` in the simulator, from
       an all-X start: rst_n low for 8 edges, then about 400 cycles of light
       traffic (redo writes, epoch closes, reads, media_wr_ready low a
       quarter of the time). The netlist run uses the three final netlists
       and the kit's cell models.
     - No control output X or Z from the edge given below on
   * - ``scan-LEVEL``
     - Traces every chain of the final netlist from ``scan_out`` back to
       ``scan_in`` through scan flops (SI to QN), buffers and inverters, and
       into the partitions for the top. It then shifts a walking one and a
       random stream of chain length plus 48 bits through all chains at
       once (scan_en and rst_n at 1, clk at 10 ns).
     - Every bit out after exactly the chain length, with the inversion
       that the chain's QN outputs and inverters give. Every flop on a chain.
   * - ``flat-timing``
     - Reads the three final netlists, links the top with ``u_bank0`` to
       ``u_bank3`` and ``u_seq`` hierarchically, reads each level's
       parasitics from its sign-off run (a partition's with ``-path``), and
       the top's constraints of the mode. One session a mode and corner.
       Reports setup and hold WNS and TNS, and the worst drain path
       (bank registers to sequencer registers), response path (bank
       registers to the top's ``rsp`` registers) and response output
       (those registers to ``host_rsp_*``).
     - No negative slack in func or shift, at the slow or fast corner
   * - ``clock-tree``
     - Reads the flat design as above in func mode and takes the late
       clock arrival at every register clock pin and every macro clock pin.
     - Insertion at most 595 ps, skew (latest minus earliest) at most 100 ps
   * - ``clock-slew``
     - Looks for ``set_max_transition -clock_path`` in every SDC of every
       level's sign-off modes, following ``source``. Where one is set, it
       reads the slew at every pin of the clock tree (clock port, buffers,
       inverters, clock gates and sinks) at both corners.
     - The SDC's own limit

The reset edges of the four-state check follow the interface description.
The readys and valids (``host_wr_ready``, ``host_rd_ready``,
``host_rsp_valid``, ``media_wr_valid``, ``media_rd_valid`` and
``stat_durable_valid``) are masked by the synchronizer's output, so they are
checked from the second edge at which rst_n is sampled low. ``stat_error``
is a register of the top, cleared through the synchronizer, the fan-out
register and the top's own reset register, so it is checked from the fifth
edge. In an all-X start it is X at edges 2 to 4. Checked from edge 2, as
the readys are, it fails:

::

   fourstate: stat_error is xxxx after edge 2
   fourstate: stat_error is xxxx after edge 3
   fourstate: stat_error is xxxx after edge 4

No constraint file sets ``set_max_transition -clock_path`` today, so
``clock-slew`` prints that it does not apply and passes. The sign-off
command still holds clock-pin slew to its own limit.

Running them
------------

``make own-checks`` runs all of them and prints a table. One check runs
alone as ``make own-NAME`` (``make own-scan-wab_bank``, say). Any netlist
can be named instead of the final one, for example
``make own-scan-wab_bank FINAL_NETLIST_wab_bank=build/wab_bank/place/placed.v``.
``FINAL_DIR`` and ``SIGNOFF_OUT`` move the folders that the flat scripts
read. Reports go to ``build/signoff_own/``.

Runs on the routed design
-------------------------

``make own-checks`` on the routed levels (bank ``3d03a44``, sequencer
``9d27894``, top ``1dedf32``, run ``top-9`` in
``runs/layout_top_signoff.rst``), with each level's parasitics from its own
full sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``vt-wab_bank``, ``vt-wab_seq``, ``vt-wab_top``
     - PASS, SLVT 0.5%, 0.1% and 0.0% of 31,141, 28,755 and 29,292 cells
   * - ``fourstate-rtl``, ``fourstate-netlist``
     - PASS, 137 writes, 73 reads, 3,119 output samples, 0 unknown
   * - ``scan-wab_bank``, ``scan-wab_seq``
     - PASS, chains of 4,411 and 4,410 (bank), 4,900 and 4,900 (sequencer)
   * - ``scan-wab_top``
     - PASS, 12 chains: 795 and 795 in the top, 4,412 or 4,411 in each bank
       chain and 4,901 in each sequencer chain with its end flop, none wrong
   * - ``flat-timing``
     - PASS. Func at SS: setup +19.2 ps, hold +11.7 ps; drain paths +60.5 ps,
       response paths +21.9 ps, response outputs +170.2 ps. Func at FF: setup
       +186.6 ps, hold +2.6 ps; drain hold +51.8 ps, response hold +66.4 ps,
       response output hold +7.7 ps. Shift: setup +5,019.2 ps at SS, hold
       +2.6 ps at FF.
   * - ``clock-tree``
     - PASS, 46,710 sinks: 466.0 to 526.2 ps at SS (skew 60.2 ps), 302.6 to
       336.6 ps at FF (skew 34.0 ps)
   * - ``clock-slew``
     - PASS, does not apply at any level

The scan flush of the routed top first stopped at a ``CKINVDCx16`` that the
routed repair had put on a scan path as a data inverter; the script now
traces that cell as an inverter.

Runs before routing
-------------------

No level had been routed yet, so there was no ``final.v`` and no sign-off
parasitics. Every check that needs them fails for that reason, which is the
failure path we wanted to see.

``make signoff`` was run once in a copy of the working tree (sources as they stood,
with a build folder of its own below ``build/signoff_own``, so that it
rebuilt from nothing and touched no other build), with
``SIGNOFF_OPTIONS="--only lock,design"`` to keep the sign-off runs short.
Synthesis of all three levels passed. The rebuild then stopped at the
bank's floorplan check, ``FAIL utilization 56.67% of a 22404 um2 core
(target 53 +- 2%)``, before it reached the missing routing stages. Each
sign-off run gave SIGNOFF PARTIAL, which the step counts as a failure, and
the own checks failed for the missing final netlists as below. The summary
ended with 13 of 15 steps failed and exit 2. With the placement passing,
the rebuild would stop next at ``rebuild: the flow has no stage final-bank,
so no level reaches its final layout``.

``make own-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Reason
   * - ``vt-wab_bank``, ``vt-wab_seq``, ``vt-wab_top``
     - FAIL
     - ``SLVT share: no netlist at build/wab_bank/final/final.v``
   * - ``fourstate-rtl``
     - PASS
     - 137 writes, 73 reads, 3,119 output samples, 0 unknown
   * - ``fourstate-netlist``
     - FAIL
     - ``gate_models: missing netlist build/wab_top/final/final.v``
   * - ``scan-wab_bank``, ``scan-wab_seq``, ``scan-wab_top``
     - FAIL
     - missing final netlist
   * - ``flat-timing``, ``clock-tree``
     - FAIL
     - ``missing input: build/wab_bank/final/final.v,
       build/signoff/wab_bank/parasitics/SS.spef, ...``
   * - ``clock-slew``
     - PASS
     - does not apply at any level

On the placed netlists of the partitions, which are real inputs:

.. list-table::
   :header-rows: 1

   * - Check and netlist
     - Result
   * - ``vt-wab_bank`` on ``build/wab_bank/place/placed.v``
     - PASS, SLVT 1.5% of 20,878 cells
   * - ``vt-wab_seq`` on ``build/wab_seq/place/placed.v``
     - PASS, SLVT 0.3% of 21,487 cells
   * - ``scan-wab_bank`` on the placed bank
     - PASS, chains of 3,830 (no inversion) and 3,829 flops (inverting),
       7,659 flops in all, 48 and 49 bits checked, none wrong
   * - ``scan-wab_seq`` on the placed sequencer
     - PASS, two chains of 4,770 flops, neither inverting, 48 bits each

The placed bank in the main build still has the older ``\release`` port,
which the scan wrapper reaches as an escaped name.

In the copy of the tree we then placed the sequencer and the top as well
(with the partitions' abstracts), which gives netlists of the current RTL
with every chain stitched. On these:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-wab_top`` on the placed top, banks and sequencer
     - PASS, 12 chains: the top's own 787 and 786 flops, 4,411 and 4,410
       in each bank, 4,772 and 4,772 in the sequencer, 55,497 flops in all,
       none wrong, 8 s
   * - ``fourstate-netlist`` on the same three netlists
     - PASS, 137 writes, 73 reads, no unknown output
   * - ``vt-wab_bank``, ``vt-wab_seq``, ``vt-wab_top``
     - PASS, SLVT 3.1%, 0.3% and 0.0%

``tests/scan/partition_chains.v`` is a small top that runs its chains
through the placed bank and sequencer of the main build, one of them out
and back into the sequencer and one through an inverter. Its flush passed
with the lengths and inversions traced through the hierarchy (3,830, 3,829,
9,540 and 1 flops):

::

   python3 scripts/scan_flush.py --top partition_chains --netlist tests/scan/partition_chains.v \
     --netlist build/wab_bank/place/placed.v --netlist build/wab_seq/place/placed.v \
     --models build/signoff_own/scan/wab_bank/cells.v --models sim/cells/ICGx2_ASAP7_75t_L.sv \
     --models sim/macros/... --work build/signoff_own/scan/partition_chains --simulate "..."

The flat scripts were tried out on synthesized netlists (a trial top
synthesis beside the partitions' synthesis netlists, with the bank's old
port renamed) and parasitics files that hold a single net. This shows that
they read, link and select the named paths, nothing about the design.
With no clock tree every path fails by microseconds, and the scripts fail
as they should:

::

   flat timing: func slow setup WNS -16563.1 TNS -229252706.3, hold WNS -7164.1 TNS -243299263.9 (ps)
   flat timing: func slow drain setup slack -5579.3 ps
   clock tree: func fast, 41775 sinks, insertion 8156.0 ps at u_seq/u_media.media_record_q[9]$_SDFF_PP0_/CLK
     (limit 595), earliest 7445.6 ps at u_bank0/drain_req_q$_SDFF_PP0_/CLK, skew 710.4 ps (limit 100)

The drain paths found run from ``u_bank0/u_drain.drain_ready_q`` to
``u_seq/drain_ready_q[0]``, and the response paths from
``u_bank0/u_lookup.lk_hit_q`` to ``u_read_return.rsp_valid_q``. The sinks
include the 26 macro clock pins. The same netlists also passed the
four-state bench as gates (137 writes, 73 reads, no unknown output).

Bad inputs
----------

``make own-faults`` makes each bad input from the placed bank or the RTL
with the sed scripts in ``tests/faults/``, runs the check on it and
expects it to fail with the message given.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing output
   * - ``vt``
     - every RVT cell of the placed bank made SLVT
       (``vt_slvt_swap.sed``)
     - ``cell_counts: SLVT is 42.7% of the cells, over 28.0%``
   * - ``vt``
     - one cell renamed to a cell that the kit lacks (by hand)
     - ``SLVT share: no Liberty view of INVx9_ASAP7_75t_R``
   * - ``fourstate``
     - ``media_wr_valid`` no longer masked by the synchronizer
       (``fourstate_unmasked_valid.sed``)
     - ``fourstate: media_wr_valid is x after edge 2`` (and 3, 4)
   * - ``scan``
     - one flop's SE tied low (``scan_flop_off_chain.sed``)
     - ``scan flush: chain 0 length 3830 inverts 0: 48 bits checked, 48
       wrong``
   * - ``flat-timing``, ``clock-tree``
     - empty folders in place of the final netlists and parasitics
     - ``missing input: build/signoff_own/faults/empty/wab_bank/final/final.v, ...``
   * - ``clock-slew``
     - a top configuration whose SDC adds a 60 ps clock-path limit
       (``tests/faults/clock_slew/``), with no final netlists
     - ``missing input`` from the measurement, and ``clock slew: FAIL``

On the trial netlists above, the clock-slew fault got as far as the
measurement and failed on the slew itself:
``clock slew: func slow, 41887 tree pins, worst 31089.3 ps at
u_bank0/drain_req_q$_SDFF_PP0_/CLK (limit 60.0)``.

Open points
-----------

- Nothing has run on a routed layout. The scan flush and the netlist
  four-state run have run on placed netlists, and flat timing and the
  clock tree check only on synthesized netlists without parasitics. Their
  first real results will come with the routing stages.
- The scan tracer accepts only scan flops, buffers, delay cells and
  inverters on a chain. A lockup latch or any other cell there fails the
  check until the tracer learns it.
- The flat scripts read ``build/LEVEL/final/final.v`` with the parasitics
  that the sign-off run extracted from ``final.def``. If the flow's netlist
  and the DEF ever name nets differently, the parasitics will not annotate
  and the check will show it only as worse slack. The sign-off run's own
  ``layout/final.v`` can be named through ``FINAL_DIR`` if that happens.
- The parasitics file of a corner is taken as ``SS.spef`` and ``FF.spef``
  (``SPEF_CORNER`` overrides it), as the sign-off run names its corners.
  This was not seen on a real run yet.
- Insertion and skew use the late arrival, with its 5% derate, at every
  sink, so they read a little high.
- The four-state bench checks ``stat_error`` from the fifth edge, as
  explained above.
- The netlist simulations use the kit's RVT models, copied at run time
  into ``build/signoff_own`` under the LVT and SLVT names. A final netlist
  written with power pins would need models with them.
