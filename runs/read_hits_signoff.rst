Sign-off after the read rate change
===================================

The bank's RTL changed at ``8485654`` (``runs/read_hits.rst``), so every
level and all four top revisions were built again and signed off. This
record is that sign-off. It ran on the working build, in an empty build
folder:

- ``make -j2 rebuild-levels NUM_THREADS=4`` with the files of ``1182917``
  (the RTL of ``8485654``; ``1182917`` changed only comments of the change
  order script before its stage ran): synthesis, every layout stage, the
  change order and both error mask revisions, 67 minutes;
- ``make -j2 signoff-wab_bank signoff-wab_seq SIGNOFF_OPTIONS=--record
  SIGNOFF_CORES=5`` at ``364d219``, then ``make signoff-NAME
  SIGNOFF_OPTIONS=--record`` for ``wab_top`` (``SIGNOFF_CORES=7``, at
  ``a39654c``), ``wab_top_eco``, ``wab_top_error_mask`` and
  ``wab_top_eco_error_mask`` (``SIGNOFF_CORES`` 10, 12 and 12), one at a
  time; between these commits only documents and the protocol model
  changed;
- ``make own-checks`` and ``make hold-buffers`` on the same build; the flat
  timing and clock tree checks of the three later revisions ran again once
  their sign-off had written the extraction that they read (their first run,
  beside the change order's sign-off, failed on the missing files).

``make views-base views-eco`` ran on the same build for the integration
notes' view figures; the two mask revisions' views were not built from it.
``bash .ci/run`` with an empty home passed 8 of 8 in a clean clone of
``a39654c``. No release run from a clean checkout has been made of this
state.

.. list-table:: Sign-off (``runs/signoff/``)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold
     - IR drop (VDD, VSS)
     - Power (TT)
     - Hold buffers
   * - ``wab_bank``
     - SIGNOFF PASS
     - +6.1 ps (+18.3)
     - +4.2 ps (+3.1)
     - 0.60%, 0.63%
     - 46.02 mW (46.19)
     - 377 (669)
   * - ``wab_seq``
     - SIGNOFF PASS
     - +2.4 ps (+2.4)
     - +3.0 ps (+3.0)
     - 0.99%, 0.92%
     - 23.65 mW (23.61)
     - 94 (94)
   * - ``wab_top``
     - SIGNOFF PASS
     - +35.2 ps (+38.4)
     - +4.4 ps (+5.1)
     - 1.32%, 1.20%
     - 234.01 mW (234.21)
     - 4,392 (2,813)
   * - ``wab_top_eco``
     - SIGNOFF PASS
     - +35.2 ps (+38.4)
     - +4.4 ps (+5.2)
     - 1.32%, 1.20%
     - 235.02 mW (235.03)
     - 4,392 (2,813)
   * - ``wab_top_error_mask``
     - SIGNOFF PASS
     - +35.2 ps (+38.4)
     - +4.4 ps (+5.1)
     - 1.32%, 1.20%
     - 234.03 mW (234.22)
     - 4,392 (2,813)
   * - ``wab_top_eco_error_mask``
     - SIGNOFF PASS
     - +35.2 ps (+38.4)
     - +4.4 ps (+5.2)
     - 1.32%, 1.20%
     - 235.03 mW (235.04)
     - 4,392 (2,813)

Release 1.2's figures are in brackets. The sequencer's layout is release
1.2's: its slack is the same to the femtosecond, and its power and IR drop
move only with the bench's activity, which the longer ``read_hold`` run
changed.

The bank
--------

The bank's worst setup at SS is now the path from ``scan_in[1]`` through two
hold buffers to the first flop of its chain (+6.1 ps). Its lookup data
outputs leave the bank earlier than before: the minimum clock-to-output of
``lk_data`` in the fast view fell from 150.0 to 141.2 ps, and 9.9 ps on
average, compared with the bank of release 1.2's files rebuilt in a scratch
folder. Its hold buffers fell from 669 to 377, and its power from 46.19 to
46.02 mW, under release 1.0's 46.16.

The top
-------

The top's hold buffers rose from 2,813 to 4,392, over the 4,345 that release
1.1's target allows. 2,562 sit behind the host inputs (2,783 before). Of the
other 1,830, 453 lie between the sequencer's outputs and the media write
ports, and most of the rest before the read return registers
(``u_read_return.rsp_data_q``), after a bank's lookup data output or the OR
of the four banks' lookup data. The routed stage added them. Its setup
repair resized about 10,000 cells, and afterwards 261 ends missed hold,
the worst the lookup data into ``rsp_data_q[3]`` by 45.6 ps; its hold
repairs then inserted 725, 727, 408 and 6 buffers. The same stage on release
1.2's files, rebuilt in the scratch folder for this comparison, resized
about 12,400 cells, met a single hold miss of 9.5 ps and inserted 3 and 3.
The clock paths of the read return registers are the same cells at the tree
stage, after the routed stage and in the final layout, so the repair did not
resize or replace their clock buffers. The top's own files are the same in
the two runs, and only the bank's views and abstract differ. The bank's
lookup data leaves its pins about 10 ps earlier at FF than before (above),
which explains part of the miss; how the rest follows was not traced. A mend
needs another top layout and the sign-off of all four top revisions, and is
left open.

The top's worst setup at SS is +35.2 ps, from a bank's lookup data output to
the read return registers, and the flat check gives +34.7 ps at SS and +4.1
ps of hold at FF. The flat tree spans 439.2 to 511.8 ps at SS (skew 72.6 ps)
and 294.2 to 341.4 ps at FF (skew 47.2 ps).

Own checks
----------

All own checks passed on this build (``make own-checks``, with the flat
timing and clock tree checks of the three later revisions run again after
their sign-off): SLVT share (bank 0.7%, sequencer 0.1%, every top revision
0.0%); four-state reset on the RTL and on every top netlist (3,119 output
samples, none unknown); scan flush of every chain of each level and
revision; flat timing (base +34.7 ps setup at SS and +4.1 ps hold at FF,
change order +15.0 and +4.1 ps; mask on the base +34.7 and +4.1 ps; mask on the change order +15.0 and +4.1 ps); the flat clock tree (base 439.2 to
511.8 ps at SS, skew 72.6 ps; change order 439.1 to 511.8 ps, skew 72.7
ps; mask on the base as the base; mask on the change order as the change order); clock slew (reported as not applicable, since no constraint
sets a limit on the clock's transition); the change order's pins (593 media write pins in the north half of
the east edge) and changes (588 of 160,167 instances, 0.37%); each mask
revision's changes against the top it was made from (40 instances rewired,
0.02%, the metal-only stage's 36 spares among them, 60 nets routed again);
and the 14 mask mutants, all killed.

``make eco-port-slack`` on both layouts under the change order's
constraints: host inputs at 52% +113.9 ps of setup at SS (release 1.2:
+129.9 ps); media write outputs +37.3 ps (base) and +18.8 ps (change order)
at SS and +100.9 and +114.6 ps of hold at FF; ``media_wr_ready`` +97.3 and
+108.4 ps.

