Bank power after the newest-lines rebuild
=========================================

Release 1.1's target asks for less power than release 1.0 at every level,
which for the bank is under 46.16 mW (the sign-off command's ``power`` figure:
TT, the ``workload`` run, the functional mode at 909 ps). The bank rebuilt
from the files of ``65109e3`` (``runs/newest_reads_signoff.rst``) gave
46.40 mW, against 46.02 mW for the layout of the record before it
(``runs/read_hits_signoff.rst``).

Cause
-----

The layout of 46.02 mW was rebuilt in a scratch clone at ``b980c28``, the
last commit before the bank's newest-lines change (``make final-bank
NUM_THREADS=4``), and the sign-off command's power check ran on it alone
(``signoff run signoff/wab_bank.toml --only power``). It gave 46.016 mW and
27,175 cells, the figures of that record, so the scratch layout is that
layout. The power check writes each instance's power
(``power/instances.tsv``); summed by kind, the two layouts compare as
follows (macros counted as their Liberty views state, without the
configuration's fixed 15 mW of ``power.macro_mw``):

.. list-table:: Power by kind, mW, ``workload`` run at TT
   :header-rows: 1

   * - Kind
     - 46.02 mW layout
     - 46.40 mW layout
     - Change
   * - hold buffers
     - 0.208 (377)
     - 0.345 (703)
     - +0.138
   * - clock buffers
     - 1.993 (338)
     - 2.047 (336)
     - +0.054
   * - drain flops (``u_drain``)
     - 1.324
     - 1.373
     - +0.049
   * - output port buffers
     - 0.651
     - 0.698
     - +0.048
   * - input port buffers
     - 0.533
     - 0.568
     - +0.034
   * - repair buffers
     - 1.022 (2,582)
     - 1.053 (2,270)
     - +0.031
   * - lookup flops (``u_lookup``)
     - 0.383
     - 0.410
     - +0.027
   * - macros (Liberty)
     - 18.885
     - 18.899
     - +0.014
   * - index, write queue and other flops
     - 4.450
     - 4.459
     - +0.009
   * - other logic and clock gates
     - 1.567
     - 1.545
     - -0.022
   * - Sum
     - 31.016
     - 31.397
     - +0.380

Two things add up to the rise:

- **Hold buffers at the data macros' write data pins** (+0.14 mW). 656 of
  the 703 stand before ``wd_in`` of the four data macros. The routing stage
  inserted 575 of them, 524 in the hold pass that the router's setup repair
  runs of its own when it finds hold misses (``RSZ-0046`` inside
  ``repair_timing -setup``). On the global routes at FF the router read
  193 of the 512 write data ends under 0, the worst -16.7 ps. Sign-off, on its
  own extraction of the final layout, gives the ends that were left unpadded
  8 ps and more, and the padded ends 28 to 57 ps with two or three buffers
  each. One part of the gap is in the cells' conditional arcs: on the same
  parasitics of the final layout, the router takes ``OA332x1`` from ``A2``
  to ``Y`` at 11.1 ps and the sign-off timer at 18.8 ps, so the path into
  ``u_data0.u_ram/wd_in[0]`` reads 19.1 ps of hold slack in the router and
  about 27 ps in sign-off. A scratch run of the routing stage on the same
  clock tree database with the explicit hold repair before the setup repair
  inserted 535 buffers there and the setup repair's pass 26 more, so the
  order of the two repairs is not the cause.
- **Activity of the new RTL** (about +0.2 mW, in the drain and lookup flops,
  the port buffers and the repair buffers). In the ``workload`` run, whose
  activity the figure reads, the bank's RTL of ``351ddaf`` serves 2,679
  reads with 1,197 hits in 2,784 cycles, the RTL before it 2,668 reads with
  1,154 hits in 2,785: more line data moves through the lookup output
  registers and the ``lk_data`` and ``drain_data`` ports.

Neither is a fault that the bank can drop: the buffers stand on the router's
reading of hold, and the activity is the function. The bank's largest
ungated load is elsewhere: the index unit's 1,688 flops, all on the ungated
clock, drew 2.35 mW, while the write queue's 3,464 flops behind their entry
gates drew 1.93 mW.

Mend
----

``351f12a`` puts the index unit's load-enabled flops behind clock gates
(``rtl/wab_bank_index.sv``; plan, "Log bank"): one gate for each of the eight
index-work records, opened when a record is queued in it; one for the 192
flops of set words held from a set read, opened by the read step; and four
for the 512 flops of slot way numbers, one for each quarter of the slots by
the slot's upper two bits, open for the whole set step of a work slot in
that quarter. A set write comes only in a set step, so that enable comes
from flops, and ``write_go`` still picks the write. The 512 way valid and
slot indexed flops are valid bits and stay on the ungated clock. ``scan_en``
is the test enable of the new gates, as of the others. The function is
unchanged: the bench's ten tests pass at seeds 1 to 3 in the simulator, and a gate enable
that opens only in the read step fails ``workload`` and ``sets`` (3 and 159
mismatches).

Synthesis gives 21,415 cells (21,984 before), with 25 clock gates (12
before). On the working build the new bank layout gave, in a whole sign-off
run without ``--record`` (``build/so_bank_full``): 44.67 mW, setup +6.8 ps
at SS (``scan_in[0]`` to its chain's first flop), hold +4.4 ps, every check
passing but ``record``, which found the new power and cell count. The
clean ``make signoff`` run of ``351f12a`` built the same final DEF and gave
the bank SIGNOFF PASS with the same figures (``runs/bank_power_signoff.rst``).

.. list-table:: Power by kind, mW, before and after the gates
   :header-rows: 1

   * - Kind
     - 46.40 mW layout
     - gated index unit
     - Change
   * - index unit flops
     - 2.345
     - 1.010
     - -1.335
   * - clock buffers
     - 2.047 (336)
     - 1.692 (576)
     - -0.355
   * - clock gates
     - 0.012 (12)
     - 0.020 (25)
     - +0.008
   * - hold buffers
     - 0.345 (703)
     - 0.333 (708)
     - -0.012
   * - everything else
     - 26.648
     - 26.611
     - -0.037
   * - Sum
     - 31.397
     - 29.666
     - -1.731

The mutant that sign-off's bank draw keeps is the same as before (bit 3 of
``eidx_q`` in write queue entry 4), now numbered 25; its proof of
equivalence was run again on this RTL (``runs/mutants.rst``).

The sequencer's power (23.64 mW against 23.43) was not part of this change
and stays open.
