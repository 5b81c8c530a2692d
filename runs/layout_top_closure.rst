Timing closure of the placed top
================================

Runs ``place-2`` to ``place-5`` in ``runs.csv`` start from ``place-1``
(``layout_placement.rst``), where the top missed the 909 ps clock by
112.7 ps at the slow corner. The partitions were placed again from the same
scripts. Their DEF files came out identical to those of ``place-1``, and
their slack is unchanged (+29.4 ps for the bank, +29.3 ps for the
sequencer). Timing is the functional mode at the slow corner with 5% OCV,
27 ps setup uncertainty, estimated wires and ideal clocks, on the
partitions' placed abstracts.

The top now misses by 8.1 ps on one path, with a TNS of -8.1 ps, which is
inside the 5% (45 ps) that we aimed for at placement.

Causes and fixes
----------------

Most of the misses were wire. Output ports have 473 ps after the 45%
budget and the uncertainty, and a path that crosses 300 to 600 um of die
in that time does not fit, whatever the repair does. Every fix below turns
such a wire into a register to register path that has the whole period.

Output registers at their pins
  ``flow/input_registers.tcl`` now also follows each output port named in
  ``output_registers`` (``flow/wab_top.tcl``) back through repeaters and at
  most one gate to its register, moves the register and the gate next to
  the pin and holds them there while the rest is placed again. This covers
  ``host_rsp_*``, ``media_rd_*``, ``stat_*`` and ``scan_out*``. The ready
  and valid masks (the AND with ``rst_sync_q``) move with their registers,
  so the mask is the last gate before the pin. A register that an input
  also reaches (the end of one of the top's own chains) stays at its input.
  On its own this fixed ``media_rd_*`` but moved the worst path to the
  write front end (-65.4 ps into ``u_credits.ready_q``), as seen in
  ``place-1``'s trial. Those paths met the clock again once the scan and
  status paths were mended too.

Scan outputs
  The scan ports are at the southwest corner, up to 594 um from the
  partitions' scan pins, and the port budget binds them in the functional
  mode as well. ``flow/scan_stitch.tcl`` now ends every partition chain on
  one added scan flop (``scan_out_stage_2`` to ``scan_out_stage_11``,
  SDFHx1) whose D and SI both take the partition's scan output, with SE on
  ``scan_en`` and QN on the port. Each partition chain is one flop longer
  and inverts once more. These flops are added in the layout and feed only
  ``scan_out``, which the sign-off configuration lists as inserted ports.
  The floorplan check now also follows each partition's ``scan_out`` pin
  to its port, through such a flop or directly. With the stage flop's SI
  opened in a copy of the DEF it fails with ``u_seq/scan_out[1] does not
  reach scan_out_stage_11``.

Durable status
  ``stat_durable_*`` came straight from the sequencer's output register,
  520 um from the status ports on the west edge. The top now registers
  them (``durable_valid_q``, ``durable_epoch_q`` in ``rtl/wab_top.sv``) and
  masks the valid with ``rst_sync_q`` after the register. The status lags
  by one more cycle. The bench's ``FIGURE durable_lag_max`` was 3 before
  and is 4 now, which is the limit that ``doc/interface.rst`` states and
  ``DURABLE_LAG`` checks, so neither was changed. Note that no margin is
  left: a further stage on this path would need the specification changed.

Reset masks
  We kept the single synchronizer in the middle of the die. Once the mask
  gates sat at the pins, the path from ``rst_sync_q`` is one buffered net
  to each edge, and every mask meets the clock with 44.6 ps or more. No
  change to the region or the buffering was needed.

Write front end
  The decision logic between the host input registers and the far
  partitions' inputs is 10 gates and 8 buffers to ``u_seq/desc_valid`` and
  12 gates and 7 buffers to ``u_credits.ready_q``. It now meets the clock
  with 28.3 ps and 72.1 ps to spare, so no RTL change was made.

Results
-------

.. list-table:: Worst paths of the placed top (slack in ps)
   :header-rows: 1

   * - Path
     - ``place-1``
     - ``place-4``
   * - ``u_seq`` scan chain end to ``scan_out[11]``
     - -112.7
     - +126.3 into ``scan_out_stage_11``, +357.9 from it to the port
   * - ``media_id_q`` to ``media_rd_id[3]``
     - -111.1
     - +181.8 (+77.7 into the media read register)
   * - ``u_seq`` to ``stat_durable_epoch[7]``
     - -103.4
     - +116.1 into ``durable_*_q``, +288.9 from it to the port
   * - ``rst_sync_q`` to ready and valid outputs
     - -47.0 to -29.7
     - +44.6 (``host_wr_ready``) to +57.7 (``media_rd_valid``)
   * - write front end to ``u_seq/desc_valid``
     - -33.4
     - +28.3
   * - write front end to ``u_credits.ready_q``
     - -32.7
     - +72.1
   * - ``scan_in`` ports to the partitions' ``scan_in`` pins
     - -10.7 (``u_bank3``)
     - -8.1 (``u_seq``)

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Worst slack (ps)
     - TNS (ps)
     - Cells
   * - ``place-1``
     - none
     - -112.7
     - -1,702.5
     - 20,209
   * - ``place-2``
     - output registers at their pins
     - -118.2
     - -1,399.4
     - 20,337
   * - ``place-3``
     - and a scan flop at each partition chain's ``scan_out``
     - -55.0
     - -557.8
     - 20,371
   * - ``place-4``
     - and the durable status register in the top
     - -8.1
     - -8.1
     - 20,407
   * - ``place-5``
     - ``place-4`` with ``repair_design -max_wire_length 150``, not kept
     - -52.4
     - -345.0
     - 20,749

From ``place-4``'s log::

   scan stitch: 10 partition chains end on a flop beside their scan_out port
   input registers: 644 found, 617 output registers, 1597 cells moved beside their pins
   placement: worst slack -8.1 ps, TNS -8.1 ps, hold -7.9 ps
   placement: utilization 61.67% (2524 um2 cells, 110326 um2 macros, core 182995 um2)

Cutting long wires in the first repair (``place-5``) added 342 cells and
made the reset masks and the write front end worse (down to -52.4 ps), so
the repair keeps its default.

Checks on ``place-4``
---------------------

- The floorplan check passed all 8 checks, with 644 host input registers
  at most 7.7 um from their pins.
- The scan flush on the placed top with the partitions' placed netlists
  passed on all 12 chains: 795 flops in each of the top's own chains,
  4,412 and 4,411 in each bank's and 4,901 in each of the sequencer's.
- The global route of the placement ended with no overflow (13.55% of the
  resources used, against 13.28% in ``place-1``).
- In the shift mode the top meets its 10 ns clock by 5,040.5 ps. The layout
  constraints time it at -1,981.0 ps with ``scan_en`` left free, as before
  (``layout_placement.rst``).
- All twelve bench runs of ``design.json`` passed on the RTL of 2638417 in
  the simulator, with ``durable_lag_max`` of 4 in the errors, epochs,
  capacity, sets and boundaries runs, 3 in the others and 0 in the
  protocol run.

What is left
------------

- ``scan_in[11]`` to ``u_seq/scan_in[1]`` misses by 8.1 ps: 594 um of
  wire behind the 40% input budget, through 12 buffers. A scan flop beside
  each partition chain's ``scan_in`` port would mend it in the same way as
  the outputs, at one more flop and inversion per chain.
- There is no clock tree, hold repair or routing yet, and hold (-7.9 ps at
  ideal clocks) is not judged. The fast corner was not run.
- The top's equivalence with the RTL, the four-state reset check and
  ``signoff run --early`` were not run on this placement.
- The durable lag now equals its specified limit of 4 cycles.
