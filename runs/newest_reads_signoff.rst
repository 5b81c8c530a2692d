Sign-off after the newest-lines change and the top's routing estimates
=====================================================================

The bank's RTL changed at ``351ddaf`` (``runs/newest_reads.rst``), and the
top's routing stage now takes its estimates from the extraction rules
(``70f0032``, ``65109e3``), so every level and all four top revisions were
built again and signed off. This record is that sign-off. It ran on the
working build:

- ``make -j2 rebuild-levels NUM_THREADS=4`` with the files of ``65109e3``:
  synthesis, every layout stage, the change order and both error mask
  revisions, 56 minutes. The sequencer's synthesis did not run again, and its
  routing stage, whose script changed, gave the same final DEF as its last
  record;
- ``make signoff-wab_bank`` (``SIGNOFF_CORES=5``) beside ``make
  signoff-wab_seq`` (4), then ``make signoff-wab_top`` (10), all with
  ``SIGNOFF_OPTIONS=--record`` at ``2867fa0``; then ``wab_top_eco`` at
  ``6a32de0``, and at ``f4ff3d4`` ``wab_top_error_mask`` beside it, started
  35 minutes later, and ``wab_top_eco_error_mask`` once ``wab_top_eco`` had
  ended (7 cores each; two tops side by side peaked at 44 GB of the
  machine's 47); between these commits only documents, records and a
  comment in ``flow/top_backend.mk`` changed;
- the own checks and ``make hold-buffers`` on the same build, each revision's
  flat timing and clock tree check after its sign-off had written the
  extraction that they read;
- ``make views`` on the same build for the integration notes' figures.

``bash .ci/run`` with an empty home passed 8 of 8 in clean clones of
``6a32de0`` (23 minutes) and ``3b6a4f4`` (18 minutes). No release run from a clean checkout has been made
of this state.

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
     - +11.1 ps (+6.1)
     - +3.0 ps (+4.2)
     - 0.62%, 0.64%
     - 46.40 mW (46.02)
     - 703 (377)
   * - ``wab_seq``
     - SIGNOFF PASS
     - +2.4 ps (+2.4)
     - +3.0 ps (+3.0)
     - 0.99%, 0.91%
     - 23.64 mW (23.65)
     - 94 (94)
   * - ``wab_top``
     - SIGNOFF PASS
     - +79.9 ps (+35.2)
     - +6.1 ps (+4.4)
     - 1.19%, 1.21%
     - 231.81 mW (234.01)
     - 2,376 (4,392)
   * - ``wab_top_eco``
     - SIGNOFF PASS
     - +72.0 ps (+35.2)
     - +6.1 ps (+4.4)
     - 1.19%, 1.21%
     - 232.59 mW (235.02)
     - 2,376 (4,392)
   * - ``wab_top_error_mask``
     - SIGNOFF PASS
     - +69.9 ps (+35.2)
     - +6.1 ps (+4.4)
     - 1.19%, 1.21%
     - 231.83 mW (234.03)
     - 2,376 (4,392)
   * - ``wab_top_eco_error_mask``
     - SIGNOFF PASS
     - +69.9 ps (+35.2)
     - +6.1 ps (+4.4)
     - 1.19%, 1.21%
     - 232.61 mW (235.03)
     - 2,376 (4,392)

All 32 own checks passed (``make own-NAME`` for each, one after another, as
``make own-checks``). Flat timing of the three levels: base +36.4 ps of
setup at SS and +4.1 ps of hold at FF, change order +19.8 and +4.1 ps, the
mask revisions +36.4 and +20.0 ps of setup and +4.1 ps of hold. Flat clock
tree at SS: 453.9 to 510.2 ps (skew 56.4 ps) in the base, 454.0 to 510.1 ps
(56.1 ps) in the change order; at FF 286.2 to 335.3 ps (49.1 ps) and 286.2
to 335.2 ps (49.0 ps). ``make eco-port-slack``: host inputs at the change
order's 52% budget +126.4 ps on both layouts, media write outputs +66.3 ps
(base) and +23.2 ps (change order) at SS. The change order changes 588 of
155,433 instances (0.38%), each mask revision 38 against its top (0.02%:
34 spares rewired, 57 nets routed again), with ``frozen`` at 0 changes in
every class.

Figures in brackets are those of the last record (``runs/read_hits_signoff.rst``).

Hold buffers at the top
-----------------------

Cause. Before this change the top's routing stage timed its clock tree on
global routes with the kit's layer values (``setRC.tcl``). On the layout of
``435246e`` these put the register tree's upper nets, which carry the tree's
non-default rule, at about twice their extracted delay: the read return's
registers (``u_read_return.rsp_data_q``) were clocked at 374.9 ps at FF on
the global routes against 302.5 ps in sign-off's extraction of the final
layout, and the partitions' clock pins 22 ps earlier than extracted. The
stage's setup repair therefore started at -132.8 ps (301 ends, most at the
banks' write data pins) and resized 10,026 cells, and its hold repairs, which
saw the lookup data into the read return registers miss hold by up to
45.6 ps, inserted 1,866 buffers, 1,830 of them before those registers and at
the media write outputs. On the extracted final layout the padded path
``u_bank2/lk_data[392]`` to ``rsp_data_q[392]`` met hold by 76.0 ps. Why
release 1.2's files gave only 6 in the same stage was not traced; there the
bank's lookup data left its pins about 10 ps later at FF
(``runs/read_hits_signoff.rst``).

Fix. The top's backend hooks have the router foretell extraction from the
kit's rules (``rcx_patterns.rules``) in the routing stage. On the same
clock-tree database, the stage then started at -26.7 ps (12 ends), inserted 8
hold buffers and ended at +5.9 ps on global routes, against -60.1 ps and
1,866 before. The partitions' routing stages keep the kit's layer values:
on the bank's clock tree database of this build, a scratch run of its
routing stage with the rules inserted 850 hold buffers up to global route,
against 575 with the kit's values, and met setup by 2.5 ps instead of 3.7 ps.

Result. On the new layouts the top's clock tree stage inserted 2,364 hold
buffers (behind the host inputs, as before), the routing stage 7, its
extraction-based repair none and the closing repair on sign-off's extraction
5: 2,376 in all, against 4,392 and the target of 4,345
(``make hold-buffers``: 2,325 after input ports, 32 after logic, 19 after
flops). Its routing stage started at -70.9 ps (59 ends), resized 3,841
cells and met setup by 16.3 ps on global routes. The top's cell area fell
from 3,255.4 to 2,488.8 um2, and its setup at sign-off rose from +35.2 to
+79.9 ps.

The bank
--------

The bank's worst setup at SS is +11.1 ps, on the path from ``scan_in[1]`` to
its chain's first flop, as before; its drain address and lookup data outputs
follow at +21.8 ps; the final stage had read those outputs
3.1 ps short on its own extraction, their registers clocked about 40 ps after the mean arrival that
the port budgets count from. Its hold buffers rose from 377 to 703, 656 of
them before the data macros' write data pins, and its power from 46.02 to
46.40 mW, over release 1.0's 46.16 mW. The hold buffers account for about
0.16 mW of the rise (0.345 mW for 703); the rest was not traced. The
routing stage inserted 575 of them (450 in the hold pass that its setup
repair runs), and estimates from the extraction rules would have inserted
more, so they are not an artefact of the global routes' estimates. The workload
run, whose activity the power figure reads, gives lookups in 99% of cycles
(98% before). The clock arrives at the write queue's entry registers at 121.6
to 131.2 ps and at the data macros at 125.5 to 130.8 ps at FF, so the padding
is for the macros' own hold requirement at their write data pins.
